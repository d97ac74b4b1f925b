// One test-signal source, the hardened partition placed four times at the top.
module tsg_source #(
  parameter int ECHO_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_ack,
  output logic        host_err,

  input  logic        trig,

  output logic [71:0] smp_i,
  output logic [71:0] smp_q,
  output logic        smp_valid,
  output logic        smp_first,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
  // verilator lint_on UNUSEDSIGNAL
);

  // The chains are stitched in layout, which drives scan_out and uses the test inputs.
  assign scan_out = 4'd0;

  logic                      memory_valid;
  logic                      memory_write;
  logic [10:0]               memory_address;
  logic [31:0]               memory_wdata;
  logic [63:0]               memory_rdata;
  logic                      fetch_valid;
  logic [9:0]                fetch_word;

  logic [15:0]               packet_length;
  logic [14:0]               loop_start;
  logic [9:0]                loop_length;
  logic [15:0]               loop_end;
  logic [12:0]               loop_repeat;
  logic signed [15:0]        offset;
  logic [ECHO_TAPS-1:0][5:0] echo_delay;
  logic [ECHO_TAPS-1:0][3:0] echo_gain_i;
  logic [ECHO_TAPS-1:0][3:0] echo_gain_q;

  logic                      idle;
  logic                      preset;
  logic                      fetching;
  logic                      advance;
  logic                      advance_five;
  logic                      play;
  logic                      send;
  logic                      first;
  logic                      chips_left;
  logic                      underflow;
  logic                      loop_jump;
  logic [9:0]                head_chips;

  logic [5:0][5:0]           lane_phase;
  logic [5:1][2:0]           lane_offset;
  logic [5:0][9:0]           lane_chips;
  logic [5:0][7:0]           chip_phase_high;
  logic [5:0][7:0]           chip_phase_low;
  logic                      chip_send;
  logic                      chip_first;
  logic [5:0][12:0]          lane_sample;
  logic                      sample_send;
  logic                      sample_first;

  // REGISTERS AND CONTROL

  tsg_source_regs #(
    .ECHO_TAPS (ECHO_TAPS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_rdata     (host_rdata),
    .host_ack       (host_ack),
    .host_err       (host_err),
    .trig           (trig),
    .memory_valid   (memory_valid),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .memory_wdata   (memory_wdata),
    .memory_rdata   (memory_rdata),
    .packet_length  (packet_length),
    .loop_start     (loop_start),
    .loop_length    (loop_length),
    .loop_end       (loop_end),
    .loop_repeat    (loop_repeat),
    .offset         (offset),
    .echo_delay     (echo_delay),
    .echo_gain_i    (echo_gain_i),
    .echo_gain_q    (echo_gain_q),
    .idle           (idle),
    .preset         (preset),
    .fetching       (fetching),
    .advance        (advance),
    .play           (play),
    .send           (send),
    .first          (first),
    .chips_left     (chips_left),
    .underflow      (underflow)
  );

  // CHIP MEMORY AND READ-AHEAD

  tsg_chip_memory u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .host_valid   (memory_valid),
    .host_write   (memory_write),
    .host_address (memory_address),
    .host_wdata   (memory_wdata),
    .fetch_valid  (fetch_valid),
    .fetch_word   (fetch_word),
    .read_data    (memory_rdata)
  );

  tsg_read_ahead u_read_ahead (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .idle          (idle),
    .fetching      (fetching),
    .packet_length (packet_length),
    .loop_start    (loop_start),
    .loop_end      (loop_end),
    .loop_repeat   (loop_repeat),
    .fetch_valid   (fetch_valid),
    .fetch_word    (fetch_word),
    .fetch_data    (memory_rdata),
    .loop_jump     (loop_jump),
    .pop           (advance),
    .pop_five      (advance_five),
    .head_chips    (head_chips),
    .underflow     (underflow)
  );

  // TIME BASE AND CHIP WINDOW

  tsg_drift_accumulator u_drift (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .idle          (idle),
    .preset        (preset),
    .advance       (advance),
    .offset        (offset),
    .packet_length (packet_length),
    .loop_length   (loop_length),
    .loop_jump     (loop_jump),
    .advance_five  (advance_five),
    .lane_phase    (lane_phase),
    .lane_offset   (lane_offset),
    .chips_left    (chips_left)
  );

  tsg_chip_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .idle            (idle),
    .advance         (advance),
    .advance_five    (advance_five),
    .head_chips      (head_chips),
    .play            (play),
    .send            (send),
    .first           (first),
    .lane_phase      (lane_phase),
    .lane_offset     (lane_offset),
    .lane_chips      (lane_chips),
    .chip_phase_high (chip_phase_high),
    .chip_phase_low  (chip_phase_low),
    .chip_send       (chip_send),
    .chip_first      (chip_first)
  );

  // INTERPOLATOR AND MULTIPATH

  tsg_interpolator u_interpolator (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_chips      (lane_chips),
    .chip_phase_high (chip_phase_high),
    .chip_phase_low  (chip_phase_low),
    .chip_send       (chip_send),
    .chip_first      (chip_first),
    .lane_sample     (lane_sample),
    .sample_send     (sample_send),
    .sample_first    (sample_first)
  );

  tsg_multipath #(
    .ECHO_TAPS (ECHO_TAPS)
  ) u_multipath (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .preset       (preset),
    .lane_sample  (lane_sample),
    .sample_send  (sample_send),
    .sample_first (sample_first),
    .echo_delay   (echo_delay),
    .echo_gain_i  (echo_gain_i),
    .echo_gain_q  (echo_gain_q),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first)
  );

endmodule
