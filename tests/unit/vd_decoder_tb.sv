module vd_decoder_tb;

  import vd_model_pkg::*;

  parameter int DECODERS = 6;
  localparam int BLOCK_STEPS = vd_pkg::block_steps(DECODERS);
  localparam int BLOCK_WORDS = BLOCK_STEPS / 2;
  localparam int REVERSE_WORDS = BLOCK_STEPS / 4;

  // run settings
  int noise;
  int gap_percent;
  int stream_words;
  int gating;
  int constant;
  int zero;
  int verbose;
  int seed;
  int cycle_count;

  logic clock = 1'b0;

  always #1 clock = ~clock;

  // decoder ports
  logic                     reset;
  logic                     flush;
  logic [DECODERS-1:0]      sample_write;
  logic [DECODERS-1:0]      sample_first;
  logic [DECODERS-1:0]      sample_no_acquisition;
  logic [63:0]              sample_word;
  logic [DECODERS-1:0]      block_ready;
  logic [DECODERS-1:0]      block_read;
  logic [4:0]               block_address;
  logic [DECODERS-1:0][43:0] block_symbols;
  logic [DECODERS-1:0]      block_parity_error;
  logic [DECODERS-1:0]      block_release;
  logic [DECODERS-1:0]      inject_command;
  logic [DECODERS-1:0]      inject_armed;
  logic [DECODERS-1:0]      margin_clear;
  logic [DECODERS-1:0][31:0] symbol_count;
  logic [DECODERS-1:0][6:0] margin;
  logic [DECODERS-1:0]      busy;
  logic [DECODERS-1:0]      write_next;
  logic [DECODERS-1:0]      decoder_clock;

  for (genvar d = 0; d < DECODERS; d++) begin : decoders
    logic gate_enable;

    assign gate_enable = (gating == 0) | busy[d] | write_next[d] | sample_write[d] | reset | flush
                       | inject_command[d] | margin_clear[d];

    vd_clock_gate gate (
      .clock       (clock),
      .enable      (gate_enable),
      .test_enable (1'b0),
      .gated_clock (decoder_clock[d])
    );

    vd_decoder #(
      .DECODERS (DECODERS)
    ) decoder (
      .clock                 (decoder_clock[d]),
      .reset                 (reset),
      .flush                 (flush),
      .test_enable           (1'b0),
      .sample_write          (sample_write[d]),
      .sample_first          (sample_first[d]),
      .sample_no_acquisition (sample_no_acquisition[d]),
      .sample_word           (sample_word),
      .block_ready           (block_ready[d]),
      .block_read            (block_read[d]),
      .block_address         (block_address),
      .block_symbols         (block_symbols[d]),
      .block_parity_error    (block_parity_error[d]),
      .block_release         (block_release[d]),
      .inject_command        (inject_command[d]),
      .inject_armed          (inject_armed[d]),
      .margin_clear          (margin_clear[d]),
      .symbol_count          (symbol_count[d]),
      .margin                (margin[d]),
      .busy                  (busy[d])
    );
  end

  // internal signals the bench follows
  logic [DECODERS-1:0][7:0][7:0] all_path_metrics;
  logic [DECODERS-1:0]           all_steps;
  logic [DECODERS-1:0]           all_window_done;
  logic [DECODERS-1:0]           all_search_done;
  logic [DECODERS-1:0][2:0]      all_best_states;

  for (genvar d = 0; d < DECODERS; d++) begin : peek
    assign all_path_metrics[d] = decoders[d].decoder.path_metric;
    assign all_steps[d] = decoders[d].decoder.step;
    assign all_window_done[d] = decoders[d].decoder.window_done;
    assign all_search_done[d] = decoders[d].decoder.traceback.half_valid;
    assign all_best_states[d] = decoders[d].decoder.traceback.best_state;
  end

  // repeatable random numbers
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // stream source
  vd_model model;
  logic [2:0] encoder_state;
  symbol_t sent[$];
  int words_sent;
  int streams;
  int errors;
  int checked;
  int checked_sent;
  int parity_errors_seen;
  int parity_errors_expected;

  function automatic logic [7:0] noisy(input logic [7:0] ideal);
    int value;
    value = int'($signed(ideal));
    if (noise > 0) begin
      value += random_below(2 * noise + 1) - noise;
    end
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  function automatic logic [63:0] make_word();
    logic [63:0] word;
    for (int s = 0; s < 2; s++) begin
      symbol_t symbol;
      step_samples_t ideal;
      step_samples_t samples;
      symbol = (constant != 0) ? 11'd0 : 11'(next_random());
      ideal = symbol_samples(encoder_state, symbol);
      encoder_state = encoder_next(encoder_state, symbol);
      for (int p = 0; p < 4; p++) begin
        samples[8*p +: 8] = (zero != 0) ? 8'd0 : noisy(ideal[8*p +: 8]);
        word[8*(2*p+s) +: 8] = samples[8*p +: 8];
      end
      sent.push_back(symbol);
      model.push_step(samples);
    end
    return word;
  endfunction

  // window membership of stream word t: acquisition of n+1, block n, convergence of n-1
  function automatic void route(input int t, output logic [DECODERS-1:0] write,
                                output logic [DECODERS-1:0] first, output logic [DECODERS-1:0] no_acquisition);
    int block;
    int offset;
    write = '0;
    first = '0;
    no_acquisition = '0;
    block = t / BLOCK_WORDS;
    offset = t % BLOCK_WORDS;
    write[block % DECODERS] = 1'b1;
    if (block == 0 && offset == 0) begin
      first[0] = 1'b1;
      no_acquisition[0] = 1'b1;
    end
    if (block > 0 && offset < 12) begin
      write[(block - 1) % DECODERS] = 1'b1;
    end
    if (offset >= BLOCK_WORDS - 12) begin
      write[(block + 1) % DECODERS] = 1'b1;
      if (offset == BLOCK_WORDS - 12) begin
        first[(block + 1) % DECODERS] = 1'b1;
      end
    end
  endfunction

  // schedule, driven at the falling edge
  logic             stream_on;
  int               stream_limit;
  logic             next_valid;
  logic [63:0]      next_word;
  logic [DECODERS-1:0] next_write;
  logic [DECODERS-1:0] next_first;
  logic [DECODERS-1:0] next_no_acquisition;

  assign write_next = next_valid ? next_write : '0;

  task automatic stage_word();
    if (stream_on && words_sent < stream_limit && random_below(100) >= gap_percent) begin
      logic [DECODERS-1:0] write;
      logic [DECODERS-1:0] first;
      logic [DECODERS-1:0] no_acquisition;
      route(words_sent, write, first, no_acquisition);
      next_word = make_word();
      next_write = write;
      next_first = first;
      next_no_acquisition = no_acquisition;
      next_valid = 1'b1;
      words_sent++;
    end else begin
      next_valid = 1'b0;
    end
  endtask

  // merge: blocks in order, a word every other cycle at most
  int out_block;
  int out_word;
  int out_wait;
  int check_decoder[2];
  int check_block[2];
  int check_word[2];
  logic [1:0] check_valid;
  int merge_stalls;
  int early_release;
  int slow_merge;

  task automatic check_word_read(input int d, input int n, input int w);
    for (int i = 0; i < 4; i++) begin
      int index;
      symbol_t got;
      index = n * BLOCK_STEPS + 4 * w + i;
      got = block_symbols[d][11*i +: 11];
      if (index >= model.decoded.size()) begin
        errors++;
        $display("ERROR block %0d symbol %0d: decoded before the model", n, index);
      end else if (got !== model.decoded[index]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR stream %0d block %0d symbol %0d: got %03h model %03h sent %03h", streams, n,
                   index, got, model.decoded[index], sent[index]);
        end
      end
      checked++;
      if (noise <= 15 && zero == 0) begin
        if (got !== sent[index]) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR stream %0d symbol %0d: got %03h sent %03h", streams, index, got, sent[index]);
          end
        end
        checked_sent++;
      end
    end
    if (block_parity_error[d]) begin
      parity_errors_seen++;
    end
  endtask

  task automatic merge_cycle();
    int d;
    block_read = '0;
    block_release = '0;

    // the word read two edges ago
    for (int e = 0; e < DECODERS; e++) begin
      if (block_parity_error[e] && !(check_valid[1] && check_decoder[1] == e)) begin
        errors++;
        $display("ERROR parity error of decoder %0d without a read", e);
      end
    end
    if (check_valid[1]) begin
      check_word_read(check_decoder[1], check_block[1], check_word[1]);
      if (check_word[1] == REVERSE_WORDS - 1 && early_release == 0) begin
        block_release[check_decoder[1]] = 1'b1;
      end
    end
    check_valid[1] = check_valid[0];
    check_decoder[1] = check_decoder[0];
    check_block[1] = check_block[0];
    check_word[1] = check_word[0];
    check_valid[0] = 1'b0;

    d = out_block % DECODERS;
    if (gap_percent == 0 && slow_merge == 0 && stream_on && words_sent < stream_limit && out_block > 0
        && out_word == 0 && out_wait == 0 && !block_ready[d]) begin
      merge_stalls++;
      if (verbose != 0) begin
        $display("stream %0d merge waits for block %0d at %0d", streams, out_block, cycle_count);
      end
    end
    if (out_wait > 0) begin
      out_wait--;
    end else if (block_ready[d] && !block_release[d] && !(out_word == 0 && check_valid[1] && check_decoder[1] == d)) begin
      block_read[d] = 1'b1;
      block_address = 5'(out_word);
      check_valid[0] = 1'b1;
      check_decoder[0] = d;
      check_block[0] = out_block;
      check_word[0] = out_word;
      out_wait = 1 + ((slow_merge > 0) ? random_below(slow_merge + 1) : 0);
      if (out_word == REVERSE_WORDS - 1) begin
        if (early_release != 0) begin
          block_release[d] = 1'b1;
        end
        out_block++;
        out_word = 0;
      end else begin
        out_word++;
      end
    end
  endtask

  task automatic clear_merge();
    out_block = 0;
    out_word = 0;
    out_wait = 0;
    check_valid = '0;
  endtask

  int block_end_cycle[int];
  int latency_low[2];
  int latency_high[2];
  logic [DECODERS-1:0] ready_seen;

  // cycles from the last word of a window to its block being ready, window 0 apart
  task automatic note_latency();
    for (int d = 0; d < DECODERS; d++) begin
      if (block_ready[d] && !ready_seen[d]) begin
        int n;
        int kind;
        n = out_block;
        while (n % DECODERS != d) begin
          n++;
        end
        kind = (n == 0) ? 0 : 1;
        if (block_end_cycle.exists(n) && gap_percent == 0 && slow_merge == 0) begin
          int latency;
          latency = cycle_count - block_end_cycle[n];
          if (verbose != 0) begin
            $display("stream %0d block %0d ready after %0d cycles at %0d", streams, n, latency, cycle_count);
          end
          if (latency < latency_low[kind]) latency_low[kind] = latency;
          if (latency > latency_high[kind]) latency_high[kind] = latency;
        end
      end
    end
    ready_seen = block_ready;
  endtask

  task automatic new_stream();
    model.start_stream();
    sent.delete();
    block_end_cycle.delete();
    words_sent = 0;
    encoder_state = 3'(next_random());
    streams++;
    clear_merge();
  endtask

  // spreads of the steps each decoder takes, and commands that meet them
  int bench_margin[DECODERS];
  longint bench_count[DECODERS];
  logic [DECODERS-1:0] stepped;
  int clear_tests;
  int margin_clears;
  int count_checks;
  int count_check;

  // the margin monitor shows a step's spread four edges after the step
  localparam int MONITOR_LATENCY = 4;
  int time_index;
  int margin_from[DECODERS];
  int committed[DECODERS];
  int delay_time[DECODERS][MONITOR_LATENCY+1];
  int delay_spread[DECODERS][MONITOR_LATENCY+1];
  int expected_state[DECODERS][$];
  int states_checked;

  task automatic follow_registers();
    time_index++;
    for (int d = 0; d < DECODERS; d++) begin
      metrics_t pm;
      for (int j = 0; j < 8; j++) begin
        pm[j] = path_metric_of(d, j);
      end
      if (stepped[d]) begin
        if (spread(pm) > bench_margin[d]) begin
          bench_margin[d] = spread(pm);
        end
      end
      for (int i = MONITOR_LATENCY; i > 0; i--) begin
        delay_time[d][i] = delay_time[d][i-1];
        delay_spread[d][i] = delay_spread[d][i-1];
      end
      delay_time[d][0] = stepped[d] ? time_index : -1;
      delay_spread[d][0] = stepped[d] ? spread(pm) : 0;
      if (delay_time[d][MONITOR_LATENCY] >= 0 && delay_time[d][MONITOR_LATENCY] >= margin_from[d]
          && delay_spread[d][MONITOR_LATENCY] > committed[d]) begin
        committed[d] = delay_spread[d][MONITOR_LATENCY];
      end
      if (int'(margin[d]) != committed[d]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR decoder %0d margin %0d at %0d, expected %0d", d, margin[d], time_index, committed[d]);
        end
      end

      // best state of every finished window
      if (all_window_done[d]) begin
        expected_state[d].push_back(best_state(pm));
      end
      if (all_search_done[d]) begin
        if (expected_state[d].size() == 0 || int'(all_best_states[d]) != expected_state[d][0]) begin
          errors++;
          $display("ERROR decoder %0d best state %0d", d, all_best_states[d]);
        end else begin
          void'(expected_state[d].pop_front());
          states_checked++;
        end
      end

      if (count_check == d) begin
        if (symbol_count[d] !== 32'(bench_count[d])) begin
          errors++;
          $display("ERROR decoder %0d: symbol count %0d after a read, expected %0d", d, symbol_count[d], bench_count[d]);
        end
        count_check = -1;
      end
    end
    stepped = all_steps;
    margin_clear = '0;

    // clears of one decoder in the cycle of one of its steps
    if (clear_tests != 0 && stream_on && random_below(40) == 0) begin
      int d;
      d = random_below(DECODERS);
      if (all_steps[d]) begin
        margin_clear[d] = 1'b1;
        bench_margin[d] = 0;
        margin_from[d] = time_index + 1;
        committed[d] = 0;
        margin_clears++;
      end
    end
  endtask

  function automatic logic [7:0] path_metric_of(input int d, input int j);
    logic [7:0] value;
    value = 8'd0;
    for (int i = 0; i < DECODERS; i++) begin
      if (i == d) begin
        value = all_path_metrics[i][j];
      end
    end
    return value;
  endfunction


  // one cycle of the bench
  task automatic cycle();
    @(negedge clock);
    sample_write = next_valid ? next_write : '0;
    sample_first = next_valid ? next_first : '0;
    sample_no_acquisition = next_valid ? next_no_acquisition : '0;
    sample_word = next_word;
    cycle_count++;
    if (next_valid && ((words_sent - 1 - 12) % BLOCK_WORDS) == BLOCK_WORDS - 1 && words_sent - 1 >= BLOCK_WORDS + 11) begin
      block_end_cycle[(words_sent - 1 - 12) / BLOCK_WORDS] = cycle_count;
    end
    stage_word();
    note_latency();
    follow_registers();
    merge_cycle();
    for (int d = 0; d < DECODERS; d++) begin
      if (block_read[d]) begin
        if (clear_tests != 0 && count_check < 0 && random_below(8) == 0) begin
          count_check = d;
          count_checks++;
        end
        bench_count[d] += 4;
      end
    end
  endtask

  task automatic run_stream(input int words, input int drain_cycles);
    stream_on = 1'b1;
    stream_limit = words;
    while (words_sent < words) begin
      cycle();
    end
    stream_on = 1'b0;
    repeat (drain_cycles) begin
      cycle();
    end
  endtask

  task automatic pulse_flush(input logic is_reset);
    stream_on = 1'b0;
    cycle();
    sample_write = '0;
    next_valid = 1'b0;
    if (is_reset) begin
      reset = 1'b1;
      for (int d = 0; d < DECODERS; d++) begin
        margin_from[d] = 1 << 30;
        committed[d] = 0;
      end
    end else begin
      flush = 1'b1;
    end
    for (int d = 0; d < DECODERS; d++) begin
      expected_state[d].delete();
    end

    // the read that the last cycle issued is withdrawn before its edge, so it does not count
    for (int d = 0; d < DECODERS; d++) begin
      if (block_read[d]) begin
        bench_count[d] -= 4;
      end
    end
    block_read = '0;
    block_release = '0;
    repeat (2) begin
      @(negedge clock);
      follow_registers();
    end
    reset = 1'b0;
    flush = 1'b0;
    if (is_reset) begin
      model.clear_registers();
      for (int d = 0; d < DECODERS; d++) begin
        bench_margin[d] = 0;
        bench_count[d] = 0;
        margin_from[d] = time_index + 1;
      end
    end
    new_stream();
  endtask

  // blocks that the merge must have passed once input stops
  function automatic int complete_blocks();
    return (words_sent - 12) / BLOCK_WORDS;
  endfunction

  task automatic check_drained(input bit margin_exact);
    if (out_block != complete_blocks()) begin
      errors++;
      $display("ERROR stream %0d: %0d blocks out, %0d expected", streams, out_block, complete_blocks());
    end
    for (int d = 0; d < DECODERS; d++) begin
      bit open;
      open = 0;
      for (int n = complete_blocks(); n <= (words_sent + 12) / BLOCK_WORDS; n++) begin
        if (n % DECODERS == d) begin
          open = 1;
        end
      end
      if (busy[d] !== 1'b0 && !open) begin
        errors++;
        $display("ERROR decoder %0d still busy", d);
      end
      if (int'(margin[d]) > model.margin_high[d] || (margin_exact && int'(margin[d]) != model.margin_high[d])) begin
        errors++;
        $display("ERROR decoder %0d margin %0d, model %0d", d, margin[d], model.margin_high[d]);
      end
    end
  endtask

  // sustained stream: the merge never waits once the first block has left

  initial begin
    if (!$value$plusargs("noise=%d", noise)) noise = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("words=%d", stream_words)) stream_words = 600;
    if (!$value$plusargs("gating=%d", gating)) gating = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("constant=%d", constant)) constant = 0;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("zero=%d", zero)) zero = 0;
    if (!$value$plusargs("early=%d", early_release)) early_release = 0;
    if (!$value$plusargs("slow=%d", slow_merge)) slow_merge = 0;
    random_state = 32'(seed) * 32'h9e3779b9 + 32'd1;
    model = new(DECODERS);
    merge_stalls = 0;
    clear_tests = 0;
    margin_clears = 0;
    count_checks = 0;
    count_check = -1;
    time_index = 0;
    states_checked = 0;
    for (int d = 0; d < DECODERS; d++) begin
      margin_from[d] = 0;
      committed[d] = 0;
      for (int i = 0; i <= MONITOR_LATENCY; i++) begin
        delay_time[d][i] = -1;
      end
    end
    stepped = '0;
    for (int d = 0; d < DECODERS; d++) begin
      bench_margin[d] = 0;
      bench_count[d] = 0;
    end
    cycle_count = 0;
    ready_seen = '0;
    latency_low = '{1000000, 1000000};
    latency_high = '{0, 0};
    errors = 0;
    checked = 0;
    checked_sent = 0;
    streams = 0;
    parity_errors_seen = 0;
    parity_errors_expected = 0;
    next_valid = 1'b0;
    stream_on = 1'b0;
    sample_write = '0;
    sample_first = '0;
    sample_no_acquisition = '0;
    sample_word = '0;
    block_read = '0;
    block_release = '0;
    block_address = '0;
    inject_command = '0;
    margin_clear = '0;
    flush = 1'b0;
    reset = 1'b1;
    clear_merge();
    repeat (3) @(negedge clock);
    reset = 1'b0;
    new_stream();

    // first stream, with a parity injection into decoder 1 halfway
    stream_on = 1'b1;
    stream_limit = stream_words;
    while (words_sent < stream_words / 2) begin
      cycle();
    end
    inject_command[1] = 1'b1;
    cycle();
    inject_command[1] = 1'b0;
    parity_errors_expected++;
    run_stream(stream_words, 40 * BLOCK_STEPS);
    check_drained(1'b1);
    for (int d = 0; d < DECODERS; d++) begin
      if (symbol_count[d] !== model.symbol_count(d)) begin
        errors++;
        $display("ERROR decoder %0d symbol count %0d, model %0d", d, symbol_count[d], model.decoded_count[d]);
      end
    end

    // a flush in mid-stream, then a new stream
    pulse_flush(1'b0);
    run_stream(stream_words / 3, 0);
    pulse_flush(1'b0);
    clear_tests = 1;
    run_stream(stream_words, 40 * BLOCK_STEPS);
    clear_tests = 0;
    check_drained(1'b0);
    for (int d = 0; d < DECODERS; d++) begin
      if (int'(margin[d]) != bench_margin[d] || symbol_count[d] !== 32'(bench_count[d])) begin
        errors++;
        $display("ERROR decoder %0d after clears: margin %0d, expected %0d, count %0d, expected %0d", d,
                 margin[d], bench_margin[d], symbol_count[d], bench_count[d]);
      end
    end

    // a reset in mid-stream, then a new stream
    pulse_flush(1'b1);
    for (int d = 0; d < DECODERS; d++) begin
      if (symbol_count[d] !== 32'd0 || margin[d] !== 7'd0 || inject_armed[d] !== 1'b0) begin
        errors++;
        $display("ERROR decoder %0d not cleared by reset", d);
      end
    end
    run_stream(stream_words, 40 * BLOCK_STEPS);
    check_drained(1'b1);

    if (parity_errors_seen != parity_errors_expected) begin
      errors++;
      $display("ERROR %0d parity errors seen, %0d expected", parity_errors_seen, parity_errors_expected);
    end
    if (merge_stalls != 0) begin
      errors++;
      $display("ERROR the merge waited %0d times in a sustained stream", merge_stalls);
    end
    if (gap_percent == 0) begin
      $display("FIGURE block_latency_window0 %0d %0d", latency_low[0], latency_high[0]);
      $display("FIGURE block_latency %0d %0d", latency_low[1], latency_high[1]);
    end
    for (int d = 0; d < DECODERS; d++) begin
      $display("FIGURE margin decoder %0d: %0d", d, margin[d]);
    end
    if (model.errors != 0) begin
      errors++;
      $display("ERROR model: %s", model.error_text);
    end
    if (margin_clears == 0 || count_checks == 0) begin
      errors++;
      $display("ERROR no clear met a step, or no count was checked at a read");
    end
    if (states_checked == 0) begin
      errors++;
      $display("ERROR no best state checked");
    end
    if (checked == 0) begin
      errors++;
      $display("ERROR no symbol checked");
    end
    $display("DECODERS %0d noise %0d gap %0d gating %0d: %0d symbols checked against the model, %0d against the sent, %0d best states, %0d margin clears and %0d count checks",
             DECODERS, noise, gap_percent, gating, checked, checked_sent, states_checked, margin_clears, count_checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
