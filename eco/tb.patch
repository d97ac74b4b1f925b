diff --git a/tb/tb.sv b/tb/tb.sv
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -90,7 +90,7 @@ module tb;
   localparam logic [15:0] TOP_NOISE_SEED = 16'hC014;
   localparam logic [15:0] TOP_SRC_STATUS = 16'hC018;
   localparam logic [15:0] TOP_TRIG_SOFT = 16'hC01C;
-  localparam logic [31:0] ID_VALUE = 32'h4B540001;
+  localparam logic [31:0] ID_VALUE = 32'h4B540002;  // metal revision 2, release 1.5
 
   localparam logic [7:0] CTRL = 8'h00;
   localparam logic [7:0] STATUS = 8'h04;
@@ -117,6 +117,12 @@ module tb;
     return 16'(source * 16'h2000) + 16'(word * 4);
   endfunction
 
+  // A request is one trigger for each reference cycle (three clk_main cycles) that it lasts,
+  // counted from its first cycle.
+  function automatic int request_triggers(input int length);
+    return (length + 2) / 3;
+  endfunction
+
   // FAILURE REPORTING
   string test_name = "workload";
   int failures = 0;
@@ -968,7 +974,8 @@ module tb;
       wait_state(source, STATE_IDLE);
     end
 
-    // a trigger held from the ARM write on: ignored until READY, then the first in READY plays
+    // A request held from the ARM write on is a trigger every third edge. Those before READY are
+    // counted, the first in READY plays, and those while it plays are counted again.
     apb_write(source_register(3, TRIG_IGNORED), 32'd0);
     fork
       apb_write(source_register(3, CTRL), 32'd1);
@@ -991,11 +998,13 @@ module tb;
       edge_count = first_edge + longint'(latency - LATENCY);
       $display("held trigger: accepted %0d edges after the ARM setup, %0d after PREADY", latency - LATENCY,
                edge_count - ack_edge);
-      if (edge_count - ack_edge > READY_BOUND)
+      if ((latency - LATENCY) % 3 != 0)
+        fail($sformatf("held trigger accepted %0d edges after the first, not a whole reference cycle", latency - LATENCY));
+      if (edge_count - ack_edge > READY_BOUND + 2)
         fail($sformatf("source 3 READY %0d cycles after the ARM acknowledge", edge_count - ack_edge));
       capture_packet();
       compare_packet("held trigger");
-      apb_expect(source_register(3, TRIG_IGNORED), 32'(latency));
+      apb_expect(source_register(3, TRIG_IGNORED), 32'(request_triggers(latency + 1) - 1));
     end
     wait_state(3, STATE_IDLE);
 
@@ -1006,7 +1015,7 @@ module tb;
       fail($sformatf("trigger %0d cycles after the ARM acknowledge gave latency %0d", READY_BOUND, latency));
     wait_state(1, STATE_IDLE);
 
-    // a level held for five cycles is five triggers
+    // a level held for five cycles is two triggers
     apb_write(source_register(2, TRIG_IGNORED), 32'd0);
     apb_write(source_register(2, CTRL), 32'd1);
     wait_ready(2);
@@ -1023,7 +1032,7 @@ module tb;
         fail($sformatf("frame %0d cycles after a held trigger", main_cycle - edge_count));
       @(negedge clk_main);
     end
-    apb_expect(source_register(2, TRIG_IGNORED), 32'd4);
+    apb_expect(source_register(2, TRIG_IGNORED), 32'd1);
     wait_state(2, STATE_IDLE);
 
     // triggers to an idle source are counted
@@ -1942,8 +1951,8 @@ module tb;
   endtask
 
   // A write and a trig_start pulse to one source in the write's cycle, one before and one after,
-  // on every source. Only the write's own cycle merges them into one trigger, so a soft trigger
-  // that is late or early by a cycle shows in TRIG_IGNORED.
+  // on every source. Each pair is one request of one or two cycles, so it is one trigger from its
+  // first cycle, and nothing is counted.
   task automatic test_soft_merge();
     logic [31:0] counts [4] = '{0, 0, 0, 0};
     longint edge0;
@@ -1960,7 +1969,6 @@ module tb;
         soft_and_pulse(4'(1 << source), 4'(1 << source), offset, edge0);
         expect_frames($sformatf("source %0d, pulse %0d cycles after the write's", source, offset),
                       edge0 + LATENCY + 6, 1, edge0 + (offset < 0 ? offset : 0) + LATENCY);
-        counts[source] = offset == 0 ? 32'd0 : 32'd1;
         expect_ignored(counts);
         $display("source %0d: write edge 0 at main cycle %0d, pulse at %0d, frame at %0d, TRIG_IGNORED %0d", source,
                  edge0, edge0 + offset, frame_edges.size() > 0 ? frame_edges[0] : -1, counts[source]);
@@ -1984,7 +1992,6 @@ module tb;
     soft_and_pulse(4'b1100, 4'b0100, -1, edge0);
     expect_frames("sources 2 and 3 by the write, source 2 by a pulse one cycle earlier", edge0 + LATENCY + 6, 2,
                   edge0 + LATENCY - 1, edge0 + LATENCY);
-    counts[2] = 32'd1;
     expect_ignored(counts);
     wait_idle(4'b1100);
   endtask
@@ -2025,8 +2032,9 @@ module tb;
     end
 
     // PLAYING, DRAINING and IDLE: the write lands from the first cycle after a pulse that starts
-    // the packet to some cycles after the source is IDLE again. Only the source under test is read
-    // in each step, and the others' counts are read at the end.
+    // the packet to some cycles after the source is IDLE again. A write in the first cycle joins
+    // the pulse in one request of two cycles, so it is not counted. Only the source under test is
+    // read in each step, and the others' counts are read at the end.
     config_length = 32;
     config_loop_start = 0;
     config_loop_length = 32;
@@ -2048,7 +2056,8 @@ module tb;
       soft_and_pulse(4'(1 << source), 4'(1 << source), -delay, edge0);
       expect_frames($sformatf("source %0d, TRIG_SOFT %0d cycles after the pulse", source, delay),
                     edge0 + LATENCY + 6, 1, edge0 - delay + LATENCY);
-      counts[source]++;
+      if (delay > 1)
+        counts[source]++;
       apb_expect(source_register(source, TRIG_IGNORED), counts[source]);
       wait_idle(4'(1 << source));
     end
@@ -2224,6 +2233,317 @@ module tb;
       @(negedge clk_main);
   endtask
 
+  // REFERENCE CYCLE REQUESTS
+  // Holds trig_start of the given sources so that the edges from first to first + length - 1
+  // sample 1. The other sources' bits are left as they are.
+  task automatic hold_at_edge(input logic [3:0] sources, input longint first, input int length);
+    do
+      @(negedge clk_main);
+    while (main_cycle < first - 1);
+    if (main_cycle != first - 1)
+      fail($sformatf("bench: request for edge %0d driven too late", first));
+    trig_start = trig_start | sources;
+    repeat (length)
+      @(negedge clk_main);
+    trig_start = trig_start & ~sources;
+  endtask
+
+  // Arms one source, holds its request for some cycles, and expects a single frame from the
+  // request's first edge with every later trigger counted.
+  task automatic held_request(input int source, input int length);
+    longint first;
+    apb_write(source_register(source, TRIG_IGNORED), 32'd0);
+    arm_sources(4'(1 << source));
+    frame_edges.delete();
+    first = main_cycle + 2;
+    hold_at_edge(4'(1 << source), first, length);
+    expect_frames($sformatf("source %0d, request of %0d cycles", source, length), first + LATENCY + 6, 1,
+                  first + LATENCY);
+    apb_expect(source_register(source, TRIG_IGNORED), 32'(request_triggers(length) - 1));
+    wait_idle(4'(1 << source));
+  endtask
+
+  task automatic test_held_request();
+    logic [31:0] counts [4];
+    longint first;
+
+    for (int source = 0; source < 4; source++)
+      load_short_packet(source, 32);
+    apb_write(TOP_OUT_CTRL, 32'h1);
+
+    // one reference cycle on every source
+    for (int source = 0; source < 4; source++)
+      held_request(source, 3);
+
+    // one to nine cycles
+    for (int length = 1; length <= 9; length++)
+      held_request(length % 4, length);
+
+    // two one-cycle pulses with one or two low cycles between them are two triggers
+    for (int gap = 1; gap <= 2; gap++) begin
+      apb_write(source_register(gap, TRIG_IGNORED), 32'd0);
+      arm_sources(4'(1 << gap));
+      frame_edges.delete();
+      first = main_cycle + 2;
+      hold_at_edge(4'(1 << gap), first, 1);
+      hold_at_edge(4'(1 << gap), first + 1 + gap, 1);
+      expect_frames($sformatf("source %0d, pulses %0d cycles apart", gap, gap + 1), first + LATENCY + 6, 1,
+                    first + LATENCY);
+      apb_expect(source_register(gap, TRIG_IGNORED), 32'd1);
+      wait_idle(4'(1 << gap));
+    end
+
+    // long requests while a long loop plays, three from one edge and one from the next
+    for (int source = 0; source < 4; source++) begin
+      apb_write(source_register(source, LOOP_REPEAT), 32'd100);
+      apb_write(source_register(source, TRIG_IGNORED), 32'd0);
+    end
+    arm_sources(4'hF);
+    frame_edges.delete();
+    first = main_cycle + 2;
+    fork
+      hold_at_edge(4'b0001, first, 300);
+      hold_at_edge(4'b0010, first, 301);
+      hold_at_edge(4'b0100, first, 302);
+      hold_at_edge(4'b1000, first + 1, 298);
+    join
+    apb_expect(TOP_SRC_STATUS, 32'hF);
+    expect_frames("long requests", main_cycle, 2, first + LATENCY, first + LATENCY + 1);
+    counts = '{99, 100, 100, 99};
+    expect_ignored(counts);
+    for (int source = 0; source < 4; source++)
+      apb_write(source_register(source, CTRL), 32'd2);
+    wait_idle(4'hF);
+  endtask
+
+  // A TRIG_SOFT write and a request held for some cycles from offset edges after the write's
+  // edge 0.
+  task automatic soft_and_hold(input logic [3:0] soft_sources, input logic [3:0] hold_sources, input int offset,
+                               input int length, output longint edge0);
+    bit error;
+    bit aborted;
+    int wait_cycles;
+    find_write_slot(offset < 0 ? 2 - offset : 0, edge0, wait_cycles);
+    fork
+      begin
+        repeat (wait_cycles)
+          @(posedge clk_apb);
+        soft_transfer(32'(soft_sources), error, aborted);
+      end
+      hold_at_edge(hold_sources, edge0 + offset, length);
+    join
+    if (error)
+      fail($sformatf("TRIG_SOFT write %h ended with PSLVERR", soft_sources));
+    check_idle_write(edge0);
+  endtask
+
+  task automatic test_soft_held();
+    longint edge0;
+
+    for (int source = 0; source < 4; source++)
+      load_short_packet(source, 32);
+    apb_write(TOP_OUT_CTRL, 32'h1);
+
+    // a write in the second to sixth cycle of a six-cycle request adds no trigger
+    for (int offset = 1; offset <= 5; offset++) begin
+      int source = offset % 4;
+      apb_write(source_register(source, TRIG_IGNORED), 32'd0);
+      arm_sources(4'(1 << source));
+      frame_edges.delete();
+      soft_and_hold(4'(1 << source), 4'(1 << source), -offset, 6, edge0);
+      expect_frames($sformatf("source %0d, TRIG_SOFT in cycle %0d of a six-cycle request", source, offset + 1),
+                    edge0 + LATENCY + 6, 1, edge0 - offset + LATENCY);
+      apb_expect(source_register(source, TRIG_IGNORED), 32'd1);
+      wait_idle(4'(1 << source));
+    end
+
+    // A write in the cycle after a request of one to six cycles makes it a cycle longer. It is
+    // a trigger only where that cycle starts a new reference cycle.
+    for (int length = 1; length <= 6; length++) begin
+      int source = length % 4;
+      apb_write(source_register(source, TRIG_IGNORED), 32'd0);
+      arm_sources(4'(1 << source));
+      frame_edges.delete();
+      soft_and_hold(4'(1 << source), 4'(1 << source), -length, length, edge0);
+      expect_frames($sformatf("source %0d, TRIG_SOFT after a request of %0d cycles", source, length),
+                    edge0 + LATENCY + 6, 1, edge0 - length + LATENCY);
+      apb_expect(source_register(source, TRIG_IGNORED), 32'(request_triggers(length + 1) - 1));
+      wait_idle(4'(1 << source));
+    end
+  endtask
+
+  // Writes ARM with edge A 3 to 5 ns after a rising clk_main edge, so that the source becomes
+  // READY at the same edge after A in every call, and holds the source's request from offset
+  // edges after A for some cycles.
+  task automatic arm_and_hold(input int source, input int offset, input int length, output longint edge_a,
+                              output longint ack_edge);
+    longint edge0;
+    int wait_cycles;
+    find_write_slot(0, edge0, wait_cycles, 3000, 5000);
+    edge_a = edge0 - SOFT_EDGE;
+    fork
+      begin
+        repeat (wait_cycles)
+          @(posedge clk_apb);
+        apb_write(source_register(source, CTRL), 32'd1);
+      end
+      begin
+        @(apb_setup_event);
+        @(posedge clk_apb);
+        if (main_cycle_at($realtime) != edge_a)
+          fail($sformatf("bench: ARM edge A at main cycle %0d, planned %0d", main_cycle_at($realtime), edge_a));
+      end
+      begin
+        @(apb_ready_event);
+        ack_edge = main_cycle + 1;
+      end
+      hold_at_edge(4'(1 << source), edge_a + offset, length);
+    join
+  endtask
+
+  // Returns the edge after A whose request started the packet, from the single frame seen by the
+  // time the request and its latency are over, or -1.
+  task automatic started_edge(input string text, input longint edge_a, input longint last, output longint taken);
+    taken = -1;
+    while (main_cycle < last + LATENCY + 4)
+      @(negedge clk_main);
+    if (frame_edges.size() != 1)
+      fail($sformatf("%s: %0d frames, expected one", text, frame_edges.size()));
+    else
+      taken = frame_edges[0] - LATENCY - edge_a;
+  endtask
+
+  task automatic test_arming_held();
+    longint edge_a;
+    longint ack_edge;
+    longint held_taken;
+    longint taken [3];
+    longint ready;
+    int first;
+
+    for (int source = 0; source < 4; source++)
+      load_short_packet(source, 32);
+    apb_write(TOP_OUT_CTRL, 32'h1);
+
+    // from the edge after A well into READY
+    frame_edges.delete();
+    arm_and_hold(0, 1, 30, edge_a, ack_edge);
+    started_edge("request held from the ARM write", edge_a, edge_a + 30, held_taken);
+    $display("request held from edge A + 1: started the source at A + %0d, %0d edges after PREADY", held_taken,
+             edge_a + held_taken - ack_edge);
+    if ((held_taken - 1) % 3 != 0)
+      fail($sformatf("request held from edge A + 1 started the source at A + %0d, not a whole reference cycle later",
+                     held_taken));
+    if (edge_a + held_taken - ack_edge > READY_BOUND + 2)
+      fail($sformatf("source 0 started %0d cycles after the ARM acknowledge", edge_a + held_taken - ack_edge));
+    apb_expect(source_register(0, TRIG_IGNORED), 32'(request_triggers(30) - 1));
+    wait_idle(4'b0001);
+
+    // From three edges in a row in ARMING, the requests start the source at three edges in a row,
+    // the first phase-0 edge in READY of each. The first of them is the first edge in READY.
+    for (int shift = 0; shift < 3; shift++) begin
+      int source = shift + 1;
+      first = int'(held_taken) - 8 + shift;
+      frame_edges.delete();
+      arm_and_hold(source, first, int'(held_taken) + 3 - first, edge_a, ack_edge);
+      started_edge($sformatf("request from edge A + %0d", first), edge_a, edge_a + held_taken + 2, taken[shift]);
+      $display("request from edge A + %0d to A + %0d: started the source at A + %0d", first, held_taken + 2,
+               taken[shift]);
+      if ((taken[shift] - first) % 3 != 0)
+        fail($sformatf("request from edge A + %0d started the source at A + %0d, not a whole reference cycle later",
+                       first, taken[shift]));
+      apb_expect(source_register(source, TRIG_IGNORED), 32'(request_triggers(int'(held_taken) + 3 - first) - 1));
+      wait_idle(4'(1 << source));
+    end
+    ready = taken[0] < taken[1] ? taken[0] : taken[1];
+    ready = taken[2] < ready ? taken[2] : ready;
+    if (taken[0] + taken[1] + taken[2] != 3 * ready + 3 || taken[0] == taken[1] || taken[1] == taken[2]
+        || taken[0] == taken[2])
+      fail($sformatf("requests from three edges in a row started the source at A + %0d, %0d and %0d", taken[0],
+                     taken[1], taken[2]));
+    if (ready < held_taken - 2 || ready > held_taken)
+      fail($sformatf("first edge in READY A + %0d, but the request from A + 1 started at A + %0d", ready, held_taken));
+
+    // one-cycle requests at the edge before and at that first edge
+    apb_write(source_register(0, TRIG_IGNORED), 32'd0);
+    frame_edges.delete();
+    arm_and_hold(0, int'(ready) - 1, 1, edge_a, ack_edge);
+    while (main_cycle < edge_a + ready + LATENCY + 4)
+      @(negedge clk_main);
+    if (frame_edges.size() != 0)
+      fail($sformatf("request at A + %0d, before READY, played", ready - 1));
+    apb_expect(source_register(0, TRIG_IGNORED), 32'd1);
+    apb_expect(source_register(0, STATUS), 32'(8 + STATE_READY));
+    apb_write(source_register(0, CTRL), 32'd2);
+    frame_edges.delete();
+    arm_and_hold(0, int'(ready), 1, edge_a, ack_edge);
+    started_edge("request at the first edge in READY", edge_a, edge_a + ready, taken[0]);
+    if (taken[0] != ready)
+      fail($sformatf("request at A + %0d started the source at A + %0d", ready, taken[0]));
+    apb_expect(source_register(0, TRIG_IGNORED), 32'd1);
+    wait_idle(4'b0001);
+    $display("first edge in READY: A + %0d", ready);
+  endtask
+
+  // Requests held across the end of a main reset, from before it asserts. Sources 0 and 1 get
+  // one-cycle requests on alternate edges after the release, whose counts give the first edge
+  // that the design takes, and sources 2 and 3 hold theirs to 20 + trial and 21 + trial edges
+  // after the release. Every source is IDLE after the reset, so every trigger is counted.
+  localparam int PROBES = 12;
+
+  task automatic test_reset_held();
+    logic [31:0] status;
+    logic [31:0] seen [4];
+    logic [31:0] counts [4];
+    longint base;
+    int taken;
+
+    for (int trial = 0; trial < 3; trial++) begin
+      @(negedge clk_main);
+      trig_start = 4'b1100;
+      repeat (4 + trial)
+        @(negedge clk_main);
+      #1.3;
+      rst_main_n = 1'b0;
+      #120.0;
+      @(posedge clk_apb);
+      #3;
+      rst_main_n = 1'b1;
+
+      @(negedge clk_main);
+      base = main_cycle;
+      for (int step = 1; step <= 24 + trial; step++) begin
+        trig_start[0] = step <= PROBES && step % 2 == 1;
+        trig_start[1] = step <= PROBES && step % 2 == 0;
+        trig_start[2] = step <= 20 + trial;
+        trig_start[3] = step <= 21 + trial;
+        @(negedge clk_main);
+      end
+      trig_start = '0;
+
+      for (int poll = 0; poll < 8; poll++) begin
+        apb_read(TOP_BRIDGE_STATUS, status);
+        if (status == 32'd0)
+          break;
+      end
+      for (int source = 0; source < 4; source++)
+        apb_read(source_register(source, TRIG_IGNORED), seen[source]);
+
+      taken = PROBES + 1 - int'(seen[0] + seen[1]);
+      counts[0] = 32'((PROBES + 1) / 2 - taken / 2);
+      counts[1] = 32'(PROBES / 2 - (taken - 1) / 2);
+      counts[2] = 32'(request_triggers(20 + trial - taken + 1));
+      counts[3] = 32'(request_triggers(21 + trial - taken + 1));
+      $display("main reset %0d: first edge taken %0d after the release, TRIG_IGNORED %0d %0d %0d %0d", trial, taken,
+               seen[0], seen[1], seen[2], seen[3]);
+      if (taken < 2 || taken > PROBES)
+        fail($sformatf("main reset %0d: first request taken %0d edges after the release", trial, taken));
+      else if (seen[0] != counts[0] || seen[1] != counts[1] || seen[2] != counts[2] || seen[3] != counts[3])
+        fail($sformatf("main reset %0d: TRIG_IGNORED %0d %0d %0d %0d, expected %0d %0d %0d %0d from edge %0d",
+                       trial, seen[0], seen[1], seen[2], seen[3], counts[0], counts[1], counts[2], counts[3], taken));
+    end
+  endtask
+
   // MAIN SEQUENCE
   int watchdog_us;
 
@@ -2255,6 +2575,10 @@ module tb;
       "soft_merge": test_soft_merge();
       "soft_states": test_soft_states();
       "soft_reset": test_soft_reset();
+      "held_request": test_held_request();
+      "soft_held": test_soft_held();
+      "arming_held": test_arming_held();
+      "reset_held": test_reset_held();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
