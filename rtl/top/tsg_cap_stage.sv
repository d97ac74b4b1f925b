// One register stage of the analyzer capture bus, on clk_cap.
module tsg_cap_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] cap_d,
  output logic [191:0] cap_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_q <= '0;
    end else begin
      cap_q <= cap_d;
    end
  end

endmodule
