// Host registers, chip memory access and playback control of one source.
module tsg_source_regs #(
  parameter int ECHO_TAPS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      host_req,
  input  logic                      host_write,
  input  logic [11:0]               host_addr,
  input  logic [31:0]               host_wdata,
  output logic [31:0]               host_rdata,
  output logic                      host_ack,
  output logic                      host_err,
  input  logic                      trig,

  output logic                      memory_valid,
  output logic                      memory_write,
  output logic [10:0]               memory_address,
  output logic [31:0]               memory_wdata,
  input  logic [63:0]               memory_rdata,

  output logic [15:0]               packet_length,
  output logic [14:0]               loop_start,
  output logic [9:0]                loop_length,
  output logic [15:0]               loop_end,      // LOOP_START + LOOP_LEN
  output logic [12:0]               loop_repeat,
  output logic signed [15:0]        offset,
  output logic [ECHO_TAPS-1:0][5:0] echo_delay,
  output logic [ECHO_TAPS-1:0][3:0] echo_gain_i,
  output logic [ECHO_TAPS-1:0][3:0] echo_gain_q,

  output logic                      idle,
  output logic                      preset,        // IDLE or ARMING
  output logic                      fetching,      // ARMING, READY or PLAYING
  output logic                      advance,
  output logic                      play,          // stage 2 holds a playback cycle
  output logic                      send,          // stage 2 holds a playback or drain cycle
  output logic                      first,
  input  logic                      chips_left,
  input  logic                      underflow
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMING = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] PLAYING = 3'd3;
  localparam logic [2:0] DRAINING = 3'd4;

  localparam logic [3:0] ARMING_CYCLES = 4'd12;
  localparam logic [3:0] STOP_DRAIN = 4'd12;  // six drain cycles, six to empty the pipeline
  localparam logic [3:0] END_DRAIN = 4'd11;   // the first drain cycle is the last in PLAYING

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] PKT_LEN = 6'h02;
  localparam logic [5:0] LOOP_START = 6'h03;
  localparam logic [5:0] LOOP_LEN = 6'h04;
  localparam logic [5:0] LOOP_REPEAT = 6'h05;
  localparam logic [5:0] OFFSET = 6'h06;
  localparam logic [5:0] ECHO0 = 6'h07;
  localparam logic [5:0] ECHO1 = 6'h08;
  localparam logic [5:0] TRIG_IGNORED = 6'h09;

  // INPUT REGISTERS

  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        start_request;   // trig, the start register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      start_request <= 1'b0;
    end else begin
      request <= host_req;
      request_write <= host_write;
      request_address <= host_addr;
      request_data <= host_wdata;
      start_request <= trig;
    end
  end

  // DECODE

  logic [2:0]  state;
  logic        memory_access;
  logic        register_access;
  logic [5:0]  register_offset;
  logic        register_write;
  logic        mapped;
  logic        in_range;
  logic        configuration;
  logic        loop_fits;
  logic        arm_command;
  logic        stop_command;
  logic        write_accepted;
  logic        refused;
  logic        memory_read;

  assign idle = state == IDLE;
  assign memory_access = request && !request_address[11];
  assign register_access = request && request_address[11];
  assign register_offset = request_address[5:0];
  assign register_write = register_access && request_write;

  always_comb begin
    mapped = request_address[10:6] == 5'd0;
    case (register_offset)
      CTRL, STATUS, PKT_LEN, LOOP_START, LOOP_LEN, LOOP_REPEAT, OFFSET, ECHO0, TRIG_IGNORED: ;
      ECHO1: mapped = mapped && ECHO_TAPS > 1;
      default: mapped = 1'b0;
    endcase
  end

  always_comb begin
    case (register_offset)
      PKT_LEN: in_range = request_data[16:0] != 17'd0 && request_data[16:0] <= 17'd32768;
      LOOP_LEN: in_range = request_data[9:0] >= 10'd32 && request_data[9:0] <= 10'd512;
      LOOP_REPEAT: in_range = request_data[12:0] <= 13'd4096;
      OFFSET: in_range = $signed(request_data[15:0]) >= -16'sd19387
                      && $signed(request_data[15:0]) <= 16'sd19387;
      ECHO0, ECHO1: in_range = request_data[5:0] <= 6'd32;
      default: in_range = 1'b1;
    endcase
  end

  assign configuration = register_offset >= PKT_LEN && register_offset <= ECHO1;

  // The loop end and the loop check are registered in turn, so the check follows a
  // configuration write two cycles after its acknowledge. A request that the top
  // registers after that acknowledge reaches the request register no earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_end <= '0;
      loop_fits <= 1'b1;
    end else begin
      loop_end <= {1'b0, loop_start} + {6'd0, loop_length};
      loop_fits <= loop_repeat == 13'd0 || loop_end <= packet_length;
    end
  end

  assign stop_command = register_write && mapped && register_offset == CTRL && request_data[1];
  assign arm_command = register_write && mapped && register_offset == CTRL && !request_data[1]
                    && request_data[0] && idle && loop_fits;

  always_comb begin
    refused = 1'b0;
    if (memory_access) begin
      refused = !idle;
    end else if (register_access) begin
      if (!mapped) begin
        refused = 1'b1;
      end else if (request_write) begin
        case (register_offset)
          CTRL: refused = !request_data[1] && request_data[0] && !(idle && loop_fits);
          STATUS: refused = 1'b1;
          TRIG_IGNORED: refused = 1'b0;
          default: refused = !idle || !in_range;
        endcase
      end
    end
  end

  assign write_accepted = register_write && !refused;
  assign memory_read = memory_access && idle && !request_write;

  // CONFIGURATION

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_length <= 16'd1;
      loop_start <= '0;
      loop_length <= 10'd32;
      loop_repeat <= '0;
      offset <= '0;
      echo_delay <= '0;
      echo_gain_i <= '0;
      echo_gain_q <= '0;
    end else if (write_accepted && configuration) begin
      case (register_offset)
        PKT_LEN: packet_length <= request_data[15:0];
        LOOP_START: loop_start <= request_data[14:0];
        LOOP_LEN: loop_length <= request_data[9:0];
        LOOP_REPEAT: loop_repeat <= request_data[12:0];
        OFFSET: offset <= request_data[15:0];
        default: begin
          for (int echo = 0; echo < ECHO_TAPS; echo++) begin
            if (register_offset == ECHO0 + 6'(echo)) begin
              echo_delay[echo] <= request_data[5:0];
              echo_gain_i[echo] <= request_data[11:8];
              echo_gain_q[echo] <= request_data[15:12];
            end
          end
        end
      endcase
    end
  end

  // CONTROL

  logic [3:0]  count;
  logic        start;
  logic        ignored;
  logic        underflow_seen;
  logic [15:0] ignored_triggers;

  assign start = start_request && state == READY && !stop_command;
  assign ignored = start_request && !start;
  assign preset = state == IDLE || state == ARMING;
  assign fetching = state == ARMING || state == READY || state == PLAYING;
  assign advance = start || state == PLAYING;
  assign play = state == PLAYING && chips_left;
  assign send = state == PLAYING || (state == DRAINING && count > 4'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (arm_command) begin
            state <= ARMING;
            count <= ARMING_CYCLES - 4'd1;
          end
        end
        ARMING: begin
          count <= count - 4'd1;
          if (stop_command) begin
            state <= IDLE;
          end else if (count == 4'd0) begin
            state <= READY;
          end
        end
        READY: begin
          if (stop_command) begin
            state <= IDLE;
          end else if (start) begin
            state <= PLAYING;
          end
        end
        // A cycle without chips left is already the first drain cycle, so a STOP there ends the
        // packet as its own end does.
        PLAYING: begin
          if (!chips_left) begin
            state <= DRAINING;
            count <= END_DRAIN;
          end else if (stop_command) begin
            state <= DRAINING;
            count <= STOP_DRAIN;
          end
        end
        default: begin
          count <= count - 4'd1;
          if (count == 4'd1) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_seen <= 1'b0;
    end else if (arm_command) begin
      underflow_seen <= 1'b0;
    end else if (underflow) begin
      underflow_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignored_triggers <= '0;
    end else if (write_accepted && register_offset == TRIG_IGNORED) begin
      ignored_triggers <= '0;
    end else if (ignored && ignored_triggers != 16'hffff) begin
      ignored_triggers <= ignored_triggers + 16'd1;
    end
  end

  // MEMORY ACCESS

  assign memory_valid = memory_access && idle;
  assign memory_write = request_write;
  assign memory_address = request_address[10:0];
  assign memory_wdata = request_data;

  // Command, macro, capture and bank mux registers lie between request and data.
  logic [3:0] read_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else begin
      read_wait <= {read_wait[2:0], memory_read};
    end
  end

  // READ DATA

  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    case (register_offset)
      STATUS: register_data = {27'd0, underflow_seen, state == READY, state};
      PKT_LEN: register_data = {16'd0, packet_length};
      LOOP_START: register_data = {17'd0, loop_start};
      LOOP_LEN: register_data = {22'd0, loop_length};
      LOOP_REPEAT: register_data = {19'd0, loop_repeat};
      OFFSET: register_data = {{16{offset[15]}}, offset};
      TRIG_IGNORED: register_data = {16'd0, ignored_triggers};
      default: begin
        for (int echo = 0; echo < ECHO_TAPS; echo++) begin
          if (register_offset == ECHO0 + 6'(echo)) begin
            register_data = {16'd0, echo_gain_q[echo], echo_gain_i[echo], 2'd0, echo_delay[echo]};
          end
        end
      end
    endcase
  end

  // ACKNOWLEDGE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
      host_err <= 1'b0;
      host_rdata <= '0;
    end else if (read_wait[3]) begin
      host_ack <= 1'b1;
      host_err <= 1'b0;
      host_rdata <= request_address[0] ? memory_rdata[63:32] : memory_rdata[31:0];
    end else if (request && !memory_read) begin
      host_ack <= 1'b1;
      host_err <= refused;
      host_rdata <= (register_access && !request_write && !refused) ? register_data : 32'd0;
    end else begin
      host_ack <= 1'b0;
      host_err <= 1'b0;
      host_rdata <= '0;
    end
  end

endmodule
