module vd_distributor #(
  parameter int DECODERS = 6,
  parameter int BLOCK_STEPS = vd_pkg::block_steps(DECODERS)
) (
  input  logic                      clock,
  input  logic                      clear,
  input  logic                      stream_active,
  input  logic                      eq_valid,
  input  logic [63:0]               eq_sample,
  output logic [DECODERS-1:0]       sample_write_next,
  output logic [DECODERS-1:0]       sample_write,
  output logic [DECODERS-1:0]       sample_first,
  output logic [DECODERS-1:0]       sample_no_acquisition,
  output logic [DECODERS-1:0][63:0] sample_word
);

  localparam int BLOCK_WORDS = BLOCK_STEPS / 2;
  localparam int EDGE_WORDS = vd_pkg::ACQUISITION_STEPS / 2;
  localparam int PAIR_BITS = $clog2(BLOCK_WORDS);
  localparam int BLOCK_BITS = $clog2(DECODERS);

  // input registers at the equalizer pins
  logic        valid_in;
  logic [63:0] sample_in;
  logic        active_in;

  always_ff @(posedge clock) begin
    valid_in <= eq_valid;
    sample_in <= eq_sample;
    active_in <= stream_active;
  end

  logic accepted;

  assign accepted = valid_in & active_in;

  // pair in block and block modulo DECODERS
  logic [PAIR_BITS-1:0]  pair;
  logic [BLOCK_BITS-1:0] block;
  logic                  first_block;
  logic                  last_pair;

  assign last_pair = pair == PAIR_BITS'(BLOCK_WORDS - 1);

  always_ff @(posedge clock) begin
    if (clear) begin
      pair <= '0;
      block <= '0;
      first_block <= 1'b1;
    end else if (accepted) begin
      if (last_pair) begin
        pair <= '0;
        block <= block == BLOCK_BITS'(DECODERS - 1) ? '0 : block + 1'b1;
        first_block <= 1'b0;
      end else begin
        pair <= pair + 1'b1;
      end
    end
  end

  // decoders that take this word
  logic convergence_word;
  logic acquisition_word;
  logic acquisition_start;
  logic window_zero_start;

  assign convergence_word = !first_block & (pair < PAIR_BITS'(EDGE_WORDS));
  assign acquisition_word = pair >= PAIR_BITS'(BLOCK_WORDS - EDGE_WORDS);
  assign acquisition_start = pair == PAIR_BITS'(BLOCK_WORDS - EDGE_WORDS);
  assign window_zero_start = first_block & (pair == '0);

  logic [DECODERS-1:0] head_write;
  logic [DECODERS-1:0] head_first;
  logic [DECODERS-1:0] head_no_acquisition;

  always_comb begin
    for (int k = 0; k < DECODERS; k++) begin
      logic own_block;
      logic next_block;
      logic previous_block;
      own_block = block == BLOCK_BITS'(k);
      next_block = block == BLOCK_BITS'((k + 1) % DECODERS);
      previous_block = block == BLOCK_BITS'((k + DECODERS - 1) % DECODERS);
      head_write[k] = accepted & (own_block | convergence_word & next_block | acquisition_word & previous_block);
      head_first[k] = own_block & window_zero_start | previous_block & acquisition_start;
      head_no_acquisition[k] = own_block & window_zero_start;
    end
  end

  // sample bus, one stage a decoder column from west to east
  logic [DECODERS-1:0]              stage_write [DECODERS];
  logic [DECODERS-1:0]              stage_first [DECODERS];
  logic [DECODERS-1:0]              stage_no_acquisition [DECODERS];
  logic [63:0]                      stage_word [DECODERS];

  for (genvar k = 0; k < DECODERS; k++) begin : g_stage
    logic [DECODERS-1:0] write_in;
    logic [DECODERS-1:0] first_in;
    logic [DECODERS-1:0] no_acquisition_in;
    logic [63:0]         word_in;
    logic                carry;

    if (k == 0) begin : g_head
      assign write_in = head_write;
      assign first_in = head_first;
      assign no_acquisition_in = head_no_acquisition;
      assign word_in = sample_in;
    end else begin : g_link
      assign write_in = stage_write[k-1];
      assign first_in = stage_first[k-1];
      assign no_acquisition_in = stage_no_acquisition[k-1];
      assign word_in = stage_word[k-1];
    end

    // only words for this column or further east move on
    assign carry = |(write_in >> k);

    always_ff @(posedge clock) begin
      if (clear) begin
        stage_write[k] <= '0;
      end else begin
        stage_write[k] <= write_in;
      end
    end

    always_ff @(posedge clock) begin
      if (carry) begin
        stage_first[k] <= first_in;
        stage_no_acquisition[k] <= no_acquisition_in;
        stage_word[k] <= word_in;
      end
    end

    assign sample_write_next[k] = write_in[k] & !clear;
    assign sample_write[k] = stage_write[k][k];
    assign sample_first[k] = stage_first[k][k];
    assign sample_no_acquisition[k] = stage_no_acquisition[k][k];
    assign sample_word[k] = stage_word[k];
  end

  // counters stay in range
  always_ff @(posedge clock) begin
    if (!clear) begin
      assert (int'(pair) < BLOCK_WORDS);
      assert (int'(block) < DECODERS);
    end
  end

endmodule
