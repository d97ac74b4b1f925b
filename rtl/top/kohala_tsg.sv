// Top level of the four-source UWB HRP test-signal generator.
module kohala_tsg (
  input  logic         clk_main,
  input  logic         clk_apb,
  input  logic         clk_cap,
  input  logic         rst_main_n,
  input  logic         rst_apb_n,
  input  logic         rst_cap_n,

  input  logic [3:0]   trig_start,

  input  logic         apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         apb_penable,         // transfers are taken on apb_psel
  // verilator lint_on UNUSEDSIGNAL
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [143:0] dac_data,
  output logic         dac_valid,
  output logic         dac_frame,

  input  logic [191:0] cap_in,
  output logic [191:0] cap_out,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,            // bits 19:16 feed the top's chains, stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // RESET SYNCHRONIZERS
  logic rst_main_sync_n;
  logic rst_apb_sync_n;
  logic rst_cap_sync_n;

  tsg_reset_sync u_rst_main (
    .clk       (clk_main),
    .rst_in_n  (rst_main_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_main_sync_n)
  );

  tsg_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_apb_sync_n)
  );

  tsg_reset_sync u_rst_cap (
    .clk       (clk_cap),
    .rst_in_n  (rst_cap_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cap_sync_n)
  );

  // TRIGGER INPUT REGISTER
  // A software trigger from TRIG_SOFT joins the pins here, so both have the same latency
  logic [3:0] trig_q;
  logic [3:0] soft_trig;

  always_ff @(posedge clk_main or negedge rst_main_sync_n) begin
    if (!rst_main_sync_n) begin
      trig_q <= '0;
    end else begin
      trig_q <= trig_start | soft_trig;
    end
  end

  // ONE TRIGGER PER REFERENCE CYCLE
  // The analyzer holds a start request for one 38.4 MHz reference cycle, three clk_main cycles.
  // A source gets a trigger where its request rises and at every third cycle while it stays high,
  // so the phase counts 0 (00), 1 (01) and 2 (10) and is 0 whenever the request is low.
  logic [3:0] trig_phase0_q;
  logic [3:0] trig_phase1_q;
  logic [3:0] trig;

  assign trig = trig_q & ~trig_phase0_q & ~trig_phase1_q;

  // The phase takes the main reset like trig_q, so that the reset state is known without a clock edge
  always_ff @(posedge clk_main or negedge rst_main_sync_n) begin
    if (!rst_main_sync_n) begin
      trig_phase0_q <= '0;
      trig_phase1_q <= '0;
    end else begin
      trig_phase0_q <= trig;
      trig_phase1_q <= trig_q & trig_phase0_q;
    end
  end

  // APB BRIDGE
  logic        bridge_req_tag;
  logic [13:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_write;
  logic        bridge_ack_tag;
  logic        bridge_cleared;
  logic [31:0] bridge_rdata;
  logic        bridge_err;

  tsg_bridge_apb u_bridge_apb (
    .clk            (clk_apb),
    .rst_n          (rst_apb_sync_n),
    .rst_main_n     (rst_main_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .bridge_req_tag (bridge_req_tag),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_write   (bridge_write),
    .bridge_ack_tag (bridge_ack_tag),
    .bridge_cleared (bridge_cleared),
    .bridge_rdata   (bridge_rdata),
    .bridge_err     (bridge_err)
  );

  logic [3:0]  host_req;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic [3:0]  host_ack;
  logic [3:0]  host_err;
  logic [31:0] host_rdata [4];
  logic [3:0]  smp_valid;
  logic        out_en;
  logic [3:0]  noise_level;
  logic [31:0] noise_seed;

  tsg_bridge_main u_bridge_main (
    .clk            (clk_main),
    .rst_n          (rst_main_sync_n),
    .rst_apb_n      (rst_apb_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .bridge_req_tag (bridge_req_tag),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_write   (bridge_write),
    .bridge_ack_tag (bridge_ack_tag),
    .bridge_cleared (bridge_cleared),
    .bridge_rdata   (bridge_rdata),
    .bridge_err     (bridge_err),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (|host_ack),
    .host_err       (|host_err),
    .host_rdata     (host_rdata[0] | host_rdata[1] | host_rdata[2] | host_rdata[3]),
    .smp_valid      (smp_valid),
    .out_en         (out_en),
    .noise_level    (noise_level),
    .noise_seed     (noise_seed),
    .soft_trig      (soft_trig)
  );

  // SOURCES
  logic [71:0] smp_i [4];
  logic [71:0] smp_q [4];
  logic [3:0]  smp_first;

  tsg_source u_src0 (
    .clk        (clk_main),
    .rst_n      (rst_main_sync_n),
    .host_req   (host_req[0]),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata[0]),
    .host_ack   (host_ack[0]),
    .host_err   (host_err[0]),
    .trig       (trig[0]),
    .smp_i      (smp_i[0]),
    .smp_q      (smp_q[0]),
    .smp_valid  (smp_valid[0]),
    .smp_first  (smp_first[0]),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode)
  );

  tsg_source u_src1 (
    .clk        (clk_main),
    .rst_n      (rst_main_sync_n),
    .host_req   (host_req[1]),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata[1]),
    .host_ack   (host_ack[1]),
    .host_err   (host_err[1]),
    .trig       (trig[1]),
    .smp_i      (smp_i[1]),
    .smp_q      (smp_q[1]),
    .smp_valid  (smp_valid[1]),
    .smp_first  (smp_first[1]),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode)
  );

  tsg_source u_src2 (
    .clk        (clk_main),
    .rst_n      (rst_main_sync_n),
    .host_req   (host_req[2]),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata[2]),
    .host_ack   (host_ack[2]),
    .host_err   (host_err[2]),
    .trig       (trig[2]),
    .smp_i      (smp_i[2]),
    .smp_q      (smp_q[2]),
    .smp_valid  (smp_valid[2]),
    .smp_first  (smp_first[2]),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode)
  );

  tsg_source u_src3 (
    .clk        (clk_main),
    .rst_n      (rst_main_sync_n),
    .host_req   (host_req[3]),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata[3]),
    .host_ack   (host_ack[3]),
    .host_err   (host_err[3]),
    .trig       (trig[3]),
    .smp_i      (smp_i[3]),
    .smp_q      (smp_q[3]),
    .smp_valid  (smp_valid[3]),
    .smp_first  (smp_first[3]),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode)
  );

  // The top's own chains are stitched in layout
  assign scan_out[19:16] = 4'd0;

  // COMBINER
  logic [5:0][12:0] north_i;
  logic [5:0][12:0] north_q;
  logic             north_first;
  logic [5:0][12:0] south_i;
  logic [5:0][12:0] south_q;
  logic             south_first;

  tsg_pair_sum u_pair_north (
    .clk     (clk_main),
    .rst_n   (rst_main_sync_n),
    .a_i     (smp_i[0]),
    .a_q     (smp_q[0]),
    .a_first (smp_first[0]),
    .b_i     (smp_i[1]),
    .b_q     (smp_q[1]),
    .b_first (smp_first[1]),
    .sum_i   (north_i),
    .sum_q   (north_q),
    .first   (north_first)
  );

  tsg_pair_sum u_pair_south (
    .clk     (clk_main),
    .rst_n   (rst_main_sync_n),
    .a_i     (smp_i[2]),
    .a_q     (smp_q[2]),
    .a_first (smp_first[2]),
    .b_i     (smp_i[3]),
    .b_q     (smp_q[3]),
    .b_first (smp_first[3]),
    .sum_i   (south_i),
    .sum_q   (south_q),
    .first   (south_first)
  );

  logic [11:0][9:0] noise;
  logic             noise_valid;

  tsg_noise u_noise (
    .clk         (clk_main),
    .rst_n       (rst_main_sync_n),
    .scan_en     (scan_en),
    .out_en      (out_en),
    .noise_level (noise_level),
    .noise_seed  (noise_seed),
    .noise       (noise),
    .noise_valid (noise_valid)
  );

  logic [143:0] sample;
  logic         sample_valid;
  logic         sample_first;

  tsg_final_sum u_final_sum (
    .clk          (clk_main),
    .rst_n        (rst_main_sync_n),
    .north_i      (north_i),
    .north_q      (north_q),
    .north_first  (north_first),
    .south_i      (south_i),
    .south_q      (south_q),
    .south_first  (south_first),
    .noise        (noise),
    .noise_valid  (noise_valid),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_first (sample_first)
  );

  tsg_output_reg u_output (
    .clk          (clk_main),
    .rst_n        (rst_main_sync_n),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .dac_data     (dac_data),
    .dac_valid    (dac_valid),
    .dac_frame    (dac_frame)
  );

  // CAPTURE BUS
  logic [191:0] cap_mid;

  tsg_cap_stage u_cap_stage1 (
    .clk   (clk_cap),
    .rst_n (rst_cap_sync_n),
    .cap_d (cap_in),
    .cap_q (cap_mid)
  );

  tsg_cap_stage u_cap_stage2 (
    .clk   (clk_cap),
    .rst_n (rst_cap_sync_n),
    .cap_d (cap_mid),
    .cap_q (cap_out)
  );

endmodule
