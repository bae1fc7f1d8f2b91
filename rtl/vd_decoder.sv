module vd_decoder #(
  parameter int DECODERS = 6,
  parameter int BLOCK_STEPS = vd_pkg::block_steps(DECODERS)
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        flush,
  input  logic        test_enable,
  input  logic        sample_write,
  input  logic        sample_first,
  input  logic        sample_no_acquisition,
  input  logic [63:0] sample_word,
  output logic        block_ready,
  input  logic        block_read,
  input  logic [4:0]  block_address,
  output logic [43:0] block_symbols,
  output logic        block_parity_error,
  input  logic        block_release,
  input  logic        inject_command,
  output logic        inject_armed,
  input  logic        margin_clear,
  output logic [31:0] symbol_count,
  output logic [6:0]  margin,
  output logic        busy
);

  localparam int BLOCK_WORDS = BLOCK_STEPS / 2;
  localparam int ACQUISITION_WORDS = vd_pkg::ACQUISITION_STEPS / 2;
  localparam int CONVERGENCE_WORDS = vd_pkg::CONVERGENCE_STEPS / 2;
  localparam int BASE_ADVANCE = BLOCK_WORDS + CONVERGENCE_WORDS;
  localparam int LAST_WORD = ACQUISITION_WORDS + BLOCK_WORDS + CONVERGENCE_WORDS - 1;
  localparam int LAST_WORD_NO_ACQUISITION = BLOCK_WORDS + CONVERGENCE_WORDS - 1;

  logic clear;

  assign clear = reset | flush;

  // ring writes
  // A window's block starts ACQUISITION_WORDS above its base, also in a window without acquisition words.
  logic       ring_write;
  logic [6:0] ring_write_address;
  logic [6:0] write_address;
  logic [6:0] next_base;
  logic [6:0] next_block_base;
  logic [6:0] window_start;
  logic [6:0] window_block_base;
  logic       window_no_acquisition;

  assign ring_write = sample_write;

  always_comb begin
    if (!sample_first) begin
      ring_write_address = write_address;
    end else if (sample_no_acquisition) begin
      ring_write_address = next_block_base;
    end else begin
      ring_write_address = next_base;
    end
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      next_base <= 7'd0;
      next_block_base <= 7'(ACQUISITION_WORDS);
    end else if (sample_write && sample_first) begin
      next_base <= next_base + 7'(BASE_ADVANCE);
      next_block_base <= next_block_base + 7'(BASE_ADVANCE);
    end
  end

  always_ff @(posedge clock) begin
    if (sample_write) begin
      write_address <= ring_write_address + 7'd1;
    end
    if (sample_write && sample_first) begin
      window_start <= ring_write_address;
      window_block_base <= next_block_base;
      window_no_acquisition <= sample_no_acquisition;
    end
  end

  // ACS reads
  // The ACS reads a word at most every other cycle, and only a word written at an earlier edge.
  logic [7:0] words_ready;
  logic [6:0] acs_index;
  logic [6:0] acs_address;
  logic       acs_no_acquisition;
  logic [6:0] acs_block_base;
  logic [6:0] ending_block_base;
  logic       acs_read;
  logic       acs_start;
  logic       acs_end;
  logic [6:0] acs_read_address;
  logic       acs_issued;
  logic       issued_first;
  logic       issued_last;

  // A window without acquisition words starts as late as the others would, so that the first
  // block of a stream is ready no earlier after its last word than the blocks that follow it.
  logic acs_hold;

  assign acs_hold = acs_start & window_no_acquisition & (int'(words_ready) <= ACQUISITION_WORDS);
  assign acs_read = (words_ready != 8'd0) & ~acs_issued & ~acs_hold;
  assign acs_start = acs_index == 7'd0;
  assign acs_end = ~acs_start & (acs_index == (acs_no_acquisition ? 7'(LAST_WORD_NO_ACQUISITION) : 7'(LAST_WORD)));
  assign acs_read_address = acs_start ? window_start : acs_address;

  always_ff @(posedge clock) begin
    if (clear) begin
      words_ready <= 8'd0;
      acs_index <= 7'd0;
      acs_issued <= 1'b0;
    end else begin
      words_ready <= words_ready + 8'(ring_write) - 8'(acs_read);
      if (acs_read) begin
        acs_index <= acs_end ? 7'd0 : acs_index + 7'd1;
      end
      acs_issued <= acs_read;
    end
  end

  always_ff @(posedge clock) begin
    if (acs_read) begin
      acs_address <= acs_read_address + 7'd1;
      issued_first <= acs_start;
      issued_last <= acs_end;
    end
    if (acs_read && acs_start) begin
      acs_no_acquisition <= window_no_acquisition;
      acs_block_base <= window_block_base;
    end
    if (acs_read && acs_end) begin
      ending_block_base <= acs_block_base;
    end
  end

  // ring read port, the ACS first
  logic        reslice_read;
  logic [6:0]  reslice_address;
  logic [63:0] ring_data;

  vd_ring_ram ring (
    .clock         (clock),
    .write         (ring_write),
    .write_address (ring_write_address),
    .write_data    (sample_word),
    .read          (acs_read | reslice_read),
    .read_address  (acs_read ? acs_read_address : reslice_address),
    .read_data     (ring_data)
  );

  // branch metrics
  logic            step;
  logic            step_first;
  logic            step_last;
  logic [7:0][6:0] branch_metric;
  logic            metrics_busy;

  vd_branch_metric metrics (
    .clock         (clock),
    .clear         (clear),
    .word_valid    (acs_issued),
    .word_first    (issued_first),
    .word_last     (issued_last),
    .ring_data     (ring_data),
    .step_valid    (step),
    .step_first    (step_first),
    .step_last     (step_last),
    .branch_metric (branch_metric),
    .busy          (metrics_busy)
  );

  // add-compare-select and survivor writes
  logic [7:0][7:0] path_metric;
  logic            survivor_write;
  logic [5:0]      survivor_write_address;
  logic [63:0]     survivor_write_data;
  logic [63:0]     survivor_write_mask;
  logic [7:0]      survivor_step;

  vd_acs acs (
    .clock            (clock),
    .clear            (clear),
    .test_enable      (test_enable),
    .step             (step),
    .first_step       (step_first),
    .branch_metric    (branch_metric),
    .path_metric      (path_metric),
    .survivor_write   (survivor_write),
    .survivor_address (survivor_write_address),
    .survivor_data    (survivor_write_data),
    .survivor_mask    (survivor_write_mask),
    .survivor_step    (survivor_step)
  );

  logic window_done;

  always_ff @(posedge clock) begin
    if (clear) begin
      window_done <= 1'b0;
    end else begin
      window_done <= step & step_last;
    end
  end

  logic monitor_busy;

  vd_margin_monitor monitor (
    .clock        (clock),
    .reset        (reset),
    .margin_clear (margin_clear),
    .step         (step),
    .path_metric  (path_metric),
    .margin       (margin),
    .busy         (monitor_busy)
  );

  // traceback
  logic        survivor_read;
  logic [5:0]  survivor_read_address;
  logic [63:0] survivor_data;
  logic        group_valid;
  logic [11:0] group_subsets;
  logic [4:0]  group_index;
  logic [6:0]  group_block_base;
  logic        group_taken;
  logic        traceback_busy;
  logic        reslice_busy;
  logic [1:0]  blocks_ready;
  logic        word_free;

  vd_survivor_ram survivors (
    .clock         (clock),
    .write         (survivor_write),
    .write_address (survivor_write_address),
    .write_data    (survivor_write_data),
    .write_mask    (survivor_write_mask),
    .read          (survivor_read),
    .read_address  (survivor_read_address),
    .read_data     (survivor_data)
  );

  vd_traceback #(
    .BLOCK_STEPS (BLOCK_STEPS)
  ) traceback (
    .clock            (clock),
    .clear            (clear),
    .window_done      (window_done),
    .path_metric      (path_metric),
    .end_word         (survivor_step[7:2]),
    .block_base       (ending_block_base),
    .start_allowed    (~reslice_busy & (blocks_ready != 2'd2)),
    .survivor_read    (survivor_read),
    .survivor_address (survivor_read_address),
    .survivor_data    (survivor_data),
    .survivor_write   (survivor_write),
    .survivor_write_address (survivor_write_address),
    .group_valid      (group_valid),
    .group_subsets    (group_subsets),
    .group_index      (group_index),
    .group_block_base (group_block_base),
    .group_taken      (group_taken),
    .busy             (traceback_busy)
  );

  // re-slice into the reverse memory
  logic        reverse_write;
  logic [4:0]  reverse_word;
  logic [4:0]  reverse_write_address;
  logic [45:0] reverse_write_data;
  logic        block_done;
  logic [45:0] reverse_data;

  vd_reslice reslice (
    .clock           (clock),
    .reset           (reset),
    .clear           (clear),
    .group_valid     (group_valid),
    .group_subsets   (group_subsets),
    .group_index     (group_index),
    .block_base      (group_block_base),
    .group_taken     (group_taken),
    .ring_free       (~acs_read),
    .ring_read       (reslice_read),
    .ring_address    (reslice_address),
    .ring_data       (ring_data),
    .reverse_write   (reverse_write),
    .word_free       (word_free),
    .reverse_address (reverse_word),
    .reverse_data    (reverse_write_data),
    .block_done      (block_done),
    .inject_command  (inject_command),
    .inject_armed    (inject_armed),
    .busy            (reslice_busy)
  );

  // Alternate blocks lie in opposite word orders, so the re-slice can write the next block's
  // words into the places the merge has already read while it reads the previous block.
  logic        write_flip;
  logic        read_flip;
  logic [4:0]  block_read_address;
  logic [31:0] unread;

  assign reverse_write_address = reverse_word ^ {5{write_flip}};
  assign block_read_address = block_address ^ {5{read_flip}};
  assign word_free = ~unread[group_index ^ {5{write_flip}}];

  vd_reverse_ram reverse (
    .clock         (clock),
    .write         (reverse_write),
    .write_address (reverse_write_address),
    .write_data    (reverse_write_data),
    .read          (block_read),
    .read_address  (block_read_address),
    .read_data     (reverse_data)
  );

  always_ff @(posedge clock) begin
    if (clear) begin
      unread <= 32'd0;
    end else begin
      for (int word = 0; word < 32; word++) begin
        if (reverse_write && reverse_write_address == 5'(word)) begin
          unread[word] <= 1'b1;
        end else if (block_read && block_read_address == 5'(word)) begin
          unread[word] <= 1'b0;
        end
      end
    end
  end

  // block hand-over
  always_ff @(posedge clock) begin
    if (clear) begin
      blocks_ready <= 2'd0;
      write_flip <= 1'b0;
      read_flip <= 1'b0;
    end else begin
      blocks_ready <= blocks_ready + 2'(block_done) - 2'(block_release);
      write_flip <= write_flip ^ block_done;
      read_flip <= read_flip ^ block_release;
    end
  end

  assign block_ready = blocks_ready != 2'd0;

  logic        block_read_done;
  logic        block_word_valid;
  logic [45:0] block_word;

  always_ff @(posedge clock) begin
    if (clear) begin
      block_read_done <= 1'b0;
      block_word_valid <= 1'b0;
    end else begin
      block_read_done <= block_read;
      block_word_valid <= block_read_done;
    end
  end

  always_ff @(posedge clock) begin
    if (block_read_done) begin
      block_word <= reverse_data;
    end
  end

  assign block_symbols = block_word[43:0];
  assign block_parity_error = block_word_valid & ((^{block_word[44], block_word[21:0]}) | (^{block_word[45], block_word[43:22]}));

  // symbol count, free running
  always_ff @(posedge clock) begin
    if (reset) begin
      symbol_count <= 32'd0;
    end else if (block_read) begin
      symbol_count <= symbol_count + 32'd4;
    end
  end

  // checks
  function automatic logic in_range(input logic [6:0] address, input logic [6:0] start, input int length);
    logic [6:0] offset;
    offset = address - start;
    return int'(offset) < length;
  endfunction

  logic       window_waiting;
  logic [1:0] ended_windows;
  logic [6:0] older_block_base;

  always_ff @(posedge clock) begin
    if (acs_read && acs_end) begin
      older_block_base <= ending_block_base;
    end
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      window_waiting <= 1'b0;
      ended_windows <= 2'd0;
    end else begin
      if (sample_write && sample_first) begin
        window_waiting <= 1'b1;
      end else if (acs_read && acs_start) begin
        window_waiting <= 1'b0;
      end
      ended_windows <= ended_windows + 2'(acs_read & acs_end) - 2'(block_done);
    end
  end

  int acs_remaining;

  assign acs_remaining = (acs_no_acquisition ? LAST_WORD_NO_ACQUISITION : LAST_WORD) + 1 - int'(acs_index);

  always_ff @(posedge clock) begin
    if (!clear) begin
      assert (!(ring_write && (acs_read || reslice_read) && ring_write_address == (acs_read ? acs_read_address : reslice_address)));
      assert (!(survivor_write && survivor_read && survivor_write_address == survivor_read_address));
      assert (!(reverse_write && block_read && reverse_write_address == block_read_address));
      assert (!(reverse_write && unread[reverse_write_address]));
      assert (!(block_read && !unread[block_read_address]));
      assert (!(block_release && blocks_ready == 2'd0));
      assert (blocks_ready != 2'd3);
      assert (!(sample_write && sample_first && window_waiting && !(acs_read && acs_start)));
      assert (int'(words_ready) <= 2 * (LAST_WORD + 1));
      assert (int'(acs_index) <= LAST_WORD);
      assert (ended_windows != 2'd3);

      // the ring keeps the unread words of the ACS window and every block until its re-slice
      if (ring_write && !acs_start && int'(words_ready) >= acs_remaining) begin
        assert (!in_range(ring_write_address, acs_address, acs_remaining));
        assert (!in_range(ring_write_address, acs_block_base, BLOCK_WORDS));
      end
      if (ring_write && ended_windows != 2'd0) begin
        assert (!in_range(ring_write_address, ending_block_base, BLOCK_WORDS));
      end
      if (ring_write && ended_windows == 2'd2) begin
        assert (!in_range(ring_write_address, older_block_base, BLOCK_WORDS));
      end
    end
  end

  assign busy = (words_ready != 8'd0) | ~acs_start | acs_issued | step | window_done | monitor_busy
              | traceback_busy | reslice_busy | block_ready | block_read_done | block_word_valid
              | metrics_busy;

endmodule
