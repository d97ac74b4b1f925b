// Final sum of the pair sums and noise with rounding and saturation, registered in the arm.
module tsg_final_sum (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [5:0][12:0]  north_i,
  input  logic [5:0][12:0]  north_q,
  input  logic              north_first,
  input  logic [5:0][12:0]  south_i,
  input  logic [5:0][12:0]  south_q,
  input  logic              south_first,
  input  logic [11:0][9:0]  noise,
  input  logic              noise_valid,
  output logic [143:0]      sample,
  output logic              sample_valid,
  output logic              sample_first
);

  // ROUND AND SATURATE
  function automatic logic [11:0] combine(input logic [12:0] north, input logic [12:0] south, input logic [9:0] offset);
    logic signed [14:0] total;
    logic signed [13:0] half;
    total = $signed({{2{north[12]}}, north}) + $signed({{2{south[12]}}, south}) + $signed({{5{offset[9]}}, offset}) + 15'sd1;
    half  = 14'(total >>> 1);
    if (half > 14'sd2047) begin
      return 12'h7FF;
    end else if (half < -14'sd2048) begin
      return 12'h800;
    end
    return half[11:0];
  endfunction

  logic [143:0] result;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      result[24*k +: 12]      = combine(north_i[k], south_i[k], noise[2*k]);
      result[24*k + 12 +: 12] = combine(north_q[k], south_q[k], noise[2*k + 1]);
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample       <= noise_valid ? result : 144'd0;
      sample_valid <= noise_valid;
      sample_first <= noise_valid && (north_first || south_first);
    end
  end

endmodule
