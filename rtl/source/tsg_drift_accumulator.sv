// Drift accumulator of one source: time base, lane positions and chips left to play.
module tsg_drift_accumulator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              test_enable,    // scan_en, opens the clock gates in shift
  input  logic              idle,
  input  logic              preset,         // IDLE or ARMING
  input  logic              advance,
  input  logic signed [15:0] offset,
  input  logic [15:0]       packet_length,
  input  logic [9:0]        loop_length,
  input  logic              loop_jump,

  output logic              advance_five,   // this advance is 5 chips, else 4
  output logic [5:0][5:0]   lane_phase,
  output logic [5:1][2:0]   lane_offset,    // whole chips past lane 0, 0 to 4
  output logic              chips_left
);

  // STEP MULTIPLES

  // (6 + k) times the step r = R0 + OFFSET, for lanes k = 0 to 5 of the next cycle,
  // and the start fraction -6r. Each is formed in slices of 6 or 7 bits that pass
  // their carry on a cycle later, seven edges from step to start carry.
  // The group is clocked only in IDLE and ARMING. OFFSET changes only in IDLE, and
  // ARMING gives 12 edges, so every slice has settled before the gate closes.
  localparam logic [26:0] R0 = 27'd96935026;

  logic                  constant_clk;
  logic [26:0]           step;
  logic [5:0][29:0]      multiple;
  logic [5:0][3:0][3:0]  multiple_carry;

  tsg_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (preset || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= R0;
    end else begin
      step <= R0 + {{11{offset[15]}}, offset};
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_multiple
    localparam logic [3:0] FACTOR = 4'(6 + lane);

    logic [3:0][9:0] slice;
    logic [5:0]      top;

    assign slice[0] = 10'(step[5:0]) * 10'(FACTOR);
    for (genvar part = 1; part < 4; part++) begin : g_slice
      assign slice[part] = 10'(step[6*part +: 6]) * 10'(FACTOR) + 10'(multiple_carry[lane][part-1]);
    end
    assign top = 6'(step[26:24]) * 6'(FACTOR) + 6'(multiple_carry[lane][3]);

    always_ff @(posedge constant_clk or negedge rst_n) begin
      if (!rst_n) begin
        multiple[lane] <= '0;
        multiple_carry[lane] <= '0;
      end else begin
        for (int part = 0; part < 4; part++) begin
          multiple[lane][6*part +: 6] <= slice[part][5:0];
          multiple_carry[lane][part] <= slice[part][9:6];
        end
        multiple[lane][29:24] <= top;
      end
    end
  end

  logic [26:0] start;
  logic [2:0]  negated_carry;
  logic [3:0][7:0] negated;

  always_comb begin
    negated[0] = {1'b0, ~multiple[0][6:0]} + 8'd1;
    for (int part = 1; part < 4; part++) begin
      negated[part] = {1'b0, ~multiple[0][7*part +: 7]} + 8'(negated_carry[part-1]);
    end
  end

  always_ff @(posedge constant_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
      negated_carry <= '0;
    end else begin
      for (int part = 0; part < 3; part++) begin
        start[7*part +: 7] <= negated[part][6:0];
        negated_carry[part] <= negated[part][7];
      end
      start[26:21] <= negated[3][5:0];
    end
  end

  // TIME BASE

  // Only the fraction of T is kept. Its start value is the fraction of T = -6r, so
  // that the first advance lands on T = 0 and pulls chips 0 to 4 into the window.
  // The fraction is held in three slices, bits 9:0 two advances ahead, bits 20:10 one
  // advance ahead and bits 26:21 in step, with the carries of every lane sum between
  // them held too. The recurrence and the lane sums then see a 10-bit carry chain.
  logic [9:0]       fraction_low;     // two advances ahead
  logic [10:0]      fraction_middle;  // one advance ahead
  logic [5:0]       fraction_high;
  logic [5:0]       low_carry;        // into bit 10, one advance ahead
  logic [5:0]       middle_carry;     // into bit 21
  logic [5:0][10:0] low_sum;
  logic [5:0][11:0] middle_sum;
  logic [5:0][9:0]  high_sum;
  logic [5:0][21:0] start_sum;
  logic [5:0]       start_carry;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      low_sum[lane] = {1'b0, fraction_low} + {1'b0, multiple[lane][9:0]};
      middle_sum[lane] = {1'b0, fraction_middle} + {1'b0, multiple[lane][20:10]} + 12'(low_carry[lane]);
      high_sum[lane] = 10'(fraction_high) + 10'(multiple[lane][29:21]) + 10'(middle_carry[lane]);
      start_sum[lane] = {1'b0, start[20:0]} + {1'b0, multiple[lane][20:0]};
    end
  end

  // The carries of the start value are held apart, to keep the preset off the adders.
  always_ff @(posedge constant_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_carry <= '0;
    end else begin
      for (int lane = 0; lane < 6; lane++) begin
        start_carry[lane] <= start_sum[lane][21];
      end
    end
  end

  // After the start value come T = 0 and T = 6r.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_low <= '0;
      fraction_middle <= '0;
      fraction_high <= '0;
      low_carry <= '0;
      middle_carry <= '0;
    end else if (preset) begin
      fraction_low <= multiple[0][9:0];
      fraction_middle <= '0;
      fraction_high <= start[26:21];
      low_carry <= '0;
      middle_carry <= start_carry;
    end else if (advance) begin
      fraction_low <= low_sum[0][9:0];
      fraction_middle <= middle_sum[0][10:0];
      fraction_high <= high_sum[0][5:0];
      for (int lane = 0; lane < 6; lane++) begin
        low_carry[lane] <= low_sum[lane][10];
        middle_carry[lane] <= middle_sum[lane][11];
      end
    end
  end

  assign advance_five = high_sum[0][6];

  // LANE POSITIONS

  logic [5:1][3:0] offset_next;

  always_comb begin
    for (int lane = 1; lane < 6; lane++) begin
      offset_next[lane] = high_sum[lane][9:6] - {3'b010, advance_five};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase <= '0;
      lane_offset <= '0;
    end else if (advance) begin
      for (int lane = 0; lane < 6; lane++) begin
        lane_phase[lane] <= high_sum[lane][5:0];
      end
      for (int lane = 1; lane < 6; lane++) begin
        lane_offset[lane] <= offset_next[lane][2:0];
      end
    end
  end

  // CHIPS LEFT

  // N_p + 4 - (T >> 27), counting from T = -6r. The advance and a loop pass are
  // both taken a cycle late, to keep the carry and the sequencer off this adder.
  // The pass is added as the read-ahead jumps back, at least a FIFO ahead of the window.
  logic              advanced;
  logic              advanced_five;
  logic              jump_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      advanced_five <= 1'b0;
      jump_taken <= 1'b0;
    end else begin
      advanced <= advance;
      advanced_five <= advance_five;
      jump_taken <= loop_jump && !idle;
    end
  end

  // The count is (remaining_high + remaining_carry) * 1024 + remaining_low. The carry
  // of the low part reaches the high part a cycle later, to keep the count's adder short.
  logic [2:0]         pending;
  logic signed [10:0] delta;
  logic signed [11:0] count_sum;
  logic               reload_clk;
  logic [22:0]        reload;           // PKT_LEN + 9, the count at T = -6r
  logic [9:0]         remaining_low;
  logic signed [1:0]  remaining_carry;  // -1, 0 or +1
  logic signed [12:0] remaining_high;

  assign pending = advanced ? {2'b10, advanced_five} : 3'd0;
  assign delta = (jump_taken ? 11'(loop_length) : 11'd0) - 11'(pending);
  assign count_sum = $signed({2'b00, remaining_low}) + 12'(delta);

  // The count copies the reload on every IDLE edge, so the reload is clocked on those
  // edges alone. PKT_LEN changes only in IDLE.
  tsg_clock_gate u_reload_gate (
    .clk         (clk),
    .enable      (idle || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (reload_clk)
  );

  always_ff @(posedge reload_clk or negedge rst_n) begin
    if (!rst_n) begin
      reload <= 23'd10;                 // from the reset PKT_LEN of 1
    end else begin
      reload <= 23'(packet_length) + 23'd9;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_low <= '0;
      remaining_carry <= '0;
      remaining_high <= '0;
    end else if (idle) begin
      remaining_low <= reload[9:0];
      remaining_carry <= '0;
      remaining_high <= reload[22:10];
    end else begin
      remaining_low <= count_sum[9:0];
      remaining_carry <= count_sum[11:10];
      remaining_high <= remaining_high + 13'(remaining_carry);
    end
  end

  // The count exceeds pending if its whole part is positive, or zero with more
  // than pending in the low part.
  logic high_zero;
  logic high_one;
  logic high_minus_one;
  logic high_positive;
  logic whole_zero;
  logic whole_positive;

  assign high_zero = remaining_high == 13'sd0;
  assign high_one = remaining_high == 13'sd1;
  assign high_minus_one = remaining_high == -13'sd1;
  assign high_positive = !remaining_high[12] && !high_zero;
  assign whole_zero = (high_zero && remaining_carry == 2'sd0)
                   || (high_one && remaining_carry == -2'sd1)
                   || (high_minus_one && remaining_carry == 2'sd1);
  assign whole_positive = (high_positive && !(high_one && remaining_carry == -2'sd1))
                       || (high_zero && remaining_carry == 2'sd1);
  assign chips_left = whole_positive || (whole_zero && remaining_low > 10'(pending));

endmodule
