bind vd_ring_ram vd_gate_check #(.GATE("write_gate"), .ACCESS("write")) u_write_check (
  .clock(clock), .enable(write), .test_enable(test_enable), .gated_clock(write_clock));
bind vd_ring_ram vd_gate_check #(.GATE("read_gate"), .ACCESS("read")) u_read_check (
  .clock(clock), .enable(read), .test_enable(test_enable), .gated_clock(read_clock));
bind vd_survivor_ram vd_gate_check #(.GATE("write_gate"), .ACCESS("write")) u_write_check (
  .clock(clock), .enable(write), .test_enable(test_enable), .gated_clock(write_clock));
bind vd_survivor_ram vd_gate_check #(.GATE("read_gate"), .ACCESS("read")) u_read_check (
  .clock(clock), .enable(read), .test_enable(test_enable), .gated_clock(read_clock));
bind vd_reverse_ram vd_gate_check #(.GATE("write_gate"), .ACCESS("write")) u_write_check (
  .clock(clock), .enable(write), .test_enable(test_enable), .gated_clock(write_clock));
bind vd_reverse_ram vd_gate_check #(.GATE("read_gate"), .ACCESS("read")) u_read_check (
  .clock(clock), .enable(read), .test_enable(test_enable), .gated_clock(read_clock));
bind liskeard_vd vd_gate_duty #(.DECODERS(DECODERS), .BLOCK_STEPS(BLOCK_STEPS)) u_gate_duty (
  .core_clk(core_clk), .eq_valid(eq_valid));
