--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -89,6 +89,7 @@
   localparam logic [15:0] TOP_OUT_CTRL = 16'hC010;
   localparam logic [15:0] TOP_NOISE_SEED = 16'hC014;
   localparam logic [15:0] TOP_SRC_STATUS = 16'hC018;
+  localparam logic [15:0] TOP_TRIG_SOFT = 16'hC01C;
   localparam logic [31:0] ID_VALUE = 32'h4B540001;
 
   localparam logic [7:0] CTRL = 8'h00;
@@ -218,7 +219,7 @@
   // registers in the first access cycle.
   function automatic bit answered_locally(input bit write, input logic [15:0] address);
     logic [15:0] word = {address[15:2], 2'b00};
-    return (word >= 16'h8400 && word < 16'hC010) || word == 16'hC01C || word >= 16'hC020
+    return (word >= 16'h8400 && word < 16'hC010) || word >= 16'hC020
            || (write && word == TOP_SRC_STATUS);
   endfunction
 
@@ -1127,7 +1128,7 @@
 
   task automatic test_regmap();
     logic [31:0] value;
-    logic [15:0] unmapped [$] = '{16'h8400, 16'h8800, 16'h9000, 16'hA000, 16'hBFFC, 16'hC00C, 16'hC01C,
+    logic [15:0] unmapped [$] = '{16'h8400, 16'h8800, 16'h9000, 16'hA000, 16'hBFFC, 16'hC00C,
                                    16'hC020, 16'hC100, 16'hE000, 16'hFFFC};
 
     // top registers
@@ -1148,6 +1149,9 @@
     write_check(TOP_OUT_CTRL, 32'hFFFFFFFE, 32'h000000F0);
     write_check(TOP_OUT_CTRL, 32'h00000050, 32'h00000050);
     write_check(TOP_OUT_CTRL, 32'h0, 32'h0);
+    apb_expect(TOP_TRIG_SOFT, 32'd0);
+    apb_write(TOP_TRIG_SOFT, 32'hFFFF_FFF0);
+    apb_expect(TOP_TRIG_SOFT, 32'd0);
 
     // unmapped addresses
     foreach (unmapped[index]) begin
@@ -1576,17 +1580,697 @@
     check_final_status();
   endtask
 
+  // SOFTWARE TRIGGER
+  // A TRIG_SOFT write from an idle bridge loads the trigger input register at the third clk_main
+  // edge after edge A, the clk_apb edge that ends the write's setup cycle, so its frame follows
+  // the 14th. A clk_main edge at the same instant as A does not count.
+  localparam int SOFT_EDGE = 3;
+  localparam int IDLE_AFTER_APB_RESET = 6;
+
+  longint  main_edge_count = 0;  // main_cycle after the last rising clk_main edge
+  longint  main_edge_ps = 0;
+  longint  frame_edges [$];
+  longint  write_edge_a;         // main_cycle after the clk_main edges up to edge A
+  longint  write_phase_ps;       // from the last rising clk_main edge to edge A
+  realtime write_edge_a_time;
+  longint  write_end;            // main_cycle when the write ended
+  realtime ready_time;
+  int      write_cycles;         // clk_apb cycles from edge A to the edge that ends the write
+  int      shortest_write = 99;
+  int      longest_write = 0;
+  longint  sixth_edge_cycle;     // main_cycle at the sixth clk_apb edge after the APB reset
+  event    write_edge_a_event;
+
+  always @(posedge clk_main) begin
+    main_edge_count++;
+    main_edge_ps = picoseconds($realtime);
+  end
+
+  always @(negedge clk_main)
+    if (dac_frame === 1'b1)
+      frame_edges.push_back(main_cycle);
+
+  always @(apb_ready_event)
+    ready_time = $realtime;
+
+  function automatic longint picoseconds(input realtime t);
+    return longint'(t * 1000.0);
+  endfunction
+
+  // Integer picoseconds, so that a clk_main edge at the same instant as edge A is counted the same
+  // way whether or not its process has run yet.
+  function automatic longint main_cycle_at(input realtime t);
+    return main_edge_count + (picoseconds(t) - main_edge_ps) / picoseconds(main_period);
+  endfunction
+
+  function automatic longint main_phase_ps(input realtime t);
+    return (picoseconds(t) - main_edge_ps) % picoseconds(main_period);
+  endfunction
+
+  // At a rising APB edge, finds the first write that can start after wait_cycles more rising
+  // edges with edge 0 at least ahead edges from now and edge A low_ps to high_ps after a rising
+  // clk_main edge.
+  task automatic find_write_slot(input int ahead, output longint edge0, output int wait_cycles,
+                                 input longint low_ps = 0, input longint high_ps = 100000);
+    realtime edge_a;
+    longint phase;
+    @(posedge clk_apb);
+    for (wait_cycles = 0; wait_cycles < 250; wait_cycles++) begin
+      edge_a = $realtime + (wait_cycles + 1) * apb_period;
+      edge0 = main_cycle_at(edge_a) + SOFT_EDGE;
+      phase = main_phase_ps(edge_a);
+      if (edge0 >= main_cycle_at($realtime) + ahead && phase >= low_ps && phase < high_ps)
+        return;
+    end
+    fail($sformatf("bench: no write slot from %0d to %0d ps after a clk_main edge", low_ps, high_ps));
+  endtask
+
+  // One TRIG_SOFT write from the next falling APB edge, recording its edge A and its end.
+  task automatic soft_transfer(input logic [31:0] data, output bit error, output bit aborted);
+    logic [31:0] rdata;
+    fork
+      apb_transfer(1'b1, TOP_TRIG_SOFT, data, rdata, error, aborted);
+      begin
+        @(apb_setup_event);
+        @(posedge clk_apb);
+        write_edge_a = main_cycle_at($realtime);
+        write_phase_ps = main_phase_ps($realtime);
+        write_edge_a_time = $realtime;
+        ->write_edge_a_event;
+      end
+    join
+    write_end = main_cycle;
+    write_cycles = aborted ? -1 : int'((ready_time + apb_period / 4.0 - write_edge_a_time) / apb_period);
+  endtask
+
+  // A write from an idle bridge ends 4 or 5 clk_apb cycles after edge A.
+  task automatic check_idle_write(input longint planned);
+    if (write_edge_a + SOFT_EDGE != planned)
+      fail($sformatf("bench: edge A at main cycle %0d, planned %0d", write_edge_a, planned - SOFT_EDGE));
+    if (write_cycles < 4 || write_cycles > 5)
+      fail($sformatf("TRIG_SOFT write ended %0d clk_apb cycles after edge A, expected 4 or 5", write_cycles));
+    if (write_cycles < shortest_write)
+      shortest_write = write_cycles;
+    if (write_cycles > longest_write)
+      longest_write = write_cycles;
+  endtask
+
+  task automatic soft_write(input logic [31:0] data, output longint edge0, input bit expect_error = 1'b0,
+                            input longint low_ps = 0, input longint high_ps = 100000);
+    bit error;
+    bit aborted;
+    int wait_cycles;
+    find_write_slot(0, edge0, wait_cycles, low_ps, high_ps);
+    repeat (wait_cycles)
+      @(posedge clk_apb);
+    soft_transfer(data, error, aborted);
+    if (error != expect_error)
+      fail($sformatf("TRIG_SOFT write %h: PSLVERR %b, expected %b", data, error, expect_error));
+    check_idle_write(edge0);
+  endtask
+
+  // Records main_cycle at the sixth rising APB edge after the APB reset, from which the bridge is
+  // idle again.
+  task automatic mark_sixth_edge();
+    repeat (IDLE_AFTER_APB_RESET)
+      @(posedge clk_apb);
+    sixth_edge_cycle = main_cycle_at($realtime);
+  endtask
+
+  // Drives trig_start for one cycle so that the clk_main edge that makes main_cycle equal to target
+  // samples it.
+  task automatic pulse_at_edge(input logic [3:0] sources, input longint target);
+    do
+      @(negedge clk_main);
+    while (main_cycle < target - 1);
+    if (main_cycle != target - 1)
+      fail($sformatf("bench: trig_start pulse for edge %0d driven too late", target));
+    trig_start = sources;
+    @(negedge clk_main);
+    trig_start = '0;
+  endtask
+
+  // A TRIG_SOFT write and a trig_start pulse offset edges after the write's edge 0.
+  task automatic soft_and_pulse(input logic [3:0] soft_sources, input logic [3:0] pulse_sources, input int offset,
+                                output longint edge0);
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
+      pulse_at_edge(pulse_sources, edge0 + offset);
+    join
+    if (error)
+      fail($sformatf("TRIG_SOFT write %h ended with PSLVERR", soft_sources));
+    check_idle_write(edge0);
+  endtask
+
+  // Waits until main_cycle reaches last, then compares the frames seen since the queue was emptied.
+  task automatic expect_frames(input string text, input longint last, input int count, input longint first = 0,
+                               input longint second = 0);
+    string seen = "";
+    while (main_cycle < last)
+      @(negedge clk_main);
+    foreach (frame_edges[index])
+      seen = {seen, $sformatf(" %0d", frame_edges[index])};
+    if (frame_edges.size() != count || (count > 0 && frame_edges[0] != first)
+        || (count > 1 && frame_edges[1] != second))
+      fail($sformatf("%s: frames at main cycles%s, expected %0d from %0d and %0d", text, seen, count, first, second));
+  endtask
+
+  task automatic expect_ignored(input logic [31:0] counts [4]);
+    for (int source = 0; source < 4; source++)
+      apb_expect(source_register(source, TRIG_IGNORED), counts[source]);
+  endtask
+
+  task automatic clear_ignored();
+    for (int source = 0; source < 4; source++)
+      apb_write(source_register(source, TRIG_IGNORED), 32'd0);
+  endtask
+
+  task automatic arm_sources(input logic [3:0] sources);
+    for (int source = 0; source < 4; source++)
+      if (sources[source])
+        apb_write(source_register(source, CTRL), 32'd1);
+    for (int source = 0; source < 4; source++)
+      if (sources[source])
+        wait_ready(source);
+  endtask
+
+  task automatic wait_idle(input logic [3:0] sources);
+    for (int source = 0; source < 4; source++)
+      if (sources[source])
+        wait_state(source, STATE_IDLE);
+  endtask
+
+  // Measures the frame of a TRIG_SOFT write from its edge A, then compares the packet with the
+  // bench's source model.
+  task automatic soft_model_packet(input logic [31:0] data, input string text, inout int largest);
+    longint edge0;
+    int edges = -1;
+    fork
+      soft_write(data, edge0);
+      begin
+        @(write_edge_a_event);
+        for (int cycle = 0; cycle < SOFT_EDGE + LATENCY + 20; cycle++) begin
+          @(negedge clk_main);
+          if (dac_frame === 1'b1) begin
+            edges = int'(main_cycle - write_edge_a);
+            break;
+          end
+        end
+        if (edges == SOFT_EDGE + LATENCY)
+          for (int cycle = 0; cycle < model_cycles + 4; cycle++) begin
+            logic [144:0] want = cycle < model_cycles ? model_output[cycle] : '0;
+            if ({dac_frame, dac_data} !== want) begin
+              fail($sformatf("%s, cycle %0d of the packet\n  got     %s\n  expected%s", text, cycle,
+                             lane_text(dac_data), lane_text(want[143:0])));
+              break;
+            end
+            @(negedge clk_main);
+          end
+      end
+    join
+    $display("%s: TRIG_SOFT %h, edge A at main cycle %0d, %0d ps after a clk_main edge, frame %0d clk_main edges after A",
+             text, data, write_edge_a, write_phase_ps, edges);
+    if (edges != SOFT_EDGE + LATENCY)
+      fail($sformatf("%s: frame %0d clk_main edges after edge A, expected %0d", text, edges, SOFT_EDGE + LATENCY));
+    if (edges < 0 || edges > largest)
+      largest = edges < 0 ? 99 : edges;
+  endtask
+
+  // Each source alone from a random packet, twice, the second time with bits 31:4 set at random,
+  // then all four at once, the reference model's echo_sat scenario from one write, and reads of
+  // TRIG_SOFT while every source plays.
+  task automatic test_soft_trigger();
+    logic [31:0] value;
+    logic [31:0] none [4] = '{0, 0, 0, 0};
+    longint edge0;
+    int largest = 0;
+    string phases = "";
+
+    build_pulse_table();
+    apb_write(TOP_OUT_CTRL, 32'h1);
+
+    for (int round = 0; round < 2; round++)
+      for (int source = 0; source < 4; source++) begin
+        random_packet();
+        load_packet(source);
+        model_packet();
+        arm_sources(4'(1 << source));
+        soft_model_packet(32'(1 << source) | (round == 1 ? $urandom & 32'hFFFF_FFF0 : 32'd0),
+                          $sformatf("source %0d", source), largest);
+        wait_idle(4'(1 << source));
+        expect_ignored(none);
+      end
+
+    // edge A in each sixteenth of the clk_main period, at a rising edge, and 40 ps after and before one
+    load_short_packet(0, 32);
+    for (int slice = 0; slice < 19; slice++) begin
+      longint period = picoseconds(main_period);
+      longint low = slice < 16 ? slice * period / 16 : (slice == 16 ? 0 : (slice == 17 ? 1 : period - 50));
+      longint high = slice < 16 ? (slice + 1) * period / 16 : (slice == 16 ? 1 : (slice == 17 ? 50 : period));
+      arm_sources(4'b0001);
+      frame_edges.delete();
+      soft_write(32'h1, edge0, 1'b0, low, high);
+      expect_frames($sformatf("edge A %0d ps after a clk_main edge", write_phase_ps), edge0 + LATENCY + 4, 1,
+                    edge0 + LATENCY);
+      phases = {phases, $sformatf(" %0d", write_phase_ps)};
+      wait_idle(4'b0001);
+    end
+    $display("frame 14 clk_main edges after A, with A at these ps after a rising clk_main edge:%s", phases);
+
+    // bits 31:4 alone trigger nothing, and the idle sources would count a trigger
+    frame_edges.delete();
+    soft_write(32'hFFFF_FFF0, edge0);
+    soft_write(32'h0, edge0);
+    expect_frames("TRIG_SOFT without source bits", edge0 + LATENCY + 4, 0);
+    expect_ignored(none);
+
+    // one write, four sources: one frame, and the sum of four aligned copies
+    random_packet();
+    for (int source = 0; source < 4; source++)
+      load_packet(source);
+    model_packet(4);
+    arm_sources(4'hF);
+    soft_model_packet(32'hF, "all four sources", largest);
+    wait_idle(4'hF);
+    expect_ignored(none);
+    $display("FIGURE soft_start_edges %0d", largest);
+    $display("TRIG_SOFT writes ended %0d to %0d clk_apb cycles after edge A", shortest_write, longest_write);
+
+    soft_scenario("echo_sat");
+    expect_ignored(none);
+
+    // reads while every source plays a long loop
+    for (int source = 0; source < 4; source++) begin
+      load_short_packet(source, 32);
+      apb_write(source_register(source, LOOP_REPEAT), 32'd100);
+    end
+    arm_sources(4'hF);
+    frame_edges.delete();
+    pulse_trigger(4'hF, edge0);
+    apb_expect(TOP_TRIG_SOFT, 32'd0);
+    apb_expect(TOP_SRC_STATUS, 32'hF);
+    apb_expect(16'hC01F, 32'd0);
+    for (int source = 0; source < 4; source++) begin
+      read_status(source, value);
+      if (value[2:0] != 3'(STATE_PLAYING))
+        fail($sformatf("source %0d STATUS %h while TRIG_SOFT is read, expected PLAYING", source, value));
+    end
+    expect_ignored(none);
+    expect_frames("TRIG_SOFT reads during playback", main_cycle, 1, edge0 + LATENCY);
+    for (int source = 0; source < 4; source++)
+      apb_write(source_register(source, CTRL), 32'd2);
+    wait_idle(4'hF);
+  endtask
+
+  // The scenario's trigger cycles are those of one write to every triggered source. The write
+  // lands where it lands, so the output is compared from the frame on, with noise off.
+  task automatic soft_scenario(input string name);
+    logic [3:0] sources = '0;
+    int frame_cycle = -1;
+    int edges = -1;
+    longint edge0;
+
+    load_scenario(name);
+    if (scenario_out_ctrl[7:4] != 4'd0)
+      fail($sformatf("%s has noise, which the shifted replay cannot compare", name));
+    for (int source = 0; source < 4; source++)
+      if (trigger_cycle[source] != '1) begin
+        sources[source] = 1'b1;
+        if (trigger_cycle[source] != trigger_cycle[0])
+          fail($sformatf("%s triggers its sources in different cycles", name));
+      end
+    apply_scenario();
+    apb_write(TOP_OUT_CTRL, scenario_out_ctrl);
+    frame_cycle = int'(trigger_cycle[0]) + LATENCY;
+    fork
+      soft_write(32'(sources), edge0);
+      begin
+        @(write_edge_a_event);
+        for (int cycle = 0; cycle < SOFT_EDGE + LATENCY + 20; cycle++) begin
+          @(negedge clk_main);
+          if (dac_frame === 1'b1) begin
+            edges = int'(main_cycle - write_edge_a);
+            break;
+          end
+          if (dac_valid !== 1'b1 || dac_data != '0)
+            fail($sformatf("%s: valid %b data %h before the frame", name, dac_valid, dac_data));
+        end
+        if (edges == SOFT_EDGE + LATENCY)
+          for (int cycle = frame_cycle; cycle < expected_cycles; cycle++) begin
+            if (dac_valid !== 1'b1 || {dac_frame, dac_data} !== expected[cycle][144:0]) begin
+              fail($sformatf("%s from TRIG_SOFT, output cycle %0d: valid %b frame %b\n  got     %s\n  expected%s", name,
+                             cycle, dac_valid, dac_frame, lane_text(dac_data), lane_text(expected[cycle][143:0])));
+              break;
+            end
+            @(negedge clk_main);
+          end
+      end
+    join
+    $display("%s from TRIG_SOFT %h: frame %0d clk_main edges after A, %0d cycles compared with the model",
+             name, sources, edges, expected_cycles - frame_cycle);
+    if (edges != SOFT_EDGE + LATENCY)
+      fail($sformatf("%s: frame %0d clk_main edges after edge A, expected %0d", name, edges, SOFT_EDGE + LATENCY));
+    wait_idle(sources);
+  endtask
+
+  // A write and a trig_start pulse to one source in the write's cycle, one before and one after,
+  // on every source. Only the write's own cycle merges them into one trigger, so a soft trigger
+  // that is late or early by a cycle shows in TRIG_IGNORED.
+  task automatic test_soft_merge();
+    logic [31:0] counts [4] = '{0, 0, 0, 0};
+    longint edge0;
+
+    for (int source = 0; source < 4; source++)
+      load_short_packet(source, 32);
+    apb_write(TOP_OUT_CTRL, 32'h1);
+
+    for (int source = 0; source < 4; source++)
+      for (int offset = -1; offset <= 1; offset++) begin
+        apb_write(source_register(source, TRIG_IGNORED), 32'd0);
+        arm_sources(4'(1 << source));
+        frame_edges.delete();
+        soft_and_pulse(4'(1 << source), 4'(1 << source), offset, edge0);
+        expect_frames($sformatf("source %0d, pulse %0d cycles after the write's", source, offset),
+                      edge0 + LATENCY + 6, 1, edge0 + (offset < 0 ? offset : 0) + LATENCY);
+        counts[source] = offset == 0 ? 32'd0 : 32'd1;
+        expect_ignored(counts);
+        $display("source %0d: write edge 0 at main cycle %0d, pulse at %0d, frame at %0d, TRIG_IGNORED %0d", source,
+                 edge0, edge0 + offset, frame_edges.size() > 0 ? frame_edges[0] : -1, counts[source]);
+        wait_idle(4'(1 << source));
+      end
+
+    // two sources, one from each path, in one cycle and in adjacent cycles
+    clear_ignored();
+    counts = '{0, 0, 0, 0};
+    for (int offset = 0; offset <= 1; offset++) begin
+      arm_sources(4'b0011);
+      frame_edges.delete();
+      soft_and_pulse(4'b0001, 4'b0010, offset, edge0);
+      expect_frames($sformatf("source 0 by the write, source 1 by a pulse %0d cycles later", offset),
+                    edge0 + LATENCY + 6, offset + 1, edge0 + LATENCY, edge0 + LATENCY + 1);
+      expect_ignored(counts);
+      wait_idle(4'b0011);
+    end
+    arm_sources(4'b1100);
+    frame_edges.delete();
+    soft_and_pulse(4'b1100, 4'b0100, -1, edge0);
+    expect_frames("sources 2 and 3 by the write, source 2 by a pulse one cycle earlier", edge0 + LATENCY + 6, 2,
+                  edge0 + LATENCY - 1, edge0 + LATENCY);
+    counts[2] = 32'd1;
+    expect_ignored(counts);
+    wait_idle(4'b1100);
+  endtask
+
+  // TRIG_SOFT to sources that are IDLE, PLAYING and DRAINING, each counted once and starting
+  // nothing, and right after an ARM, which it must start.
+  task automatic test_soft_states();
+    logic [31:0] counts [4] = '{0, 0, 0, 0};
+    longint edge0;
+    longint arm_end;
+    int sweep;
+
+    for (int source = 0; source < 4; source++)
+      load_short_packet(source, 32);
+    apb_write(TOP_OUT_CTRL, 32'h1);
+
+    // IDLE
+    frame_edges.delete();
+    soft_write(32'hF, edge0);
+    soft_write(32'h5, edge0);
+    expect_frames("TRIG_SOFT to idle sources", edge0 + LATENCY + 4, 0);
+    counts = '{2, 1, 2, 1};
+    expect_ignored(counts);
+
+    // TRIG_SOFT as the next access after an ARM finds the source READY
+    clear_ignored();
+    counts = '{0, 0, 0, 0};
+    for (int source = 0; source < 4; source++) begin
+      frame_edges.delete();
+      apb_write(source_register(source, CTRL), 32'd1);
+      arm_end = main_cycle;
+      soft_write(32'(1 << source), edge0);
+      expect_frames($sformatf("source %0d, TRIG_SOFT right after ARM", source), edge0 + LATENCY + 4, 1,
+                    edge0 + LATENCY);
+      $display("source %0d: TRIG_SOFT edge 0 %0d clk_main edges after the ARM write ended", source, edge0 - arm_end);
+      expect_ignored(counts);
+      wait_idle(4'(1 << source));
+    end
+
+    // PLAYING, DRAINING and IDLE: the write lands from the first cycle after a pulse that starts
+    // the packet to some cycles after the source is IDLE again. Only the source under test is read
+    // in each step, and the others' counts are read at the end.
+    config_length = 32;
+    config_loop_start = 0;
+    config_loop_length = 32;
+    config_loop_repeat = 0;
+    config_offset = 0;
+    config_delay = '{0, 0};
+    config_gain_i = '{0, 0};
+    config_gain_q = '{0, 0};
+    foreach (config_words[word])
+      config_words[word] = 32'h5555_5555;
+    build_pulse_table();
+    model_packet();
+    sweep = model_cycles + 12;
+    $display("packet of %0d output cycles, TRIG_SOFT 1 to %0d cycles after the pulse", model_cycles, sweep);
+    for (int delay = 1; delay <= sweep; delay++) begin
+      int source = delay % 4;
+      arm_sources(4'(1 << source));
+      frame_edges.delete();
+      soft_and_pulse(4'(1 << source), 4'(1 << source), -delay, edge0);
+      expect_frames($sformatf("source %0d, TRIG_SOFT %0d cycles after the pulse", source, delay),
+                    edge0 + LATENCY + 6, 1, edge0 - delay + LATENCY);
+      counts[source]++;
+      apb_expect(source_register(source, TRIG_IGNORED), counts[source]);
+      wait_idle(4'(1 << source));
+    end
+    expect_ignored(counts);
+  endtask
+
+  // A TRIG_SOFT write hit by each reset alone, and a write in the first cycles after each reset
+  // ends. A write lands at most once, and one that the bridge refuses triggers nothing.
+  task automatic test_soft_reset();
+    logic [31:0] counts [4] = '{0, 0, 0, 0};
+    logic [31:0] value;
+    longint edge0;
+    longint first_edge_a;
+    longint expected;
+    bit error;
+    bit aborted;
+    bit first_error;
+    bit first_aborted;
+    bit landed;
+    int wait_cycles;
+
+    for (int source = 0; source < 4; source++)
+      load_short_packet(source, 32);
+    apb_write(TOP_OUT_CTRL, 32'h1);
+
+    // capture reset during a write, then a write in the first cycle after another
+    arm_sources(4'b0011);
+    frame_edges.delete();
+    fork
+      soft_write(32'h1, edge0);
+      begin
+        @(write_edge_a_event);
+        pulse_reset(1'b1, 1'b1);
+      end
+    join
+    expect_frames("TRIG_SOFT during a capture reset", edge0 + LATENCY + 4, 1, edge0 + LATENCY);
+    frame_edges.delete();
+    pulse_reset(1'b1, 1'b1);
+    soft_transfer(32'h2, error, aborted);
+    if (error)
+      fail("TRIG_SOFT write in the first cycle after the capture reset ended with PSLVERR");
+    check_idle_write(write_edge_a + SOFT_EDGE);
+    expect_frames("TRIG_SOFT in the first cycle after the capture reset", write_edge_a + SOFT_EDGE + LATENCY + 4, 1,
+                  write_edge_a + SOFT_EDGE + LATENCY);
+    expect_ignored(counts);
+    wait_idle(4'b0011);
+
+    // APB reset alone, then a write with edge A at each of the first seven rising APB edges after
+    // the release. Up to the sixth the bridge is not idle, and the write is served from there.
+    for (int cycle = 1; cycle <= 7; cycle++) begin
+      arm_sources(4'b0010);
+      frame_edges.delete();
+      pulse_reset(1'b0, 1'b1);
+      fork
+        mark_sixth_edge();
+      join_none
+      repeat (cycle - 1)
+        @(posedge clk_apb);
+      apb_check_duration = 1'b0;
+      soft_transfer(32'h2, error, aborted);
+      apb_check_duration = 1'b1;
+      if (error)
+        fail($sformatf("TRIG_SOFT write set up in cycle %0d after the APB reset ended with PSLVERR", cycle));
+      expected = (write_edge_a > sixth_edge_cycle ? write_edge_a : sixth_edge_cycle) + SOFT_EDGE + LATENCY;
+      expect_frames($sformatf("TRIG_SOFT with edge A at rising APB edge %0d after the APB reset", cycle),
+                    expected + 4, 1, expected);
+      if (cycle >= IDLE_AFTER_APB_RESET)
+        check_idle_write(write_edge_a + SOFT_EDGE);
+      $display("edge A at rising APB edge %0d after the APB reset: frame %0d clk_main edges after A, %0d later than from an idle bridge",
+               cycle, expected - write_edge_a, expected - write_edge_a - SOFT_EDGE - LATENCY);
+      expect_ignored(counts);
+      wait_idle(4'b0010);
+    end
+
+    // APB reset at each cycle of a write to source 0, from its setup cycle on, then a write to
+    // source 1 in the first cycle after the release. The first write triggers once at its own
+    // edge or leaves its source READY.
+    for (int position = -1; position <= 9; position++) begin
+      arm_sources(4'b0011);
+      frame_edges.delete();
+      apb_abort_on_reset = 1'b1;
+      find_write_slot(0, edge0, wait_cycles);
+      repeat (wait_cycles)
+        @(posedge clk_apb);
+      fork
+        soft_transfer(32'h1, first_error, first_aborted);
+        begin
+          @(apb_setup_event);
+          repeat (position + 1)
+            @(posedge clk_apb);
+          pulse_reset(1'b0, position % 2 != 0);
+        end
+      join
+      apb_abort_on_reset = 1'b0;
+      first_edge_a = write_edge_a;
+      fork
+        mark_sixth_edge();
+      join_none
+      apb_check_duration = 1'b0;
+      soft_transfer(32'h2, error, aborted);
+      apb_check_duration = 1'b1;
+      if (error)
+        fail($sformatf("reset at %0d: TRIG_SOFT write in the first cycle after the APB reset ended with PSLVERR",
+                       position));
+      expected = (write_edge_a > sixth_edge_cycle ? write_edge_a : sixth_edge_cycle) + SOFT_EDGE + LATENCY;
+      while (main_cycle < expected + 4)
+        @(negedge clk_main);
+
+      landed = frame_edges.size() > 0 && frame_edges[0] == first_edge_a + SOFT_EDGE + LATENCY;
+      if (landed)
+        void'(frame_edges.pop_front());
+      if (!first_aborted && (first_error || !landed))
+        fail($sformatf("reset at %0d: write that ended before the APB reset: PSLVERR %b, landed %b", position,
+                       first_error, landed));
+      if (frame_edges.size() != 1 || frame_edges[0] != expected)
+        fail($sformatf("reset at %0d: %0d frames besides the first write's, the first at %0d, expected one at %0d",
+                       position, frame_edges.size(), frame_edges.size() > 0 ? frame_edges[0] : -1, expected));
+      expect_ignored(counts);
+      read_status(0, value);
+      if (!landed && value[2:0] != 3'(STATE_READY))
+        fail($sformatf("reset at %0d: source 0 not triggered by its write, yet STATUS %h", position, value));
+      $display("APB reset %0d cycles after edge A: first write %s, %s; second write frame %0d clk_main edges after its A",
+               position, first_aborted ? "cut off" : "completed", landed ? "triggered once" : "triggered nothing",
+               expected - write_edge_a);
+      for (int source = 0; source < 2; source++)
+        apb_write(source_register(source, CTRL), 32'd2);
+      wait_idle(4'b0011);
+    end
+
+    // main reset at each cycle of a write to idle sources. Such a write may land before the reset
+    // or not at all, and the reset clears TRIG_IGNORED, so a later count means a late landing.
+    for (int delay = 1; delay <= 8; delay++) begin
+      main_reset_in_flight(1'b1, TOP_TRIG_SOFT, delay);
+      apb_write(TOP_TRIG_SOFT, 32'hF, 1'b1);
+      apb_read(TOP_TRIG_SOFT, value, 1'b1);
+      repeat (4)
+        @(negedge clk_apb);
+      soft_after_main_reset();
+      counts = '{1, 1, 0, 0};
+      expect_ignored(counts);
+    end
+    stream_stop = 1'b0;
+  endtask
+
+  // Releases the main reset and writes TRIG_SOFT to sources 0 and 1 from the first APB cycle on,
+  // until the write is accepted. Refused writes must trigger nothing.
+  task automatic soft_after_main_reset();
+    bit error;
+    bit aborted;
+    int tries = 0;
+    realtime released;
+
+    @(posedge clk_apb);
+    #3;
+    rst_main_n = 1'b1;
+    released = $realtime;
+    apb_check_duration = 1'b0;
+    forever begin
+      realtime started = $realtime;
+      soft_transfer(32'h3, error, aborted);
+      tries++;
+      if (!error)
+        break;
+      if (started > released + 4.0 * apb_period) begin
+        fail($sformatf("TRIG_SOFT write started %0.1f ns after the main reset ended got PSLVERR", started - released));
+        break;
+      end
+    end
+    apb_check_duration = 1'b1;
+    $display("TRIG_SOFT after the main reset: accepted at try %0d", tries);
+    apb_expect(TOP_BRIDGE_STATUS, 32'h0);
+    repeat (20)
+      @(negedge clk_main);
+  endtask
+
   // MAIN SEQUENCE
   int watchdog_us;
 
+  // A run may name a second test after a '+', which runs after the first from a new reset, so that
+  // the ECO's tests join existing runs and the bench keeps its twelve runs.
+  string first_name;
+  string second_name = "";
+
+  function automatic int test_budget_us(string name);
+    case (name)
+      "loops": return 600;
+      "drift", "latency": return 400;
+      default: return 200;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "latency": test_latency();
+      "loops", "drift", "echo_sat", "noise": test_data(name);
+      "reset_main": test_reset_main();
+      "reset_apb": test_reset_apb();
+      "reset_cap": test_reset_cap();
+      "regmap": test_regmap();
+      "arm_trigger": test_arm_trigger();
+      "bridge_r6": test_bridge_r6();
+      "soft_trigger": test_soft_trigger();
+      "soft_merge": test_soft_merge();
+      "soft_states": test_soft_states();
+      "soft_reset": test_soft_reset();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("max_failures=%d", max_failures));
-    case (test_name)
-      "loops": watchdog_us = 600;
-      "drift", "latency": watchdog_us = 400;
-      default: watchdog_us = 200;
-    endcase
+    first_name = test_name;
+    for (int index = 0; index < test_name.len(); index++) begin
+      if (test_name[index] == "+") begin
+        first_name = test_name.substr(0, index - 1);
+        second_name = test_name.substr(index + 1, test_name.len() - 1);
+        break;
+      end
+    end
+    watchdog_us = test_budget_us(first_name) + (second_name == "" ? 0 : test_budget_us(second_name));
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -1596,18 +2280,11 @@
     join_none
 
     reset_all();
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "loops", "drift", "echo_sat", "noise": test_data(test_name);
-      "reset_main": test_reset_main();
-      "reset_apb": test_reset_apb();
-      "reset_cap": test_reset_cap();
-      "regmap": test_regmap();
-      "arm_trigger": test_arm_trigger();
-      "bridge_r6": test_bridge_r6();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(first_name);
+    if (second_name != "") begin
+      reset_all();
+      run_test(second_name);
+    end
     repeat (4)
       @(negedge clk_apb);
     finish_run();
