diff -ruN a/model/vd_model_pkg.sv b/model/vd_model_pkg.sv
--- a/model/vd_model_pkg.sv
+++ b/model/vd_model_pkg.sv
@@ -236,7 +236,8 @@
     logic [15:0] decisions[$];
   } window_t;
 
-  // one stream at a time; margins and symbol counts carry over between streams
+  // one stream at a time; margins and symbol counts carry over between streams, and only the core
+  // reset (clear_registers) clears the counts
   class vd_model;
     int decoders;
     int block;
@@ -272,7 +273,7 @@
       end
     endfunction
 
-    // later steps of the open windows count again from zero
+    // a MARGIN write; later steps of the open windows count again from zero
     function void clear_margin(input int d);
       margin_high[d] = 0;
       margin_low[d] = 0;
@@ -283,6 +284,11 @@
       end
     endfunction
 
+    // SYMBOL_COUNT once every decoded block has been sent
+    function logic [31:0] symbol_count(input int d);
+      return 32'(decoded_count[d]);
+    endfunction
+
     function void start_stream();
       samples.delete();
       windows.delete();
diff -ruN a/tb/vd_bench_pkg.sv b/tb/vd_bench_pkg.sv
--- a/tb/vd_bench_pkg.sv
+++ b/tb/vd_bench_pkg.sv
@@ -131,13 +131,19 @@
     bit pcs_checks;
 
     // expected registers
+    // count_low and count_high bound SYMBOL_COUNT by the symbols seen at the PCS since the core reset,
+    // the upper bound adding the words that a reset may drop after they were counted. A MARGIN clear
+    // in traffic leaves open which steps it removed, so margin_ceiling keeps the largest spread since
+    // the last clear made while the decoders were quiet.
     bit control_expected;
     logic [31:0] gate_expected;
     longint count_low[8];
     longint count_high[8];
-    longint count_read[8];
-    bit count_unknown[8];
-    bit margin_unknown[8];
+    longint count_floor[8];
+    logic [31:0] count_last[8];
+    int margin_ceiling[8];
+    int margin_last[8];
+    bit registers_quiet;
     logic [7:0] status_expected;
     logic [7:0] status_maybe;
     logic [7:0] inject_expected;
@@ -384,6 +390,7 @@
       bus.eq_valid = valid;
       bus.eq_sample = {data32(), data32()};
       if (valid && active) begin
+        registers_quiet = 0;
         for (int s = 0; s < 2; s++) begin
           symbol_t symbol;
           step_samples_t samples;
@@ -574,6 +581,7 @@
         read_outstanding = 1;
         event_ar = 1;
         event_ar_edge = e;
+        count_floor = count_low;
       end
     endtask
 
@@ -721,21 +729,24 @@
         status_maybe &= ~data[7:0];
       end else if (word == ADDRESS_PARITY_INJECT) begin
         inject_expected |= data[7:0] & decoder_mask();
-      end else if (word[11:8] == 4'h1) begin
+      end else if (word[11:8] == 4'h1 && word[3:2] == 2'd1) begin
         int d;
         d = int'(word[7:4]);
-        if (word[3:2] == 2'd0) begin
-          count_low[d] = 0;
-          count_high[d] = 0;
-          count_read[d] = 0;
-          count_unknown[d] = stream_live || output_live;
-        end else begin
-          model.clear_margin(d);
-          margin_unknown[d] = stream_live || output_live;
-        end
+        margin_ceiling[d] = decoders_quiet() ? 0 : max_int(margin_ceiling[d], model.margin_high[d]);
+        margin_last[d] = 0;
+        model.clear_margin(d);
       end
     endfunction
 
+    // no decoder takes a step until more input is accepted
+    function bit decoders_quiet();
+      return registers_quiet || !(stream_live || output_live);
+    endfunction
+
+    function int max_int(input int a, input int b);
+      return (a > b) ? a : b;
+    endfunction
+
     function logic [31:0] decoder_mask();
       return (32'd1 << decoders) - 1;
     endfunction
@@ -799,51 +810,47 @@
         end
       end else if (word[11:8] == 4'h1 && word[3:2] == 2'd0) begin
         int d;
+        longint low;
+        logic [31:0] advance;
         d = int'(word[7:4]);
-        if (!count_unknown[d]) begin
-          longint total;
-          total = count_read[d] + longint'(data);
-          if (total > count_high[d] || (quiet && total < count_low[d])) begin
-            fail($sformatf("SYMBOL_COUNT %0d reads %0d after %0d, expected %0d to %0d",
-                           d, data, count_read[d], count_low[d], count_high[d]));
-          end
-          if (data % 4 != 0) begin
-            fail($sformatf("SYMBOL_COUNT %0d reads %0d", d, data));
-          end
+        low = quiet ? count_low[d] : count_floor[d];
+        if (longint'(data) > count_high[d] || longint'(data) < low) begin
+          fail($sformatf("SYMBOL_COUNT %0d reads %0d, expected %0d to %0d", d, data, low, count_high[d]));
+        end
+        if (data % 4 != 0) begin
+          fail($sformatf("SYMBOL_COUNT %0d reads %0d", d, data));
+        end
+
+        // the difference of two reads modulo 2^32 is the symbols sent between them
+        advance = data - count_last[d];
+        if (advance[31]) begin
+          fail($sformatf("SYMBOL_COUNT %0d reads %0d after a read of %0d", d, data, count_last[d]));
         end
       end else if (word[11:8] == 4'h1 && word[3:2] == 2'd1) begin
         int d;
+        int high;
         d = int'(word[7:4]);
+        high = max_int(margin_ceiling[d], model.margin_high[d]);
         if (data > 32'(SPREAD_MAXIMUM)) begin
           fail($sformatf("MARGIN %0d reads %0d, above the largest spread of any input", d, data));
         end
-        if (!margin_unknown[d]) begin
-          if (data > 32'(model.margin_high[d]) || (quiet && data < 32'(model.margin_low[d]))) begin
-            fail($sformatf("MARGIN %0d reads %0d, expected %0d to %0d", d, data, model.margin_low[d], model.margin_high[d]));
-          end
+        if (data > 32'(high) || (quiet && data < 32'(model.margin_low[d]))) begin
+          fail($sformatf("MARGIN %0d reads %0d, expected %0d to %0d", d, data, model.margin_low[d], high));
+        end
+        if (data < 32'(margin_last[d])) begin
+          fail($sformatf("MARGIN %0d reads %0d after a read of %0d, with no clear between", d, data, margin_last[d]));
         end
       end
     endfunction
 
-    // read-clear bookkeeping after an OKAY read
-    function void note_read(input logic [11:0] address, input logic [31:0] data, input bit quiet);
+    // the last value read, which no later read may go below
+    function void note_read(input logic [11:0] address, input logic [31:0] data);
       logic [11:0] word;
       word = {address[11:2], 2'b00};
       if (word[11:8] == 4'h1 && word[3:2] == 2'd0) begin
-        int d;
-        d = int'(word[7:4]);
-        count_read[d] += longint'(data);
-        if (quiet) begin
-          count_low[d] = 0;
-          count_high[d] = 0;
-          count_read[d] = 0;
-          count_unknown[d] = 0;
-        end
+        count_last[int'(word[7:4])] = data;
       end else if (word[11:8] == 4'h1 && word[3:2] == 2'd1) begin
-        int d;
-        d = int'(word[7:4]);
-        model.clear_margin(d);
-        margin_unknown[d] = !quiet;
+        margin_last[int'(word[7:4])] = int'(data);
       end
     endfunction
 
@@ -853,7 +860,7 @@
       read_register(address, data, response);
       if (response == OKAY) begin
         check_value(address, data, quiet);
-        note_read(address, data, quiet);
+        note_read(address, data);
       end
     endtask
 
@@ -868,9 +875,22 @@
         check_register(12'h100 + 12'(16 * d), 1);
         check_register(12'h104 + 12'(16 * d), 1);
       end
+
+      // reads and SYMBOL_COUNT writes change nothing, and a MARGIN write clears
+      for (int d = 0; d < decoders; d++) begin
+        expect_register(12'h100 + 12'(16 * d), count_last[d]);
+        expect_register(12'h104 + 12'(16 * d), 32'(margin_last[d]));
+        write_register(12'h100 + 12'(16 * d), random32());
+      end
       for (int d = 0; d < decoders; d++) begin
-        expect_register(12'h100 + 12'(16 * d), 0);
-        expect_register(12'h104 + 12'(16 * d), 0);
+        axi_result_t result;
+        expect_register(12'h100 + 12'(16 * d), count_last[d]);
+        expect_register(12'h104 + 12'(16 * d), 32'(margin_last[d]));
+        axi_access(1, 12'h104 + 12'(16 * d), random32(), 1, 12'h104 + 12'(16 * d), 0, result);
+        check_read_response(12'h104 + 12'(16 * d), result);
+        if (result.rdata !== 32'd0) begin
+          fail($sformatf("MARGIN %0d reads %h after a write", d, result.rdata));
+        end
       end
     endtask
 
@@ -893,6 +913,7 @@
       if (stream_live) begin
         model.settle_margin(1 << 30);
       end
+      registers_quiet = 1;
       if (verbose) begin
         $display("BENCH quiet at edge %0d: stream %0d from edge %0d, %0d steps, %0d symbols sent, margins %p",
                  bus.edges, stream_count, stream_start_edge, accepted_steps, out_index, model.margin_high);
@@ -906,6 +927,10 @@
     task core_reset_assert();
       bus.core_rst_n = 0;
       core_fall_edge = bus.edges;
+      for (int d = 0; d < 8; d++) begin
+        count_last[d] = 0;
+        margin_last[d] = 0;
+      end
     endtask
 
     task core_reset_release();
@@ -914,9 +939,10 @@
       for (int d = 0; d < 8; d++) begin
         count_low[d] = 0;
         count_high[d] = 0;
-        count_read[d] = 0;
-        count_unknown[d] = 0;
-        margin_unknown[d] = 0;
+        count_floor[d] = 0;
+        count_last[d] = 0;
+        margin_ceiling[d] = 0;
+        margin_last[d] = 0;
       end
       model.clear_registers();
       status_expected = 0;
@@ -988,6 +1014,7 @@
       previous_bvalid_waiting = 0;
       previous_rvalid_waiting = 0;
       ready_delay = 0;
+      registers_quiet = 0;
       measuring = 0;
       tracing = 0;
       control_expected = 0;
diff -ruN a/tb/vd_bench_tests.svh b/tb/vd_bench_tests.svh
--- a/tb/vd_bench_tests.svh
+++ b/tb/vd_bench_tests.svh
@@ -139,7 +139,7 @@
         logic [1:0] response;
         read_register(margin_address(d), data, response);
         check_value(margin_address(d), data, 1);
-        note_read(margin_address(d), data, 1);
+        note_read(margin_address(d), data);
         $display("BENCH largest spread: MARGIN %0d reads %0d", d, data);
         if (data !== 32'(SPREAD_MAXIMUM)) begin
           fail($sformatf("MARGIN %0d reads %0d after the largest-spread stream, expected %0d", d, data, SPREAD_MAXIMUM));
@@ -337,7 +337,30 @@
           logic [1:0] response;
           read_register(margin_address(d), data, response);
           check_value(margin_address(d), data, 0);
-          note_read(margin_address(d), data, 0);
+          note_read(margin_address(d), data);
+          margin_trace.push_back(data);
+          write_register(margin_address(d), 32'd0);
+        end
+      end
+
+      // disables swept across the largest spread of each decoder's first window, so that the flush
+      // meets the margin monitor with that spread in flight
+      for (int d = 0; d < decoders; d++) begin
+        int first;
+        first = (d == 0) ? ACQUISITION_STEPS / 2 : (d * block - ACQUISITION_STEPS) / 2;
+        for (int offset = 0; offset < 12; offset++) begin
+          logic [31:0] data;
+          logic [1:0] response;
+          stop_stream();
+          write_register(margin_address(d), 32'd0);
+          start_stream(NOISE_SPREAD);
+          feed_mode = FEED_ALWAYS;
+          cycles(max_int(0, first - 2) + offset);
+          set_enable(0);
+          feed_mode = FEED_OFF;
+          read_register(margin_address(d), data, response);
+          check_value(margin_address(d), data, 0);
+          note_read(margin_address(d), data);
           margin_trace.push_back(data);
         end
       end
@@ -536,24 +559,66 @@
       end
       check_all_registers();
 
-      // counters and monitors: read-clear and write-clear
+      // counters and monitors: reads change nothing, SYMBOL_COUNT ignores writes, a MARGIN write clears
       start_stream(NOISE_LARGE);
       feed(FEED_ALWAYS, 100, 3 * rotation_cycles());
       wait_quiet();
       for (int d = 0; d < decoders; d++) begin
-        if (d % 2 == 0) begin
-          axi_access(1, count_address(d), 32'd0, 1, count_address(d), 0, result);
-          if (result.rdata !== 0) begin
-            fail($sformatf("SYMBOL_COUNT %0d reads %h after a write", d, result.rdata));
-          end
-          axi_access(1, margin_address(d), 32'hFFFF_FFFF, 1, margin_address(d), 0, result);
-          if (result.rdata !== 0) begin
-            fail($sformatf("MARGIN %0d reads %h after a write", d, result.rdata));
+        logic [31:0] count;
+        logic [31:0] level;
+        logic [31:0] values[4];
+        check_register(count_address(d), 1);
+        check_register(margin_address(d), 1);
+        count = count_last[d];
+        level = 32'(margin_last[d]);
+        if (count == 0 || level == 0) begin
+          fail($sformatf("decoder %0d reads SYMBOL_COUNT %0d and MARGIN %0d after a stream", d, count, level));
+        end
+        for (int i = 0; i < 3; i++) begin
+          expect_register(count_address(d), count);
+          expect_register(margin_address(d), level);
+        end
+
+        values = '{32'd0, 32'hFFFF_FFFF, random32(), count};
+        foreach (values[i]) begin
+          axi_access(1, count_address(d), values[i], 1, count_address(d), 0, result);
+          check_read_response(count_address(d), result);
+          if (result.rdata !== count) begin
+            fail($sformatf("SYMBOL_COUNT %0d reads %0d after a write of %h, %0d before", d, result.rdata, values[i], count));
           end
+          expect_register(margin_address(d), level);
         end
+
+        axi_access(1, margin_address(d), random32(), 1, margin_address(d), 0, result);
+        check_read_response(margin_address(d), result);
+        if (result.rdata !== 0) begin
+          fail($sformatf("MARGIN %0d reads %h after a write", d, result.rdata));
+        end
+        expect_register(margin_address(d), 0);
+        expect_register(count_address(d), count);
       end
       check_all_registers();
 
+      // commands at every phase of a stream with gaps, aimed at the decoder that is sending: no
+      // SYMBOL_COUNT write or read loses or adds a count, and a MARGIN clear keeps every later step
+      feed_mode = FEED_RANDOM;
+      feed_percent = 90;
+      cycles(rotation_cycles() + block);
+      for (int i = 0; i < 12 * decoders; i++) begin
+        int d;
+        cycles(i % 5);
+        d = (out_index / block) % decoders;
+        case (i % 3)
+          0: write_register(count_address(d), random32());
+          1: check_register(count_address(d), 0);
+          default: write_register(margin_address(d), random32());
+        endcase
+        check_register(count_address(d), 0);
+        check_register(margin_address(d), 0);
+      end
+      wait_quiet();
+      check_all_registers();
+
       // accesses during a core reset
       feed_mode = FEED_RANDOM;
       feed_percent = 60;
@@ -723,9 +788,11 @@
         if (result.rdata !== 0) begin
           fail($sformatf("MARGIN %0d reads %h after a clear of a gated decoder", d, result.rdata));
         end
+        check_register(count_address(d), 1);
         axi_access(1, count_address(d), 32'd0, 1, count_address(d), 0, result);
-        if (result.rdata !== 0) begin
-          fail($sformatf("SYMBOL_COUNT %0d reads %h after a clear of a gated decoder", d, result.rdata));
+        if (result.rdata !== count_last[d]) begin
+          fail($sformatf("SYMBOL_COUNT %0d reads %0d after a write to a gated decoder, %0d before", d, result.rdata,
+                         count_last[d]));
         end
         axi_access(1, ADDRESS_PARITY_STATUS, 32'(1) << d, 1, ADDRESS_PARITY_STATUS, 0, result);
         check_value(ADDRESS_PARITY_STATUS, result.rdata, 1);
@@ -740,7 +807,7 @@
         axi_access(1, ADDRESS_CONTROL, 32'd0, 1, margin_address(d), 0, result);
         check_read_response(margin_address(d), result);
         check_value(margin_address(d), result.rdata, 1);
-        note_read(margin_address(d), result.rdata, 1);
+        note_read(margin_address(d), result.rdata);
         cycles(50);
 
         // core reset with the gates closed, and a read in its first cycle
diff -ruN a/tests/unit/vd_decoder_tb.sv b/tests/unit/vd_decoder_tb.sv
--- a/tests/unit/vd_decoder_tb.sv
+++ b/tests/unit/vd_decoder_tb.sv
@@ -37,7 +37,6 @@
   logic [DECODERS-1:0]      block_release;
   logic [DECODERS-1:0]      inject_command;
   logic [DECODERS-1:0]      inject_armed;
-  logic [DECODERS-1:0]      count_clear;
   logic [DECODERS-1:0]      margin_clear;
   logic [DECODERS-1:0][31:0] symbol_count;
   logic [DECODERS-1:0][6:0] margin;
@@ -49,7 +48,7 @@
     logic gate_enable;
 
     assign gate_enable = (gating == 0) | busy[d] | write_next[d] | sample_write[d] | reset | flush
-                       | inject_command[d] | count_clear[d] | margin_clear[d];
+                       | inject_command[d] | margin_clear[d];
 
     vd_clock_gate gate (
       .clock       (clock),
@@ -77,7 +76,6 @@
       .block_release         (block_release[d]),
       .inject_command        (inject_command[d]),
       .inject_armed          (inject_armed[d]),
-      .count_clear           (count_clear[d]),
       .margin_clear          (margin_clear[d]),
       .symbol_count          (symbol_count[d]),
       .margin                (margin[d]),
@@ -361,7 +359,7 @@
   logic [DECODERS-1:0] stepped;
   int clear_tests;
   int margin_clears;
-  int count_clears;
+  int count_checks;
   int count_check;
 
   // the margin monitor shows a step's spread four edges after the step
@@ -418,18 +416,17 @@
       end
 
       if (count_check == d) begin
-        if (symbol_count[d] !== 32'd4) begin
+        if (symbol_count[d] !== 32'(bench_count[d])) begin
           errors++;
-          $display("ERROR decoder %0d: a count clear with a read leaves %0d", d, symbol_count[d]);
+          $display("ERROR decoder %0d: symbol count %0d after a read, expected %0d", d, symbol_count[d], bench_count[d]);
         end
         count_check = -1;
       end
     end
     stepped = all_steps;
-    count_clear = '0;
     margin_clear = '0;
 
-    // clears of one decoder in the cycle of one of its steps or reads
+    // clears of one decoder in the cycle of one of its steps
     if (clear_tests != 0 && stream_on && random_below(40) == 0) begin
       int d;
       d = random_below(DECODERS);
@@ -473,13 +470,10 @@
     for (int d = 0; d < DECODERS; d++) begin
       if (block_read[d]) begin
         if (clear_tests != 0 && count_check < 0 && random_below(8) == 0) begin
-          count_clear[d] = 1'b1;
           count_check = d;
-          count_clears++;
-          bench_count[d] = 4;
-        end else begin
-          bench_count[d] += 4;
+          count_checks++;
         end
+        bench_count[d] += 4;
       end
     end
   endtask
@@ -513,6 +507,13 @@
     for (int d = 0; d < DECODERS; d++) begin
       expected_state[d].delete();
     end
+
+    // the read that the last cycle issued is withdrawn before its edge, so it does not count
+    for (int d = 0; d < DECODERS; d++) begin
+      if (block_read[d]) begin
+        bench_count[d] -= 4;
+      end
+    end
     block_read = '0;
     block_release = '0;
     repeat (2) begin
@@ -579,7 +580,7 @@
     merge_stalls = 0;
     clear_tests = 0;
     margin_clears = 0;
-    count_clears = 0;
+    count_checks = 0;
     count_check = -1;
     time_index = 0;
     states_checked = 0;
@@ -615,7 +616,6 @@
     block_release = '0;
     block_address = '0;
     inject_command = '0;
-    count_clear = '0;
     margin_clear = '0;
     flush = 1'b0;
     reset = 1'b1;
@@ -637,7 +637,7 @@
     run_stream(stream_words, 40 * BLOCK_STEPS);
     check_drained(1'b1);
     for (int d = 0; d < DECODERS; d++) begin
-      if (symbol_count[d] !== 32'(model.decoded_count[d])) begin
+      if (symbol_count[d] !== model.symbol_count(d)) begin
         errors++;
         $display("ERROR decoder %0d symbol count %0d, model %0d", d, symbol_count[d], model.decoded_count[d]);
       end
@@ -689,9 +689,9 @@
       errors++;
       $display("ERROR model: %s", model.error_text);
     end
-    if (margin_clears == 0 || count_clears == 0) begin
+    if (margin_clears == 0 || count_checks == 0) begin
       errors++;
-      $display("ERROR no clear met a step or a read");
+      $display("ERROR no clear met a step, or no count was checked at a read");
     end
     if (states_checked == 0) begin
       errors++;
@@ -701,8 +701,8 @@
       errors++;
       $display("ERROR no symbol checked");
     end
-    $display("DECODERS %0d noise %0d gap %0d gating %0d: %0d symbols checked against the model, %0d against the sent, %0d best states, %0d margin and %0d count clears",
-             DECODERS, noise, gap_percent, gating, checked, checked_sent, states_checked, margin_clears, count_clears);
+    $display("DECODERS %0d noise %0d gap %0d gating %0d: %0d symbols checked against the model, %0d against the sent, %0d best states, %0d margin clears and %0d count checks",
+             DECODERS, noise, gap_percent, gating, checked, checked_sent, states_checked, margin_clears, count_checks);
     if (errors == 0) begin
       $display("1 passed, 0 failed");
     end else begin
