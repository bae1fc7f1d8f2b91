`timescale 1ns/1ps
module scan_tb;
  `include "chains.svh"

  // bits checked past the longest chain
  localparam int EXTRA = 200;
  localparam int HALF_PERIOD = 5;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  // both clocks at 100 MHz with common rising edges
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  always #HALF_PERIOD core_clk = ~core_clk;
  always #HALF_PERIOD axi_clk = ~axi_clk;

  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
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

  liskeard_vd dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .eq_valid(1'b0),
    .eq_sample(64'd0),
    .pcs_valid(pcs_valid),
    .pcs_symbol(pcs_symbol),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one 31-bit LFSR per chain, each from its own seed
  logic [30:0] lfsr [CHAINS];
  logic sent [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];

  // the length and polarity, if any, that a failing chain shows over the last EXTRA bits
  task automatic report_match(int chain);
    for (int length = 1; length <= CYCLES - EXTRA; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same = 1'b1;
        for (int cycle = CYCLES - EXTRA; cycle < CYCLES; cycle++) begin
          if (received[chain][cycle] !== (sent[chain][cycle - length] ^ polarity[0])) begin
            same = 1'b0;
          end
        end
        if (same) begin
          $display("chain %0d: shifts as a chain of length %0d, %s", chain, length,
                   polarity ? "inverted" : "true");
          return;
        end
      end
    end
    $display("chain %0d: matches no length", chain);
  endtask

  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 * (chain + 3) + 31'h5a5;
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);

      // after rising edge number cycle, chain c shows the bit sent LENGTH[c] edges earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              $display("chain %0d: bit %0d out as %b, expected %b", chain,
                       cycle - LENGTH[chain], scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][3], lfsr[chain][30:1]};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] == 0) begin
        failed++;
        report_match(chain);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
