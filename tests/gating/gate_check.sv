`timescale 1ns/1ps

// one register-file clock gate: an edge of the gated clock in exactly the cycles whose edge saw the
// port's enable (or the test enable) asserted
module vd_gate_check #(
  parameter string GATE = "write_gate",
  parameter string ACCESS = "write"
) (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  string name;
  longint cycles;
  longint accesses;
  longint edges;
  longint unknown;
  longint test_cycles;
  longint open_idle;
  longint closed_access;
  longint double_edges;
  int rises;
  logic expected;
  bit pending;
  bit known;
  longint late_unknown;

  // the gate's own name below the testbench's top
  initial begin
    string path;
    int cut;
    path = $sformatf("%m");
    cut = 0;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "g_column") begin
        cut = i;
        break;
      end
    end
    for (int i = path.len() - 1; i > cut; i--) begin
      if (path[i] == ".") begin
        path = path.substr(cut, i);
        break;
      end
    end
    name = {path, GATE};
  end

  always @(posedge gated_clock) begin
    rises++;
  end

  always @(posedge clock) begin
    expected = enable | test_enable;
    pending = 1;
    if (test_enable === 1'b1) begin
      test_cycles++;
    end
  end

  // Each cycle is judged at the falling edge, because the gated edge and the wrapper's edge fall in the
  // same time step and their order within it is free. An unknown enable is expected only before the
  // reset reaches the decoder, so one after the first known cycle is a fault.
  always @(negedge clock) begin
    if (pending) begin
      cycles++;
      if ($isunknown(expected) || $isunknown(gated_clock)) begin
        unknown++;
        if (known) begin
          late_unknown++;
          if (late_unknown <= 3) begin
            $display("GATING %s: unknown %s at %0.3f ns", name, ACCESS, $realtime);
          end
        end
      end else begin
        known = 1;
        if (expected && rises == 0) begin
          closed_access++;
          if (closed_access <= 3) begin
            $display("GATING %s: %s at %0.3f ns without an edge", name, ACCESS, $realtime);
          end
        end else if (!expected && rises != 0) begin
          open_idle++;
          if (open_idle <= 3) begin
            $display("GATING %s: edge at %0.3f ns in a cycle without a %s", name, $realtime, ACCESS);
          end
        end else if (rises > 1) begin
          double_edges++;
        end
        accesses += expected;
        edges += (rises != 0);
      end
    end else if (rises != 0) begin
      open_idle++;
      $display("GATING %s: edge at %0.3f ns without an edge of the wrapper's clock", name, $realtime);
    end
    rises = 0;
    pending = 0;
  end

  // verdict
  final begin
    string faults;
    faults = "";
    if (open_idle != 0) begin
      faults = {faults, $sformatf(", %0d edges in cycles without a %s (stuck open)", open_idle, ACCESS)};
    end
    if (closed_access != 0) begin
      faults = {faults, $sformatf(", %0d %ss without an edge (stuck closed)", closed_access, ACCESS)};
    end
    if (double_edges != 0) begin
      faults = {faults, $sformatf(", %0d cycles with more than one edge", double_edges)};
    end
    if (late_unknown != 0) begin
      faults = {faults, $sformatf(", %0d cycles with an unknown %s after the first known one", late_unknown, ACCESS)};
    end
    if (cycles == unknown) begin
      faults = {faults, ", no cycle checked"};
    end
    if (accesses == 0) begin
      faults = {faults, ", never opened"};
    end
    $display("GATING %s %s: %0d cycles, %0d %ss, %0d edges, %0d unknown at the start, %0d in test%s",
             faults == "" ? "PASS" : "FAIL", name, cycles, accesses, ACCESS, edges, unknown, test_cycles, faults);
  end

endmodule
