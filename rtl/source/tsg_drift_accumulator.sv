// Drift accumulator of one source: time base, lane positions and chips left to play.
module tsg_drift_accumulator (
  input  logic              clk,
  input  logic              rst_n,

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

  // (6 + k) times the step r = R0 + OFFSET, for lanes k = 0 to 5 of the next cycle.
  localparam logic [26:0] R0 = 27'd96935026;

  logic [26:0] step;
  logic [29:0] multiple [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= R0;
    end else begin
      step <= R0 + {{11{offset[15]}}, offset};
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_multiple
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        multiple[lane] <= '0;
      end else begin
        multiple[lane] <= 30'(step) * 30'(6 + lane);
      end
    end
  end

  // TIME BASE

  // Only the fraction of T is kept. Its start value is the fraction of T = -6r, so
  // that the first advance lands on T = 0 and pulls chips 0 to 4 into the window.
  logic [26:0] fraction;
  logic [27:0] fraction_sum;

  assign fraction_sum = {1'b0, fraction} + {1'b0, multiple[0][26:0]};
  assign advance_five = fraction_sum[27];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
    end else if (preset) begin
      fraction <= 27'd0 - multiple[0][26:0];
    end else if (advance) begin
      fraction <= fraction_sum[26:0];
    end
  end

  // LANE POSITIONS

  logic [30:0] lane_sum [1:5];

  always_comb begin
    for (int lane = 1; lane < 6; lane++) begin
      lane_sum[lane] = {4'd0, fraction} + {1'b0, multiple[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase <= '0;
    end else if (advance) begin
      lane_phase[0] <= fraction_sum[26:21];
      for (int lane = 1; lane < 6; lane++) begin
        lane_phase[lane] <= lane_sum[lane][26:21];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_offset <= '0;
    end else if (advance) begin
      for (int lane = 1; lane < 6; lane++) begin
        lane_offset[lane] <= 3'(lane_sum[lane][30:27] - {3'b010, advance_five});
      end
    end
  end

  // CHIPS LEFT

  // N_p + 4 - (T >> 27), counting from T = -6r. The advance and a loop pass are
  // both taken a cycle late, to keep the carry and the sequencer off this adder.
  // The pass is added as the read-ahead jumps back, at least a FIFO ahead of the window.
  logic               advanced;
  logic               advanced_five;
  logic               jump_taken;
  logic signed [22:0] remaining;
  logic signed [22:0] pending;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (idle) begin
      remaining <= 23'(packet_length) + 23'd9;
    end else begin
      remaining <= remaining
                 + (jump_taken ? 23'(loop_length) : 23'd0)
                 - pending;
    end
  end

  assign pending = advanced ? {19'd0, 3'b010, advanced_five} : '0;
  assign chips_left = remaining > pending;

endmodule
