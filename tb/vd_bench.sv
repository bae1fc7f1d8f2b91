`timescale 1ns/1ps

module vd_bench (
  output logic core_clk,
  output logic axi_clk,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic eq_valid,
  output logic [63:0] eq_sample,
  input  logic pcs_valid,
  input  logic [21:0] pcs_symbol,
  output logic s_axi_awvalid,
  input  logic s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic s_axi_wvalid,
  input  logic s_axi_wready,
  output logic [31:0] s_axi_wdata,
  input  logic s_axi_bvalid,
  output logic s_axi_bready,
  input  logic [1:0] s_axi_bresp,
  output logic s_axi_arvalid,
  input  logic s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic s_axi_rvalid,
  output logic s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0] s_axi_rresp,
  output logic scan_en,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out
);
  import vd_bench_pkg::*;

  vd_bench_if bus ();

  assign core_clk = bus.core_clk;
  assign axi_clk = bus.axi_clk;

  // the environment writes through a virtual interface, which does not wake continuous
  // assignments in every build, so its values are copied here just after each of its writes
  function automatic void copy_inputs();
    core_rst_n = bus.core_rst_n;
    axi_rst_n = bus.axi_rst_n;
    eq_valid = bus.eq_valid;
    eq_sample = bus.eq_sample;
    s_axi_awvalid = bus.s_axi_awvalid;
    s_axi_awaddr = bus.s_axi_awaddr;
    s_axi_wvalid = bus.s_axi_wvalid;
    s_axi_wdata = bus.s_axi_wdata;
    s_axi_bready = bus.s_axi_bready;
    s_axi_arvalid = bus.s_axi_arvalid;
    s_axi_araddr = bus.s_axi_araddr;
    s_axi_rready = bus.s_axi_rready;
    scan_en = bus.scan_en;
    scan_in = bus.scan_in;
  endfunction

  initial begin
    #0.01;
    copy_inputs();
    forever begin
      @(negedge bus.core_clk);
      #0.02;
      copy_inputs();
      #0.05;
      copy_inputs();
    end
  end

  assign bus.pcs_valid = pcs_valid;
  assign bus.pcs_symbol = pcs_symbol;
  assign bus.s_axi_awready = s_axi_awready;
  assign bus.s_axi_wready = s_axi_wready;
  assign bus.s_axi_bvalid = s_axi_bvalid;
  assign bus.s_axi_bresp = s_axi_bresp;
  assign bus.s_axi_arready = s_axi_arready;
  assign bus.s_axi_rvalid = s_axi_rvalid;
  assign bus.s_axi_rdata = s_axi_rdata;
  assign bus.s_axi_rresp = s_axi_rresp;
  assign bus.scan_out = scan_out;

  // both clocks from one process, axi_clk rising on the even core edges
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    bus.core_clk = 0;
    bus.axi_clk = 0;
    bus.edges = 0;
    forever begin
      #(low_ns);
      bus.core_clk = 1;
      bus.axi_clk = (bus.edges % 2 == 0);
      bus.edges++;
      #(high_ns);
      bus.core_clk = 0;
    end
  end

  vd_bench_env env;

  initial begin
    env = new(bus);
    env.main();
  end

  // watchdog
  initial begin
    forever begin
      #(period_ns * 1000.0);
      if (env != null && bus.edges > env.watchdog_edges) begin
        $display("BENCH FAIL watchdog after %0d edges", bus.edges);
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
