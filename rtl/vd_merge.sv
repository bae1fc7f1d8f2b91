module vd_merge #(
  parameter int DECODERS = 6,
  parameter int BLOCK_STEPS = vd_pkg::block_steps(DECODERS)
) (
  input  logic                      clock,
  input  logic                      clear,
  input  logic                      stop,
  // decoder columns
  input  logic [DECODERS-1:0]       block_ready,
  output logic [DECODERS-1:0]       block_read,
  output logic [DECODERS-1:0][4:0]  block_address,
  output logic [DECODERS-1:0]       block_release,
  input  logic [DECODERS-1:0][43:0] block_symbols,
  input  logic [DECODERS-1:0]       block_parity_error,
  // pcs
  output logic                      pcs_valid,
  output logic [21:0]               pcs_symbol,
  // sticky status
  output logic [DECODERS-1:0]       parity_error
);

  localparam int BLOCK_WORDS = BLOCK_STEPS / 4;
  localparam int BLOCK_BITS = $clog2(DECODERS);
  localparam int HOLD_CYCLES = 4;

  logic [DECODERS-1:0] ready_column;

  always_ff @(posedge clock) begin
    ready_column <= block_ready;
  end

  // block_ready and its column register show the old stream for a few cycles after a reset
  // or flush, so the sequencer waits until they have settled
  logic [HOLD_CYCLES-1:0] clear_history;
  logic                   hold;

  always_ff @(posedge clock) begin
    clear_history <= {clear_history[HOLD_CYCLES-2:0], clear};
  end

  assign hold = clear | (|clear_history);

  // read sequencer
  logic                  reading;
  logic                  second_cycle;
  logic [4:0]            word;
  logic [BLOCK_BITS-1:0] block;
  logic [BLOCK_BITS-1:0] next_block;
  logic                  last_word;
  logic                  read_now;
  logic                  release_now;

  assign next_block = block == BLOCK_BITS'(DECODERS - 1) ? '0 : block + 1'b1;

  logic [DECODERS-1:0] block_selected;
  logic [DECODERS-1:0] next_selected;
  logic                ready_current;
  logic                ready_next;

  always_comb begin
    for (int k = 0; k < DECODERS; k++) begin
      block_selected[k] = block == BLOCK_BITS'(k);
      next_selected[k] = next_block == BLOCK_BITS'(k);
    end
  end

  assign ready_current = |(ready_column & block_selected);
  assign ready_next = |(ready_column & next_selected);
  assign last_word = word == 5'(BLOCK_WORDS - 1);
  assign read_now = reading & !second_cycle & !stop;
  assign release_now = reading & second_cycle & last_word & !stop;

  // a block of column k is ready k cycles later than at column 0, because the sample bus has a
  // stage a column; starting from idle the sequencer waits DECODERS-1-k cycles, so that each later
  // block of a sustained stream is ready by the time the one before has been read
  logic [BLOCK_BITS-1:0] start_wait;
  logic                  start_now;

  assign start_now = start_wait == BLOCK_BITS'(DECODERS - 1) - block;

  // stop comes ahead of a disable or axi reset, so every word read still reaches the pcs pins
  always_ff @(posedge clock) begin
    if (hold) begin
      reading <= 1'b0;
      second_cycle <= 1'b0;
      word <= '0;
      block <= '0;
      start_wait <= '0;
    end else if (!stop) begin
      if (!reading) begin
        if (ready_current) begin
          reading <= start_now;
          start_wait <= start_now ? '0 : start_wait + 1'b1;
        end
      end else if (!second_cycle) begin
        second_cycle <= 1'b1;
      end else if (last_word) begin
        second_cycle <= 1'b0;
        word <= '0;
        block <= next_block;
        reading <= ready_next;
      end else begin
        second_cycle <= 1'b0;
        word <= word + 1'b1;
      end
    end
  end

  // requests, one register each at its decoder column
  always_ff @(posedge clock) begin
    if (clear) begin
      block_read <= '0;
      block_release <= '0;
    end else begin
      block_read <= read_now ? block_selected : '0;
      block_release <= release_now ? block_selected : '0;
    end
  end

  for (genvar k = 0; k < DECODERS; k++) begin : g_address
    always_ff @(posedge clock) begin
      block_address[k] <= word;
    end
  end

  // symbols of a read arrive two cycles after its request
  logic [DECODERS-1:0] returning [2];
  logic                word_returned;

  always_ff @(posedge clock) begin
    if (clear) begin
      returning[0] <= '0;
      returning[1] <= '0;
      word_returned <= 1'b0;
    end else begin
      returning[0] <= block_read;
      returning[1] <= returning[0];
      word_returned <= |returning[0];
    end
  end

  logic [43:0] symbols_selected;

  always_comb begin
    symbols_selected = '0;
    for (int k = 0; k < DECODERS; k++) begin
      symbols_selected = symbols_selected | (returning[1][k] ? block_symbols[k] : '0);
    end
  end

  // two symbols a cycle to the pcs pins
  logic [21:0] later_symbols;
  logic        later_valid;

  always_ff @(posedge clock) begin
    if (clear) begin
      pcs_valid <= 1'b0;
      later_valid <= 1'b0;
    end else begin
      pcs_valid <= word_returned | later_valid;
      later_valid <= word_returned;
    end
  end

  always_ff @(posedge clock) begin
    if (word_returned) begin
      pcs_symbol <= symbols_selected[21:0];
      later_symbols <= symbols_selected[43:22];
    end else begin
      pcs_symbol <= later_symbols;
    end
  end

  always_ff @(posedge clock) begin
    if (clear) begin
      parity_error <= '0;
    end else begin
      parity_error <= returning[1] & block_parity_error;
    end
  end

  // counters stay in range, and words return at most every other cycle
  always_ff @(posedge clock) begin
    if (!hold) begin
      assert (int'(block) < DECODERS);
      assert (int'(word) < BLOCK_WORDS);
      assert (int'(start_wait) < DECODERS);
      assert (!(word_returned & later_valid));
    end
  end

endmodule
