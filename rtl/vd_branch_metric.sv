module vd_branch_metric (
  input  logic            clock,
  input  logic            clear,
  input  logic            word_valid,
  input  logic            word_first,
  input  logic            word_last,
  input  logic [63:0]     ring_data,
  output logic            step_valid,
  output logic            step_first,
  output logic            step_last,
  output logic [7:0][6:0] branch_metric,
  output logic            busy
);

  function automatic logic [4:0] metric_a(input logic [7:0] sample);
    logic signed [9:0] offset;
    logic [1:0] index;
    logic signed [9:0] distance;
    offset = {{2{sample[7]}}, sample} + 10'sd144;
    index = offset[8] ? 2'd3 : offset[7:6];
    distance = {{2{sample[7]}}, sample} + 10'sd112 - $signed({2'b00, index, 6'b000000});
    if (distance < 0) begin
      distance = -distance;
    end
    return distance[5:1];
  endfunction

  function automatic logic [4:0] metric_b(input logic [7:0] sample);
    logic signed [9:0] offset;
    logic [1:0] index;
    logic signed [9:0] distance;
    offset = {{2{sample[7]}}, sample} + 10'sd112;
    index = offset[9] ? 2'd0 : offset[7:6];
    distance = {{2{sample[7]}}, sample} + 10'sd80 - $signed({2'b00, index, 6'b000000});
    if (distance < 0) begin
      distance = -distance;
    end
    return distance[5:1];
  endfunction

  // ring word, two steps
  logic [63:0] word;
  logic        word_first_held;
  logic        word_last_held;
  logic        symbol0_pending;
  logic        symbol1_pending;

  always_ff @(posedge clock) begin
    if (word_valid) begin
      word <= ring_data;
      word_first_held <= word_first;
      word_last_held <= word_last;
    end
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      symbol0_pending <= 1'b0;
      symbol1_pending <= 1'b0;
    end else begin
      symbol0_pending <= word_valid;
      symbol1_pending <= symbol0_pending;
    end
  end

  // pair metrics
  logic [3:0][7:0] samples;
  logic [3:0][4:0] pair_a;
  logic [3:0][4:0] pair_b;
  logic            pair_valid;
  logic            pair_first;
  logic            pair_last;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      samples[p] = symbol1_pending ? word[16*p+8 +: 8] : word[16*p +: 8];
    end
  end

  always_ff @(posedge clock) begin
    for (int p = 0; p < 4; p++) begin
      pair_a[p] <= metric_a(samples[p]);
      pair_b[p] <= metric_b(samples[p]);
    end
    pair_first <= word_first_held & symbol0_pending;
    pair_last <= word_last_held & symbol1_pending;
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= symbol0_pending | symbol1_pending;
    end
  end

  // sums over pairs 0, 1 and pairs 2, 3, indexed by their subset bits
  logic [3:0][5:0] low_sum;
  logic [3:0][5:0] high_sum;
  logic            sum_valid;
  logic            sum_first;
  logic            sum_last;

  always_ff @(posedge clock) begin
    for (int c = 0; c < 4; c++) begin
      low_sum[c] <= {1'b0, c[0] ? pair_b[0] : pair_a[0]} + {1'b0, c[1] ? pair_b[1] : pair_a[1]};
      high_sum[c] <= {1'b0, c[0] ? pair_b[2] : pair_a[2]} + {1'b0, c[1] ? pair_b[3] : pair_a[3]};
    end
    sum_first <= pair_first;
    sum_last <= pair_last;
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  // subset metrics, the smaller of both combinations
  logic [7:0][6:0] metric;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] subset;
      logic [3:0] combination;
      logic [6:0] metric0;
      logic [6:0] metric1;
      subset = 3'(s);
      combination = {subset[0] ^ subset[1] ^ subset[2], subset[1], subset[2], 1'b0};
      metric0 = {1'b0, low_sum[combination[1:0]]} + {1'b0, high_sum[combination[3:2]]};
      metric1 = {1'b0, low_sum[~combination[1:0]]} + {1'b0, high_sum[~combination[3:2]]};
      metric[s] = (metric1 < metric0) ? metric1 : metric0;
    end
  end

  always_ff @(posedge clock) begin
    branch_metric <= metric;
    step_first <= sum_first;
    step_last <= sum_last;
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= sum_valid;
    end
  end

  assign busy = symbol0_pending | symbol1_pending | pair_valid | sum_valid | step_valid;

endmodule
