`timescale 1ns/1ps

// Access and edge counts of every register-file port and the busy of every decoder, over whole decode
// windows of the first sustained input. Measurement starts two windows after the first input, when every
// decoder is past its first window, and ends with the last whole window before the input stops.
module vd_gate_duty #(
  parameter int DECODERS = 8,
  parameter int BLOCK_STEPS = 24
) (
  input logic core_clk,
  input logic eq_valid
);

  localparam int WINDOW = DECODERS * BLOCK_STEPS / 2;
  localparam int WARMUP = 2 * WINDOW;
  localparam int PORTS = 6;

  // running counts from the start
  longint cycles;
  longint input_run;
  longint input_cycles;
  bit input_over;
  longint busy_low[DECODERS];
  longint busy_low_input[DECODERS];
  longint accesses[DECODERS][PORTS];
  longint edges[DECODERS][PORTS];

  always @(posedge core_clk) begin
    cycles++;
    if (eq_valid === 1'b1) begin
      input_run++;
      input_cycles += !input_over;
    end else begin
      input_over = input_over | (input_run != 0);
      input_run = 0;
    end
  end

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    always @(posedge core_clk) begin
      if (g_column[d].busy !== 1'b1) begin
        busy_low[d]++;
        busy_low_input[d] += (eq_valid === 1'b1 && !input_over);
      end
    end

    always @(posedge g_column[d].u_decoder.ring.clock) begin
      accesses[d][0] += (g_column[d].u_decoder.ring.write === 1'b1);
      accesses[d][1] += (g_column[d].u_decoder.ring.read === 1'b1);
      accesses[d][2] += (g_column[d].u_decoder.survivors.write === 1'b1);
      accesses[d][3] += (g_column[d].u_decoder.survivors.read === 1'b1);
      accesses[d][4] += (g_column[d].u_decoder.reverse.write === 1'b1);
      accesses[d][5] += (g_column[d].u_decoder.reverse.read === 1'b1);
    end

    always @(posedge g_column[d].u_decoder.ring.write_clock) edges[d][0]++;
    always @(posedge g_column[d].u_decoder.ring.read_clock) edges[d][1]++;
    always @(posedge g_column[d].u_decoder.survivors.write_clock) edges[d][2]++;
    always @(posedge g_column[d].u_decoder.survivors.read_clock) edges[d][3]++;
    always @(posedge g_column[d].u_decoder.reverse.write_clock) edges[d][4]++;
    always @(posedge g_column[d].u_decoder.reverse.read_clock) edges[d][5]++;
  end

  // counts at the start and at the latest whole window, taken at the falling edge after every count of
  // the rising edge is in
  longint start_cycles;
  longint end_cycles;
  longint start_busy_low[DECODERS];
  longint end_busy_low[DECODERS];
  longint start_accesses[DECODERS][PORTS];
  longint end_accesses[DECODERS][PORTS];
  longint start_edges[DECODERS][PORTS];
  longint end_edges[DECODERS][PORTS];
  int windows;
  bit open;

  always @(negedge core_clk) begin
    if (input_over) begin
      open = 0;
    end else if (!open && input_run == WARMUP) begin
      open = 1;
      start_cycles = cycles;
      start_busy_low = busy_low;
      start_accesses = accesses;
      start_edges = edges;
      end_cycles = cycles;
    end else if (open && (input_run - WARMUP) % WINDOW == 0) begin
      windows = int'((input_run - WARMUP) / WINDOW);
      end_cycles = cycles;
      end_busy_low = busy_low;
      end_accesses = accesses;
      end_edges = edges;
    end
  end

  // the table, each line marked for the run script
  final begin
    static string files[3] = '{"ring", "survivors", "reverse"};
    string line;
    longint span;
    span = end_cycles - start_cycles;
    $display("DUTY %0d windows of %0d core cycles (%0d cycles) from input cycle %0d", windows, WINDOW, span,
             WARMUP);
    if (windows > 0) begin
      $display("DUTY");
      $display("DUTY Accesses per %0d core cycles", WINDOW);
      line = "decoder";
      foreach (files[f]) begin
        line = {line, $sformatf("  %15s  %15s", {files[f], ".write"}, {files[f], ".read"})};
      end
      $display("DUTY %s", line);
      for (int d = 0; d < DECODERS; d++) begin
        line = $sformatf("%7d", d);
        for (int p = 0; p < PORTS; p++) begin
          line = {line, $sformatf("  %15.2f", real'(end_accesses[d][p] - start_accesses[d][p]) * WINDOW / span)};
        end
        $display("DUTY %s", line);
      end

      $display("DUTY");
      $display("DUTY Share of core cycles with an edge on the pin (%%)");
      line = "decoder";
      foreach (files[f]) begin
        line = {line, $sformatf("  %15s  %15s", {files[f], ".wclk"}, {files[f], ".rclk"})};
      end
      $display("DUTY %s", line);
      for (int d = 0; d < DECODERS; d++) begin
        line = $sformatf("%7d", d);
        for (int p = 0; p < PORTS; p++) begin
          line = {line, $sformatf("  %15.2f", 100.0 * real'(end_edges[d][p] - start_edges[d][p]) / span)};
        end
        $display("DUTY %s", line);
      end

      $display("DUTY");
      $display("DUTY Cycles with the decoder's busy low (g_column[d].busy)");
      $display("DUTY decoder  %15s  %15s  %15s", "measured", "first input", "whole run");
      $display("DUTY  cycles  %15d  %15d  %15d", span, input_cycles, cycles);
      for (int d = 0; d < DECODERS; d++) begin
        $display("DUTY %7d  %15d  %15d  %15d", d, end_busy_low[d] - start_busy_low[d], busy_low_input[d],
                 busy_low[d]);
      end
    end
  end

endmodule
