// Output register at the east edge driving the DAC link.
module tsg_output_reg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] sample,
  input  logic         sample_valid,
  input  logic         sample_first,
  output logic [143:0] dac_data,
  output logic         dac_valid,
  output logic         dac_frame
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data  <= '0;
      dac_valid <= 1'b0;
      dac_frame <= 1'b0;
    end else begin
      dac_data  <= sample;
      dac_valid <= sample_valid;
      dac_frame <= sample_first;
    end
  end

endmodule
