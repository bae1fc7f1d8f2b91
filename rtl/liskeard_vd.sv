module liskeard_vd #(
  parameter int DECODERS = 8,
  parameter int BLOCK_STEPS = vd_pkg::block_steps(DECODERS)
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        eq_valid,
  input  logic [63:0] eq_sample,
  output logic        pcs_valid,
  output logic [21:0] pcs_symbol,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the netlist
  assign scan_out = '0;

  // reset synchronizers
  logic core_reset_released;
  logic axi_reset_released;

  vd_sync u_core_reset_sync (
    .clock(core_clk),
    .data_in(core_rst_n),
    .data_out(core_reset_released)
  );

  vd_sync u_axi_reset_sync (
    .clock(axi_clk),
    .data_in(axi_rst_n),
    .data_out(axi_reset_released)
  );

  // stream control
  logic enable;
  logic stop;
  logic core_reset;
  logic stream_active;
  logic stream_flush;
  logic clear;

  always_ff @(posedge core_clk) begin
    core_reset <= !core_reset_released;
    stream_active <= core_reset_released & enable;
    stream_flush <= stream_active & !(core_reset_released & enable);
  end

  assign clear = core_reset | stream_flush;

  // input distributor
  logic [DECODERS-1:0]       sample_write_next;
  logic [DECODERS-1:0]       sample_write;
  logic [DECODERS-1:0]       sample_first;
  logic [DECODERS-1:0]       sample_no_acquisition;
  logic [DECODERS-1:0][63:0] sample_word;

  vd_distributor #(
    .DECODERS(DECODERS),
    .BLOCK_STEPS(BLOCK_STEPS)
  ) u_distributor (
    .clock(core_clk),
    .clear(clear),
    .stream_active(stream_active),
    .eq_valid(eq_valid),
    .eq_sample(eq_sample),
    .sample_write_next(sample_write_next),
    .sample_write(sample_write),
    .sample_first(sample_first),
    .sample_no_acquisition(sample_no_acquisition),
    .sample_word(sample_word)
  );

  // output merge
  logic [DECODERS-1:0]       block_ready;
  logic [DECODERS-1:0]       block_read;
  logic [DECODERS-1:0][4:0]  block_address;
  logic [DECODERS-1:0]       block_release;
  logic [DECODERS-1:0][43:0] block_symbols;
  logic [DECODERS-1:0]       block_parity_error;
  logic [DECODERS-1:0]       parity_error;

  vd_merge #(
    .DECODERS(DECODERS),
    .BLOCK_STEPS(BLOCK_STEPS)
  ) u_merge (
    .clock(core_clk),
    .clear(clear),
    .stop(stop),
    .block_ready(block_ready),
    .block_read(block_read),
    .block_address(block_address),
    .block_release(block_release),
    .block_symbols(block_symbols),
    .block_parity_error(block_parity_error),
    .pcs_valid(pcs_valid),
    .pcs_symbol(pcs_symbol),
    .parity_error(parity_error)
  );

  // registers
  logic [DECODERS-1:0]       clock_gate;
  logic [DECODERS-1:0]       inject_command;
  logic [DECODERS-1:0]       margin_clear;
  logic [DECODERS-1:0]       inject_armed_column;
  logic [DECODERS-1:0][31:0] symbol_count_column;
  logic [DECODERS-1:0][6:0]  margin_column;

  vd_axi_regs #(
    .DECODERS(DECODERS),
    .BLOCK_STEPS(BLOCK_STEPS)
  ) u_regs (
    .axi_clock(axi_clk),
    .axi_reset(!axi_reset_released),
    .core_clock(core_clk),
    .core_reset(core_reset),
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
    .enable(enable),
    .stop(stop),
    .clock_gate(clock_gate),
    .inject_command(inject_command),
    .margin_clear(margin_clear),
    .parity_error(parity_error),
    .inject_armed(inject_armed_column),
    .symbol_count(symbol_count_column),
    .margin(margin_column)
  );

  // decoder columns
  for (genvar d = 0; d < DECODERS; d++) begin : g_column
    logic        reset_column;
    logic        flush_column;
    logic        inject_column;
    logic        margin_clear_column;
    logic        clock_enable;
    logic        decoder_clock;
    logic        busy;
    logic        inject_armed;
    logic [31:0] symbol_count;
    logic [6:0]  margin;

    always_ff @(posedge core_clk) begin
      reset_column <= core_reset;
      flush_column <= stream_flush;
      inject_column <= inject_command[d];
      margin_clear_column <= margin_clear[d];
    end

    // the gate latches its enable in the low phase, so an enable registered at an edge lets the
    // next edge through; each term is registered in step with the decoder input it serves
    always_ff @(posedge core_clk) begin
      clock_enable <= !clock_gate[d]
                      | busy
                      | sample_write_next[d]
                      | sample_write[d]
                      | core_reset
                      | stream_flush
                      | inject_command[d]
                      | margin_clear[d];
    end

    vd_clock_gate u_clock_gate (
      .clock(core_clk),
      .enable(clock_enable),
      .test_enable(scan_en),
      .gated_clock(decoder_clock)
    );

    vd_decoder #(
      .DECODERS(DECODERS),
      .BLOCK_STEPS(BLOCK_STEPS)
    ) u_decoder (
      .clock(decoder_clock),
      .reset(reset_column),
      .flush(flush_column),
      .test_enable(scan_en),
      .sample_write(sample_write[d]),
      .sample_first(sample_first[d]),
      .sample_no_acquisition(sample_no_acquisition[d]),
      .sample_word(sample_word[d]),
      .block_ready(block_ready[d]),
      .block_read(block_read[d]),
      .block_address(block_address[d]),
      .block_symbols(block_symbols[d]),
      .block_parity_error(block_parity_error[d]),
      .block_release(block_release[d]),
      .inject_command(inject_column),
      .inject_armed(inject_armed),
      .margin_clear(margin_clear_column),
      .symbol_count(symbol_count),
      .margin(margin),
      .busy(busy)
    );

    // status back to the register block
    always_ff @(posedge core_clk) begin
      inject_armed_column[d] <= inject_armed;
      symbol_count_column[d] <= symbol_count;
      margin_column[d] <= margin;
    end
  end

endmodule
