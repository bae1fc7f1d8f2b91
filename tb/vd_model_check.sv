module vd_model_check;
  import vd_model_pkg::*;

  int failures = 0;

  function automatic void expect_true(input bit condition, input string text);
    if (!condition) begin
      failures++;
      $display("MODEL FAIL %s", text);
    end
  endfunction

  // random stream through the encoder, with uniform noise of at most noise_limit on every sample
  function automatic int run_stream(input int decoders, input int length, input int noise_limit, input int seed);
    vd_model model;
    logic [2:0] state;
    symbol_t sent[$];
    int mismatches;
    int random_state;
    model = new(decoders);
    random_state = seed;
    state = 3'($urandom(random_state));
    for (int t = 0; t < length; t++) begin
      symbol_t symbol;
      step_samples_t samples;
      symbol = 11'($urandom);
      samples = symbol_samples(state, symbol);
      for (int i = 0; i < 4; i++) begin
        int y;
        y = sample_at(samples, i);
        if (noise_limit > 0) begin
          y += int'($urandom_range(2 * noise_limit)) - noise_limit;
        end
        samples[8*i +: 8] = 8'(clamp(y, -128, 127));
      end
      state = encoder_next(state, symbol);
      sent.push_back(symbol);
      model.push_step(samples);
    end
    mismatches = 0;
    foreach (model.decoded[i]) begin
      if (model.decoded[i] !== sent[i]) begin
        mismatches++;
      end
    end
    expect_true(model.errors == 0, $sformatf("model errors %0d: %s", model.errors, model.error_text));
    expect_true(model.decoded.size() == block_steps(decoders) * ((length - 24) / block_steps(decoders)),
                $sformatf("decoders %0d length %0d gives %0d symbols", decoders, length, model.decoded.size()));
    return mismatches;
  endfunction

  // one stream with a single burst of total |n| of burst_total from step burst_step
  function automatic int run_burst(input int length, input int burst_step, input int burst_total, input int sample_limit, input int check_from);
    vd_model model;
    logic [2:0] state;
    symbol_t sent[$];
    int noise[];
    int mismatches;
    int left;
    model = new(6);
    noise = new[4 * length];
    left = burst_total;
    while (left > 0) begin
      int position;
      int size;
      position = 4 * burst_step + int'($urandom_range(11));
      size = int'($urandom_range(left - 1)) + 1;
      if (size > sample_limit - abs_int(noise[position])) begin
        size = sample_limit - abs_int(noise[position]);
      end
      if (noise[position] < 0 || (noise[position] == 0 && $urandom_range(1) == 1)) begin
        noise[position] -= size;
      end else begin
        noise[position] += size;
      end
      left -= size;
    end
    state = 3'($urandom);
    for (int t = 0; t < length; t++) begin
      symbol_t symbol;
      step_samples_t samples;
      symbol = 11'($urandom);
      samples = symbol_samples(state, symbol);
      for (int i = 0; i < 4; i++) begin
        samples[8*i +: 8] = 8'(clamp(sample_at(samples, i) + noise[4*t + i], -128, 127));
      end
      state = encoder_next(state, symbol);
      sent.push_back(symbol);
      model.push_step(samples);
    end
    mismatches = 0;
    foreach (model.decoded[i]) begin
      if (i >= check_from && model.decoded[i] !== sent[i]) begin
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  initial begin
    int mismatches;

    // sizing
    expect_true(block_steps(3) == 96 && block_steps(4) == 48 && block_steps(5) == 32, "block steps 3 to 5");
    expect_true(block_steps(6) == 24 && block_steps(7) == 24 && block_steps(8) == 24, "block steps 6 to 8");

    // pair metrics at the points, midway and at the ends
    expect_true(pair_metric(16, 1'b0) == 0 && pair_metric(16, 1'b1) == 16, "metrics at +16");
    expect_true(pair_metric(-128, 1'b0) == 8 && pair_metric(-128, 1'b1) == 24, "metrics at -128");
    expect_true(pair_metric(127, 1'b0) == 23 && pair_metric(127, 1'b1) == 7, "metrics at +127");
    expect_true(nearest_a(-16) == 16 && nearest_b(16) == 48, "midway goes to the upper point");
    expect_true(point_index(-16, 1'b0) == 2 && point_index(-128, 1'b1) == 0 && point_index(127, 1'b1) == 3, "point index");

    // encoder and samples
    expect_true(symbol_samples(3'd0, 11'b10_10_10_10_000) == 32'h10101010, "D0 interior symbol");
    expect_true(encoder_subset(3'b101, 11'b011) == 3'b111 && encoder_next(3'b101, 11'b011) == 3'b101, "encoder");

    // noiseless and small-noise streams decode to the sent symbols
    for (int decoders = 3; decoders <= 8; decoders++) begin
      mismatches = run_stream(decoders, 8 * block_steps(decoders) + 30, 0, decoders);
      expect_true(mismatches == 0, $sformatf("noiseless, decoders %0d: %0d mismatches", decoders, mismatches));
      mismatches = run_stream(decoders, 8 * block_steps(decoders) + 30, 15, 100 + decoders);
      expect_true(mismatches == 0, $sformatf("noise 15, decoders %0d: %0d mismatches", decoders, mismatches));
    end

    // large noise must not break the metric bound
    for (int decoders = 3; decoders <= 8; decoders++) begin
      void'(run_stream(decoders, 6 * block_steps(decoders) + 24, 128, 200 + decoders));
    end

    // single bursts from step L on, in many places
    for (int trial = 0; trial < 400; trial++) begin
      int step;
      step = START_STEPS + int'($urandom_range(200));
      mismatches = run_burst(260, step, 61, 31, 0);
      expect_true(mismatches == 0, $sformatf("burst 61 at step %0d: %0d mismatches", step, mismatches));
    end

    // bursts at a stream start are corrected from step L on
    for (int trial = 0; trial < 200; trial++) begin
      int step;
      step = int'($urandom_range(START_STEPS - 3));
      mismatches = run_burst(200, step, 61, 31, START_STEPS);
      expect_true(mismatches == 0, $sformatf("burst 61 at start step %0d: %0d mismatches from step L", step, mismatches));
    end

    // with more than 31 on one sample the point bits can be lost
    mismatches = 0;
    for (int trial = 0; trial < 100; trial++) begin
      if (run_burst(260, START_STEPS + int'($urandom_range(200)), 61, 61, 0) != 0) begin
        mismatches++;
      end
    end
    $display("MODEL bursts with up to 61 on one sample: %0d of 100 lose a symbol", mismatches);

    // constant D0 stream on interior points reaches the bound
    begin
      vd_model model;
      model = new(6);
      for (int t = 0; t < 200; t++) begin
        model.push_step(32'h10101010);
      end
      // 48 is the largest spread found over constant streams, below the bound of 64
      $display("MODEL constant D0 margin %0d", model.margin_high[0]);
      expect_true(model.margin_high[0] == 48, "constant D0 stream spread");
      foreach (model.decoded[i]) begin
        expect_true(model.decoded[i] == 11'b10_10_10_10_000, "constant D0 stream decodes");
      end
    end

    // stream start with (0, 0, +17, +17) on D0 decodes as D2
    begin
      vd_model model;
      model = new(6);
      model.push_step({8'sd33, 8'sd33, 8'sd16, 8'sd16});
      for (int t = 1; t < 48; t++) begin
        model.push_step(32'h10101010);
      end
      $display("MODEL start case decodes %b", model.decoded[0]);
      expect_true(model.decoded[0][1:0] == 2'b01 && model.decoded[1] == 11'b10_10_10_10_000, "start case decodes D2");
    end

    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL %0d", failures);
    end
    $finish;
  end

endmodule
