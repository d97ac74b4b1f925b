// Sum of two sources per lane and rail, registered in the spine.
module tsg_pair_sum (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [71:0]       a_i,
  input  logic [71:0]       a_q,
  input  logic              a_first,
  input  logic [71:0]       b_i,
  input  logic [71:0]       b_q,
  input  logic              b_first,
  output logic [5:0][12:0]  sum_i,
  output logic [5:0][12:0]  sum_q,
  output logic              first
);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      sum_i[k] <= {a_i[12*k+11], a_i[12*k +: 12]} + {b_i[12*k+11], b_i[12*k +: 12]};
      sum_q[k] <= {a_q[12*k+11], a_q[12*k +: 12]} + {b_q[12*k+11], b_q[12*k +: 12]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= a_first || b_first;
    end
  end

endmodule
