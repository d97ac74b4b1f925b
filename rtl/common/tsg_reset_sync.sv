// Two-stage reset synchronizer with asynchronous assertion and a scan bypass.
module tsg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // In test the raw pin drives the reset net, so shift and capture see it directly
  assign rst_out_n = scan_mode ? rst_in_n : sync_q;

endmodule
