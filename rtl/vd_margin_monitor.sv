module vd_margin_monitor (
  input  logic            clock,
  input  logic            reset,
  input  logic            margin_clear,
  input  logic            step,
  input  logic [7:0][7:0] path_metric,
  output logic [6:0]      margin,
  output logic            busy
);

  function automatic logic less(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] difference;
    difference = left - right;
    return difference[7];
  endfunction

  // a clear drops the spreads of earlier steps still in the pipeline
  logic step_done;
  logic pair_valid;
  logic half_valid;
  logic spread_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      step_done <= 1'b0;
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
      spread_valid <= 1'b0;
    end else begin
      step_done <= step;
      pair_valid <= step_done & ~margin_clear;
      half_valid <= pair_valid & ~margin_clear;
      spread_valid <= half_valid & ~margin_clear;
    end
  end

  // least and largest of each pair of states
  logic [3:0][7:0] pair_low;
  logic [3:0][7:0] pair_high;

  always_ff @(posedge clock) begin
    if (step_done) begin
      for (int i = 0; i < 4; i++) begin
        if (less(path_metric[2*i+1], path_metric[2*i])) begin
          pair_low[i] <= path_metric[2*i+1];
          pair_high[i] <= path_metric[2*i];
        end else begin
          pair_low[i] <= path_metric[2*i];
          pair_high[i] <= path_metric[2*i+1];
        end
      end
    end
  end

  // least and largest of each half
  logic [1:0][7:0] half_low;
  logic [1:0][7:0] half_high;

  always_ff @(posedge clock) begin
    if (pair_valid) begin
      for (int i = 0; i < 2; i++) begin
        half_low[i] <= less(pair_low[2*i+1], pair_low[2*i]) ? pair_low[2*i+1] : pair_low[2*i];
        half_high[i] <= less(pair_high[2*i+1], pair_high[2*i]) ? pair_high[2*i] : pair_high[2*i+1];
      end
    end
  end

  // spread of the step
  logic [7:0] least;
  logic [7:0] largest;
  logic [7:0] spread;

  assign least = less(half_low[1], half_low[0]) ? half_low[1] : half_low[0];
  assign largest = less(half_high[1], half_high[0]) ? half_high[0] : half_high[1];

  always_ff @(posedge clock) begin
    if (half_valid) begin
      spread <= largest - least;
    end
  end

  always_ff @(posedge clock) begin
    if (reset | margin_clear) begin
      margin <= 7'd0;
    end else if (spread_valid && spread[6:0] > margin) begin
      margin <= spread[6:0];
    end
  end

  assign busy = step_done | pair_valid | half_valid | spread_valid;

  always_ff @(posedge clock) begin
    if (!reset && spread_valid) begin
      assert (spread <= 8'd64);
    end
  end

endmodule
