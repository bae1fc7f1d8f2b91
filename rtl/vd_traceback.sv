module vd_traceback #(
  parameter int BLOCK_STEPS = 24
) (
  input  logic            clock,
  input  logic            clear,
  input  logic            window_done,
  input  logic [7:0][7:0] path_metric,
  input  logic [5:0]      end_word,
  input  logic [6:0]      block_base,
  input  logic            start_allowed,
  output logic            survivor_read,
  output logic [5:0]      survivor_address,
  input  logic [63:0]     survivor_data,
  input  logic            survivor_write,
  input  logic [5:0]      survivor_write_address,
  output logic            group_valid,
  output logic [11:0]     group_subsets,
  output logic [4:0]      group_index,
  output logic [6:0]      group_block_base,
  input  logic            group_taken,
  output logic            busy
);

  localparam int CONVERGENCE_WORDS = 6;
  localparam int BLOCK_WORDS = BLOCK_STEPS / 4;
  localparam int TRACE_WORDS = CONVERGENCE_WORDS + BLOCK_WORDS;

  function automatic logic less(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] difference;
    difference = left - right;
    return difference[7];
  endfunction

  // best state, ties to the lowest index
  logic            pair_valid;
  logic [3:0][7:0] pair_metric;
  logic [3:0]      pair_state;
  logic [5:0]      search_end_word;
  logic [6:0]      search_block_base;

  always_ff @(posedge clock) begin
    if (window_done) begin
      for (int i = 0; i < 4; i++) begin
        pair_state[i] <= less(path_metric[2*i+1], path_metric[2*i]);
        pair_metric[i] <= less(path_metric[2*i+1], path_metric[2*i]) ? path_metric[2*i+1] : path_metric[2*i];
      end
      search_end_word <= end_word;
      search_block_base <= block_base;
    end
  end

  logic            half_valid;
  logic [1:0][7:0] half_metric;
  logic [1:0][1:0] half_state;

  always_ff @(posedge clock) begin
    if (pair_valid) begin
      for (int i = 0; i < 2; i++) begin
        if (less(pair_metric[2*i+1], pair_metric[2*i])) begin
          half_metric[i] <= pair_metric[2*i+1];
          half_state[i] <= {1'b1, pair_state[2*i+1]};
        end else begin
          half_metric[i] <= pair_metric[2*i];
          half_state[i] <= {1'b0, pair_state[2*i]};
        end
      end
    end
  end

  logic [2:0] best_state;

  assign best_state = less(half_metric[1], half_metric[0]) ? {1'b1, half_state[1]} : {1'b0, half_state[0]};

  // finished window, waiting for the re-slice
  logic       pending_valid;
  logic [2:0] pending_state;
  logic [5:0] pending_end_word;
  logic [6:0] pending_block_base;
  logic       active;
  logic       start;

  assign start = pending_valid & ~active & ~group_valid & start_allowed;

  always_ff @(posedge clock) begin
    if (clear) begin
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      pair_valid <= window_done;
      half_valid <= pair_valid;
      if (half_valid) begin
        pending_valid <= 1'b1;
      end else if (start) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (half_valid) begin
      pending_state <= best_state;
      pending_end_word <= search_end_word;
      pending_block_base <= search_block_base;
    end
  end

  // survivor reads, last word first
  // A fetched word waits on the macro output until the word register is free, since no read follows it.
  logic [4:0] fetch_left;
  logic [5:0] fetch_address;
  logic       fetch_pending;
  logic       fetch_block;
  logic [4:0] fetch_index;
  logic       word_valid;
  logic       word_block;
  logic [4:0] word_index;
  logic [63:0] word;
  logic       consume;
  logic       load;

  assign consume = word_valid & (~word_block | ~group_valid | group_taken);
  assign load = fetch_pending & (~word_valid | consume);
  assign survivor_read = active & (fetch_left != 5'd0) & (~fetch_pending | load);
  assign survivor_address = fetch_address;

  always_ff @(posedge clock) begin
    if (clear) begin
      active <= 1'b0;
      fetch_left <= 5'd0;
      fetch_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        fetch_left <= 5'(TRACE_WORDS);
      end else begin
        if (survivor_read) begin
          fetch_left <= fetch_left - 5'd1;
        end
        if (fetch_left == 5'd0 && !fetch_pending && !word_valid) begin
          active <= 1'b0;
        end
      end
      fetch_pending <= survivor_read | (fetch_pending & ~load);
      word_valid <= load | (word_valid & ~consume);
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      fetch_address <= pending_end_word;
      group_block_base <= pending_block_base;
    end else if (survivor_read) begin
      fetch_address <= fetch_address - 6'd1;
    end
    if (survivor_read) begin
      fetch_block <= fetch_left <= 5'(BLOCK_WORDS);
      fetch_index <= fetch_left - 5'd1;
    end
    if (load) begin
      word <= survivor_data;
      word_block <= fetch_block;
      word_index <= fetch_index;
    end
  end

  // four steps back through one word
  logic [2:0]  trace_state;
  logic [2:0]  chain_state;
  logic [11:0] chain_subsets;

  always_comb begin
    chain_state = trace_state;
    for (int lane = 3; lane >= 0; lane--) begin
      logic [1:0] branch;
      branch = word[16*lane + 2*chain_state +: 2];
      chain_subsets[3*lane +: 3] = {chain_state[0] ^ branch[0], chain_state[1] ^ branch[1], chain_state[2]};
      chain_state = {branch, chain_state[2]};
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      trace_state <= pending_state;
    end else if (consume) begin
      trace_state <= chain_state;
    end
    if (consume && word_block) begin
      group_subsets <= chain_subsets;
      group_index <= word_index;
    end
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      group_valid <= 1'b0;
    end else if (consume && word_block) begin
      group_valid <= 1'b1;
    end else if (group_taken) begin
      group_valid <= 1'b0;
    end
  end

  assign busy = pair_valid | half_valid | pending_valid | active | group_valid;

  // checks
  logic [5:0] trace_low;

  always_ff @(posedge clock) begin
    if (start) begin
      trace_low <= pending_end_word - 6'(TRACE_WORDS - 1);
    end
  end

  always_ff @(posedge clock) begin
    if (!clear) begin
      assert (!(half_valid && pending_valid && !start));
      assert (fetch_left <= 5'(TRACE_WORDS));
      if (survivor_write && active && fetch_left != 5'd0) begin
        assert (6'(survivor_write_address - trace_low) > 6'(fetch_address - trace_low));
      end
      if (survivor_write && pending_valid) begin
        assert (6'(pending_end_word - survivor_write_address) >= 6'(TRACE_WORDS));
      end
    end
  end

endmodule
