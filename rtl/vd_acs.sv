module vd_acs (
  input  logic            clock,
  input  logic            clear,
  input  logic            test_enable,
  input  logic            step,
  input  logic            first_step,
  input  logic [7:0][6:0] branch_metric,
  output logic [7:0][7:0] path_metric,
  output logic            survivor_write,
  output logic [5:0]      survivor_address,
  output logic [63:0]     survivor_data,
  output logic [63:0]     survivor_mask,
  output logic [7:0]      survivor_step
);

  // path metrics hold through the gate, so no hold mux enters the loop
  logic gated_clock;

  vd_clock_gate step_gate (
    .clock       (clock),
    .enable      (step),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // a window's first step starts from zero metrics
  logic [7:0][7:0] operand;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      operand[j] = path_metric[j] & {8{~first_step}};
    end
  end

  // add, compare, select
  logic [7:0][3:0][7:0] candidate;
  logic [7:0][7:0]      next_metric;
  logic [15:0]          next_decision;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] state;
      logic [7:0] difference01;
      logic [7:0] difference02;
      logic [7:0] difference03;
      logic [7:0] difference12;
      logic [7:0] difference13;
      logic [7:0] difference23;
      logic       select0;
      logic       select1;
      logic       select2;
      logic       select3;
      state = 3'(j);
      for (int k = 0; k < 4; k++) begin
        logic [1:0] branch;
        branch = 2'(k);
        candidate[j][k] = operand[{branch, state[2]}]
                        + {1'b0, branch_metric[{state[0] ^ branch[0], state[1] ^ branch[1], state[2]}]};
      end

      // difference bit 7 set: the later candidate is less
      difference01 = candidate[j][1] - candidate[j][0];
      difference02 = candidate[j][2] - candidate[j][0];
      difference03 = candidate[j][3] - candidate[j][0];
      difference12 = candidate[j][2] - candidate[j][1];
      difference13 = candidate[j][3] - candidate[j][1];
      difference23 = candidate[j][3] - candidate[j][2];

      select0 = ~difference01[7] & ~difference02[7] & ~difference03[7];
      select1 = difference01[7] & ~difference12[7] & ~difference13[7];
      select2 = difference02[7] & difference12[7] & ~difference23[7];
      select3 = difference03[7] & difference13[7] & difference23[7];

      next_metric[j] = ({8{select0}} & candidate[j][0])
                     | ({8{select1}} & candidate[j][1])
                     | ({8{select2}} & candidate[j][2])
                     | ({8{select3}} & candidate[j][3]);
      next_decision[2*j +: 2] = {select2 | select3, select1 | select3};
    end
  end

  logic [15:0] decision;

  always_ff @(posedge gated_clock) begin
    path_metric <= next_metric;
    decision <= next_decision;
  end

  // survivor write, one lane a step
  // The lane is kept one-hot beside the step count, so that registers drive the mask pins.
  logic [3:0] lane;

  always_ff @(posedge clock) begin
    if (clear) begin
      survivor_write <= 1'b0;
      survivor_step <= 8'd0;
      lane <= 4'b0001;
    end else begin
      survivor_write <= step;
      if (survivor_write) begin
        survivor_step <= survivor_step + 8'd1;
        lane <= {lane[2:0], lane[3]};
      end
    end
  end

  assign survivor_address = survivor_step[7:2];
  assign survivor_data = {4{decision}};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      survivor_mask[16*index +: 16] = {16{lane[index]}};
    end
  end

endmodule
