// Multipath unit of one source: sample history, echoes and the output register.
module tsg_multipath #(
  parameter int ECHO_TAPS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,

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

  // history[j] is s[t0 - 1 - j], t0 being the first sample now in lane_sample.
  logic [12:0] history [32];
  logic [12:0] recent [38];          // s[t0 + 5 - j]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 32; index++) begin
        history[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 6; index++) begin
        history[index] <= lane_sample[5 - index];
      end
      for (int index = 6; index < 32; index++) begin
        history[index] <= history[index - 6];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      recent[index] = lane_sample[5 - index];
    end
    for (int index = 6; index < 38; index++) begin
      recent[index] = history[index - 6];
    end
  end

  // ECHO SELECT

  // Lane k of echo e takes recent[5 - k + D]. The shifter is cut to the six outputs
  // and the delay of 32 is a last separate choice, because D is at most 32.
  logic [12:0] echo_sample [ECHO_TAPS][6];

  for (genvar echo = 0; echo < ECHO_TAPS; echo++) begin : g_echo
    logic [5:0]  delay;
    logic [12:0] level16 [21];
    logic [12:0] level8 [13];
    logic [12:0] level4 [9];
    logic [12:0] level2 [7];
    logic [12:0] level1 [6];

    assign delay = echo_delay[echo];

    for (genvar index = 0; index < 21; index++) begin : g_shift16
      assign level16[index] = delay[4] ? recent[index + 16] : recent[index];
    end
    for (genvar index = 0; index < 13; index++) begin : g_shift8
      assign level8[index] = delay[3] ? level16[index + 8] : level16[index];
    end
    for (genvar index = 0; index < 9; index++) begin : g_shift4
      assign level4[index] = delay[2] ? level8[index + 4] : level8[index];
    end
    for (genvar index = 0; index < 7; index++) begin : g_shift2
      assign level2[index] = delay[1] ? level4[index + 2] : level4[index];
    end
    for (genvar index = 0; index < 6; index++) begin : g_shift1
      assign level1[index] = delay[0] ? level2[index + 1] : level2[index];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int lane = 0; lane < 6; lane++) begin
          echo_sample[echo][lane] <= '0;
        end
      end else begin
        for (int lane = 0; lane < 6; lane++) begin
          echo_sample[echo][lane] <= delay[5] ? recent[37 - lane] : level1[5 - lane];
        end
      end
    end
  end

  // GAIN, SUM AND OUTPUT

  // After the history shift, history[5 - k] holds the direct sample of lane k.
  logic signed [19:0] sum_i [6];
  logic signed [19:0] sum_q [6];
  logic signed [16:0] rounded_i [6];
  logic signed [16:0] rounded_q [6];

  function automatic logic [11:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'h7ff;
    end else if (value < -17'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      sum_i[lane] = 20'sd4 + 20'($signed(history[5 - lane])) * 20'sd8;
      sum_q[lane] = 20'sd4;
      for (int echo = 0; echo < ECHO_TAPS; echo++) begin
        sum_i[lane] = sum_i[lane]
                    + 20'($signed(echo_gain_i[echo])) * 20'($signed(echo_sample[echo][lane]));
        sum_q[lane] = sum_q[lane]
                    + 20'($signed(echo_gain_q[echo])) * 20'($signed(echo_sample[echo][lane]));
      end
      rounded_i[lane] = 17'(sum_i[lane] >>> 3);
      rounded_q[lane] = 17'(sum_q[lane] >>> 3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_i <= '0;
      smp_q <= '0;
    end else begin
      for (int lane = 0; lane < 6; lane++) begin
        smp_i[12*lane +: 12] <= saturate(rounded_i[lane]);
        smp_q[12*lane +: 12] <= saturate(rounded_q[lane]);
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
