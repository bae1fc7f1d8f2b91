// the register block with its two clocks as the specification gives them: every axi_clock edge is
// also a core_clock edge, and axi_clock rises on alternate core_clock edges
module axi_regs_clocks (
  input         axi_reset,
  input         core_reset,
  input         s_axi_awvalid,
  input  [11:0] s_axi_awaddr,
  input         s_axi_wvalid,
  input  [31:0] s_axi_wdata,
  input         s_axi_bready,
  input         s_axi_arvalid,
  input  [11:0] s_axi_araddr,
  input         s_axi_rready,
  input  [7:0]  parity_error,
  input  [7:0]  inject_armed,
  input  [255:0] symbol_count,
  input  [55:0] margin
);
  reg [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  vd_axi_regs regs (
    .axi_clock     (phase == 2'd1),
    .axi_reset     (axi_reset),
    .core_clock    (phase[0]),
    .core_reset    (core_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rready  (s_axi_rready),
    .parity_error  (parity_error),
    .inject_armed  (inject_armed),
    .symbol_count  (symbol_count),
    .margin        (margin)
  );
endmodule
