`timescale 1ns / 1ps
// Four-state reset check of the partition's control outputs.
module xprop_tsg_source_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata;
  logic        host_ack;
  logic        host_err;
  logic        trig = 1'b0;
  logic [71:0] smp_i;
  logic [71:0] smp_q;
  logic        smp_valid;
  logic        smp_first;
  logic [3:0]  scan_out;
  logic        checking = 1'b0;
  int          failures = 0;

  tsg_source dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata),
    .host_ack   (host_ack),
    .host_err   (host_err),
    .trig       (trig),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .scan_in    (4'b0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .scan_mode  (1'b0)
  );

  // CHECK
  task automatic check(string when);
    if ($isunknown({host_ack, host_err, smp_valid, smp_first})) begin
      failures++;
      $error("XPROP FAIL %s at %0t: host_ack %b host_err %b smp_valid %b smp_first %b",
             when, $time, host_ack, host_err, smp_valid, smp_first);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("cycle");
    end
  end

  // SEQUENCE
  // The reset is asserted before the first clock edge, so a register without reset stays unknown.
  initial begin
    #1 rst_n = 1'b0;
    #1 check("in reset, before any clock edge");
    checking = 1'b1;
    fork
      forever #4.34 clk = ~clk;
    join_none
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge clk);

    // register read, STATUS of the source
    host_addr = 12'h801;
    host_req = 1'b1;
    @(negedge clk);
    host_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 16 && host_ack !== 1'b1; wait_cycles++) begin
      @(negedge clk);
    end
    if (host_ack !== 1'b1) begin
      failures++;
      $error("XPROP FAIL: no host_ack for the STATUS read");
    end
    repeat (20) @(negedge clk);

    if (failures == 0) begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
