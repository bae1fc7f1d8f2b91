`timescale 1ps/100fs
module xprop_tb;
  localparam real CORE_HALF = 425.5;
  // inputs change this long after an axi_clk edge, clear of both clocks' edges
  localparam int DRIVE = 100;
  localparam int RESET_CYCLES = 20;
  // control outputs are checked from this many core cycles after the resets rise
  localparam int SETTLE = 10;
  localparam int IDLE_CYCLES = 200;
  localparam int STREAM_CYCLES = 160;
  localparam int TAIL_CYCLES = 120;
  localparam int TIMEOUT = 64;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] CLOCK_GATE = 12'h008;
  localparam logic [11:0] PARITY_STATUS = 12'h00C;
  localparam logic [11:0] SYMBOL_COUNT = 12'h100;
  localparam logic [11:0] MARGIN = 12'h104;
  localparam logic [11:0] UNUSED = 12'h0F0;

  // axi_clk rises on alternate core_clk rising edges, in the same time step
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  always begin
    #CORE_HALF;
    core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #CORE_HALF;
    core_clk = 1'b0;
  end

  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic eq_valid = 1'b0;
  logic [63:0] eq_sample = '0;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b0;
  logic [7:0] scan_in = '0;
  wire pcs_valid;
  wire [21:0] pcs_symbol;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [7:0] scan_out;

  liskeard_vd dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .eq_valid(eq_valid),
    .eq_sample(eq_sample),
    .pcs_valid(pcs_valid),
    .pcs_symbol(pcs_symbol),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // unknown outputs, mid-cycle
  logic checking = 1'b0;
  int cycles_checked = 0;
  int unknown = 0;
  int symbol_cycles = 0;
  int transfers = 0;
  int timeouts = 0;
  int unknown_at_start = 0;

  task automatic flag(string name, string value);
    if (unknown < 20) begin
      $display("%0t ps: %s is %s", $time, name, value);
    end
    unknown++;
  endtask

  // a simulator that starts from known values would pass without looking
  initial begin
    @(negedge core_clk);
    unknown_at_start = $countbits({pcs_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                                   s_axi_rvalid}, 1'bx, 1'bz);
  end

  always @(negedge core_clk) begin
    if (checking) begin
      cycles_checked++;
      if ($isunknown(pcs_valid)) flag("pcs_valid", $sformatf("%b", pcs_valid));
      if ($isunknown(s_axi_awready)) flag("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready)) flag("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) flag("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_arready)) flag("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) flag("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      // a routed netlist drives scan_out from each chain's last flop, a data register without reset,
      // so there it is left to the scan shift simulation
      if (!$test$plusargs("layout") && $isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
      if (pcs_valid === 1'b1) begin
        symbol_cycles++;
        if ($isunknown(pcs_symbol)) flag("pcs_symbol", $sformatf("%b", pcs_symbol));
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) flag("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1) begin
        if ($isunknown(s_axi_rdata)) flag("s_axi_rdata", $sformatf("%b", s_axi_rdata));
        if ($isunknown(s_axi_rresp)) flag("s_axi_rresp", $sformatf("%b", s_axi_rresp));
      end
    end
  end

  // AXI4-Lite transfers, one at a time
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge axi_clk);
    #DRIVE;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < TIMEOUT);
    #DRIVE;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT);
    #DRIVE;
    s_axi_bready = 1'b0;
    if (waited >= TIMEOUT) begin
      $display("%0t ps: write of 0x%03h timed out", $time, address);
      timeouts++;
    end
    transfers++;
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited;
    @(posedge axi_clk);
    #DRIVE;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < TIMEOUT);
    #DRIVE;
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT);
    #DRIVE;
    s_axi_rready = 1'b0;
    if (waited >= TIMEOUT) begin
      $display("%0t ps: read of 0x%03h timed out", $time, address);
      timeouts++;
    end
    transfers++;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // noisy samples near the ideal levels, from a fixed seed
  task automatic stream(int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(posedge core_clk);
      #DRIVE;
      eq_valid = 1'b1;
      for (int sample = 0; sample < 8; sample++) begin
        int level;
        level = 16 * (2 * ($urandom % 8) - 7) + int'($urandom % 17) - 8;
        eq_sample[8 * sample +: 8] = 8'(level);
      end
    end
    @(posedge core_clk);
    #DRIVE;
    eq_valid = 1'b0;
  endtask

  initial begin
    void'($urandom(7));

    // both resets with the clocks running, then released together
    core_cycles(RESET_CYCLES);
    #DRIVE;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_cycles(SETTLE);
    checking = 1'b1;

    // idle
    core_cycles(IDLE_CYCLES);
    axi_read(ID);
    axi_read(CONTROL);
    axi_read(SYMBOL_COUNT);

    // a short stream with reads alongside
    axi_write(CONTROL, 32'h1);
    fork
      stream(STREAM_CYCLES);
      begin
        axi_read(SYMBOL_COUNT);
        axi_read(MARGIN);
        axi_read(PARITY_STATUS);
        axi_read(CLOCK_GATE);
        axi_read(UNUSED);
        axi_read(SYMBOL_COUNT);
      end
    join
    core_cycles(TAIL_CYCLES);
    axi_read(SYMBOL_COUNT);
    axi_read(MARGIN);
    axi_write(CONTROL, 32'h0);
    core_cycles(20);
    checking = 1'b0;

    $display("%0d control outputs unknown at the start; %0d cycles checked, %0d with pcs_valid, %0d transfers, %0d unknown values, %0d timeouts",
             unknown_at_start, cycles_checked, symbol_cycles, transfers, unknown, timeouts);
    if (unknown != 0 || timeouts != 0 || symbol_cycles == 0 || unknown_at_start == 0) begin
      if (symbol_cycles == 0) begin
        $display("the stream sent no symbol");
      end
      if (unknown_at_start == 0) begin
        $display("the simulation did not start from unknown values");
      end
      $display("XPROP FAIL");
      $fatal(1, "unknown control outputs after reset");
    end
    $display("XPROP PASS");
    $finish;
  end
endmodule
