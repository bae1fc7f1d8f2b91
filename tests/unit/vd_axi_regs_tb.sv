module vd_axi_regs_tb;

  import vd_model_pkg::*;

  parameter int DECODERS = 8;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_CLOCK_GATE = 12'h008;
  localparam logic [11:0] ADDRESS_PARITY_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_PARITY_INJECT = 12'h010;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h014;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [DECODERS-1:0] EVERY_DECODER = '1;

  // core cycles after a transfer in which its command must have arrived
  localparam int SETTLE_CYCLES = 12;
  localparam int TIMEOUT_CYCLES = 100;

  typedef enum int {PLAIN, SLOW_READY, ADDRESS_FIRST, DATA_FIRST, APART_SLOW_READY} stretch_t;

  // both clocks from one process, axi_clock rising on alternate core edges
  logic core_clock = 1'b0;
  logic axi_clock = 1'b0;
  longint edges = 0;

  always begin
    #1;
    core_clock = 1'b1;
    axi_clock = (edges % 2 == 0);
    edges++;
    #1;
    core_clock = 1'b0;
  end

  logic                      axi_reset;
  logic                      core_reset;
  logic                      s_axi_awvalid;
  logic                      s_axi_awready;
  logic [11:0]               s_axi_awaddr;
  logic                      s_axi_wvalid;
  logic                      s_axi_wready;
  logic [31:0]               s_axi_wdata;
  logic                      s_axi_bvalid;
  logic                      s_axi_bready;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_arvalid;
  logic                      s_axi_arready;
  logic [11:0]               s_axi_araddr;
  logic                      s_axi_rvalid;
  logic                      s_axi_rready;
  logic [31:0]               s_axi_rdata;
  logic [1:0]                s_axi_rresp;
  logic                      enable;
  logic                      stop;
  logic [DECODERS-1:0]       clock_gate;
  logic [DECODERS-1:0]       inject_command;
  logic [DECODERS-1:0]       margin_clear;
  logic [DECODERS-1:0]       parity_error;
  logic [DECODERS-1:0]       inject_armed;
  logic [DECODERS-1:0][31:0] symbol_count;
  logic [DECODERS-1:0][6:0]  margin;

  vd_axi_regs #(
    .DECODERS (DECODERS)
  ) dut (
    .axi_clock      (axi_clock),
    .axi_reset      (axi_reset),
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .enable         (enable),
    .stop           (stop),
    .clock_gate     (clock_gate),
    .inject_command (inject_command),
    .margin_clear   (margin_clear),
    .parity_error   (parity_error),
    .inject_armed   (inject_armed),
    .symbol_count   (symbol_count),
    .margin         (margin)
  );

  // repeatable random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int errors;
  int transfers;
  int clears_expected;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", text);
    end
  endfunction

  // commands as the core sees them, one entry per core cycle that carries one
  typedef struct {
    longint edge_index;
    logic [DECODERS-1:0] mask;
  } command_t;

  command_t clears[$];
  command_t injects[$];
  bit watching;

  always @(negedge core_clock) begin
    if (watching) begin
      if ($isunknown(margin_clear) || $isunknown(inject_command)) begin
        error($sformatf("margin_clear %b, inject_command %b at edge %0d", margin_clear, inject_command, edges));
      end
      if (margin_clear != '0) begin
        clears.push_back('{edges, margin_clear});
      end
      if (inject_command != '0) begin
        injects.push_back('{edges, inject_command});
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge core_clock);
    end
  endtask

  // the falling core edge just before a rising axi edge
  task automatic axi_cycle();
    @(negedge core_clock);
    while (edges % 2 != 0) begin
      @(negedge core_clock);
    end
  endtask

  function automatic string stretch_name(input stretch_t stretch);
    case (stretch)
      PLAIN: return "plain";
      SLOW_READY: return "slow BREADY";
      ADDRESS_FIRST: return "AWVALID first";
      DATA_FIRST: return "WVALID first";
      default: return "AWVALID first, slow BREADY";
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDRESS_ID) return "ID";
    if (word == ADDRESS_CONTROL) return "CONTROL";
    if (word == ADDRESS_CLOCK_GATE) return "CLOCK_GATE";
    if (word == ADDRESS_PARITY_STATUS) return "PARITY_STATUS";
    if (word == ADDRESS_PARITY_INJECT) return "PARITY_INJECT";
    if (word[11:8] == 4'h1 && word[3:2] == 2'd0 && int'(word[7:4]) < DECODERS) return $sformatf("SYMBOL_COUNT %0d", word[7:4]);
    if (word[11:8] == 4'h1 && word[3:2] == 2'd1 && int'(word[7:4]) < DECODERS) return $sformatf("MARGIN %0d", word[7:4]);
    return $sformatf("unmapped %h", address);
  endfunction

  function automatic logic [1:0] expected_response(input logic [11:0] address);
    string name;
    name = register_name(address);
    if (name.substr(0, 7) == "unmapped") begin
      return DECERR;
    end
    if (core_reset && name != "ID" && name != "CONTROL" && name != "CLOCK_GATE") begin
      return SLVERR;
    end
    return OKAY;
  endfunction

  // one write, stretched by AWVALID and WVALID apart or a BREADY held low
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input stretch_t stretch,
                                output logic [1:0] response);
    int address_from;
    int data_from;
    int ready_after;
    int valid_cycles;
    int waited;
    bit address_taken;
    bit data_taken;
    bit done;
    address_from = 0;
    data_from = 0;
    ready_after = 0;
    case (stretch)
      SLOW_READY: ready_after = 5;
      ADDRESS_FIRST: data_from = 3;
      DATA_FIRST: address_from = 4;
      APART_SLOW_READY: begin
        data_from = 2;
        ready_after = 7;
      end
      default: ;
    endcase
    address_taken = 0;
    data_taken = 0;
    done = 0;
    valid_cycles = 0;
    waited = 0;
    response = 2'bxx;
    axi_cycle();
    while (!done) begin
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(next_random());
      end else if (waited >= address_from) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = next_random();
      end else if (waited >= data_from) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
      end
      s_axi_bready = s_axi_bvalid && valid_cycles >= ready_after;
      if (s_axi_bvalid) begin
        valid_cycles++;
      end

      // handshakes at the coming axi edge
      if (s_axi_awvalid && s_axi_awready) begin
        address_taken = 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_taken = 1;
      end
      if (s_axi_awready != s_axi_wready) begin
        error("AWREADY and WREADY differ");
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (!address_taken || !data_taken) begin
          error($sformatf("%s write: response before the write was taken", register_name(address)));
        end
        response = s_axi_bresp;
        done = 1;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error($sformatf("%s write not answered", register_name(address)));
        done = 1;
      end
      axi_cycle();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    transfers++;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    bit done;
    done = 0;
    waited = 0;
    axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    while (!done) begin
      if (s_axi_arvalid && s_axi_arready) begin
        axi_cycle();
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'(next_random());
      end else begin
        axi_cycle();
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        done = 1;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        error($sformatf("%s read not answered", register_name(address)));
        done = 1;
      end
    end
    axi_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    transfers++;
  endtask

  // the commands of one transfer: none, or exactly one core cycle with exactly this mask
  task automatic expect_commands(input string what, input command_t seen[$], input int first, input string name,
                                 input logic [DECODERS-1:0] mask);
    int count;
    count = seen.size() - first;
    if (mask == '0) begin
      if (count != 0) begin
        error($sformatf("%s: %s %h in %0d core cycles, expected none", what, name, seen[first].mask, count));
      end
    end else if (count != 1) begin
      error($sformatf("%s: %s in %0d core cycles, expected exactly one", what, name, count));
    end else if (seen[first].mask !== mask) begin
      error($sformatf("%s: %s %h, expected %h", what, name, seen[first].mask, mask));
    end
  endtask

  // a write and the commands that reach the core
  bit enable_expected;

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input stretch_t stretch,
                             input logic [DECODERS-1:0] clear_mask, input logic [DECODERS-1:0] inject_mask);
    string what;
    int first_clear;
    int first_inject;
    logic [1:0] response;
    what = $sformatf("%s write %h (%s)", register_name(address), data, stretch_name(stretch));
    first_clear = clears.size();
    first_inject = injects.size();
    write_register(address, data, stretch, response);
    core_cycles(SETTLE_CYCLES);
    if (response !== expected_response(address)) begin
      error($sformatf("%s: response %0d, expected %0d", what, response, expected_response(address)));
    end
    expect_commands(what, clears, first_clear, "margin_clear", clear_mask);
    expect_commands(what, injects, first_inject, "inject_command", inject_mask);
    if (clear_mask != '0) begin
      clears_expected++;
    end
    if (register_name(address) == "CONTROL") begin
      enable_expected = data[0];
    end
    if (enable !== enable_expected) begin
      error($sformatf("%s: enable %b, expected %b", what, enable, enable_expected));
    end
  endtask

  // a read, which never gives a command
  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    int first_clear;
    int first_inject;
    logic [31:0] data;
    logic [1:0] response;
    first_clear = clears.size();
    first_inject = injects.size();
    read_register(address, data, response);
    core_cycles(SETTLE_CYCLES);
    if (response !== OKAY || (data & mask) !== (expected & mask)) begin
      error($sformatf("%s reads %h with response %0d, expected %h", register_name(address), data, response, expected));
    end
    expect_commands($sformatf("%s read", register_name(address)), clears, first_clear, "margin_clear", '0);
    expect_commands($sformatf("%s read", register_name(address)), injects, first_inject, "inject_command", '0);
  endtask

  function automatic logic [11:0] count_address(input int d);
    return 12'h100 + 12'(16 * d);
  endfunction

  function automatic logic [11:0] margin_address(input int d);
    return 12'h104 + 12'(16 * d);
  endfunction

  function automatic logic [DECODERS-1:0] one_decoder(input int d);
    return DECODERS'(1) << d;
  endfunction

  // every kind of write in one stretch
  task automatic writes_in(input stretch_t stretch);
    int d;
    logic [DECODERS-1:0] inject_mask;

    // MARGIN_CLEAR set, with ENABLE cleared and set
    check_write(ADDRESS_CONTROL, 32'h0000_0002, stretch, EVERY_DECODER, '0);
    check_write(ADDRESS_CONTROL, 32'h0000_0003, stretch, EVERY_DECODER, '0);
    check_write(ADDRESS_CONTROL, 32'hFFFF_FFFF, stretch, EVERY_DECODER, '0);
    check_read(ADDRESS_CONTROL, 32'h0000_0001, 32'hFFFF_FFFF);

    // MARGIN_CLEAR clear
    check_write(ADDRESS_CONTROL, 32'h0000_0001, stretch, '0, '0);
    check_write(ADDRESS_CONTROL, 32'hFFFF_FFFD, stretch, '0, '0);
    check_write(ADDRESS_CONTROL, 32'h0000_0000, stretch, '0, '0);
    check_read(ADDRESS_CONTROL, 32'h0000_0000, 32'hFFFF_FFFF);

    // a MARGIN write clears its own decoder alone
    d = int'(next_random() % DECODERS);
    check_write(margin_address(d), 32'h0000_0002, stretch, one_decoder(d), '0);
    check_write(margin_address(DECODERS - 1 - d), next_random(), stretch, one_decoder(DECODERS - 1 - d), '0);
    check_read(margin_address(d), 32'd0, 32'd0);

    // other registers, with bit 1 of the data set
    check_write(ADDRESS_ID, 32'hFFFF_FFFF, stretch, '0, '0);
    check_write(ADDRESS_CLOCK_GATE, 32'hFFFF_FFFF, stretch, '0, '0);
    check_write(ADDRESS_CLOCK_GATE, 32'h0000_0000, stretch, '0, '0);
    check_write(ADDRESS_PARITY_STATUS, 32'hFFFF_FFFF, stretch, '0, '0);
    inject_mask = DECODERS'(next_random()) | DECODERS'(2);
    check_write(ADDRESS_PARITY_INJECT, 32'(inject_mask), stretch, '0, inject_mask);
    check_write(count_address(d), 32'hFFFF_FFFF, stretch, '0, '0);
    check_write(ADDRESS_UNMAPPED, 32'hFFFF_FFFF, stretch, '0, '0);
    check_write(12'h108 + 12'(16 * d), 32'hFFFF_FFFF, stretch, '0, '0);
    if (DECODERS < 16) begin
      check_write(margin_address(DECODERS), 32'hFFFF_FFFF, stretch, '0, '0);
    end
    check_read(ADDRESS_ID, {8'd0, REVISION, 8'(block_steps(DECODERS)), 4'd0, 4'(DECODERS)}, 32'hFFFF_FFFF);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'(seed) * 32'h9e3779b9 + 32'd1;
    errors = 0;
    transfers = 0;
    clears_expected = 0;
    enable_expected = 0;
    watching = 0;
    axi_reset = 1'b1;
    core_reset = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    parity_error = '0;
    inject_armed = '0;
    for (int d = 0; d < DECODERS; d++) begin
      symbol_count[d] = next_random();
      margin[d] = 7'(next_random());
    end
    core_cycles(8);
    axi_reset = 1'b0;
    core_reset = 1'b0;
    core_cycles(6);
    watching = 1;

    for (int stretch = PLAIN; stretch <= APART_SLOW_READY; stretch++) begin
      writes_in(stretch_t'(stretch));
      core_cycles(int'(next_random() % 5));
    end

    // in the core reset CONTROL is answered OKAY and MARGIN SLVERR, and whether a clear reaches the core
    // is free there, so none is counted
    core_reset = 1'b1;
    core_cycles(4);
    begin
      logic [1:0] response;
      write_register(ADDRESS_CONTROL, 32'h0000_0003, PLAIN, response);
      if (response !== OKAY) begin
        error($sformatf("CONTROL write 3 during the core reset: response %0d, expected OKAY", response));
      end
      write_register(margin_address(0), 32'd0, PLAIN, response);
      if (response !== SLVERR) begin
        error($sformatf("MARGIN 0 write during the core reset: response %0d, expected SLVERR", response));
      end
    end
    enable_expected = 1;
    core_cycles(SETTLE_CYCLES);
    core_reset = 1'b0;
    core_cycles(SETTLE_CYCLES);
    clears.delete();
    injects.delete();

    // after the reset, and then nothing while the port is idle
    check_write(ADDRESS_CONTROL, 32'h0000_0002, ADDRESS_FIRST, EVERY_DECODER, '0);
    check_write(margin_address(DECODERS / 2), 32'h0000_0000, SLOW_READY, one_decoder(DECODERS / 2), '0);
    begin
      int first;
      first = clears.size();
      core_cycles(100);
      expect_commands("idle port", clears, first, "margin_clear", '0);
    end

    if (clears_expected == 0) begin
      error("no clear was checked");
    end
    $display("DECODERS %0d: %0d transfers, %0d clear commands checked", DECODERS, transfers, clears_expected);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
