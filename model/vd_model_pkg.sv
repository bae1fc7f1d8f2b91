package vd_model_pkg;

  localparam int ACQUISITION_STEPS = 24;
  localparam int CONVERGENCE_STEPS = 24;
  localparam int SPREAD_BOUND = 64;
  localparam int START_STEPS = 9;

  // ID[23:16], the layout's release as major and minor digits
  localparam logic [7:0] REVISION = 8'h13;

  typedef logic [10:0] symbol_t;
  typedef logic [31:0] step_samples_t;

  // sizing
  function automatic int block_steps(input int decoders);
    int steps;
    steps = 24;
    while (decoders * steps < 2 * (steps + 48)) begin
      steps = steps + 4;
    end
    return steps;
  endfunction

  // code
  function automatic logic [3:0] combination(input logic [2:0] subset, input logic b);
    logic [3:0] c;
    c[0] = b;
    c[1] = b ^ subset[2];
    c[2] = b ^ subset[1];
    c[3] = b ^ subset[0] ^ subset[1] ^ subset[2];
    return c;
  endfunction

  function automatic logic signed [7:0] point_sample(input logic subset_bit, input logic [1:0] index);
    int level;
    level = (subset_bit ? -5 : -7) + 4 * int'(index);
    return 8'(16 * level);
  endfunction

  function automatic logic [2:0] encoder_subset(input logic [2:0] state, input symbol_t symbol);
    return {symbol[1], symbol[0], state[0]};
  endfunction

  function automatic logic [2:0] encoder_next(input logic [2:0] state, input symbol_t symbol);
    logic [2:0] next;
    next[2] = state[0];
    next[1] = state[2] ^ symbol[0];
    next[0] = state[1] ^ symbol[1];
    return next;
  endfunction

  // ideal samples of one symbol, pair i in bits [8i+7:8i]
  function automatic step_samples_t symbol_samples(input logic [2:0] state, input symbol_t symbol);
    logic [2:0] subset;
    logic [3:0] c;
    step_samples_t samples;
    subset = encoder_subset(state, symbol);
    c = combination(subset, symbol[2]);
    for (int i = 0; i < 4; i++) begin
      samples[8*i +: 8] = point_sample(c[i], symbol[3 + 2*i +: 2]);
    end
    return samples;
  endfunction

  function automatic int sample_at(input step_samples_t samples, input int pair);
    return int'($signed(samples[8*pair +: 8]));
  endfunction

  // branch metrics
  function automatic int floor_div64(input int x);
    if (x >= 0) begin
      return x / 64;
    end
    return -((-x + 63) / 64);
  endfunction

  function automatic int clamp(input int x, input int low, input int high);
    if (x < low) begin
      return low;
    end
    if (x > high) begin
      return high;
    end
    return x;
  endfunction

  function automatic int abs_int(input int x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic int nearest_a(input int y);
    return clamp(-112 + 64 * floor_div64(y + 144), -112, 80);
  endfunction

  function automatic int nearest_b(input int y);
    return clamp(-80 + 64 * floor_div64(y + 112), -80, 112);
  endfunction

  function automatic int pair_metric(input int y, input logic subset_bit);
    if (subset_bit) begin
      return abs_int(y - nearest_b(y)) / 2;
    end
    return abs_int(y - nearest_a(y)) / 2;
  endfunction

  function automatic int combination_metric(input step_samples_t samples, input logic [3:0] c);
    int sum;
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      sum += pair_metric(sample_at(samples, i), c[i]);
    end
    return sum;
  endfunction

  function automatic int branch_metric(input step_samples_t samples, input logic [2:0] subset);
    int m0;
    int m1;
    m0 = combination_metric(samples, combination(subset, 1'b0));
    m1 = combination_metric(samples, combination(subset, 1'b1));
    return (m1 < m0) ? m1 : m0;
  endfunction

  // trellis
  function automatic int predecessor(input int state, input int branch);
    return 2 * branch + (state >> 2);
  endfunction

  function automatic logic [2:0] branch_subset(input int state, input int branch);
    logic [2:0] j;
    logic [1:0] k;
    j = 3'(state);
    k = 2'(branch);
    return {j[0] ^ k[0], j[1] ^ k[1], j[2]};
  endfunction

  function automatic bit metric_less(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7];
  endfunction

  typedef logic [7:0] metrics_t[8];

  // lowest index that no other entry is less than
  function automatic int least_index(input metrics_t values, input int count);
    for (int i = 0; i < count; i++) begin
      bit beaten;
      beaten = 0;
      for (int k = 0; k < count; k++) begin
        if (k != i && metric_less(values[k], values[i])) begin
          beaten = 1;
        end
      end
      if (!beaten) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int best_state(input metrics_t pm);
    return least_index(pm, 8);
  endfunction

  function automatic int spread(input metrics_t pm);
    int least;
    int widest;
    least = best_state(pm);
    widest = 0;
    if (least < 0) begin
      return 255;
    end
    foreach (pm[j]) begin
      logic [7:0] difference;
      difference = pm[j] - pm[least];
      if (int'(difference) > widest) begin
        widest = int'(difference);
      end
    end
    return widest;
  endfunction

  // one ACS step; returns 0 when the compares contradict each other
  function automatic bit acs_step(input metrics_t pm, input step_samples_t samples,
                                  output metrics_t next, output logic [15:0] decisions);
    int bm[8];
    bit consistent;
    consistent = 1;
    for (int s = 0; s < 8; s++) begin
      bm[s] = branch_metric(samples, 3'(s));
    end
    for (int j = 0; j < 8; j++) begin
      metrics_t candidates;
      int winner;
      for (int k = 0; k < 4; k++) begin
        candidates[k] = pm[predecessor(j, k)] + 8'(bm[branch_subset(j, k)]);
      end
      winner = least_index(candidates, 4);
      if (winner < 0) begin
        consistent = 0;
        winner = 0;
      end
      next[j] = candidates[winner];
      decisions[2*j +: 2] = 2'(winner);
    end
    return consistent;
  endfunction

  // re-slice
  function automatic int point_index(input int y, input logic subset_bit);
    if (subset_bit) begin
      return clamp(floor_div64(y + 112), 0, 3);
    end
    return clamp(floor_div64(y + 144), 0, 3);
  endfunction

  function automatic symbol_t reslice(input logic [2:0] subset, input step_samples_t samples);
    logic [3:0] c;
    logic b;
    symbol_t symbol;
    b = combination_metric(samples, combination(subset, 1'b1)) <
        combination_metric(samples, combination(subset, 1'b0));
    c = combination(subset, b);
    symbol[0] = subset[1];
    symbol[1] = subset[2];
    symbol[2] = b;
    for (int i = 0; i < 4; i++) begin
      symbol[3 + 2*i +: 2] = 2'(point_index(sample_at(samples, i), c[i]));
    end
    return symbol;
  endfunction

  typedef struct {
    int index;
    int first;
    int last;
    int taken;
    metrics_t pm;
    logic [15:0] decisions[$];
  } window_t;

  // one stream at a time; margins and symbol counts carry over between streams, and only the core
  // reset (clear_registers) clears the counts
  class vd_model;
    int decoders;
    int block;
    bit enable;
    int steps;
    int stream;
    step_samples_t samples[$];
    window_t windows[$];
    symbol_t decoded[$];
    int blocks_done;
    int window_margin[$];
    int margin_high[];
    int margin_low[];
    longint decoded_count[];
    int errors;
    string error_text;

    function new(input int decoders_in);
      decoders = decoders_in;
      block = block_steps(decoders);
      margin_high = new[decoders];
      margin_low = new[decoders];
      decoded_count = new[decoders];
      clear_registers();
      enable = 0;
      stream = 0;
      start_stream();
      errors = 0;
    endfunction

    function void clear_registers();
      for (int d = 0; d < decoders; d++) begin
        clear_margin(d);
        decoded_count[d] = 0;
      end
    endfunction

    // a MARGIN write; later steps of the open windows count again from zero
    function void clear_margin(input int d);
      margin_high[d] = 0;
      margin_low[d] = 0;
      foreach (window_margin[n]) begin
        if (n % decoders == d) begin
          window_margin[n] = 0;
        end
      end
    endfunction

    // MARGIN_CLEAR: every decoder at once, as a MARGIN write does for one
    function void clear_every_margin();
      for (int d = 0; d < decoders; d++) begin
        clear_margin(d);
      end
    endfunction

    // AXI-domain registers
    function logic [31:0] id_value();
      return {8'd0, REVISION, 8'(block), 4'd0, 4'(decoders)};
    endfunction

    function void write_control(input logic [31:0] data);
      enable = data[0];
      if (data[1]) begin
        clear_every_margin();
      end
    endfunction

    // MARGIN_CLEAR reads 0
    function logic [31:0] control_value();
      return {31'd0, enable};
    endfunction

    function void axi_reset();
      enable = 0;
    endfunction

    // SYMBOL_COUNT once every decoded block has been sent
    function logic [31:0] symbol_count(input int d);
      return 32'(decoded_count[d]);
    endfunction

    function void start_stream();
      samples.delete();
      windows.delete();
      window_margin.delete();
      decoded.delete();
      steps = 0;
      blocks_done = 0;
      stream++;
    endfunction

    function int window_first(input int n);
      return (n * block > ACQUISITION_STEPS) ? n * block - ACQUISITION_STEPS : 0;
    endfunction

    function int window_last(input int n);
      return n * block + block + CONVERGENCE_STEPS - 1;
    endfunction

    // one accepted step
    function void push_step(input step_samples_t step);
      int t;
      t = steps;
      samples.push_back(step);
      steps++;

      // open the window that starts here
      for (int n = t / block; n <= (t + ACQUISITION_STEPS) / block; n++) begin
        if (window_first(n) == t) begin
          window_t w;
          w.index = n;
          w.first = t;
          w.last = window_last(n);
          w.taken = 0;
          foreach (w.pm[j]) begin
            w.pm[j] = 0;
          end
          windows.push_back(w);
          window_margin.push_back(0);
        end
      end

      // step every open window
      // Window 0 waits until step 24 has arrived and then catches up, as the ACS does.
      foreach (windows[i]) begin
        while (windows[i].first + windows[i].taken <= t && windows[i].first + windows[i].taken <= windows[i].last &&
               (windows[i].index != 0 || t >= ACQUISITION_STEPS)) begin
          metrics_t next;
          logic [15:0] decisions;
          int step_spread;
          int d;
          int u;
          u = windows[i].first + windows[i].taken;
          if (!acs_step(windows[i].pm, samples[u], next, decisions)) begin
            note_error($sformatf("window %0d step %0d: compares contradict", windows[i].index, u));
          end
          windows[i].pm = next;
          windows[i].decisions.push_back(decisions);
          windows[i].taken++;
          step_spread = spread(next);
          if (step_spread > SPREAD_BOUND) begin
            note_error($sformatf("window %0d step %0d: spread %0d", windows[i].index, u, step_spread));
          end
          if (step_spread > window_margin[windows[i].index]) begin
            window_margin[windows[i].index] = step_spread;
          end
          d = windows[i].index % decoders;
          if (step_spread > margin_high[d]) begin
            margin_high[d] = step_spread;
          end
        end
      end

      // complete windows
      while (windows.size() > 0 && windows[0].first + windows[0].taken > windows[0].last) begin
        finish_window(windows[0]);
        void'(windows.pop_front());
      end
    endfunction

    function void finish_window(input window_t w);
      int state;
      int block_first;
      logic [2:0] subsets[];
      block_first = w.index * block;
      subsets = new[block];
      state = best_state(w.pm);
      for (int t = w.last; t >= block_first; t--) begin
        int k;
        k = int'(w.decisions[t - w.first][2*state +: 2]);
        if (t < block_first + block) begin
          subsets[t - block_first] = branch_subset(state, k);
        end
        state = predecessor(state, k);
      end
      for (int i = 0; i < block; i++) begin
        decoded.push_back(reslice(subsets[i], samples[block_first + i]));
      end
      decoded_count[w.index % decoders] += block;
      blocks_done++;
    endfunction

    function void note_error(input string text);
      errors++;
      if (errors == 1) begin
        error_text = text;
      end
    endfunction

    // the windows below window_limit are known to be decoded
    function void settle_margin(input int window_limit);
      foreach (window_margin[n]) begin
        if (n < window_limit && window_margin[n] > margin_low[n % decoders]) begin
          margin_low[n % decoders] = window_margin[n];
        end
      end
    endfunction
  endclass

endpackage
