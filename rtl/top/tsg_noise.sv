// Twelve seeded noise generators, loaded when the output is enabled.
module tsg_noise (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              out_en,
  input  logic [3:0]        noise_level,
  input  logic [31:0]       noise_seed,
  output logic [11:0][9:0]  noise,            // generator 2k for lane k's I, 2k+1 for its Q
  output logic              noise_valid
);

  // ENABLE AND LEVEL IN USE
  logic       active_q;
  logic       valid_q;
  logic [3:0] level_q;
  logic       load;

  assign load = out_en && !active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      valid_q  <= 1'b0;
    end else begin
      active_q <= out_en;
      valid_q  <= active_q;
    end
  end

  logic level_clk;

  tsg_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= '0;
    end else begin
      level_q <= noise_level;
    end
  end

  assign noise_valid = valid_q;

  // GENERATORS
  for (genvar j = 0; j < 12; j++) begin : g_gen
    tsg_noise_gen #(
      .KEY (32'(32'h9E37_79B9 * (j + 1)))
    ) u_gen (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (load),
      .step    (active_q),
      .seed    (noise_seed),
      .level   (level_q),
      .noise   (noise[j])
    );
  end

endmodule
