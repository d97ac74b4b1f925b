`timescale 1ns / 1ps
// Four-state reset check of the top's control outputs.
module xprop_kohala_tsg_tb;

  logic         clk_main = 1'b0;
  logic         clk_apb = 1'b0;
  logic         clk_cap = 1'b0;
  logic         rst_main_n;
  logic         rst_apb_n;
  logic         rst_cap_n;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [143:0] dac_data;
  logic         dac_valid;
  logic         dac_frame;
  logic [191:0] cap_out;
  logic [19:0]  scan_out;
  logic         checking = 1'b0;
  int           failures = 0;

  kohala_tsg dut (
    .clk_main    (clk_main),
    .clk_apb     (clk_apb),
    .clk_cap     (clk_cap),
    .rst_main_n  (rst_main_n),
    .rst_apb_n   (rst_apb_n),
    .rst_cap_n   (rst_cap_n),
    .trig_start  (4'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .dac_frame   (dac_frame),
    .cap_in      (192'b0),
    .cap_out     (cap_out),
    .scan_in     (20'b0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .scan_mode   (1'b0)
  );

  // CHECKS
  task automatic check_apb(string when);
    if ($isunknown({apb_pready, apb_pslverr})) begin
      failures++;
      $error("XPROP FAIL %s at %0t: apb_pready %b apb_pslverr %b", when, $time, apb_pready, apb_pslverr);
    end
  endtask

  task automatic check_main(string when);
    if ($isunknown({dac_valid, dac_frame})) begin
      failures++;
      $error("XPROP FAIL %s at %0t: dac_valid %b dac_frame %b", when, $time, dac_valid, dac_frame);
    end
  endtask

  // The synthesized and routed netlists keep the phase registers' net names, escaped.
`ifdef NETLIST
  wire [7:0] trig_phase = {dut.\trig_phase1_q[3] , dut.\trig_phase1_q[2] , dut.\trig_phase1_q[1] , dut.\trig_phase1_q[0] ,
                           dut.\trig_phase0_q[3] , dut.\trig_phase0_q[2] , dut.\trig_phase0_q[1] , dut.\trig_phase0_q[0] };
`else
  wire [7:0] trig_phase = {dut.trig_phase1_q, dut.trig_phase0_q};
`endif

  task automatic check_phase(string when);
    if ($isunknown(trig_phase)) begin
      failures++;
      $error("XPROP FAIL %s at %0t: trigger phase registers %b", when, $time, trig_phase);
    end
  endtask

  always @(negedge clk_apb) begin
    if (checking) begin
      check_apb("clk_apb cycle");
    end
  end

  always @(negedge clk_main) begin
    if (checking) begin
      check_main("clk_main cycle");
    end
  end

  // APB READ
  task automatic apb_read(input logic [15:0] address);
    @(negedge clk_apb);
    apb_paddr = address;
    apb_psel = 1'b1;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40 && apb_pready !== 1'b1; wait_cycles++) begin
      @(negedge clk_apb);
    end
    if (apb_pready !== 1'b1) begin
      failures++;
      $error("XPROP FAIL: no apb_pready for the read of %h", address);
    end
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  // The resets are asserted before the first clock edge, so a register without reset stays unknown.
  // clk_main stays still for a while after the other clocks start, so the trigger phase registers
  // must be known from the main reset alone.
  initial begin
    #1;
    rst_main_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_cap_n = 1'b0;
    #1;
    check_apb("in reset, before any clock edge");
    check_main("in reset, before any clock edge");
    check_phase("in reset, before any clock edge");
    fork
      forever #10.0 clk_apb = ~clk_apb;
      forever #3.255 clk_cap = ~clk_cap;
    join_none
    #100;
    check_phase("in the main reset, with no clk_main edge");
    checking = 1'b1;
    fork
      forever #4.34 clk_main = ~clk_main;
    join_none
    #200;
    rst_main_n = 1'b1;
    rst_apb_n = 1'b1;
    rst_cap_n = 1'b1;
    repeat (20) @(negedge clk_apb);

    // ID, then a bridged read of source 0's STATUS
    apb_read(16'hC000);
    apb_read(16'h8004);
    repeat (20) @(negedge clk_apb);

    if (failures == 0) begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
