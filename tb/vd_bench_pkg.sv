`timescale 1ns/1ps

package vd_bench_pkg;
  import vd_model_pkg::*;

  class vd_bench_env;
    virtual vd_bench_if bus;

    // register map
    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
    localparam logic [11:0] ADDRESS_CLOCK_GATE = 12'h008;
    localparam logic [11:0] ADDRESS_PARITY_STATUS = 12'h00C;
    localparam logic [11:0] ADDRESS_PARITY_INJECT = 12'h010;

    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;
    localparam logic [1:0] DECERR = 2'd3;

    // the first edges after an AXI reset pin falls may still see ENABLE set
    localparam int AXI_RESET_FLUSH = 12;
    localparam int AXI_TIMEOUT = 200;

    typedef enum int {FEED_OFF, FEED_ALWAYS, FEED_RANDOM} feed_t;
    typedef enum int {NOISE_NONE, NOISE_SMALL, NOISE_LARGE, NOISE_BURST, NOISE_START, NOISE_START_BURST, NOISE_CONSTANT,
                      NOISE_SPREAD} noise_t;

    // largest path-metric spread of any input, first reached at step 7 of a window by D0 on level -1
    // at every pair (specification, Metric bound; tests/cases/spread_bound.py)
    localparam int SPREAD_MAXIMUM = 48;
    localparam int SPREAD_STEPS = 7;
    localparam step_samples_t SPREAD_SAMPLES = {4{-8'sd16}};

    typedef struct {
      logic [1:0] bresp;
      logic [1:0] rresp;
      logic [31:0] rdata;
      longint aw_edge;
      longint ar_edge;
    } axi_result_t;

    typedef struct {
      longint offset;
      logic [21:0] symbols;
    } trace_t;

    string test_name;
    int decoders;
    int block;
    vd_model model;

    // random numbers
    logic [31:0] random_state;

    function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(input int low, input int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    // the stream has its own source, so that register traffic leaves it unchanged
    logic [31:0] data_state;

    function logic [31:0] data32();
      data_state ^= data_state << 13;
      data_state ^= data_state >> 17;
      data_state ^= data_state << 5;
      return data_state;
    endfunction

    function int data_range(input int low, input int high);
      return low + int'(data32() % 32'(high - low + 1));
    endfunction

    // failures
    int failures;

    function void fail(input string text);
      failures++;
      if (failures <= 20) begin
        $display("BENCH FAIL %s edge %0d: %s", test_name, bus.edges, text);
      end
      if (!keep_going) begin
        $error("%s", text);
        $finish;
      end
    endfunction

    longint watchdog_edges;
    bit verbose;
    bit keep_going;
    bit sustained;

    // stream state
    feed_t feed_mode;
    int feed_percent;
    longint feed_hold_until;
    noise_t next_noise;
    step_samples_t constant_samples;

    bit stream_live;
    bit output_live;
    longint stream_start_edge;
    longint flush_edge;
    bit flush_by_write;
    longint last_accept_edge;
    int stream_count;
    noise_t stream_noise;
    int check_from;
    int burst_step;
    int burst_noise[12];
    logic [2:0] encoder_state;
    symbol_t sent[$];
    int out_index;
    int accepted_steps;

    // core side of ENABLE and the resets
    bit enable_core;
    longint enable_edge[$];
    bit enable_value[$];
    longint core_fall_edge;
    longint core_rise_edge;
    longint axi_fall_edge;
    longint axi_rise_edge;
    bit axi_reset_dropping;
    bit pcs_checks;

    // expected registers
    // count_low and count_high bound SYMBOL_COUNT by the symbols seen at the PCS since the core reset,
    // the upper bound adding the words that a reset may drop after they were counted. A MARGIN clear
    // in traffic leaves open which steps it removed, so margin_ceiling keeps the largest spread since
    // the last clear made while the decoders were quiet.
    logic [31:0] gate_expected;
    longint count_low[8];
    longint count_high[8];
    longint count_floor[8];
    logic [31:0] count_last[8];
    int margin_ceiling[8];
    int margin_last[8];
    bit registers_quiet;
    logic [7:0] status_expected;
    logic [7:0] status_maybe;
    logic [7:0] inject_expected;
    logic [7:0] inject_maybe;

    // throughput
    bit measuring;
    longint first_output_edge;
    longint steady_edge;
    longint measured_symbols;

    // output trace for the clock-gate comparison
    bit tracing;
    trace_t trace[$];
    logic [31:0] margin_trace[$];

    // axi state
    bit axi_checks;
    bit write_outstanding;
    bit read_outstanding;
    bit event_aw;
    bit event_ar;
    bit event_b;
    bit event_r;
    longint event_aw_edge;
    longint event_ar_edge;
    logic [1:0] event_bresp;
    logic [1:0] event_rresp;
    logic [31:0] event_rdata;
    bit previous_bvalid_waiting;
    bit previous_rvalid_waiting;
    logic [1:0] previous_bresp;
    logic [1:0] previous_rresp;
    logic [31:0] previous_rdata;
    int ready_delay;

    // one core cycle: drive at the falling edge, then sample
    task cycle();
      @(negedge bus.core_clk);
      drive_stream(bus.edges);
      #0.05;
      sample_pcs(bus.edges - 1);
      if (bus.edges % 2 == 0) begin
        sample_axi(bus.edges);
      end
    endtask

    task cycles(input int count);
      repeat (count) begin
        cycle();
      end
    endtask

    function bit stream_active(input longint e);
      if (!bus.core_rst_n || e < core_rise_edge + 3) begin
        return 0;
      end
      return enable_core && !axi_reset_dropping;
    endfunction

    function void begin_stream(input longint e);
      if (output_live) begin
        finish_output();
      end
      model.start_stream();
      stream_live = 1;
      output_live = 1;
      stream_start_edge = e;
      stream_count++;
      sustained = 1;
      stream_noise = next_noise;
      sent.delete();
      out_index = 0;
      accepted_steps = 0;
      encoder_state = 3'(data32());
      check_from = 0;
      burst_step = -1;
      foreach (burst_noise[i]) begin
        burst_noise[i] = 0;
      end
      case (stream_noise)
        NOISE_LARGE, NOISE_CONSTANT, NOISE_SPREAD: check_from = -1;
        NOISE_START: begin
          check_from = START_STEPS;
          encoder_state[0] = 1'b0;
        end
        NOISE_BURST: begin
          burst_step = START_STEPS + data_range(0, 3 * block);
          make_burst();
        end
        NOISE_START_BURST: begin
          check_from = START_STEPS;
          burst_step = data_range(0, 2);
          make_burst();
        end
        default: ;
      endcase
    endfunction

    // one burst of total |n| of at most 61 and at most 31 on a sample
    function void make_burst();
      int left;
      left = data_range(40, 61);
      while (left > 0) begin
        int position;
        int size;
        position = data_range(0, 11);
        size = data_range(1, left);
        if (size > 31 - abs_int(burst_noise[position])) begin
          size = 31 - abs_int(burst_noise[position]);
        end
        if (burst_noise[position] < 0 || (burst_noise[position] == 0 && data32() % 2 == 0)) begin
          burst_noise[position] -= size;
        end else begin
          burst_noise[position] += size;
        end
        left -= size;
      end
    endfunction

    function void end_stream(input longint e);
      stream_live = 0;
      flush_by_write = 0;
      if (!bus.core_rst_n) begin
        flush_edge = core_fall_edge + 3;
      end else if (axi_reset_dropping) begin
        flush_edge = axi_fall_edge + AXI_RESET_FLUSH;
      end else begin
        flush_edge = e;
        flush_by_write = 1;
      end
    endfunction

    // the stream's unsent symbols are dropped
    // After a write that clears ENABLE every counted word has been sent, so the counts stay exact.
    // A reset may drop words that were read and counted. The margins keep their bounds, because the
    // decoders have taken part of the accepted steps and all steps of every block sent.
    function void finish_output();
      int blocks_out;
      blocks_out = out_index / block;
      model.settle_margin(blocks_out);
      if (flush_by_write && out_index % 4 != 0) begin
        fail($sformatf("stream %0d: flush after symbol %0d, within a counted word", stream_count, out_index));
      end
      if (out_index < model.decoded.size() && !flush_by_write) begin
        int d;
        d = (out_index / block) % decoders;
        if (out_index % 4 != 0) begin
          count_low[d] += 2;
          count_high[d] += 2;
        end
        for (int k = 0; k < decoders; k++) begin
          count_high[k] += 8;
        end
      end
      output_live = 0;
    endfunction

    // steps since the latest window start at or before step t
    function int window_offset(input int t);
      if (t + ACQUISITION_STEPS < block) begin
        return t;
      end
      return (t + ACQUISITION_STEPS) % block;
    endfunction

    function step_samples_t next_step(output symbol_t symbol);
      step_samples_t samples;
      int t;
      t = accepted_steps;
      symbol = 11'(data32());
      if (stream_noise == NOISE_START && t == 0) begin
        symbol = 11'b10_10_10_10_000;
      end
      if (stream_noise == NOISE_CONSTANT) begin
        return constant_samples;
      end
      if (stream_noise == NOISE_SPREAD && window_offset(t) < SPREAD_STEPS) begin
        return SPREAD_SAMPLES;
      end
      samples = symbol_samples(encoder_state, symbol);
      encoder_state = encoder_next(encoder_state, symbol);
      for (int i = 0; i < 4; i++) begin
        int y;
        int n;
        y = sample_at(samples, i);
        n = 0;
        case (stream_noise)
          NOISE_SMALL, NOISE_SPREAD: n = data_range(-15, 15);
          NOISE_LARGE: n = (data32() % 8 == 0) ? data_range(-128, 127) : data_range(-40, 40);
          NOISE_BURST, NOISE_START_BURST: begin
            if (t >= burst_step && t < burst_step + 3) begin
              n = burst_noise[4 * (t - burst_step) + i];
            end
          end
          NOISE_START: begin
            if (t == 0 && i >= 2) begin
              n = 17;
            end
          end
          default: ;
        endcase
        samples[8*i +: 8] = 8'(clamp(y + n, -128, 127));
      end
      return samples;
    endfunction

    task drive_stream(input longint e);
      bit active;
      bit valid;
      while (enable_edge.size() > 0 && enable_edge[0] <= e) begin
        enable_core = enable_value[0];
        void'(enable_edge.pop_front());
        void'(enable_value.pop_front());
      end
      active = stream_active(e);
      if (active && !stream_live) begin
        if (output_live && flush_edge > e) begin
          fail("bench: a stream starts before the last one is flushed");
        end
        begin_stream(e);
      end
      if (!active && stream_live) begin
        end_stream(e);
      end

      case (feed_mode)
        FEED_ALWAYS: valid = 1;
        FEED_RANDOM: valid = data_range(1, 100) <= feed_percent;
        default: valid = 0;
      endcase
      if (e < feed_hold_until) begin
        valid = 0;
      end
      if (!valid && active) begin
        sustained = 0;
      end

      // output before a disable or reset takes hold is not required
      if (!bus.core_rst_n || !bus.axi_rst_n || (bus.s_axi_awvalid && bus.s_axi_wvalid &&
          bus.s_axi_awaddr[11:2] == ADDRESS_CONTROL[11:2] && !bus.s_axi_wdata[0])) begin
        sustained = 0;
      end
      bus.eq_valid = valid;
      bus.eq_sample = {data32(), data32()};
      if (valid && active) begin
        registers_quiet = 0;
        for (int s = 0; s < 2; s++) begin
          symbol_t symbol;
          step_samples_t samples;
          samples = next_step(symbol);
          for (int p = 0; p < 4; p++) begin
            bus.eq_sample[8*(2*p + s) +: 8] = samples[8*p +: 8];
          end
          sent.push_back(symbol);
          model.push_step(samples);
          accepted_steps++;
        end
        last_accept_edge = e;
        if (model.errors != 0) begin
          fail($sformatf("model: %s", model.error_text));
        end
      end
    endtask

    // pcs output of the cycle that begins at edge c
    task sample_pcs(input longint c);
      if (!pcs_checks) begin
        return;
      end
      if (output_live && !stream_live && c >= flush_edge) begin
        finish_output();
      end
      if (bus.pcs_valid !== 1'b1) begin
        if (bus.pcs_valid !== 1'b0) begin
          fail("pcs_valid is unknown");
        end
        if (measuring && first_output_edge >= 0 && verbose) begin
          $display("BENCH no output in cycle %0d, symbol %0d", c, out_index);
        end
        if (output_live && sustained && out_index >= block && out_index < model.decoded.size()) begin
          fail($sformatf("stream %0d: no output at symbol %0d of a sustained stream", stream_count, out_index));
        end
        return;
      end
      if (!output_live) begin
        fail("pcs_valid high with no stream to send");
        return;
      end
      if (out_index + 2 > model.decoded.size()) begin
        fail($sformatf("pcs_valid high ahead of block completion: symbol %0d, %0d decoded, %0d steps accepted",
                       out_index, model.decoded.size(), accepted_steps));
        return;
      end
      for (int k = 0; k < 2; k++) begin
        symbol_t actual;
        int i;
        i = out_index + k;
        actual = bus.pcs_symbol[11*k +: 11];
        if (actual !== model.decoded[i]) begin
          fail($sformatf("stream %0d symbol %0d: pcs_symbol %h, model %h", stream_count, i, actual, model.decoded[i]));
        end
        if (check_from >= 0 && i >= check_from && actual !== sent[i]) begin
          fail($sformatf("stream %0d symbol %0d: pcs_symbol %h, sent %h", stream_count, i, actual, sent[i]));
        end
      end
      begin
        int d;
        d = (out_index / block) % decoders;
        count_low[d] += 2;
        count_high[d] += 2;
      end
      if (tracing) begin
        trace_t entry;
        entry.offset = c - stream_start_edge;
        entry.symbols = bus.pcs_symbol;
        trace.push_back(entry);
      end
      if (measuring) begin
        if (first_output_edge < 0) begin
          first_output_edge = c;
        end
        if (out_index == decoders * block) begin
          steady_edge = c;
        end
        if (steady_edge >= 0) begin
          measured_symbols += 2;
        end
      end
      out_index += 2;
    endtask

    function bit axi_reset_window(input longint e);
      longint first_fall;
      longint first_rise;
      first_fall = axi_fall_edge + (axi_fall_edge % 2);
      first_rise = axi_rise_edge + (axi_rise_edge % 2);
      if (axi_rise_edge < axi_fall_edge) begin
        return e >= first_fall + 6;
      end
      return e >= first_fall + 6 && e <= first_rise + 2;
    endfunction

    function bit axi_reset_span(input longint e);
      longint first_rise;
      first_rise = axi_rise_edge + (axi_rise_edge % 2);
      return !bus.axi_rst_n || (e >= axi_fall_edge && (axi_rise_edge < axi_fall_edge || e <= first_rise + 2));
    endfunction

    // axi outputs as they stand at axi edge e
    task sample_axi(input longint e);
      bit aw_handshake;
      bit ar_handshake;
      if (!axi_checks) begin
        return;
      end
      if (bus.s_axi_awready !== bus.s_axi_wready) begin
        fail("AWREADY and WREADY differ");
      end
      if (axi_reset_window(e) && (bus.s_axi_awready || bus.s_axi_wready || bus.s_axi_arready || bus.s_axi_bvalid || bus.s_axi_rvalid)) begin
        fail("AXI port active during the AXI reset");
      end
      if (axi_reset_span(e)) begin
        previous_bvalid_waiting = 0;
        previous_rvalid_waiting = 0;
        write_outstanding = 0;
        read_outstanding = 0;
        return;
      end

      // responses
      if (bus.s_axi_bvalid && !write_outstanding) begin
        fail("BVALID without a write");
      end
      if (bus.s_axi_rvalid && !read_outstanding) begin
        fail("RVALID without a read");
      end
      if (previous_bvalid_waiting && (!bus.s_axi_bvalid || bus.s_axi_bresp !== previous_bresp)) begin
        fail("B channel changed before BREADY");
      end
      if (previous_rvalid_waiting && (!bus.s_axi_rvalid || bus.s_axi_rresp !== previous_rresp || bus.s_axi_rdata !== previous_rdata)) begin
        fail("R channel changed before RREADY");
      end
      previous_bvalid_waiting = bus.s_axi_bvalid && !bus.s_axi_bready;
      previous_rvalid_waiting = bus.s_axi_rvalid && !bus.s_axi_rready;
      previous_bresp = bus.s_axi_bresp;
      previous_rresp = bus.s_axi_rresp;
      previous_rdata = bus.s_axi_rdata;

      // address handshakes
      if (verbose) begin
        $display("BENCH axi edge %0d: aw %b%b ar %b%b b %b%b r %b%b rdata %h", e, bus.s_axi_awvalid, bus.s_axi_awready,
                 bus.s_axi_arvalid, bus.s_axi_arready, bus.s_axi_bvalid, bus.s_axi_bready, bus.s_axi_rvalid, bus.s_axi_rready, bus.s_axi_rdata);
      end
      aw_handshake = bus.s_axi_awvalid && bus.s_axi_awready;
      ar_handshake = bus.s_axi_arvalid && bus.s_axi_arready;
      if (aw_handshake && ar_handshake) begin
        fail("write and read taken in one cycle");
      end
      if ((aw_handshake || ar_handshake) && (write_outstanding || read_outstanding)) begin
        fail("transfer taken while a response is pending");
      end
      if (ar_handshake && bus.s_axi_awvalid && bus.s_axi_wvalid) begin
        fail("read taken ahead of a waiting write");
      end
      if (bus.s_axi_awready && bus.s_axi_awvalid && !bus.s_axi_wvalid) begin
        fail("write address taken without WVALID");
      end
      if (bus.s_axi_wready && bus.s_axi_wvalid && !bus.s_axi_awvalid) begin
        fail("write data taken without AWVALID");
      end

      if (bus.s_axi_bvalid && bus.s_axi_bready) begin
        write_outstanding = 0;
        event_b = 1;
        event_bresp = bus.s_axi_bresp;
      end
      if (bus.s_axi_rvalid && bus.s_axi_rready) begin
        read_outstanding = 0;
        event_r = 1;
        event_rresp = bus.s_axi_rresp;
        event_rdata = bus.s_axi_rdata;
      end
      // ENABLE acts from edge e + 3, before the response comes back
      if (aw_handshake && bus.s_axi_awaddr[11:2] == ADDRESS_CONTROL[11:2]) begin
        enable_edge.push_back(e + 3);
        enable_value.push_back(bus.s_axi_wdata[0]);
      end
      if (aw_handshake) begin
        write_outstanding = 1;
        event_aw = 1;
        event_aw_edge = e;
      end
      if (ar_handshake) begin
        read_outstanding = 1;
        event_ar = 1;
        event_ar_edge = e;
        count_floor = count_low;
      end
    endtask

    function bit core_register(input logic [11:0] address);
      int index;
      if (address[11:2] == ADDRESS_PARITY_STATUS[11:2] || address[11:2] == ADDRESS_PARITY_INJECT[11:2]) begin
        return 1;
      end
      if (address[11:8] == 4'h1 && address[3:2] <= 2'd1) begin
        index = int'(address[7:4]);
        return index < decoders;
      end
      return 0;
    endfunction

    function bit core_reset_at(input longint e);
      if (core_rise_edge < core_fall_edge) begin
        return e >= core_fall_edge + 3;
      end
      return e >= core_fall_edge + 3 && e <= core_rise_edge + 2;
    endfunction

    // one transfer, or a write and a read presented together; the address phase
    // is presented for the first axi edge at or after not_before
    task axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                              input bit do_read, input logic [11:0] read_address, input longint not_before,
                              output axi_result_t result);
      bit aw_waiting;
      bit ar_waiting;
      bit b_waiting;
      bit r_waiting;
      int delay;
      int waited;
      while (!(bus.edges % 2 == 1 && bus.edges + 1 >= not_before)) begin
        cycle();
      end
      event_aw = 0;
      event_ar = 0;
      event_b = 0;
      event_r = 0;
      result.aw_edge = -1;
      result.ar_edge = -1;
      result.bresp = 2'bxx;
      result.rresp = 2'bxx;
      result.rdata = 'x;
      bus.s_axi_awvalid = do_write;
      bus.s_axi_wvalid = do_write;
      bus.s_axi_awaddr = do_write ? write_address : 12'(random32());
      bus.s_axi_wdata = do_write ? write_data : random32();
      bus.s_axi_arvalid = do_read;
      bus.s_axi_araddr = do_read ? read_address : 12'(random32());
      delay = ready_delay;
      bus.s_axi_bready = (delay == 0);
      bus.s_axi_rready = (delay == 0);
      aw_waiting = do_write;
      ar_waiting = do_read;
      b_waiting = do_write;
      r_waiting = do_read;
      waited = 0;
      while (aw_waiting || ar_waiting || b_waiting || r_waiting) begin
        cycle();
        waited++;
        if (waited > 2 * AXI_TIMEOUT) begin
          fail($sformatf("AXI transfer to %h/%h not answered", write_address, read_address));
        end
        if (bus.edges % 2 == 1) begin
          if (event_aw) begin
            event_aw = 0;
            aw_waiting = 0;
            result.aw_edge = event_aw_edge;
            bus.s_axi_awvalid = 0;
            bus.s_axi_wvalid = 0;
            bus.s_axi_awaddr = 12'(random32());
            bus.s_axi_wdata = random32();
          end
          if (event_ar) begin
            event_ar = 0;
            ar_waiting = 0;
            result.ar_edge = event_ar_edge;
            bus.s_axi_arvalid = 0;
            bus.s_axi_araddr = 12'(random32());
          end
          if (event_b) begin
            event_b = 0;
            if (aw_waiting) begin
              fail("B before the write was taken");
            end
            b_waiting = 0;
            result.bresp = event_bresp;
          end
          if (event_r) begin
            event_r = 0;
            if (ar_waiting) begin
              fail("R before the read was taken");
            end
            r_waiting = 0;
            result.rresp = event_rresp;
            result.rdata = event_rdata;
          end
          if (delay > 0) begin
            delay--;
          end
          bus.s_axi_bready = b_waiting && delay == 0;
          bus.s_axi_rready = r_waiting && delay == 0;
        end
      end
      bus.s_axi_bready = 0;
      bus.s_axi_rready = 0;
      if (do_write) begin
        note_write(write_address, write_data, result.aw_edge, result.bresp);
      end
    endtask

    function logic [1:0] expected_response(input logic [11:0] address, input longint e);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (!(word == ADDRESS_ID || word == ADDRESS_CONTROL || word == ADDRESS_CLOCK_GATE || core_register(word))) begin
        return DECERR;
      end
      if (core_register(word) && core_reset_at(e)) begin
        return SLVERR;
      end
      return OKAY;
    endfunction

    // bookkeeping for a write that was taken at edge e
    function void note_write(input logic [11:0] address, input logic [31:0] data, input longint e,
                                       input logic [1:0] response);
      logic [11:0] word;
      logic [1:0] expected;
      word = {address[11:2], 2'b00};
      expected = expected_response(address, e);
      if (response !== expected) begin
        fail($sformatf("write %h at edge %0d: response %0d, expected %0d", address, e, response, expected));
      end
      if (response != OKAY) begin
        return;
      end
      if (word == ADDRESS_CONTROL) begin
        if (data[1]) begin
          for (int d = 0; d < decoders; d++) begin
            note_margin_clear(d);
          end
        end
        model.write_control(data);
      end else if (word == ADDRESS_CLOCK_GATE) begin
        gate_expected = data & decoder_mask();
      end else if (word == ADDRESS_PARITY_STATUS) begin
        status_expected &= ~data[7:0];
        status_maybe &= ~data[7:0];
      end else if (word == ADDRESS_PARITY_INJECT) begin
        inject_expected |= data[7:0] & decoder_mask();
      end else if (word[11:8] == 4'h1 && word[3:2] == 2'd1) begin
        int d;
        d = int'(word[7:4]);
        note_margin_clear(d);
        model.clear_margin(d);
      end
    endfunction

    // bounds for a MARGIN clear, taken before the model clears
    function void note_margin_clear(input int d);
      margin_ceiling[d] = decoders_quiet() ? 0 : max_int(margin_ceiling[d], model.margin_high[d]);
      margin_last[d] = 0;
    endfunction

    // no decoder takes a step until more input is accepted
    function bit decoders_quiet();
      return registers_quiet || !(stream_live || output_live);
    endfunction

    function int max_int(input int a, input int b);
      return (a > b) ? a : b;
    endfunction

    function logic [31:0] decoder_mask();
      return (32'd1 << decoders) - 1;
    endfunction

    task write_register(input logic [11:0] address, input logic [31:0] data);
      axi_result_t result;
      axi_access(1, address, data, 0, 0, 0, result);
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      axi_result_t result;
      axi_access(0, 0, 0, 1, address, 0, result);
      data = result.rdata;
      response = result.rresp;
      check_read_response(address, result);
    endtask

    function void check_read_response(input logic [11:0] address, input axi_result_t result);
      logic [1:0] expected;
      expected = expected_response(address, result.ar_edge);
      if (result.rresp !== expected) begin
        fail($sformatf("read %h at edge %0d: response %0d, expected %0d", address, result.ar_edge, result.rresp, expected));
      end
      if (expected != OKAY && result.rdata !== 32'd0) begin
        fail($sformatf("read %h with response %0d returns %h", address, expected, result.rdata));
      end
    endfunction

    task expect_register(input logic [11:0] address, input logic [31:0] expected);
      logic [31:0] data;
      logic [1:0] response;
      read_register(address, data, response);
      if (data !== expected) begin
        fail($sformatf("register %h reads %h, expected %h", address, data, expected));
      end
    endtask

    // checks of a read result against the bench's registers, for a read taken at any time
    function void check_value(input logic [11:0] address, input logic [31:0] data, input bit quiet);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == ADDRESS_ID) begin
        if (data !== model.id_value()) begin
          fail($sformatf("ID reads %h, expected %h", data, model.id_value()));
        end
      end else if (word == ADDRESS_CONTROL) begin
        if (data !== model.control_value()) begin
          fail($sformatf("CONTROL reads %h, expected %h", data, model.control_value()));
        end
      end else if (word == ADDRESS_CLOCK_GATE) begin
        if (data !== gate_expected) begin
          fail($sformatf("CLOCK_GATE reads %h, expected %h", data, gate_expected));
        end
      end else if (word == ADDRESS_PARITY_STATUS) begin
        if ((data & ~32'(status_maybe)) !== 32'(status_expected & ~status_maybe)) begin
          fail($sformatf("PARITY_STATUS reads %h, expected %h (may be set %h)", data, status_expected, status_maybe));
        end
      end else if (word == ADDRESS_PARITY_INJECT) begin
        if ((data & ~32'(inject_maybe)) !== 32'(inject_expected & ~inject_maybe)) begin
          fail($sformatf("PARITY_INJECT reads %h, expected %h (may be set %h)", data, inject_expected, inject_maybe));
        end
      end else if (word[11:8] == 4'h1 && word[3:2] == 2'd0) begin
        int d;
        longint low;
        logic [31:0] advance;
        d = int'(word[7:4]);
        low = quiet ? count_low[d] : count_floor[d];
        if (longint'(data) > count_high[d] || longint'(data) < low) begin
          fail($sformatf("SYMBOL_COUNT %0d reads %0d, expected %0d to %0d", d, data, low, count_high[d]));
        end
        if (data % 4 != 0) begin
          fail($sformatf("SYMBOL_COUNT %0d reads %0d", d, data));
        end

        // the difference of two reads modulo 2^32 is the symbols sent between them
        advance = data - count_last[d];
        if (advance[31]) begin
          fail($sformatf("SYMBOL_COUNT %0d reads %0d after a read of %0d", d, data, count_last[d]));
        end
      end else if (word[11:8] == 4'h1 && word[3:2] == 2'd1) begin
        int d;
        int high;
        d = int'(word[7:4]);
        high = max_int(margin_ceiling[d], model.margin_high[d]);
        if (data > 32'(SPREAD_MAXIMUM)) begin
          fail($sformatf("MARGIN %0d reads %0d, above the largest spread of any input", d, data));
        end
        if (data > 32'(high) || (quiet && data < 32'(model.margin_low[d]))) begin
          fail($sformatf("MARGIN %0d reads %0d, expected %0d to %0d", d, data, model.margin_low[d], high));
        end
        if (data < 32'(margin_last[d])) begin
          fail($sformatf("MARGIN %0d reads %0d after a read of %0d, with no clear between", d, data, margin_last[d]));
        end
      end
    endfunction

    // the last value read, which no later read may go below
    function void note_read(input logic [11:0] address, input logic [31:0] data);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word[11:8] == 4'h1 && word[3:2] == 2'd0) begin
        count_last[int'(word[7:4])] = data;
      end else if (word[11:8] == 4'h1 && word[3:2] == 2'd1) begin
        margin_last[int'(word[7:4])] = int'(data);
      end
    endfunction

    task check_register(input logic [11:0] address, input bit quiet);
      logic [31:0] data;
      logic [1:0] response;
      read_register(address, data, response);
      if (response == OKAY) begin
        check_value(address, data, quiet);
        note_read(address, data);
      end
    endtask

    // every register, with traffic stopped
    task check_all_registers();
      check_register(ADDRESS_ID, 1);
      check_register(ADDRESS_CONTROL, 1);
      check_register(ADDRESS_CLOCK_GATE, 1);
      check_register(ADDRESS_PARITY_STATUS, 1);
      check_register(ADDRESS_PARITY_INJECT, 1);
      for (int d = 0; d < decoders; d++) begin
        check_register(12'h100 + 12'(16 * d), 1);
        check_register(12'h104 + 12'(16 * d), 1);
      end

      // reads and SYMBOL_COUNT writes change nothing, and a MARGIN write clears
      for (int d = 0; d < decoders; d++) begin
        expect_register(12'h100 + 12'(16 * d), count_last[d]);
        expect_register(12'h104 + 12'(16 * d), 32'(margin_last[d]));
        write_register(12'h100 + 12'(16 * d), random32());
      end
      for (int d = 0; d < decoders; d++) begin
        axi_result_t result;
        expect_register(12'h100 + 12'(16 * d), count_last[d]);
        expect_register(12'h104 + 12'(16 * d), 32'(margin_last[d]));
        axi_access(1, 12'h104 + 12'(16 * d), random32(), 1, 12'h104 + 12'(16 * d), 0, result);
        check_read_response(12'h104 + 12'(16 * d), result);
        if (result.rdata !== 32'd0) begin
          fail($sformatf("MARGIN %0d reads %h after a write", d, result.rdata));
        end
      end
    endtask

    // stop the input and wait until every complete block has left and the decoders are idle
    task wait_quiet();
      int waited;
      feed_mode = FEED_OFF;
      waited = 0;
      while (output_live && out_index < model.decoded.size()) begin
        cycle();
        waited++;
        if (waited > 40 * (block + 48) + 2000) begin
          fail($sformatf("output stopped at symbol %0d of %0d", out_index, model.decoded.size()));
        end
      end
      cycles(2 * (block + 48));
      if (out_index != model.decoded.size() && output_live) begin
        fail("output incomplete");
      end
      if (stream_live) begin
        model.settle_margin(1 << 30);
      end
      registers_quiet = 1;
      if (verbose) begin
        $display("BENCH quiet at edge %0d: stream %0d from edge %0d, %0d steps, %0d symbols sent, margins %p",
                 bus.edges, stream_count, stream_start_edge, accepted_steps, out_index, model.margin_high);
      end
    endtask

    task set_enable(input bit value);
      write_register(ADDRESS_CONTROL, {31'd0, value});
    endtask

    task core_reset_assert();
      bus.core_rst_n = 0;
      core_fall_edge = bus.edges;
      for (int d = 0; d < 8; d++) begin
        count_last[d] = 0;
        margin_last[d] = 0;
      end
    endtask

    task core_reset_release();
      bus.core_rst_n = 1;
      core_rise_edge = bus.edges;
      for (int d = 0; d < 8; d++) begin
        count_low[d] = 0;
        count_high[d] = 0;
        count_floor[d] = 0;
        count_last[d] = 0;
        margin_ceiling[d] = 0;
        margin_last[d] = 0;
      end
      model.clear_registers();
      status_expected = 0;
      status_maybe = 0;
      inject_expected = 0;
      inject_maybe = 0;
    endtask

    task axi_reset_assert();
      bus.axi_rst_n = 0;
      axi_fall_edge = bus.edges;
      axi_reset_dropping = 1;
      enable_edge.delete();
      enable_value.delete();
      enable_core = 0;
      model.axi_reset();
      gate_expected = 0;
      feed_hold_until = bus.edges + AXI_RESET_FLUSH;
      bus.s_axi_awvalid = 0;
      bus.s_axi_wvalid = 0;
      bus.s_axi_arvalid = 0;
      event_aw = 0;
      event_ar = 0;
      event_b = 0;
      event_r = 0;
    endtask

    task axi_reset_release();
      bus.axi_rst_n = 1;
      axi_rise_edge = bus.edges;
      axi_reset_dropping = 0;
    endtask

    // power-up reset and the sizes from ID
    task start_bench();
      logic [31:0] id;
      logic [1:0] response;
      bus.core_rst_n = 0;
      bus.axi_rst_n = 0;
      bus.eq_valid = 0;
      bus.eq_sample = 0;
      bus.s_axi_awvalid = 0;
      bus.s_axi_awaddr = 0;
      bus.s_axi_wvalid = 0;
      bus.s_axi_wdata = 0;
      bus.s_axi_bready = 0;
      bus.s_axi_arvalid = 0;
      bus.s_axi_araddr = 0;
      bus.s_axi_rready = 0;
      bus.scan_en = 0;
      bus.scan_in = 0;
      feed_mode = FEED_OFF;
      feed_percent = 100;
      feed_hold_until = 0;
      next_noise = NOISE_SMALL;
      stream_live = 0;
      output_live = 0;
      stream_count = 0;
      enable_core = 0;
      core_fall_edge = 0;
      core_rise_edge = -10;
      axi_fall_edge = 0;
      axi_rise_edge = -10;
      axi_reset_dropping = 1;
      pcs_checks = 0;
      axi_checks = 0;
      write_outstanding = 0;
      read_outstanding = 0;
      previous_bvalid_waiting = 0;
      previous_rvalid_waiting = 0;
      ready_delay = 0;
      registers_quiet = 0;
      measuring = 0;
      tracing = 0;
      gate_expected = 0;
      failures = 0;
      watchdog_edges = 400000;
      verbose = $test$plusargs("verbose");
      keep_going = $test$plusargs("keep_going");

      // sizes are unknown until ID is read, so the model starts at the largest
      decoders = 8;
      block = block_steps(8);
      model = new(8);

      cycles(3);
      core_fall_edge = 0;
      axi_fall_edge = 0;
      pcs_checks = 1;
      axi_checks = 1;
      cycles(12);
      axi_reset_release();
      core_reset_release();
      cycles(6);

      read_register(ADDRESS_ID, id, response);
      decoders = int'(id[3:0]);
      block = int'(id[15:8]);
      if (response !== OKAY || decoders < 3 || decoders > 8 || block != block_steps(decoders) || id[31:24] != 0 ||
          id[23:16] != REVISION || id[7:4] != 0) begin
        fail($sformatf("ID reads %h, expected REVISION %h", id, REVISION));
      end
      model = new(decoders);
      $display("BENCH %s: DECODERS %0d, BLOCK_STEPS %0d, REVISION %h", test_name, decoders, block, id[23:16]);
    endtask

    function void pass_bench();
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d", failures);
        $error("%0d checks failed", failures);
      end
      $finish;
    endfunction

    function new(virtual vd_bench_if bus_in);
      bus = bus_in;
    endfunction

    `include "vd_bench_tests.svh"

    task main();
      int seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = 32'h9E3779B9 ^ 32'(seed * 7919);
      data_state = 32'h6A09E667 ^ 32'(seed * 104729);
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      start_bench();
      run_test(test_name);
      pass_bench();
    endtask
  endclass

endpackage
