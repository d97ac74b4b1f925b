// One xorshift noise generator with its scaled output register.
module tsg_noise_gen #(
  parameter logic [31:0] KEY = 32'h9E37_79B9
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load,
  input  logic              step,
  input  logic [31:0]       seed,
  input  logic [3:0]        level,
  output logic signed [9:0] noise
);

  // STATE
  logic [31:0] state_q;
  logic [31:0] seed_mix;
  logic [31:0] first_state;
  logic [31:0] shift_a;
  logic [31:0] shift_b;
  logic [31:0] next_state;

  assign seed_mix    = seed ^ KEY;
  assign first_state = (seed_mix == 32'd0) ? KEY : seed_mix;
  assign shift_a     = state_q ^ (state_q << 13);
  assign shift_b     = shift_a ^ (shift_a >> 17);
  assign next_state  = shift_b ^ (shift_b << 5);

  // The state's clock runs only in cycles that load or step it, and in reset
  logic state_clk;

  tsg_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load || step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= '0;
    end else if (load) begin
      state_q <= first_state;
    end else begin
      state_q <= next_state;
    end
  end

  // SCALED VALUE
  logic [9:0]         byte_sum;
  logic signed [10:0] centered;
  logic signed [14:0] product;

  assign byte_sum = {2'd0, state_q[7:0]} + {2'd0, state_q[15:8]} + {2'd0, state_q[23:16]} + {2'd0, state_q[31:24]};
  assign centered = $signed({1'b0, byte_sum}) - 11'sd510;
  assign product  = centered * $signed({1'b0, level});

  always_ff @(posedge clk) begin
    noise <= 10'(product >>> 4);
  end

endmodule
