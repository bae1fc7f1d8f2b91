    // runs, selected by +test=NAME

    function logic [11:0] count_address(input int d);
      return 12'h100 + 12'(16 * d);
    endfunction

    function logic [11:0] margin_address(input int d);
      return 12'h104 + 12'(16 * d);
    endfunction

    function int rotation_cycles();
      return decoders * block / 2;
    endfunction

    task feed(input feed_t mode, input int percent, input int count);
      feed_mode = mode;
      feed_percent = percent;
      cycles(count);
      feed_mode = FEED_OFF;
    endtask

    task start_stream(input noise_t noise);
      next_noise = noise;
      set_enable(1);
    endtask

    task stop_stream();
      set_enable(0);
      cycles(4);
    endtask

    // sustained input, the throughput figure and the activity for power
    task test_workload();
      longint input_end;
      real rate;
      measuring = 1;
      first_output_edge = -1;
      steady_edge = -1;
      measured_symbols = 0;
      feed_mode = FEED_ALWAYS;
      start_stream(NOISE_SMALL);
      feed(FEED_ALWAYS, 100, 3000 + 20 * block);
      input_end = bus.edges;
      measuring = 0;
      if (steady_edge < 0) begin
        fail("no steady output from the workload");
      end

      // steady state from the first block of the second rotation
      rate = real'(measured_symbols) / real'(input_end - steady_edge);
      if (verbose) begin
        $display("BENCH first output %0d, steady from %0d, input end %0d", first_output_edge, steady_edge, input_end);
      end
      $display("FIGURE symbols_per_cycle %0.3f", rate);
      if (rate < 2.0) begin
        fail($sformatf("%0d symbols in %0d cycles of steady state", measured_symbols, input_end - steady_edge));
      end
      wait_quiet();
      check_all_registers();
    endtask

    // input gaps of every length, then the tail of a stream step by step
    task test_gaps();
      // streams that stop before the first block is complete, two of them around step 24
      int short_pairs[$];
      for (int pairs = 1; pairs <= block / 2 + 12; pairs += 5) begin
        short_pairs.push_back(pairs);
      end
      short_pairs.push_back(12);
      short_pairs.push_back(13);
      foreach (short_pairs[i]) begin
        start_stream(NOISE_LARGE);
        feed(FEED_ALWAYS, 100, short_pairs[i]);
        wait_quiet();
        check_all_registers();
        stop_stream();
      end

      start_stream(NOISE_SMALL);
      feed(FEED_RANDOM, 70, 400 + 4 * block);
      feed(FEED_RANDOM, 15, 400 + 4 * block);
      cycles(300);
      feed(FEED_RANDOM, 95, 300 + 2 * block);
      repeat (20) begin
        feed(FEED_ALWAYS, 100, 1);
        cycles(random_range(1, 40));
      end
      wait_quiet();
      check_all_registers();

      // the last block leaves only with its convergence steps
      repeat (block / 2 + 14) begin
        feed(FEED_ALWAYS, 100, 1);
        cycles(random_range(20, 60));
      end
      wait_quiet();
      check_all_registers();
      stop_stream();

      start_stream(NOISE_LARGE);
      feed(FEED_RANDOM, 50, 600 + 6 * block);
      cycles(200);
      feed(FEED_RANDOM, 90, 400 + 4 * block);
      wait_quiet();
      check_all_registers();
    endtask

    // a constant subset drives the path-metric spread to its bound
    task test_margin();
      constant_samples = {8'sd16, 8'sd16, 8'sd16, 8'sd16};
      start_stream(NOISE_CONSTANT);
      feed(FEED_ALWAYS, 100, rotation_cycles() * 3);
      wait_quiet();
      $display("BENCH constant D0: MARGIN %0d", model.margin_high[0]);
      check_all_registers();
      stop_stream();

      constant_samples = 32'h8080_8080;
      start_stream(NOISE_CONSTANT);
      feed(FEED_ALWAYS, 100, rotation_cycles() * 3);
      wait_quiet();
      $display("BENCH constant %h: MARGIN %0d", constant_samples, model.margin_high[0]);
      check_all_registers();
      stop_stream();

      // large noise takes the spread near the bound on every decoder
      start_stream(NOISE_LARGE);
      feed(FEED_ALWAYS, 100, rotation_cycles() * 4);
      wait_quiet();
      check_all_registers();
      stop_stream();

      // the largest spread at the start of every window, coded symbols with small noise between
      start_stream(NOISE_SPREAD);
      feed(FEED_ALWAYS, 100, rotation_cycles() * 3);
      wait_quiet();
      for (int d = 0; d < decoders; d++) begin
        logic [31:0] data;
        logic [1:0] response;
        read_register(margin_address(d), data, response);
        check_value(margin_address(d), data, 1);
        note_read(margin_address(d), data);
        $display("BENCH largest spread: MARGIN %0d reads %0d", d, data);
        if (data !== 32'(SPREAD_MAXIMUM)) begin
          fail($sformatf("MARGIN %0d reads %0d after the largest-spread stream, expected %0d", d, data, SPREAD_MAXIMUM));
        end
      end
      check_all_registers();
      margin_clear_passes();
    endtask

    // every MARGIN read with the input stopped, each expected non-zero or zero
    task check_margins(input bit zero, input string when);
      for (int d = 0; d < decoders; d++) begin
        logic [31:0] data;
        logic [1:0] response;
        read_register(margin_address(d), data, response);
        check_value(margin_address(d), data, 1);
        note_read(margin_address(d), data);
        if (zero && data !== 32'd0) begin
          fail($sformatf("MARGIN %0d reads %0d %s, expected 0", d, data, when));
        end
        if (!zero && data == 32'd0) begin
          fail($sformatf("MARGIN %0d reads 0 %s", d, when));
        end
      end
    endtask

    task expect_margins_kept(input string when);
      for (int d = 0; d < decoders; d++) begin
        expect_register(margin_address(d), 32'(margin_last[d]));
      end
      if (verbose) begin
        $display("BENCH margins kept %s: %p", when, margin_last);
      end
    endtask

    task expect_same_stream(input int stream, input string when);
      if (stream_count != stream || !stream_live) begin
        fail($sformatf("stream %0d, live %0d, after %s; stream %0d was live before", stream_count, stream_live, when,
                       stream));
      end
    endtask

    // CONTROL[1] MARGIN_CLEAR clears every MARGIN at once and leaves ENABLE to bit 0
    task margin_clear_passes();
      int stream;

      // CONTROL with bit 1 clear, and other registers with bit 1 set, keep every MARGIN
      feed(FEED_ALWAYS, 100, rotation_cycles() + block / 2);
      wait_quiet();
      check_margins(0, "after a stream");
      stream = stream_count;
      write_register(ADDRESS_CONTROL, 32'h0000_0001);
      check_register(ADDRESS_CONTROL, 1);
      expect_margins_kept("after a CONTROL write of 1");
      expect_same_stream(stream, "a CONTROL write of 1");
      write_register(ADDRESS_ID, 32'hFFFF_FFFF);
      write_register(ADDRESS_CLOCK_GATE, 32'h0000_0002);
      write_register(ADDRESS_CLOCK_GATE, 32'h0000_0000);
      write_register(ADDRESS_PARITY_STATUS, 32'hFFFF_FFFF);
      write_register(count_address(0), 32'hFFFF_FFFF);
      write_register(12'h014, 32'hFFFF_FFFF);
      expect_margins_kept("after writes of bit 1 to other registers");

      // ENABLE kept set, with the response held back
      ready_delay = 3;
      write_register(ADDRESS_CONTROL, 32'h0000_0003);
      ready_delay = 0;
      check_register(ADDRESS_CONTROL, 1);
      check_margins(1, "after MARGIN_CLEAR with ENABLE set");
      feed(FEED_ALWAYS, 100, rotation_cycles() + block / 2);
      wait_quiet();
      expect_same_stream(stream, "MARGIN_CLEAR with ENABLE set");
      check_margins(0, "after more input");

      // ENABLE cleared: the stream stops, and input without ENABLE takes no step
      write_register(ADDRESS_CONTROL, 32'h0000_0002);
      cycles(4);
      check_register(ADDRESS_CONTROL, 1);
      if (stream_live) begin
        fail("stream still live after a CONTROL write of 2");
      end
      check_margins(1, "after MARGIN_CLEAR with ENABLE cleared");
      feed(FEED_ALWAYS, 100, rotation_cycles() / 2);
      wait_quiet();
      check_margins(1, "after input without ENABLE");

      // ENABLE set in the same write starts a stream
      next_noise = NOISE_LARGE;
      write_register(ADDRESS_CONTROL, 32'h0000_0003);
      feed(FEED_ALWAYS, 100, rotation_cycles() + block / 2);
      wait_quiet();
      expect_same_stream(stream + 1, "MARGIN_CLEAR with ENABLE set from clear");
      check_margins(0, "after the new stream");
      write_register(ADDRESS_CONTROL, 32'h0000_0001);
      expect_margins_kept("after a second CONTROL write of 1");

      // in traffic the clear meets steps, so only the bounds hold until the input stops
      feed_mode = FEED_ALWAYS;
      cycles(rotation_cycles() / 2);
      write_register(ADDRESS_CONTROL, 32'h0000_0003);
      for (int d = 0; d < decoders; d++) begin
        check_register(margin_address(d), 0);
      end
      cycles(rotation_cycles());
      wait_quiet();
      expect_same_stream(stream + 1, "MARGIN_CLEAR in traffic");
      check_margins(0, "after MARGIN_CLEAR in traffic");
      write_register(ADDRESS_CONTROL, 32'h0000_0000);
      cycles(4);
      expect_margins_kept("after a CONTROL write of 0");
      check_all_registers();
    endtask

    // core reset alone in mid-traffic, with accesses around both of its ends
    task test_core_reset();
      start_stream(NOISE_SMALL);
      for (int episode = 0; episode < 8; episode++) begin
        axi_result_t result;
        longint fall;
        longint rise;
        int d;
        d = random_range(0, decoders - 1);
        feed_mode = FEED_RANDOM;
        feed_percent = 90;
        cycles(random_range(100, 3 * rotation_cycles()));

        // accesses from before the reset takes hold to inside it
        core_reset_assert();
        fall = core_fall_edge;
        axi_access(0, 0, 0, 1, (episode % 2 == 0) ? margin_address(d) : ADDRESS_PARITY_STATUS, fall + (episode % 6),
                   result);
        check_read_response((episode % 2 == 0) ? margin_address(d) : ADDRESS_PARITY_STATUS, result);
        axi_access(1, ADDRESS_PARITY_INJECT, decoder_mask(), 0, 0, 0, result);
        axi_access(0, 0, 0, 1, ADDRESS_CONTROL, 0, result);
        check_read_response(ADDRESS_CONTROL, result);
        check_value(ADDRESS_CONTROL, result.rdata, 0);
        cycles(random_range(0, 20));

        // the first access after the reset ends, at or just before T' + 3
        feed_hold_until = bus.edges + 40;
        core_reset_release();
        rise = core_rise_edge;
        axi_access(0, 0, 0, 1, margin_address(d), rise + 1 + (episode % 4), result);
        check_read_response(margin_address(d), result);
        if (result.rresp == OKAY && result.rdata !== 0) begin
          fail($sformatf("MARGIN %0d reads %h right after the core reset", d, result.rdata));
        end
        axi_access(0, 0, 0, 1, count_address(d), 0, result);
        check_read_response(count_address(d), result);
        if (result.rdata !== 0) begin
          fail($sformatf("SYMBOL_COUNT %0d reads %h after the core reset", d, result.rdata));
        end
        check_register(ADDRESS_PARITY_STATUS, 0);
        check_register(ADDRESS_PARITY_INJECT, 0);
        check_register(ADDRESS_CLOCK_GATE, 0);
      end
      wait_quiet();
      check_all_registers();
    endtask

    // AXI reset alone in mid-traffic, with transfers across it
    task test_axi_reset();
      for (int episode = 0; episode < 6; episode++) begin
        int hold;
        longint first_rise;
        longint waited;
        write_register(ADDRESS_CLOCK_GATE, random32());
        start_stream((episode % 2 == 0) ? NOISE_SMALL : NOISE_LARGE);
        feed_mode = FEED_RANDOM;
        feed_percent = 85;
        cycles(random_range(100, 3 * rotation_cycles()));

        // a write whose response is held back when the reset comes
        while (bus.edges % 2 == 0) begin
          cycle();
        end
        bus.s_axi_awvalid = 1;
        bus.s_axi_wvalid = 1;
        bus.s_axi_awaddr = ADDRESS_CLOCK_GATE;
        bus.s_axi_wdata = 32'hFFFF_FFFF;
        bus.s_axi_bready = 0;
        event_aw = 0;
        cycles(2 * (episode % 3) + 1);
        axi_reset_assert();
        hold = random_range(4, 30);
        cycles(hold);

        // a read waits across the end of the reset
        while (bus.edges % 2 == 0) begin
          cycle();
        end
        bus.s_axi_arvalid = 1;
        bus.s_axi_araddr = ADDRESS_CONTROL;
        bus.s_axi_rready = 1;
        event_ar = 0;
        event_r = 0;
        axi_reset_release();
        first_rise = axi_rise_edge + (axi_rise_edge % 2);
        waited = 0;
        while (!event_r) begin
          cycle();
          if (event_ar && bus.edges % 2 == 1) begin
            bus.s_axi_arvalid = 0;
            if (event_ar_edge > first_rise + 6) begin
              fail($sformatf("first read after the AXI reset taken at edge %0d, reset ended at %0d", event_ar_edge, axi_rise_edge));
            end
          end
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail("read after the AXI reset not answered");
          end
        end
        cycle();
        bus.s_axi_arvalid = 0;
        bus.s_axi_rready = 0;
        if (event_rresp !== OKAY || event_rdata !== 32'd0) begin
          fail($sformatf("CONTROL reads %h with response %0d after the AXI reset", event_rdata, event_rresp));
        end
        event_ar = 0;
        event_r = 0;
        check_register(ADDRESS_CLOCK_GATE, 0);
        check_register(ADDRESS_CONTROL, 0);
        check_register(ADDRESS_PARITY_STATUS, 0);
        for (int d = 0; d < decoders; d++) begin
          check_register(count_address(d), 0);
        end
        cycles(random_range(0, 50));
      end
      wait_quiet();
      check_all_registers();

      // core-domain registers keep their values across an AXI reset
      start_stream(NOISE_LARGE);
      feed(FEED_ALWAYS, 100, 2 * rotation_cycles() + 7);
      wait_quiet();
      write_register(ADDRESS_PARITY_INJECT, 32'(random_range(1, (1 << decoders) - 1)));
      axi_reset_assert();
      cycles(random_range(4, 30));
      axi_reset_release();
      cycles(8);
      check_all_registers();
    endtask

    // ENABLE set and cleared in mid-traffic
    task test_enable();
      for (int episode = 0; episode < 14; episode++) begin
        feed_mode = (episode % 2 == 0) ? FEED_ALWAYS : FEED_RANDOM;
        feed_percent = 80;
        start_stream((episode % 3 == 2) ? NOISE_LARGE : NOISE_SMALL);
        cycles(random_range(10, 5 * rotation_cycles()));
        if (episode % 4 == 1) begin
          set_enable(1);
          cycles(random_range(10, 2 * rotation_cycles()));
        end
        set_enable(0);
        if (episode % 4 == 3) begin
          set_enable(0);
        end
        cycles(random_range(0, 60));
      end
      feed_mode = FEED_OFF;
      start_stream(NOISE_SMALL);
      feed(FEED_ALWAYS, 100, 3 * rotation_cycles());
      wait_quiet();
      check_all_registers();
    endtask

    // gating never changes what the ports and registers show
    task clock_gate_pass(input int pass, input logic [31:0] data_seed);
      set_enable(0);
      write_register(ADDRESS_CLOCK_GATE, (pass == 0) ? 32'd0 : 32'hFFFF_FFFF);
      core_reset_assert();
      cycles(10);
      core_reset_release();
      cycles(10);
      data_state = data_seed;
      tracing = 1;
      trace.delete();
      start_stream(NOISE_SMALL);
      feed(FEED_ALWAYS, 100, 2 * rotation_cycles() + 30);
      cycles(6 * (block + 48));
      feed(FEED_RANDOM, 50, 2 * rotation_cycles());
      idle_with_gate(6 * (block + 48), pass == 2, 32'h0000_0055);
      feed(FEED_ALWAYS, 100, rotation_cycles());
      idle_with_gate(40, pass == 2, 32'h0000_00AA);
      feed(FEED_RANDOM, 30, rotation_cycles());
      wait_quiet();

      // disables in mid-window, each followed at once by reads of every MARGIN
      margin_trace.delete();
      for (int episode = 0; episode < 8; episode++) begin
        stop_stream();
        start_stream(NOISE_LARGE);
        feed_mode = FEED_ALWAYS;
        cycles(rotation_cycles() / 2 + 5 * episode);
        set_enable(0);
        feed_mode = FEED_OFF;
        for (int d = 0; d < decoders; d++) begin
          logic [31:0] data;
          logic [1:0] response;
          read_register(margin_address(d), data, response);
          check_value(margin_address(d), data, 0);
          note_read(margin_address(d), data);
          margin_trace.push_back(data);
          write_register(margin_address(d), 32'd0);
        end
      end

      // disables swept across the largest spread of each decoder's first window, so that the flush
      // meets the margin monitor with that spread in flight
      for (int d = 0; d < decoders; d++) begin
        int first;
        first = (d == 0) ? ACQUISITION_STEPS / 2 : (d * block - ACQUISITION_STEPS) / 2;
        for (int offset = 0; offset < 12; offset++) begin
          logic [31:0] data;
          logic [1:0] response;
          stop_stream();
          write_register(margin_address(d), 32'd0);
          start_stream(NOISE_SPREAD);
          feed_mode = FEED_ALWAYS;
          cycles(max_int(0, first - 2) + offset);
          set_enable(0);
          feed_mode = FEED_OFF;
          read_register(margin_address(d), data, response);
          check_value(margin_address(d), data, 0);
          note_read(margin_address(d), data);
          margin_trace.push_back(data);
        end
      end
      tracing = 0;
      check_all_registers();
    endtask

    // idle cycles of a fixed count, with a gate write inside them
    task idle_with_gate(input int count, input bit write, input logic [31:0] gate);
      longint start;
      start = bus.edges;
      if (write) begin
        write_register(ADDRESS_CLOCK_GATE, gate);
      end
      while (bus.edges < start + count) begin
        cycle();
      end
    endtask

    task test_clock_gate();
      trace_t reference[$];
      logic [31:0] margin_reference[$];
      logic [31:0] data_seed;
      data_seed = data_state;
      for (int pass = 0; pass < 3; pass++) begin
        clock_gate_pass(pass, data_seed);
        if (pass == 0) begin
          reference = trace;
          margin_reference = margin_trace;
          if (reference.size() == 0) begin
            fail("no output in the clock-gate run");
          end
        end else begin
          if (trace.size() != reference.size()) begin
            fail($sformatf("pass %0d sends %0d words, %0d without gating", pass, trace.size(), reference.size()));
          end
          foreach (trace[i]) begin
            if (trace[i].offset != reference[i].offset || trace[i].symbols !== reference[i].symbols) begin
              fail($sformatf("pass %0d word %0d at cycle %0d, without gating at cycle %0d", pass, i,
                             trace[i].offset, reference[i].offset));
            end
          end
          foreach (margin_trace[i]) begin
            if (margin_trace[i] !== margin_reference[i]) begin
              fail($sformatf("pass %0d MARGIN read %0d after a disable gives %0d, without gating %0d", pass, i,
                             margin_trace[i], margin_reference[i]));
            end
          end
        end
      end
    endtask

    // one half of a write waits for the other while a read goes ahead
    task split_write(input bit address_first, input logic [31:0] gate);
      int waited;
      while (bus.edges % 2 == 0) begin
        cycle();
      end
      event_aw = 0;
      event_ar = 0;
      event_b = 0;
      event_r = 0;
      bus.s_axi_awvalid = address_first;
      bus.s_axi_awaddr = ADDRESS_CLOCK_GATE;
      bus.s_axi_wvalid = !address_first;
      bus.s_axi_wdata = gate;
      bus.s_axi_arvalid = 1;
      bus.s_axi_araddr = ADDRESS_ID;
      bus.s_axi_rready = 1;
      bus.s_axi_bready = 1;
      waited = 0;
      while (!event_r) begin
        cycle();
        if (bus.edges % 2 == 1 && event_ar) begin
          bus.s_axi_arvalid = 0;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail("read behind half a write not answered");
        end
      end
      cycle();
      bus.s_axi_arvalid = 0;
      bus.s_axi_rready = 0;
      if (event_rresp !== OKAY) begin
        fail("read behind half a write not OKAY");
      end
      check_value(ADDRESS_ID, event_rdata, 1);
      if (event_aw) begin
        fail("half a write taken");
      end
      cycles(6);

      // the other half completes the write
      bus.s_axi_awvalid = 1;
      bus.s_axi_wvalid = 1;
      event_b = 0;
      waited = 0;
      while (!event_b) begin
        cycle();
        if (bus.edges % 2 == 1 && event_aw) begin
          event_aw = 0;
          bus.s_axi_awvalid = 0;
          bus.s_axi_wvalid = 0;
          note_write(ADDRESS_CLOCK_GATE, gate, event_aw_edge, OKAY);
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail("split write not answered");
        end
      end
      cycle();
      bus.s_axi_awvalid = 0;
      bus.s_axi_wvalid = 0;
      bus.s_axi_bready = 0;
      if (event_bresp !== OKAY) begin
        fail("split write not OKAY");
      end
      event_b = 0;
      event_r = 0;
      check_register(ADDRESS_CLOCK_GATE, 1);
    endtask

    // every register and response
    task test_registers();
      axi_result_t result;
      logic [31:0] data;
      logic [1:0] response;
      logic [11:0] unmapped[$];

      // reset values
      check_all_registers();
      check_register(ADDRESS_ID, 1);

      // read-write fields; CONTROL[1] reads 0 whatever was written
      write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
      check_register(ADDRESS_CONTROL, 1);
      write_register(ADDRESS_CONTROL, 32'h0000_0003);
      check_register(ADDRESS_CONTROL, 1);
      write_register(ADDRESS_CONTROL, 32'h0000_0002);
      check_register(ADDRESS_CONTROL, 1);
      write_register(ADDRESS_CLOCK_GATE, 32'hFFFF_FFFF);
      check_register(ADDRESS_CLOCK_GATE, 1);
      for (int i = 0; i < 6; i++) begin
        write_register(ADDRESS_CLOCK_GATE, random32());
        check_register(ADDRESS_CLOCK_GATE, 1);
      end
      write_register(ADDRESS_CLOCK_GATE + 12'd3, 32'h0000_0005);
      check_register(ADDRESS_CLOCK_GATE + 12'd1, 1);
      write_register(ADDRESS_CLOCK_GATE, 32'd0);
      write_register(ADDRESS_ID, 32'hFFFF_FFFF);
      check_register(ADDRESS_ID, 1);
      write_register(ADDRESS_PARITY_STATUS, 32'hFFFF_FFFF);
      check_register(ADDRESS_PARITY_STATUS, 1);

      // a write and a read together: the write first
      axi_access(1, ADDRESS_CLOCK_GATE, 32'h0000_0003, 1, ADDRESS_CLOCK_GATE, 0, result);
      check_read_response(ADDRESS_CLOCK_GATE, result);
      check_value(ADDRESS_CLOCK_GATE, result.rdata, 1);
      if (result.ar_edge <= result.aw_edge) begin
        fail("read served before the write");
      end
      axi_access(1, ADDRESS_CONTROL, 32'h1, 1, ADDRESS_CONTROL, 0, result);
      check_value(ADDRESS_CONTROL, result.rdata, 1);
      axi_access(1, ADDRESS_CONTROL, 32'h0, 1, ADDRESS_CONTROL, 0, result);
      check_value(ADDRESS_CONTROL, result.rdata, 1);
      axi_access(1, ADDRESS_CONTROL, 32'h3, 1, ADDRESS_CONTROL, 0, result);
      check_value(ADDRESS_CONTROL, result.rdata, 1);
      axi_access(1, ADDRESS_CONTROL, 32'h2, 1, ADDRESS_CONTROL, 0, result);
      check_value(ADDRESS_CONTROL, result.rdata, 1);
      cycles(8);

        split_write(1, 32'h0000_0005);
      split_write(0, 32'h0000_000A);

      // a held response blocks the next transfer
      ready_delay = 4;
      axi_access(1, ADDRESS_CLOCK_GATE, 32'h0000_0006, 1, ADDRESS_CLOCK_GATE, 0, result);
      check_value(ADDRESS_CLOCK_GATE, result.rdata, 1);
      axi_access(0, 0, 0, 1, ADDRESS_ID, 0, result);
      check_value(ADDRESS_ID, result.rdata, 1);
      ready_delay = 6;
      axi_access(0, 0, 0, 1, ADDRESS_CLOCK_GATE, 0, result);
      check_value(ADDRESS_CLOCK_GATE, result.rdata, 1);
      axi_access(1, ADDRESS_CLOCK_GATE, 32'h0000_0001, 0, 0, 0, result);
      check_register(ADDRESS_CLOCK_GATE, 1);
      ready_delay = 0;

      // unmapped addresses and decoders that do not exist
      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h108, 12'h10C, 12'h1F8, 12'h200, 12'h204,
                   12'h400, 12'h804, 12'h808, 12'hFFC, 12'h90C, 12'h500};
      for (int d = decoders; d < 16; d++) begin
        unmapped.push_back(count_address(d));
        unmapped.push_back(margin_address(d));
        unmapped.push_back(12'h108 + 12'(16 * d));
      end
      for (int d = 0; d < decoders; d++) begin
        unmapped.push_back(12'h108 + 12'(16 * d));
        unmapped.push_back(12'h10C + 12'(16 * d));
      end
      foreach (unmapped[i]) begin
        axi_access(1, unmapped[i], 32'hFFFF_FFFF, 1, unmapped[i], 0, result);
        check_read_response(unmapped[i], result);
      end
      check_all_registers();

      // counters and monitors: reads change nothing, SYMBOL_COUNT ignores writes, a MARGIN write clears
      start_stream(NOISE_LARGE);
      feed(FEED_ALWAYS, 100, 3 * rotation_cycles());
      wait_quiet();
      for (int d = 0; d < decoders; d++) begin
        logic [31:0] count;
        logic [31:0] level;
        logic [31:0] values[4];
        check_register(count_address(d), 1);
        check_register(margin_address(d), 1);
        count = count_last[d];
        level = 32'(margin_last[d]);
        if (count == 0 || level == 0) begin
          fail($sformatf("decoder %0d reads SYMBOL_COUNT %0d and MARGIN %0d after a stream", d, count, level));
        end
        for (int i = 0; i < 3; i++) begin
          expect_register(count_address(d), count);
          expect_register(margin_address(d), level);
        end

        values = '{32'd0, 32'hFFFF_FFFF, random32(), count};
        foreach (values[i]) begin
          axi_access(1, count_address(d), values[i], 1, count_address(d), 0, result);
          check_read_response(count_address(d), result);
          if (result.rdata !== count) begin
            fail($sformatf("SYMBOL_COUNT %0d reads %0d after a write of %h, %0d before", d, result.rdata, values[i], count));
          end
          expect_register(margin_address(d), level);
        end

        axi_access(1, margin_address(d), random32(), 1, margin_address(d), 0, result);
        check_read_response(margin_address(d), result);
        if (result.rdata !== 0) begin
          fail($sformatf("MARGIN %0d reads %h after a write", d, result.rdata));
        end
        expect_register(margin_address(d), 0);
        expect_register(count_address(d), count);
      end
      check_all_registers();

      // commands at every phase of a stream with gaps, aimed at the decoder that is sending: no
      // SYMBOL_COUNT write or read loses or adds a count, and a MARGIN clear keeps every later step
      feed_mode = FEED_RANDOM;
      feed_percent = 90;
      cycles(rotation_cycles() + block);
      for (int i = 0; i < 12 * decoders; i++) begin
        int d;
        cycles(i % 5);
        d = (out_index / block) % decoders;
        case (i % 3)
          0: write_register(count_address(d), random32());
          1: check_register(count_address(d), 0);
          default: write_register(margin_address(d), random32());
        endcase
        check_register(count_address(d), 0);
        check_register(margin_address(d), 0);
      end
      wait_quiet();
      check_all_registers();

      // accesses during a core reset
      feed_mode = FEED_RANDOM;
      feed_percent = 60;
      cycles(2 * rotation_cycles());
      core_reset_assert();
      cycles(4);
      read_register(ADDRESS_PARITY_STATUS, data, response);
      read_register(ADDRESS_PARITY_INJECT, data, response);
      for (int d = 0; d < decoders; d++) begin
        read_register(count_address(d), data, response);
        read_register(margin_address(d), data, response);
      end
      write_register(ADDRESS_PARITY_INJECT, 32'hFFFF_FFFF);
      write_register(count_address(0), 32'd0);
      write_register(ADDRESS_CONTROL, {30'd0, 1'b1, model.enable});
      write_register(ADDRESS_CLOCK_GATE, 32'h0000_0009);
      check_register(ADDRESS_CLOCK_GATE, 0);
      check_register(ADDRESS_CONTROL, 0);
      check_register(ADDRESS_ID, 0);
      core_reset_release();
      feed_mode = FEED_OFF;
      cycles(6);
      check_all_registers();
    endtask

    // parity injection, status and clear
    task wait_block_of(input int d);
      int target;
      int waited;
      target = model.blocks_done;
      while (target % decoders != d) begin
        target++;
      end
      feed_mode = FEED_ALWAYS;
      waited = 0;
      while (model.blocks_done <= target) begin
        cycle();
        waited++;
        if (waited > 10 * rotation_cycles()) begin
          fail("stream stalled");
        end
      end
      wait_quiet();
    endtask

    task test_parity();
      axi_result_t result;
      start_stream(NOISE_SMALL);
      feed(FEED_ALWAYS, 100, rotation_cycles());
      wait_quiet();

      // injection into an idle decoder, armed twice
      for (int i = 0; i < decoders; i++) begin
        int d;
        d = (i * 5 + 1) % decoders;
        axi_access(1, ADDRESS_PARITY_INJECT, 32'(1) << d, 1, ADDRESS_PARITY_INJECT, 0, result);
        check_value(ADDRESS_PARITY_INJECT, result.rdata, 1);
        write_register(ADDRESS_PARITY_INJECT, 32'(1) << d);
        check_register(ADDRESS_PARITY_INJECT, 1);
        check_register(ADDRESS_PARITY_STATUS, 1);
        wait_block_of(d);
        inject_expected[d] = 0;
        status_expected[d] = 1;
        check_register(ADDRESS_PARITY_INJECT, 1);
        check_register(ADDRESS_PARITY_STATUS, 1);

        // one word only: the status stays clear over a rotation
        axi_access(1, ADDRESS_PARITY_STATUS, 32'(1) << d, 1, ADDRESS_PARITY_STATUS, 0, result);
        check_value(ADDRESS_PARITY_STATUS, result.rdata, 1);
        feed(FEED_ALWAYS, 100, rotation_cycles() + block);
        wait_quiet();
        check_register(ADDRESS_PARITY_STATUS, 1);
        check_register(ADDRESS_PARITY_INJECT, 1);
      end

      // every decoder at once, and clears of single bits
      write_register(ADDRESS_PARITY_INJECT, 32'hFFFF_FFFF);
      check_register(ADDRESS_PARITY_INJECT, 1);
      feed(FEED_ALWAYS, 100, rotation_cycles() + block);
      wait_quiet();
      inject_expected = 0;
      status_expected = 8'(decoder_mask());
      check_register(ADDRESS_PARITY_INJECT, 1);
      check_register(ADDRESS_PARITY_STATUS, 1);
      for (int d = 0; d < decoders; d++) begin
        write_register(ADDRESS_PARITY_STATUS, 32'(1) << d);
        check_register(ADDRESS_PARITY_STATUS, 1);
      end

      // injection commands at every phase of the rotation, in traffic
      for (int phase = 0; phase < rotation_cycles(); phase += 5) begin
        int d;
        d = phase % decoders;
        feed_mode = FEED_ALWAYS;
        cycles(phase + rotation_cycles());
        write_register(ADDRESS_PARITY_INJECT, 32'(1) << d);
        inject_maybe[d] = 1;
        status_maybe[d] = 1;
        cycles(2 * rotation_cycles() + 2 * block);
        wait_quiet();
        inject_expected[d] = 0;
        inject_maybe[d] = 0;
        status_expected[d] = 1;
        status_maybe[d] = 0;
        check_register(ADDRESS_PARITY_INJECT, 1);
        check_register(ADDRESS_PARITY_STATUS, 1);
        write_register(ADDRESS_PARITY_STATUS, 32'(1) << d);
        feed(FEED_ALWAYS, 100, 2 * rotation_cycles());
        wait_quiet();
        check_register(ADDRESS_PARITY_STATUS, 1);
      end
      check_all_registers();
    endtask

    // many block rotations with gaps, and counters read while they count
    task test_long();
      start_stream(NOISE_LARGE);
      for (int i = 0; i < 12; i++) begin
        feed_mode = FEED_RANDOM;
        feed_percent = 92;
        cycles(4 * rotation_cycles());
        for (int d = 0; d < decoders; d++) begin
          check_register(count_address(d), 0);
        end
        feed_mode = FEED_ALWAYS;
        cycles(4 * rotation_cycles());
        feed_mode = FEED_OFF;
        cycles(random_range(0, 30));
      end
      wait_quiet();
      check_all_registers();
    endtask

    // repeated stream starts with a burst near the radius at the first steps
    task test_restart();
      for (int episode = 0; episode < 12; episode++) begin
        start_stream((episode % 3 == 0) ? NOISE_START : (episode % 3 == 1) ? NOISE_START_BURST : NOISE_BURST);
        feed(FEED_ALWAYS, 100, random_range(block / 2 + 12, 2 * rotation_cycles()));
        wait_quiet();
        stop_stream();
      end
      check_all_registers();
    endtask

    // gated idle decoders: core reset, enable flush and clears, each with a read at once
    task test_idle_reset();
      axi_result_t result;
      for (int episode = 0; episode < 3; episode++) begin
        int d;
        d = (2 + episode) % decoders;
        start_stream(NOISE_LARGE);
        write_register(ADDRESS_PARITY_INJECT, 32'(1) << d);
        feed(FEED_ALWAYS, 100, 2 * rotation_cycles());
        wait_quiet();
        inject_expected[d] = 0;
        status_expected[d] = 1;
        write_register(ADDRESS_CLOCK_GATE, 32'hFFFF_FFFF);
        cycles(50);
        check_register(ADDRESS_PARITY_STATUS, 0);
        check_register(margin_address(d), 1);

        // register clears reach the gated decoder
        feed(FEED_ALWAYS, 100, rotation_cycles());
        wait_quiet();
        cycles(50);
        axi_access(1, margin_address(d), 32'd0, 1, margin_address(d), 0, result);
        check_value(margin_address(d), result.rdata, 1);
        if (result.rdata !== 0) begin
          fail($sformatf("MARGIN %0d reads %h after a clear of a gated decoder", d, result.rdata));
        end
        check_register(count_address(d), 1);
        axi_access(1, count_address(d), 32'd0, 1, count_address(d), 0, result);
        if (result.rdata !== count_last[d]) begin
          fail($sformatf("SYMBOL_COUNT %0d reads %0d after a write to a gated decoder, %0d before", d, result.rdata,
                         count_last[d]));
        end
        axi_access(1, ADDRESS_PARITY_STATUS, 32'(1) << d, 1, ADDRESS_PARITY_STATUS, 0, result);
        check_value(ADDRESS_PARITY_STATUS, result.rdata, 1);
        axi_access(1, ADDRESS_PARITY_INJECT, 32'(1) << d, 1, ADDRESS_PARITY_INJECT, 0, result);
        check_value(ADDRESS_PARITY_INJECT, result.rdata, 1);

        // enable flush with the gates closed
        wait_block_of(d);
        inject_expected[d] = 0;
        status_expected[d] = 1;
        cycles(50);
        axi_access(1, ADDRESS_CONTROL, 32'd0, 1, margin_address(d), 0, result);
        check_read_response(margin_address(d), result);
        check_value(margin_address(d), result.rdata, 1);
        note_read(margin_address(d), result.rdata);
        cycles(50);

        // core reset with the gates closed, and a read in its first cycle
        start_stream(NOISE_SMALL);
        feed(FEED_ALWAYS, 100, rotation_cycles());
        wait_quiet();
        cycles(50);
        core_reset_assert();
        cycles(random_range(4, 20));
        feed_hold_until = bus.edges + 40;
        core_reset_release();
        axi_access(0, 0, 0, 1, margin_address(d), core_rise_edge + 3, result);
        check_read_response(margin_address(d), result);
        if (result.rdata !== 0) begin
          fail($sformatf("MARGIN %0d reads %h in the first cycle after the core reset", d, result.rdata));
        end
        check_all_registers();
        feed(FEED_ALWAYS, 100, rotation_cycles());
        wait_quiet();
        check_all_registers();
        stop_stream();
        write_register(ADDRESS_CLOCK_GATE, 32'd0);
      end
    endtask

    // short streams with gaps at any size
    task test_sizes();
      start_stream(NOISE_SMALL);
      feed(FEED_RANDOM, 85, 4 * rotation_cycles());
      cycles(100);
      feed(FEED_ALWAYS, 100, 2 * rotation_cycles());
      wait_quiet();
      check_all_registers();
      stop_stream();
      start_stream(NOISE_LARGE);
      feed(FEED_RANDOM, 60, 3 * rotation_cycles());
      wait_quiet();
      check_all_registers();
    endtask

    task run_test(input string name);
      case (name)
        "workload": test_workload();
        "gaps": test_gaps();
        "margin": test_margin();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "enable": test_enable();
        "clock_gate": test_clock_gate();
        "registers": test_registers();
        "parity": test_parity();
        "long": test_long();
        "restart": test_restart();
        "idle_reset": test_idle_reset();
        "sizes": test_sizes();
        default: fail($sformatf("no test %s", name));
      endcase
    endtask
