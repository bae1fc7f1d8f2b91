module vd_reslice (
  input  logic        clock,
  input  logic        reset,
  input  logic        clear,
  input  logic        group_valid,
  input  logic [11:0] group_subsets,
  input  logic [4:0]  group_index,
  input  logic [6:0]  block_base,
  output logic        group_taken,
  input  logic        ring_free,
  output logic        ring_read,
  output logic [6:0]  ring_address,
  input  logic [63:0] ring_data,
  input  logic        word_free,
  output logic        reverse_write,
  output logic [4:0]  reverse_address,
  output logic [45:0] reverse_data,
  output logic        block_done,
  input  logic        inject_command,
  output logic        inject_armed,
  output logic        busy
);

  function automatic logic [1:0] index_a(input logic [7:0] sample);
    logic signed [9:0] offset;
    offset = {{2{sample[7]}}, sample} + 10'sd144;
    return offset[8] ? 2'd3 : offset[7:6];
  endfunction

  function automatic logic [1:0] index_b(input logic [7:0] sample);
    logic signed [9:0] offset;
    offset = {{2{sample[7]}}, sample} + 10'sd112;
    return offset[9] ? 2'd0 : offset[7:6];
  endfunction

  function automatic logic [4:0] metric_a(input logic [7:0] sample);
    logic signed [9:0] distance;
    distance = {{2{sample[7]}}, sample} + 10'sd112 - $signed({2'b00, index_a(sample), 6'b000000});
    if (distance < 0) begin
      distance = -distance;
    end
    return distance[5:1];
  endfunction

  function automatic logic [4:0] metric_b(input logic [7:0] sample);
    logic signed [9:0] distance;
    distance = {{2{sample[7]}}, sample} + 10'sd80 - $signed({2'b00, index_b(sample), 6'b000000});
    if (distance < 0) begin
      distance = -distance;
    end
    return distance[5:1];
  endfunction

  // two ring words a group, later steps first
  logic       upper_done;
  logic       issued;
  logic       issued_lower;
  logic [5:0] issued_subsets;
  logic [4:0] issued_index;

  // a group starts once its reverse-memory word has been read by the merge
  assign ring_read = group_valid & ring_free & ~issued & (upper_done | word_free);
  assign ring_address = block_base + {1'b0, group_index, ~upper_done};
  assign group_taken = ring_read & upper_done;

  always_ff @(posedge clock) begin
    if (clear) begin
      upper_done <= 1'b0;
      issued <= 1'b0;
    end else begin
      if (ring_read) begin
        upper_done <= ~upper_done;
      end
      issued <= ring_read;
    end
  end

  always_ff @(posedge clock) begin
    if (ring_read) begin
      issued_lower <= upper_done;
      issued_subsets <= upper_done ? group_subsets[5:0] : group_subsets[11:6];
      issued_index <= group_index;
    end
  end

  // samples of both steps, sliced one step a cycle
  logic [63:0] samples;
  logic        data_lower;
  logic [5:0]  data_subsets;
  logic [4:0]  data_index;
  logic        symbol0_pending;
  logic        symbol1_pending;

  always_ff @(posedge clock) begin
    if (issued) begin
      samples <= ring_data;
      data_lower <= issued_lower;
      data_subsets <= issued_subsets;
      data_index <= issued_index;
    end
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      symbol0_pending <= 1'b0;
      symbol1_pending <= 1'b0;
    end else begin
      symbol0_pending <= issued;
      symbol1_pending <= symbol0_pending;
    end
  end

  // pair metrics and point indices
  logic            pair_valid;
  logic [3:0][4:0] pair_metric_a;
  logic [3:0][4:0] pair_metric_b;
  logic [3:0][1:0] pair_index_a;
  logic [3:0][1:0] pair_index_b;
  logic [2:0]      pair_subset;
  logic [1:0]      pair_slot;
  logic [4:0]      pair_word;

  always_ff @(posedge clock) begin
    for (int p = 0; p < 4; p++) begin
      logic [7:0] sample;
      sample = symbol1_pending ? samples[16*p+8 +: 8] : samples[16*p +: 8];
      pair_metric_a[p] <= metric_a(sample);
      pair_metric_b[p] <= metric_b(sample);
      pair_index_a[p] <= index_a(sample);
      pair_index_b[p] <= index_b(sample);
    end
    pair_subset <= symbol1_pending ? data_subsets[5:3] : data_subsets[2:0];
    pair_slot <= {~data_lower, symbol1_pending};
    pair_word <= data_index;
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= symbol0_pending | symbol1_pending;
    end
  end

  // combination bit and symbol
  logic [3:0]  combination;
  logic [6:0]  metric0;
  logic [6:0]  metric1;
  logic        combination_bit;
  logic [10:0] symbol;

  always_comb begin
    combination = {pair_subset[0] ^ pair_subset[1] ^ pair_subset[2], pair_subset[1], pair_subset[2], 1'b0};
    metric0 = 7'd0;
    metric1 = 7'd0;
    for (int p = 0; p < 4; p++) begin
      metric0 = metric0 + {2'b00, combination[p] ? pair_metric_b[p] : pair_metric_a[p]};
      metric1 = metric1 + {2'b00, combination[p] ? pair_metric_a[p] : pair_metric_b[p]};
    end
    combination_bit = metric1 < metric0;
    symbol[0] = pair_subset[1];
    symbol[1] = pair_subset[2];
    symbol[2] = combination_bit;
    for (int p = 0; p < 4; p++) begin
      symbol[3 + 2*p +: 2] = (combination[p] ^ combination_bit) ? pair_index_b[p] : pair_index_a[p];
    end
  end

  // four symbols a word, written after the last of them
  logic [3:0][10:0] assembly;
  logic             write_pending;
  logic [4:0]       write_index;

  always_ff @(posedge clock) begin
    if (pair_valid) begin
      assembly[pair_slot] <= symbol;
    end
    write_index <= pair_word;
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= pair_valid & (pair_slot == 2'd1);
    end
  end

  assign reverse_write = write_pending;
  assign reverse_address = write_index;
  assign reverse_data = {^assembly[3:2], (^assembly[1:0]) ^ inject_armed, assembly};
  assign block_done = write_pending & (write_index == 5'd0);

  // parity injection, kept through a flush
  always_ff @(posedge clock) begin
    if (reset) begin
      inject_armed <= 1'b0;
    end else begin
      inject_armed <= inject_command | (inject_armed & ~reverse_write);
    end
  end

  assign busy = upper_done | issued | symbol0_pending | symbol1_pending | pair_valid | write_pending;

endmodule
