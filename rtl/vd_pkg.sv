package vd_pkg;

  // sizing
  function automatic int block_steps(input int decoders);
    int steps;
    steps = 24;
    while (decoders * steps < 2 * (steps + 48)) begin
      steps = steps + 4;
    end
    return steps;
  endfunction

  localparam int ACQUISITION_STEPS = 24;
  localparam int CONVERGENCE_STEPS = 24;
  localparam int SAMPLE_BITS = 8;
  localparam int SYMBOL_BITS = 11;
  localparam int WORD_BITS = 64;

  localparam int RING_WORDS = 128;
  localparam int SURVIVOR_WORDS = 64;
  localparam int REVERSE_WORDS = 32;
  localparam int REVERSE_BITS = 46;

endpackage
