module vd_axi_regs #(
  parameter int DECODERS = 6,
  parameter int BLOCK_STEPS = vd_pkg::block_steps(DECODERS)
) (
  input  logic                      axi_clock,
  input  logic                      axi_reset,
  input  logic                      core_clock,
  input  logic                      core_reset,
  // axi4-lite
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  // configuration and commands on core_clk
  output logic                      enable,
  output logic                      stop,
  output logic [DECODERS-1:0]       clock_gate,
  output logic [DECODERS-1:0]       inject_command,
  output logic [DECODERS-1:0]       margin_clear,
  // status from the decoder columns on core_clk
  input  logic [DECODERS-1:0]       parity_error,
  input  logic [DECODERS-1:0]       inject_armed,
  input  logic [DECODERS-1:0][31:0] symbol_count,
  input  logic [DECODERS-1:0][6:0]  margin
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // ID[23:16]: the release as two hexadecimal digits, major and minor (interface, register map)
  localparam logic [7:0] REVISION = 8'h13;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_DECODE,
    WRITE_TAKE,
    WRITE_RESPOND,
    READ_TAKE,
    READ_WAIT,
    READ_SETTLE,
    READ_CAPTURE,
    READ_RESPOND
  } state_t;

  typedef enum logic [1:0] {
    COMMAND_STATUS,
    COMMAND_INJECT,
    COMMAND_COUNT,
    COMMAND_MARGIN
  } command_t;

  state_t      state;
  logic [9:0]  address;
  logic [DECODERS-1:0] write_data;

  // address decode
  logic [3:0] decoder_index;
  logic       decoder_exists;
  logic       hit_id;
  logic       hit_control;
  logic       hit_clock_gate;
  logic       hit_status;
  logic       hit_inject;
  logic       hit_count;
  logic       hit_margin;
  logic       hit_core;
  logic       hit_any;

  assign decoder_index = address[5:2];
  assign decoder_exists = decoder_index < 4'(DECODERS);
  assign hit_id = address == 10'h000;
  assign hit_control = address == 10'h001;
  assign hit_clock_gate = address == 10'h002;
  assign hit_status = address == 10'h003;
  assign hit_inject = address == 10'h004;
  assign hit_count = address[9:6] == 4'h1 & decoder_exists & address[1:0] == 2'd0;
  assign hit_margin = address[9:6] == 4'h1 & decoder_exists & address[1:0] == 2'd1;
  assign hit_core = hit_status | hit_inject | hit_count | hit_margin;
  assign hit_any = hit_id | hit_control | hit_clock_gate | hit_core;

  logic [DECODERS-1:0] decoder_selected;

  always_comb begin
    for (int k = 0; k < DECODERS; k++) begin
      decoder_selected[k] = decoder_index == 4'(k);
    end
  end

  // CONTROL[1] MARGIN_CLEAR: a write with it set sends a MARGIN command to every decoder at once, through
  // the same one-cycle command as a write to MARGIN (release 1.3, built from spare cells)
  logic margin_clear_all;

  assign margin_clear_all = hit_control & write_data[1];

  logic [1:0] response;

  assign response = !hit_any ? DECERR : hit_core & core_reset ? SLVERR : OKAY;

  // axi-domain registers and transfers
  logic                control_enable;
  logic [DECODERS-1:0] clock_gate_enable;
  logic                write_ready;
  logic                read_ready;
  logic                write_response_valid;
  logic                read_response_valid;
  logic                command_valid;
  logic                capture_request;
  command_t            command;
  logic [DECODERS-1:0] command_mask;
  logic [31:0]         read_data;
  logic [31:0]         read_capture;

  always_ff @(posedge axi_clock) begin
    if (axi_reset) begin
      state <= IDLE;
      capture_request <= 1'b0;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      capture_request <= 1'b0;
      case (state)
        IDLE: begin
          if (s_axi_awvalid & s_axi_wvalid) begin
            state <= WRITE_DECODE;
          end else if (s_axi_arvalid) begin
            read_ready <= 1'b1;
            state <= READ_TAKE;
          end
        end
        WRITE_DECODE: begin
          write_ready <= 1'b1;
          state <= WRITE_TAKE;
        end
        WRITE_TAKE: begin
          write_ready <= 1'b0;
          write_response_valid <= 1'b1;
          command_valid <= hit_core & response == OKAY | margin_clear_all;
          state <= WRITE_RESPOND;
        end
        WRITE_RESPOND: begin
          if (s_axi_bready) begin
            write_response_valid <= 1'b0;
            state <= IDLE;
          end
        end
        READ_TAKE: begin
          read_ready <= 1'b0;
          capture_request <= 1'b1;
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          state <= READ_SETTLE;
        end
        READ_SETTLE: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          read_response_valid <= 1'b1;
          state <= READ_RESPOND;
        end
        READ_RESPOND: begin
          if (s_axi_rready) begin
            read_response_valid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the axi reset reaches CONTROL one cycle after the port, so that the merge has stopped
  // reading before the flush
  logic axi_reset_delayed;

  always_ff @(posedge axi_clock) begin
    axi_reset_delayed <= axi_reset;
  end

  always_ff @(posedge axi_clock) begin
    if (axi_reset_delayed) begin
      control_enable <= 1'b0;
      clock_gate_enable <= '0;
    end else if (state == WRITE_TAKE) begin
      if (hit_control) begin
        control_enable <= write_data[0];
      end
      if (hit_clock_gate) begin
        clock_gate_enable <= write_data;
      end
    end
  end

  // a write that clears ENABLE is seen four core cycles ahead of its handshake, which gives the
  // merge time to stop reading and send every word it has read before pcs_valid drops
  logic control_stopping;

  always_ff @(posedge axi_clock) begin
    if (axi_reset) begin
      control_stopping <= 1'b1;
    end else if (state == IDLE & s_axi_awvalid & s_axi_wvalid & s_axi_awaddr[11:2] == 10'h001) begin
      control_stopping <= !s_axi_wdata[0];
    end
  end

  always_ff @(posedge axi_clock) begin
    if (state == IDLE) begin
      if (s_axi_awvalid & s_axi_wvalid) begin
        address <= s_axi_awaddr[11:2];
        write_data <= s_axi_wdata[DECODERS-1:0];
      end else if (s_axi_arvalid) begin
        address <= s_axi_araddr[11:2];
      end
    end
  end

  always_ff @(posedge axi_clock) begin
    if (state == WRITE_TAKE) begin
      s_axi_bresp <= response;
    end
  end

  // the command fields also load at a read's handshake, where no command follows; CONTROL gives a MARGIN
  // command with every decoder selected, which only a write with MARGIN_CLEAR set sends
  always_ff @(posedge axi_clock) begin
    if (state == WRITE_TAKE | state == READ_TAKE) begin
      command <= hit_status ? COMMAND_STATUS : hit_inject ? COMMAND_INJECT : hit_count ? COMMAND_COUNT : COMMAND_MARGIN;
      command_mask <= hit_status | hit_inject ? write_data : decoder_selected | {DECODERS{hit_control}};
    end
  end

  // the response is fixed at the address handshake
  logic [1:0] read_response;

  always_ff @(posedge axi_clock) begin
    if (state == READ_TAKE) begin
      read_response <= response;
    end
  end

  logic [31:0] axi_read_value;

  always_comb begin
    axi_read_value = '0;
    if (hit_id) begin
      axi_read_value[3:0] = 4'(DECODERS);
      axi_read_value[15:8] = 8'(BLOCK_STEPS);
      axi_read_value[23:16] = REVISION;
    end
    if (hit_control) begin
      axi_read_value[0] = control_enable;
    end
    if (hit_clock_gate) begin
      axi_read_value[DECODERS-1:0] = clock_gate_enable;
    end
  end

  always_ff @(posedge axi_clock) begin
    if (state == READ_CAPTURE) begin
      s_axi_rresp <= read_response;
      read_data <= read_response != OKAY ? '0 : hit_core ? read_capture : axi_read_value;
    end
  end

  // outputs drop with the synchronized reset itself, one edge before the registers clear
  assign s_axi_awready = write_ready & !axi_reset;
  assign s_axi_wready = write_ready & !axi_reset;
  assign s_axi_bvalid = write_response_valid & !axi_reset;
  assign s_axi_arready = read_ready & !axi_reset;
  assign s_axi_rvalid = read_response_valid & !axi_reset;
  assign s_axi_rdata = read_data;

  // configuration on core_clk
  always_ff @(posedge core_clock) begin
    enable <= control_enable;
    stop <= control_stopping | axi_reset;
    clock_gate <= clock_gate_enable;
  end

  // an axi_clk cycle spans two core cycles, so each command is cut to the first of them
  logic                command_seen;
  logic                command_start;
  logic [DECODERS-1:0] status_clear;

  assign command_start = command_valid & !command_seen;

  always_ff @(posedge core_clock) begin
    command_seen <= command_valid;
    status_clear <= command_start & command == COMMAND_STATUS ? command_mask : '0;
    inject_command <= command_start & command == COMMAND_INJECT ? command_mask : '0;
    margin_clear <= command_start & command == COMMAND_MARGIN ? command_mask : '0;
  end

  // parity status, a new error wins over a clear
  logic [DECODERS-1:0] parity_status;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      parity_status <= '0;
    end else begin
      parity_status <= parity_status & ~status_clear | parity_error;
    end
  end

  // core-domain read data is captured beside the register block, with its selects registered
  // on axi_clk at the address handshake so that the crossing is a plain and-or
  logic                select_status;
  logic                select_inject;
  logic [DECODERS-1:0] select_count;
  logic [DECODERS-1:0] select_margin;

  always_ff @(posedge axi_clock) begin
    if (state == READ_TAKE) begin
      select_status <= hit_status;
      select_inject <= hit_inject;
      select_count <= hit_count ? decoder_selected : '0;
      select_margin <= hit_margin ? decoder_selected : '0;
    end
  end

  logic [31:0] core_read_value;

  always_comb begin
    core_read_value = '0;
    core_read_value[DECODERS-1:0] = (select_status ? parity_status : '0) | (select_inject ? inject_armed : '0);
    for (int k = 0; k < DECODERS; k++) begin
      core_read_value = core_read_value | (select_count[k] ? symbol_count[k] : '0);
      core_read_value[6:0] = core_read_value[6:0] | (select_margin[k] ? margin[k] : '0);
    end
  end

  // the capture takes the column registers three core edges after the read's handshake
  logic       capture_seen;
  logic [2:0] capture_delay;

  always_ff @(posedge core_clock) begin
    capture_seen <= capture_request;
    capture_delay <= {capture_delay[1:0], capture_request & !capture_seen};
  end

  always_ff @(posedge core_clock) begin
    if (capture_delay[2]) begin
      read_capture <= core_read_value;
    end
  end

  // commands last exactly one core cycle
  always_ff @(posedge core_clock) begin
    if (command_start) begin
      assert (!(|status_clear | |inject_command | |margin_clear));
    end
  end

endmodule
