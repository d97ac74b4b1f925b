// Multipath unit of one source: sample history, echoes and the output register.
module tsg_multipath #(
  parameter int ECHO_TAPS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,   // scan_en, opens the clock gate in shift
  input  logic                          preset,        // IDLE or ARMING

  input  logic [5:0][12:0]              lane_sample,
  input  logic                          sample_send,
  input  logic                          sample_first,
  input  logic [ECHO_TAPS-1:0][5:0]     echo_delay,
  input  logic [ECHO_TAPS-1:0][3:0]     echo_gain_i,
  input  logic [ECHO_TAPS-1:0][3:0]     echo_gain_q,

  output logic [71:0]                   smp_i,
  output logic [71:0]                   smp_q,
  output logic                          smp_valid,
  output logic                          smp_first
);

  // HISTORY

  // The pulse table bounds every lane sample to +-745, so 11 bits carry it here.
  // history[j] is s[t0 - 1 - j], t0 being the first sample now in lane_sample.
  logic [10:0] history [32];
  logic [10:0] recent [38];          // s[t0 + 5 - j]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 32; index++) begin
        history[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 6; index++) begin
        history[index] <= lane_sample[5 - index][10:0];
      end
      for (int index = 6; index < 32; index++) begin
        history[index] <= history[index - 6];
      end
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_fits
    // verilator lint_off SYNCASYNCNET
    lane_sample_fits : assert property (@(posedge clk) disable iff (!rst_n)
      lane_sample[lane][12:10] == 3'b000 || lane_sample[lane][12:10] == 3'b111);
    // verilator lint_on SYNCASYNCNET
  end

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      recent[index] = lane_sample[5 - index][10:0];
    end
    for (int index = 6; index < 38; index++) begin
      recent[index] = history[index - 6];
    end
  end

  // ECHO SELECT

  // Lane k of echo e takes recent[5 - k + D]. The shifter is cut to the six outputs,
  // and its first level also takes the delay of 32, because D is at most 32. Every
  // delay bit is copied once for each two entries of its level, because one bit would
  // drive up to 231 multiplexers. The delay changes only in IDLE, so the copies are
  // clocked in IDLE and ARMING alone.
  logic        select_clk;
  logic [10:0] echo_sample [ECHO_TAPS][6];
  logic [10:0] select16 [ECHO_TAPS];
  logic [6:0]  select8 [ECHO_TAPS];
  logic [4:0]  select4 [ECHO_TAPS];
  logic [3:0]  select2 [ECHO_TAPS];
  logic [2:0]  select1 [ECHO_TAPS];
  logic [2:0]  select32 [ECHO_TAPS];

  tsg_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (preset || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int echo = 0; echo < ECHO_TAPS; echo++) begin
        select16[echo] <= '0;
        select8[echo] <= '0;
        select4[echo] <= '0;
        select2[echo] <= '0;
        select1[echo] <= '0;
        select32[echo] <= '0;
      end
    end else begin
      for (int echo = 0; echo < ECHO_TAPS; echo++) begin
        select16[echo] <= {11{echo_delay[echo][4]}};
        select8[echo] <= {7{echo_delay[echo][3]}};
        select4[echo] <= {5{echo_delay[echo][2]}};
        select2[echo] <= {4{echo_delay[echo][1]}};
        select1[echo] <= {3{echo_delay[echo][0]}};
        select32[echo] <= {3{echo_delay[echo][5]}};
      end
    end
  end

  for (genvar echo = 0; echo < ECHO_TAPS; echo++) begin : g_echo
    logic [10:0] level16 [21];
    logic [10:0] level8 [13];
    logic [10:0] level4 [9];
    logic [10:0] level2 [7];
    logic [10:0] level1 [6];

    for (genvar index = 0; index < 21; index++) begin : g_shift16
      if (index < 6) begin : g_long
        assign level16[index] = select32[echo][index / 2] ? recent[index + 32]
                              : select16[echo][index / 2] ? recent[index + 16] : recent[index];
      end else begin : g_short
        assign level16[index] = select16[echo][index / 2] ? recent[index + 16] : recent[index];
      end
    end
    for (genvar index = 0; index < 13; index++) begin : g_shift8
      assign level8[index] = select8[echo][index / 2] ? level16[index + 8] : level16[index];
    end
    for (genvar index = 0; index < 9; index++) begin : g_shift4
      assign level4[index] = select4[echo][index / 2] ? level8[index + 4] : level8[index];
    end
    for (genvar index = 0; index < 7; index++) begin : g_shift2
      assign level2[index] = select2[echo][index / 2] ? level4[index + 2] : level4[index];
    end
    for (genvar index = 0; index < 6; index++) begin : g_shift1
      assign level1[index] = select1[echo][index / 2] ? level2[index + 1] : level2[index];
      assign echo_sample[echo][5 - index] = level1[index];
    end
  end

  // The echo samples are registered here rather than the wide carry-save words after the
  // gains, which takes 132 registers for 384. The direct sample of the same cycle is
  // history[5 - k].
  logic [10:0] echo_held [ECHO_TAPS][6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int echo = 0; echo < ECHO_TAPS; echo++) begin
        for (int lane = 0; lane < 6; lane++) begin
          echo_held[echo][lane] <= '0;
        end
      end
    end else begin
      for (int echo = 0; echo < ECHO_TAPS; echo++) begin
        for (int lane = 0; lane < 6; lane++) begin
          echo_held[echo][lane] <= echo_sample[echo][lane];
        end
      end
    end
  end

  // GAIN AND CARRY-SAVE SUM

  // 8 s[t] + 4 and two radix-4 rows of every gain product are reduced to two words
  // ahead of a single 16-bit adder. A negative row is inverted, and its +1 joins the
  // constant. The gains change only in IDLE, where every sample is 0.
  localparam int ROWS = 2 * ECHO_TAPS + 2;
  localparam int STEPS = ROWS - 2;

  function automatic logic [1:0][15:0] compress(input logic [15:0] first,
                                                 input logic [15:0] second,
                                                 input logic [15:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Gain bits 2d+1, 2d and 2d-1 give digit d, -2 to 2, of weight 4^d.
  function automatic logic [2:0] digit(input logic [3:0] gain, input int index);
    return index == 0 ? {gain[1:0], 1'b0} : gain[3:1];
  endfunction

  function automatic logic negative(input logic [2:0] code);
    return code[2] && !(code[1] && code[0]);
  endfunction

  function automatic logic [15:0] row(input logic [10:0] sample, input logic [2:0] code, input int index);
    logic [15:0] word;
    word = {{5{sample[10]}}, sample};
    if (code == 3'b011 || code == 3'b100) begin
      word = word << 1;
    end else if (code[1] == code[0]) begin
      word = '0;
    end
    if (negative(code)) begin
      word = ~word;
    end
    return word << (2 * index);
  endfunction

  logic [15:0] constant_i;
  logic [15:0] constant_q;

  always_comb begin
    constant_i = 16'd4;
    constant_q = 16'd4;
    for (int echo = 0; echo < ECHO_TAPS; echo++) begin
      for (int index = 0; index < 2; index++) begin
        constant_i = constant_i + (16'(negative(digit(echo_gain_i[echo], index))) << (2 * index));
        constant_q = constant_q + (16'(negative(digit(echo_gain_q[echo], index))) << (2 * index));
      end
    end
  end

  logic [15:0]           queue_i [ROWS + 2 * STEPS];
  logic [15:0]           queue_q [ROWS + 2 * STEPS];
  logic [5:0][1:0][15:0] partial_i;
  logic [5:0][1:0][15:0] partial_q;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      queue_i[0] = {{2{history[5 - lane][10]}}, history[5 - lane], 3'd0};
      queue_i[1] = constant_i;
      queue_q[0] = 16'd0;            // no direct path
      queue_q[1] = constant_q;
      for (int echo = 0; echo < ECHO_TAPS; echo++) begin
        for (int index = 0; index < 2; index++) begin
          queue_i[2 + 2*echo + index] = row(echo_held[echo][lane], digit(echo_gain_i[echo], index), index);
          queue_q[2 + 2*echo + index] = row(echo_held[echo][lane], digit(echo_gain_q[echo], index), index);
        end
      end
      for (int step = 0; step < STEPS; step++) begin
        {queue_i[ROWS + 2*step + 1], queue_i[ROWS + 2*step]}
          = compress(queue_i[3*step], queue_i[3*step + 1], queue_i[3*step + 2]);
        {queue_q[ROWS + 2*step + 1], queue_q[ROWS + 2*step]}
          = compress(queue_q[3*step], queue_q[3*step + 1], queue_q[3*step + 2]);
      end
      partial_i[lane][0] = queue_i[ROWS + 2*STEPS - 2];
      partial_i[lane][1] = queue_i[ROWS + 2*STEPS - 1];
      partial_q[lane][0] = queue_q[ROWS + 2*STEPS - 2];
      partial_q[lane][1] = queue_q[ROWS + 2*STEPS - 1];
    end
  end

  // ROUND, SATURATE AND OUTPUT

  function automatic logic [11:0] saturate(input logic [15:0] first, input logic [15:0] second);
    logic [12:0] rounded;
    rounded = 13'((first + second) >> 3);
    if (rounded[12] != rounded[11]) begin
      return rounded[12] ? 12'h800 : 12'h7ff;
    end else begin
      return rounded[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_i <= '0;
      smp_q <= '0;
    end else begin
      for (int lane = 0; lane < 6; lane++) begin
        smp_i[12*lane +: 12] <= saturate(partial_i[lane][0], partial_i[lane][1]);
        smp_q[12*lane +: 12] <= saturate(partial_q[lane][0], partial_q[lane][1]);
      end
    end
  end

  // FLAGS

  logic send_delay;
  logic first_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_delay <= 1'b0;
      first_delay <= 1'b0;
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
    end else begin
      send_delay <= sample_send;
      first_delay <= sample_first;
      smp_valid <= send_delay;
      smp_first <= first_delay;
    end
  end

endmodule
