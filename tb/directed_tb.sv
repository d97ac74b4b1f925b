`timescale 1ns / 1ps
module directed_tb;

  // CLOCKS AND PORTS
  localparam real APB_PERIOD = 20.0;
  localparam real CAP_PERIOD = 6.51;
  real main_period = 8.68;
  bit main_held = 1'b0;  // clk_main stays low while set, and the generator keeps its ticks

  logic clk_main = 1'b0, clk_apb = 1'b0, clk_cap = 1'b0;
  logic rst_main_n = 1'b0, rst_apb_n = 1'b0, rst_cap_n = 1'b0;
  logic [3:0] trig_start = '0;
  logic apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0, apb_pready, apb_pslverr;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0, apb_prdata;
  logic [143:0] dac_data;
  logic dac_valid, dac_frame;
  logic [191:0] cap_in = '0, cap_out;
  logic [19:0] scan_in = '0, scan_out;
  logic scan_en = 1'b0, scan_mode = 1'b0;

  // The APB edges are placed so that none meets a clk_main edge at the nominal periods, which keeps
  // the edge counts of the status windows free of races.
  initial begin
    void'($value$plusargs("period_ns=%f", main_period));
    forever #(main_period / 2.0) clk_main = main_held ? clk_main : ~clk_main;
  end
  initial #3.11 forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  initial #1.21 forever #(CAP_PERIOD / 2.0) clk_cap = ~clk_cap;

  kohala_tsg dut (.*);

  longint main_edges = 0;
  always @(posedge clk_main) main_edges <= main_edges + 1;

  // REGISTER MAP
  typedef enum logic [7:0] {
    CTRL = 8'h00, STATUS = 8'h04, PKT_LEN = 8'h08, LOOP_START = 8'h0C, LOOP_LEN = 8'h10,
    LOOP_REPEAT = 8'h14, OFFSET = 8'h18, ECHO0 = 8'h1C, ECHO1 = 8'h20, TRIG_IGNORED = 8'h24
  } source_register_e;

  // CTRL to TRIG_IGNORED in address order
  logic [31:0] reset_values [10] = '{0, 0, 1, 0, 32, 0, 0, 0, 0, 0};

  localparam logic [15:0] BRIDGE_STATUS = 16'hC008, OUT_CTRL = 16'hC010, SRC_STATUS = 16'hC018;
  localparam int LATENCY = 11;
  localparam int DRAIN = 6;
  localparam int TAIL = 12;  // idle cycles compared after the drain

  // every access goes to source 0
  function automatic logic [15:0] register_address(input source_register_e name);
    return 16'h8000 | 16'(name);
  endfunction

  function automatic logic [15:0] source_register(input int source, input source_register_e name);
    return register_address(name) + 16'(source * 'h100);
  endfunction

  // RESULTS
  string test_name = "arm_defaults";
  int failures = 0;
  int frames = 0;
  int frames_expected = 0;
  bit watching = 1'b0;

  task automatic conclude();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test %s ended with %0d failures", test_name, failures);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  task automatic flag(input string text);
    failures++;
    $display("BENCH FAIL t=%0t ns clk_main cycle %0d: %s", $time, main_edges, text);
    if (failures >= 12)
      conclude();
  endtask

  // OUTPUT MONITOR
  function automatic string output_fault();
    if ($isunknown({dac_valid, dac_frame, dac_data}))
      return $sformatf("unknown dac outputs: valid %b frame %b", dac_valid, dac_frame);
    if (!rst_main_n && dac_valid)
      return "dac_valid high in the main reset";
    if (!dac_valid && {dac_frame, dac_data} != '0)
      return $sformatf("dac_frame %b and dac_data %h while dac_valid is 0", dac_frame, dac_data);
    return "";
  endfunction

  always @(negedge clk_main)
    if (watching) begin
      automatic string fault = output_fault();
      if (fault != "")
        flag(fault);
      frames += int'(dac_frame === 1'b1);
    end

  // APB MASTER
  // A transfer that starts at the falling edge where the previous one ended puts its setup cycle
  // straight after that transfer's last access cycle, with no idle cycle between them.
  realtime chained_at = -1.0;
  realtime setup_end;    // rising edge that ends the setup cycle
  realtime access_end;   // rising edge that ends the transfer

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error);
    int waits = 0;

    if ($realtime != chained_at)
      @(negedge clk_apb);
    {apb_psel, apb_penable, apb_pwrite} = {1'b1, 1'b0, write};
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    setup_end = $realtime + APB_PERIOD / 2.0;

    @(negedge clk_apb);
    apb_penable = 1'b1;
    #(APB_PERIOD / 4.0);
    while (apb_pready !== 1'b1 && waits < 40) begin
      @(negedge clk_apb);
      #(APB_PERIOD / 4.0);
      waits++;
    end
    if (waits >= 16)
      flag($sformatf("access to %h took %0d cycles", address, waits + 1));
    if ($isunknown({apb_pready, apb_pslverr, apb_prdata}))
      flag($sformatf("unknown APB outputs: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    access_end = $realtime + APB_PERIOD / 4.0;

    @(negedge clk_apb);
    {apb_psel, apb_penable, apb_pwrite} = 3'b000;
    apb_paddr = '0;
    apb_pwdata = '0;
    chained_at = $realtime;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input bit refused = 1'b0,
                            input bit chain = 1'b0);
    logic [31:0] ignored;
    bit error;
    transfer(1'b1, address, data, ignored, error);
    if (error != refused)
      flag($sformatf("write of %h to %h: PSLVERR %b, expected %b", data, address, error, refused));
    if (!chain)
      chained_at = -1.0;
  endtask

  // With check set, the data read must equal the expected value.
  task automatic read_word(input logic [15:0] address, output logic [31:0] data, input bit check = 1'b0,
                           input logic [31:0] expected = '0);
    bit error;
    transfer(1'b0, address, 32'h0, data, error);
    chained_at = -1.0;
    if (error)
      flag($sformatf("read of %h ended with PSLVERR", address));
    else if (check && data !== expected)
      flag($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data, 1'b1, expected);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_word(register_address(STATUS), status);
    if (status[4])
      flag($sformatf("STATUS %h has the underflow flag set", status));
  endtask

  task automatic wait_state(input logic [3:0] state_and_ready);
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      read_status(status);
      if (status[3:0] == state_and_ready)
        return;
    end
    flag($sformatf("STATUS stayed at %h, expected %h in bits 3:0", status, state_and_ready));
  endtask

  // RESETS
  task automatic wait_bridge();
    logic [31:0] value = 32'h1;
    for (int poll = 0; poll < 10 && value[0]; poll++)
      read_word(BRIDGE_STATUS, value);
    if (value[0])
      flag("BRIDGE_STATUS[0] still set after the main reset");
  endtask

  task automatic power_on();
    #1 watching = 1'b1;
    #150 {rst_apb_n, rst_cap_n} = 2'b11;
    #13.2 rst_main_n = 1'b1;
    wait_bridge();
  endtask

  // The reset is held for six APB cycles, above the four that the interface asks for.
  task automatic main_reset();
    @(negedge clk_apb);
    #1.7;
    rst_main_n = 1'b0;
    #120;
    @(posedge clk_apb);
    #2.3;
    rst_main_n = 1'b1;
    wait_bridge();
  endtask

  task automatic enable_output();
    write_word(OUT_CTRL, 32'h1);
    for (int cycle = 0; cycle < 30 && dac_valid !== 1'b1; cycle++)
      @(negedge clk_main);
    if (dac_valid !== 1'b1)
      flag("dac_valid did not rise after OUT_EN");
  endtask

  // SOURCE MODEL
  localparam longint R0 = 96935026;
  localparam real PI = 3.14159265358979323846;

  int pulse [64][5];
  logic [31:0] image [2048];
  int pkt_chips, loop_first, loop_chips, loop_passes, drift;
  int delay [2], gain_i [2], gain_q [2];
  int playback;            // playback cycles C of the predicted packet
  logic [144:0] predicted [$];

  function automatic real raised_cosine(input real t);
    real x = PI * t;
    real sinc = t == 0.0 ? 1.0 : $sin(x) / x;
    real denominator = 1.0 - t * t;
    if (denominator == 0.0)
      return 0.0;
    return sinc * $cos(x / 2.0) / denominator;
  endfunction

  initial
    for (int phase = 0; phase < 64; phase++)
      for (int tap = 0; tap < 5; tap++)
        pulse[phase][tap] = int'($floor(511.0 * raised_cosine(real'(phase) / 64.0 + real'(tap) - 2.5) + 0.5));

  function automatic void model_defaults();
    for (int index = 0; index < 10; index++)
      model_field(source_register_e'(4 * index), reset_values[index]);
  endfunction

  function automatic void model_field(input source_register_e name, input logic [31:0] value);
    int echo = name == ECHO1 ? 1 : 0;
    case (name)
      PKT_LEN: pkt_chips = int'(value);
      LOOP_START: loop_first = int'(value);
      LOOP_LEN: loop_chips = int'(value);
      LOOP_REPEAT: loop_passes = int'(value);
      OFFSET: drift = int'($signed(value[15:0]));
      ECHO0, ECHO1: begin
        delay[echo] = int'(value[5:0]);
        gain_i[echo] = int'($signed(value[11:8]));
        gain_q[echo] = int'($signed(value[15:12]));
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] echo_word(input int echo_delay, input int gain_in_phase, input int gain_quadrature);
    return {16'h0, 4'(gain_quadrature), 4'(gain_in_phase), 2'b00, 6'(echo_delay)};
  endfunction

  // Played chip i maps to a memory chip through the loop region, and is 0 outside the packet.
  function automatic int played_chip(input longint i);
    longint loop_end = loop_first + loop_chips;
    longint repeated = longint'(loop_passes) * loop_chips;
    longint stored = i;
    logic [1:0] code;
    if (i < 0 || i >= pkt_chips + repeated)
      return 0;
    if (i >= loop_end + repeated)
      stored = i - repeated;
    else if (i >= loop_end)
      stored = loop_first + (i - loop_end) % loop_chips;
    code = image[stored / 16][2 * (stored % 16) +: 2];
    return code == 2'b01 ? 1 : code == 2'b11 ? -1 : 0;
  endfunction

  function automatic int clip12(input longint value);
    return value > 2047 ? 2047 : value < -2048 ? -2048 : int'(value);
  endfunction

  // Output of source 0 alone with noise off, from the frame to TAIL cycles past the drain. Lane k of
  // cycle c is sample t = 6c + k at P = r·t, and the top halves the lone source's sample.
  function automatic void predict();
    longint step = R0 + drift;
    longint chips = pkt_chips + longint'(loop_passes) * loop_chips;
    int samples [$];

    playback = 0;
    while ((6 * step * playback) >>> 27 < chips + 4)
      playback++;

    for (int t = 0; t < 6 * (playback + DRAIN + TAIL); t++) begin
      longint position = step * t;
      int phase = int'(position >>> 21) & 63;
      int sum = 0;
      if (t < 6 * playback)
        for (int tap = 0; tap < 5; tap++)
          sum += played_chip((position >>> 27) - tap) * pulse[phase][tap];
      samples.push_back(sum);
    end

    predicted.delete();
    for (int t = 0; t < samples.size(); t += 6) begin
      logic [144:0] word = '0;
      word[144] = t == 0;
      for (int lane = 0; lane < 6; lane++) begin
        longint in_phase = 8 * samples[t + lane];
        longint quadrature = 0;
        for (int echo = 0; echo < 2; echo++) begin
          int earlier = t + lane - delay[echo];
          if (earlier >= 0) begin
            in_phase += gain_i[echo] * samples[earlier];
            quadrature += gain_q[echo] * samples[earlier];
          end
        end
        word[24 * lane +: 12] = 12'(clip12((clip12((in_phase + 4) >>> 3) + 1) >>> 1));
        word[24 * lane + 12 +: 12] = 12'(clip12((clip12((quadrature + 4) >>> 3) + 1) >>> 1));
      end
      predicted.push_back(word);
    end
  endfunction

  // How many output cycles would differ if the source kept another value of one register.
  function automatic int stale_difference(input source_register_e name, input logic [31:0] stale,
                                          input logic [31:0] fresh);
    logic [144:0] wanted [$] = predicted;
    int count = 0;
    model_field(name, stale);
    predict();
    for (int cycle = 0; cycle < wanted.size() || cycle < predicted.size(); cycle++)
      if (cycle >= wanted.size() || cycle >= predicted.size() || wanted[cycle] != predicted[cycle])
        count++;
    model_field(name, fresh);
    predict();
    return count;
  endfunction

  // CHIP MEMORY
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Fills the first words with random chips, chip 0 never 0, and writes them back to back.
  task automatic load_memory(input int words);
    for (int word = 0; word < words; word++) begin
      image[word] = random_word();
      if (word == 0)
        image[0][1:0] = image[0][2] ? 2'b11 : 2'b01;
      write_word(16'(4 * word), image[word], 1'b0, 1'b1);
    end
    chained_at = -1.0;
  endtask

  task automatic configure(input source_register_e name, input logic [31:0] value, input bit chain = 1'b0);
    model_field(name, value);
    write_word(register_address(name), value, 1'b0, chain);
  endtask

  // PLAYBACK
  longint trigger_edge;
  realtime trigger_time;
  int compared = 0;

  task automatic arm();
    write_word(register_address(CTRL), 32'h1);
    wait_state(4'b1010);
  endtask

  task automatic fire();
    @(negedge clk_main);
    trig_start[0] = 1'b1;
    trigger_edge = main_edges + 1;
    trigger_time = $realtime + main_period / 2.0;
    @(negedge clk_main);
    trig_start[0] = 1'b0;
  endtask

  function automatic string lanes_text(input logic [143:0] data);
    string text = "";
    logic signed [11:0] in_phase;
    logic signed [11:0] quadrature;
    for (int low = 0; low < 144; low += 24) begin
      in_phase = data[low +: 12];
      quadrature = data[low + 12 +: 12];
      text = $sformatf("%s %0d,%0d", text, in_phase, quadrature);
    end
    return text;
  endfunction

  // Compares each cycle from now until the predicted packet and its tail have left. Output cycle v
  // is loaded by edge trigger_edge + 11 + v, and the cycles before the frame must be idle.
  task automatic check_output(input string label);
    int mismatches = 0;
    int count = 0;
    forever begin
      int cycle = int'(main_edges - trigger_edge) - LATENCY;
      logic [144:0] wanted;
      if (cycle >= predicted.size())
        break;
      wanted = cycle < 0 ? '0 : predicted[cycle];
      if (dac_valid !== 1'b1 || {dac_frame, dac_data} !== wanted) begin
        mismatches++;
        if (mismatches <= 3)
          flag($sformatf("%s, output cycle %0d: valid %b frame %b, expected frame %b\n  got     %s\n  expected%s",
                         label, cycle, dac_valid, dac_frame, wanted[144], lanes_text(dac_data),
                         lanes_text(wanted[143:0])));
      end
      count++;
      @(negedge clk_main);
    end
    if (mismatches > 3)
      flag($sformatf("%s: %0d output cycles differ in all", label, mismatches));
    compared += count;
    $display("%s: %0d output cycles compared (%0d playback cycles, %0d chips)", label, count, playback,
             pkt_chips + loop_passes * loop_chips);
  endtask

  task automatic play(input string label);
    predict();
    fire();
    frames_expected++;
    check_output(label);
    wait_state(4'b0000);
  endtask

  // A refused ARM leaves the source IDLE, so a trigger plays nothing and is counted.
  task automatic expect_refused_arm(input string label, input bit chain_before);
    int frames_before = frames;
    string when = chain_before ? " in the next transfer" : "";
    write_word(register_address(CTRL), 32'h1, 1'b1);
    expect_word(register_address(STATUS), 32'h0);
    expect_word(SRC_STATUS, 32'h0);
    write_word(register_address(TRIG_IGNORED), 32'h0);
    fire();
    repeat (LATENCY + 30) begin
      if (dac_data != '0)
        flag($sformatf("%s: samples %s after a refused ARM", label, lanes_text(dac_data)));
      @(negedge clk_main);
    end
    if (frames != frames_before)
      flag($sformatf("%s: frame after a refused ARM", label));
    expect_word(register_address(TRIG_IGNORED), 32'h1);
    $display("%s: ARM refused%s, STATUS 0, trigger ignored and counted", label, when);
  endtask

  task automatic expect_reset_values();
    for (int index = 0; index < 10; index++)
      expect_word(register_address(source_register_e'(4 * index)), reset_values[index]);
  endtask

  // TESTS
  task automatic test_arm_defaults();
    expect_reset_values();
    model_defaults();
    load_memory(64);
    enable_output();
    arm();
    play("arm_defaults");
  endtask

  // Each item writes a register and ARM in back-to-back transfers, after other registers set with
  // idle cycles between. Two items must then be refused by the fit check. The stale value is what
  // the register held before, and the packet must show it.
  task automatic test_write_then_arm();
    for (int item = 0; item < 9; item++) begin
      source_register_e name;
      logic [31:0] value;
      logic [31:0] stale;
      logic [31:0] earlier [$];
      bit refused;
      string label;

      earlier.delete();
      refused = 1'b0;
      case (item)
        0: begin name = OFFSET; value = 32'd13579; stale = 0; earlier = '{PKT_LEN, 1200}; end
        1: begin name = PKT_LEN; value = 32'd700; stale = 1; end
        2: begin name = LOOP_START; value = 32'd333; stale = 580;
             earlier = '{PKT_LEN, 600, LOOP_LEN, 40, LOOP_REPEAT, 3, LOOP_START, 580}; end
        3: begin name = LOOP_LEN; value = 32'd157; stale = 512;
             earlier = '{PKT_LEN, 600, LOOP_START, 100, LOOP_REPEAT, 2, LOOP_LEN, 512}; end
        4: begin name = LOOP_REPEAT; value = 32'd5; stale = 0; earlier = '{PKT_LEN, 500, LOOP_START, 77, LOOP_LEN, 64}; end
        5: begin name = ECHO0; value = echo_word(7, -5, 6); stale = 0; earlier = '{PKT_LEN, 300}; end
        6: begin name = ECHO1; value = echo_word(32, 7, -8); stale = 0;
             earlier = '{PKT_LEN, 300, ECHO0, echo_word(3, 2, -3)}; end
        7: begin name = LOOP_REPEAT; value = 32'd1; stale = 0; refused = 1'b1;
             earlier = '{PKT_LEN, 64, LOOP_START, 40, LOOP_LEN, 32}; end
        default: begin name = PKT_LEN; value = 32'd563; stale = 600; refused = 1'b1;
                   earlier = '{PKT_LEN, 600, LOOP_START, 500, LOOP_LEN, 64, LOOP_REPEAT, 1}; end
      endcase
      label = $sformatf("write_then_arm %s %0d", name.name(), $signed(value));
      if (name == ECHO0 || name == ECHO1)
        label = $sformatf("write_then_arm %s %h", name.name(), value[15:0]);

      main_reset();
      model_defaults();
      load_memory(80);
      for (int index = 0; index < earlier.size(); index += 2)
        configure(source_register_e'(earlier[index]), earlier[index + 1]);
      enable_output();
      configure(name, value, 1'b1);

      if (refused) begin
        expect_refused_arm(label, 1'b1);
      end else begin
        int differing;
        arm();
        predict();
        differing = stale_difference(name, stale, value);
        if (differing == 0)
          flag($sformatf("%s: the stale value %0d would give the same output", label, stale));
        play(label);
        $display("%s: the stale value %0d would differ in %0d cycles", label, $signed(stale), differing);
      end
      expect_word(register_address(name), name == OFFSET ? 32'($signed(value[15:0])) : value);
    end
  endtask

  task automatic test_refused_arm();
    model_defaults();
    load_memory(4);
    enable_output();
    configure(PKT_LEN, 32'd16);
    configure(LOOP_REPEAT, 32'd1);
    expect_refused_arm("refused_arm PKT_LEN 16 LOOP_REPEAT 1", 1'b0);
    expect_word(register_address(PKT_LEN), 32'd16);
    expect_word(register_address(LOOP_REPEAT), 32'd1);

    // one chip short of the loop end, then exactly at it
    configure(PKT_LEN, 32'd31);
    expect_refused_arm("refused_arm PKT_LEN 31 LOOP_REPEAT 1", 1'b0);
    configure(PKT_LEN, 32'd32);
    arm();
    play("refused_arm PKT_LEN 32 LOOP_REPEAT 1");

    configure(PKT_LEN, 32'd16);
    configure(LOOP_REPEAT, 32'd0);
    arm();
    play("refused_arm PKT_LEN 16 LOOP_REPEAT 0");
  endtask

  // OFFSET is written in the last idle cycle before ARM, first +200 ppm from 0, then -200 ppm from
  // +200 ppm, so a stale value is the opposite drift.
  task automatic test_offset_last_idle();
    int offsets [2] = '{19387, -19387};
    model_defaults();
    load_memory(256);
    configure(PKT_LEN, 32'd4096);
    enable_output();
    for (int round = 0; round < 2; round++) begin
      int differing;
      string label = $sformatf("offset_last_idle OFFSET %0d", offsets[round]);
      configure(OFFSET, 32'(offsets[round]), 1'b1);
      arm();
      predict();
      differing = stale_difference(OFFSET, round == 0 ? 32'd0 : 32'(offsets[0]), 32'(offsets[round]));
      if (differing == 0)
        flag($sformatf("%s: the stale offset would give the same output", label));
      play(label);
      $display("%s: the stale offset would differ in %0d cycles", label, differing);
      $display("FIGURE offset_%0s_playback_cycles %0d", round == 0 ? "plus" : "minus", playback);
    end
  endtask

  // Triggers at the k-th clk_main edge after PREADY of ARM rises, for k up from 1, until one
  // plays. A trigger that finds the source ARMING is ignored and counted.
  task automatic arming_probe(input int extra, output bit played, output longint after_pready);
    longint pready_edge;
    int frames_before;
    write_word(register_address(TRIG_IGNORED), 32'h0);
    frames_before = frames;
    predict();
    fork
      write_word(register_address(CTRL), 32'h1);
      begin
        @(posedge apb_pready);
        pready_edge = main_edges;
        repeat (extra + 1)
          @(negedge clk_main);
        trig_start[0] = 1'b1;
        trigger_edge = main_edges + 1;
        @(negedge clk_main);
        trig_start[0] = 1'b0;
        while (main_edges < trigger_edge + LATENCY)
          @(negedge clk_main);
        played = dac_frame === 1'b1;
        frames_expected += played;
        if (played)
          check_output($sformatf("reset_in_arming probe %0d", extra));
      end
    join
    after_pready = trigger_edge - pready_edge;
    if (played) begin
      expect_word(register_address(TRIG_IGNORED), 32'h0);
    end else begin
      expect_word(register_address(TRIG_IGNORED), 32'h1);
      if (frames != frames_before)
        flag($sformatf("probe %0d: a frame after an ignored trigger", extra));
      wait_state(4'b1010);
      play($sformatf("reset_in_arming probe %0d, second trigger", extra));
    end
    wait_state(4'b0000);
  endtask

  task automatic test_reset_in_arming();
    bit played = 1'b0;
    longint after_pready;
    longint pready_edge;
    longint reset_edge;
    logic [31:0] ignored;
    bit error;

    model_defaults();
    load_memory(64);
    enable_output();
    for (int extra = 0; extra < 16 && !played; extra++) begin
      string outcome;
      arming_probe(extra, played, after_pready);
      outcome = played ? "played" : "was ignored";
      $display("reset_in_arming: trigger at clk_main edge %0d after PREADY of ARM rose %s", after_pready, outcome);
    end
    $display("FIGURE arming_edges_after_pready %0d", after_pready);

    // a configuration that must not survive the reset
    configure(PKT_LEN, 32'd300);
    configure(LOOP_START, 32'd20);
    configure(LOOP_LEN, 32'd48);
    configure(LOOP_REPEAT, 32'd2);
    configure(OFFSET, -32'sd7777);
    configure(ECHO0, echo_word(9, -4, 5));

    // The ARM has landed when PREADY rises, and READY comes later than the first probe's edge, so
    // the reset half a nanosecond after that rise finds the source ARMING.
    fork
      transfer(1'b1, register_address(CTRL), 32'h1, ignored, error);
      begin
        @(posedge apb_pready);
        pready_edge = main_edges;
        #0.5;
        rst_main_n = 1'b0;
        reset_edge = main_edges;
      end
    join
    $display("reset_in_arming: main reset %0d clk_main edges after PREADY of ARM rose, the probes' READY %0d",
             reset_edge - pready_edge, after_pready);
    if (reset_edge - pready_edge >= after_pready - 1)
      flag("the main reset was not ahead of the first probe that played");
    chained_at = -1.0;
    if (error)
      flag("ARM answered before the main reset ended with PSLVERR");
    #120;
    @(posedge clk_apb);
    #2.3;
    rst_main_n = 1'b1;
    wait_bridge();

    expect_reset_values();
    expect_word(OUT_CTRL, 32'h0);
    expect_word(SRC_STATUS, 32'h0);

    model_defaults();
    load_memory(64);
    enable_output();
    arm();
    play("reset_in_arming, after the reset");
    expect_word(register_address(TRIG_IGNORED), 32'h0);
  endtask

  // SRC_STATUS and STATUS are read back to back during the packet. A read samples the main domain
  // at some clk_main edge between the end of its setup cycle and its last edge, so each value is
  // checked only where that whole window lies on one side of a change, with one edge to spare.

  function automatic longint edge_after(input realtime moment);
    return trigger_edge + longint'($floor((moment - trigger_time) / main_period)) + 1;
  endfunction

  function automatic longint edge_before(input realtime moment);
    return trigger_edge + longint'($ceil((moment - trigger_time) / main_period)) - 1;
  endfunction

  task automatic watch_status(output int checked, output int decided);
    longint rise = trigger_edge + 8;
    longint fall = rise + playback + DRAIN;
    bit idle = 1'b0;
    checked = 0;
    decided = 0;
    while (!idle) begin
      logic [31:0] value;
      longint first;
      longint last;

      read_word(SRC_STATUS, value);
      first = edge_after(setup_end);
      last = edge_before(access_end);
      if (first >= rise + 2 && last <= fall - 1) begin
        decided++;
        if (value !== 32'h1)
          flag($sformatf("SRC_STATUS %h between edges %0d and %0d, sending from %0d to %0d", value, first, last, rise, fall));
      end else if (first >= fall + 2) begin
        decided++;
        if (value !== 32'h0)
          flag($sformatf("SRC_STATUS %h from edge %0d, after sending ended at %0d", value, first, fall));
      end

      read_status(value);
      first = edge_after(setup_end);
      last = edge_before(access_end);
      if (first >= trigger_edge + 4 && last <= trigger_edge + playback) begin
        decided++;
        if (value[3:0] !== 4'd3)
          flag($sformatf("STATUS %h between edges %0d and %0d, expected PLAYING", value, first, last));
      end else if (first >= trigger_edge + 4 && last <= fall) begin
        decided++;
        if (value[3:0] != 4'd3 && value[3:0] != 4'd4)
          flag($sformatf("STATUS %h between edges %0d and %0d, expected PLAYING or DRAINING", value, first, last));
      end else if (first >= fall + 3) begin
        decided++;
        if (value[3:0] !== 4'd0)
          flag($sformatf("STATUS %h from edge %0d, expected IDLE after %0d", value, first, fall + 1));
        idle = 1'b1;
      end
      checked += 2;
      if (main_edges > fall + 200) begin
        flag("source not IDLE 200 cycles after the packet");
        break;
      end
    end
  endtask

  // PKT_LEN of the long packet in words of 16 chips. From word 1,024 on the packet is in bank 1.
  int long_words = 2048;

  task automatic test_long_packet();
    int status_reads;
    int status_decided;
    model_defaults();
    load_memory(long_words);
    configure(ECHO1, echo_word(32, -8, 7));
    enable_output();
    configure(PKT_LEN, 32'(16 * long_words));
    arm();
    predict();
    fire();
    frames_expected++;
    fork
      check_output("long_packet");
      watch_status(status_reads, status_decided);
    join
    $display("long_packet: %0d of %0d status reads fell wholly on one side of a change, sending edges %0d to %0d",
             status_decided, status_reads, trigger_edge + 8, trigger_edge + 8 + playback + DRAIN - 1);
    $display("FIGURE long_packet_playback_cycles %0d", playback);
  endtask

  // STOP AT THE END OF PLAYBACK
  // Sources 0 and 1 play the same packet from one trigger and only source 0 gets the STOP, so
  // source 1 shows, in the same SRC_STATUS read, what source 0 would do without it.
  //
  // A bridged write raises PREADY 5 clk_apb cycles after its edge A, so the next access has its edge
  // A 140 ns (16 clk_main edges) later. A seventh drain cycle would come 12 edges after the STOP, so
  // a check that follows the STOP on a free-running clk_main lands too late. Each access is
  // therefore made while clk_main is held low, and the clock is released once the access is in its
  // access cycles. The main domain then takes the request at the same number of edges after the
  // hold in every trial, whatever the phase of the two clocks.
  localparam int STOP_TRIALS = 10;
  localparam int ANSWER_EDGES = 9;  // from the STOP's hold to the check's, 3 more than the STOP's answer takes

  int holds = 0;
  realtime main_fall = 0.0;
  logic [144:0] heard [$];
  logic [144:0] unstopped [$];

  always @(negedge clk_main) main_fall = $realtime;

  // Holds clk_main low from the falling edge after edge edge_count.
  task automatic hold_main_clock(input longint edge_count);
    while (main_edges < edge_count)
      @(negedge clk_main);
    if (main_edges != edge_count)
      flag($sformatf("bench: clock hold for edge %0d came at edge %0d", edge_count, main_edges));
    main_held = 1'b1;
    holds++;
  endtask

  // Releases clk_main 1 ns after a tick at which it would have fallen, from one clk_apb edge after
  // the held access to address has entered its access cycles, so that the clock keeps its phase.
  task automatic resume_main_clock(input logic [15:0] address);
    realtime resume = main_fall;
    realtime rise;
    wait (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_paddr === address);
    @(posedge clk_apb);
    while (resume + 1.0 <= $realtime)
      resume += main_period;
    #(resume + 1.0 - $realtime);
    main_held = 1'b0;
    rise = resume + main_period / 2.0;
    @(posedge clk_main);
    if ($realtime < rise - 0.1 || $realtime > rise + 0.1)
      flag($sformatf("bench: clk_main rose at %0.3f ns after the hold, expected %0.3f ns", $realtime, rise));
  endtask

  task automatic wait_both(input logic [3:0] state_and_ready);
    logic [31:0] status [2];
    for (int poll = 0; poll < 40; poll++) begin
      for (int source = 0; source < 2; source++) begin
        read_word(source_register(source, STATUS), status[source]);
        if (status[source][4])
          flag($sformatf("source %0d STATUS %h has the underflow flag set", source, status[source]));
      end
      if (status[0][3:0] == state_and_ready && status[1][3:0] == state_and_ready)
        return;
    end
    flag($sformatf("STATUS of sources 0 and 1 stayed at %h and %h, expected %h in bits 3:0", status[0], status[1],
                   state_and_ready));
  endtask

  // Two equal sources add up to the lone source's sample before the top halves it, so halving
  // each lane must give the model's word.
  function automatic bit doubles_model(input logic [144:0] word, input logic [144:0] wanted);
    if (word[144] !== wanted[144])
      return 1'b0;
    for (int lane = 0; lane < 12; lane++) begin
      logic signed [11:0] sum = word[12 * lane +: 12];
      logic signed [11:0] half = wanted[12 * lane +: 12];
      if ((int'(sum) + 1) >>> 1 != int'(half))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // One packet on sources 0 and 1, triggered at edge T. With stop_edge at 0 or more, source 0 gets a
  // STOP held at edge T + stop_edge. The check is held at T + check_edge: a read of SRC_STATUS, or
  // with probe set a write of the unchanged PKT_LEN to source 0, which only IDLE takes. first_cut is
  // the first output cycle that differs from the packet without a STOP.
  task automatic stop_trial(input int stop_edge, input int check_edge, input bit probe, output logic [31:0] sending,
                            output bit refused, output int first_cut);
    logic [15:0] check_address = probe ? source_register(0, PKT_LEN) : SRC_STATUS;
    holds = 0;
    heard.delete();
    write_word(source_register(0, CTRL), 32'h1);
    write_word(source_register(1, CTRL), 32'h1);
    wait_both(4'b1010);

    @(negedge clk_main);
    trig_start[1:0] = 2'b11;
    trigger_edge = main_edges + 1;
    @(negedge clk_main);
    trig_start[1:0] = 2'b00;
    frames_expected++;

    fork
      begin
        if (stop_edge >= 0) begin
          hold_main_clock(trigger_edge + stop_edge);
          resume_main_clock(source_register(0, CTRL));
        end
        hold_main_clock(trigger_edge + check_edge);
        resume_main_clock(check_address);
      end
      begin
        if (stop_edge >= 0) begin
          wait (holds == 1);
          write_word(source_register(0, CTRL), 32'h2);
        end
        wait (holds == (stop_edge >= 0 ? 2 : 1));
        transfer(probe, check_address, 32'd50, sending, refused);
        chained_at = -1.0;
      end
      begin
        while (main_edges < trigger_edge + LATENCY)
          @(negedge clk_main);
        repeat (playback + DRAIN + 2) begin
          heard.push_back({dac_frame, dac_data});
          @(negedge clk_main);
        end
      end
    join
    wait_both(4'b0000);

    if (heard[0][144] !== 1'b1)
      flag($sformatf("no frame %0d edges after the trigger", LATENCY));
    first_cut = -1;
    for (int cycle = 0; cycle < unstopped.size() && first_cut < 0; cycle++)
      if (heard[cycle] !== unstopped[cycle])
        first_cut = cycle;
    compared += unstopped.size();
  endtask

  task automatic test_stop_at_end();
    logic [31:0] sending;
    bit refused;
    int cut;
    int rise = -1;
    int read_edge;
    int probe_edge = -1;
    int first_stop;
    int last_cut = -1;
    int cuts [STOP_TRIALS];

    // 50 chips, every chip +1
    model_defaults();
    for (int word = 0; word < 4; word++) begin
      image[word] = 32'h55555555;
      write_word(16'(4 * word), image[word]);
      write_word(16'(16'h2000 + 4 * word), image[word]);
    end
    configure(PKT_LEN, 32'd50);
    write_word(source_register(1, PKT_LEN), 32'd50);
    predict();
    enable_output();

    // rise of SRC_STATUS without a STOP
    unstopped.delete();
    for (int check_edge = 1; check_edge <= LATENCY + 4 && rise < 0; check_edge++) begin
      stop_trial(-1, check_edge, 1'b0, sending, refused, cut);
      if (check_edge == 1) begin
        unstopped = heard;
        for (int cycle = 0; cycle < unstopped.size(); cycle++)
          if (!doubles_model(unstopped[cycle], predicted[cycle]))
            flag($sformatf("output cycle %0d of the packet on two sources:\n  got     %s\n  expected%s, halved",
                           cycle, lanes_text(unstopped[cycle][143:0]), lanes_text(predicted[cycle][143:0])));
      end else if (cut >= 0) begin
        flag($sformatf("output cycle %0d differs between two packets without a STOP", cut));
      end
      if (sending[0] !== sending[1])
        flag($sformatf("SRC_STATUS %h held at T + %0d: sources 0 and 1 differ without a STOP", sending, check_edge));
      if (sending[1])
        rise = check_edge;
    end
    if (rise < 0) begin
      flag("SRC_STATUS never read 1 after the trigger");
      return;
    end

    // fall, C + 6 edges later
    read_edge = rise + playback + DRAIN;
    for (int check_edge = read_edge - 1; check_edge <= read_edge; check_edge++) begin
      stop_trial(-1, check_edge, 1'b0, sending, refused, cut);
      if (sending[1:0] !== (check_edge < read_edge ? 2'b11 : 2'b00))
        flag($sformatf("SRC_STATUS %h held at T + %0d without a STOP, expected 11 from T + %0d for %0d edges",
                       sending, check_edge, rise, playback + DRAIN));
    end
    $display("stop_at_end: without a STOP, SRC_STATUS held at T + %0d to T + %0d reads 11 (C = %0d), at T + %0d 00",
             rise, read_edge - 1, playback, read_edge);

    // first hold edge at which the write is taken, after one at which it is refused
    for (int check_edge = rise + playback; check_edge <= read_edge + 4 && probe_edge < 0; check_edge++) begin
      stop_trial(-1, check_edge, 1'b1, sending, refused, cut);
      if (!refused)
        probe_edge = check_edge;
    end
    if (probe_edge <= rise + playback) begin
      flag($sformatf("PKT_LEN write without a STOP: none refused from T + %0d before the first taken",
                     rise + playback));
      return;
    end
    $display("stop_at_end: without a STOP, PKT_LEN held at T + %0d is refused, at T + %0d taken", probe_edge - 1,
             probe_edge);

    // STOP one edge later in each trial, the last answered before the check's hold
    first_stop = (probe_edge < read_edge ? probe_edge : read_edge) - ANSWER_EDGES - STOP_TRIALS + 1;
    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      logic [1:0] sending_bits;
      int repeated_cut;
      string label = $sformatf("STOP held at T + %0d", first_stop + trial);
      string outcome;
      string plural;

      stop_trial(first_stop + trial, read_edge, 1'b0, sending, refused, cuts[trial]);
      sending_bits = sending[1:0];
      stop_trial(first_stop + trial, probe_edge, 1'b1, sending, refused, repeated_cut);
      outcome = refused ? "refused" : "taken";
      if (repeated_cut != cuts[trial])
        flag($sformatf("%s: first output cycle cut %0d, and %0d when repeated", label, cuts[trial], repeated_cut));
      if (cuts[trial] == playback - 1)
        last_cut = trial;

      if (cuts[trial] >= 0)
        label = $sformatf("%s, cutting from output cycle %0d", label, cuts[trial]);
      else if (last_cut >= 0) begin
        plural = trial - last_cut == 1 ? "" : "s";
        label = $sformatf("%s, %0d edge%s after the last cut", label, trial - last_cut, plural);
      end
      $display("stop_at_end: %s: SRC_STATUS %b held at T + %0d, PKT_LEN %s held at T + %0d", label, sending_bits,
               read_edge, outcome, probe_edge);
      if (sending_bits[1])
        flag($sformatf("%s: source 1 sending held at T + %0d, after it stops without a STOP", label, read_edge));
      if (sending_bits[0])
        flag($sformatf("%s: SRC_STATUS %b held at T + %0d, source 0 sends in its cycle %0d, past C + 6 = %0d", label,
                       sending_bits, read_edge, read_edge - rise + 1, playback + DRAIN));
      if (refused)
        flag($sformatf("%s: PKT_LEN refused held at T + %0d, where IDLE takes it without a STOP", label, probe_edge));
    end

    // The cut must move one cycle a trial up to the last playback cycle, with nothing cut after it.
    if (last_cut < 2 || last_cut > STOP_TRIALS - 4)
      flag($sformatf("STOP sweep from T + %0d: the last playback cycle is cut in trial %0d, not in trials 2 to %0d",
                     first_stop, last_cut, STOP_TRIALS - 4));
    for (int trial = 1; trial < STOP_TRIALS; trial++)
      if (trial <= last_cut ? cuts[trial] != cuts[trial - 1] + 1 : cuts[trial] >= 0)
        flag($sformatf("STOP held at T + %0d cut from output cycle %0d, after %0d in the trial before",
                       first_stop + trial, cuts[trial], cuts[trial - 1]));
  endtask

  // MAIN SEQUENCE
  function automatic int budget_us(input string name);
    case (name)
      "long_packet": return 2000;
      "write_then_arm", "offset_last_idle": return 400;
      default: return 200;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("long_words=%d", long_words));
    fork
      begin
        #(budget_us(test_name) * 1000.0);
        flag($sformatf("watchdog after %0d us", budget_us(test_name)));
        conclude();
      end
    join_none

    power_on();
    case (test_name)
      "arm_defaults": test_arm_defaults();
      "write_then_arm": test_write_then_arm();
      "refused_arm": test_refused_arm();
      "offset_last_idle": test_offset_last_idle();
      "reset_in_arming": test_reset_in_arming();
      "long_packet": test_long_packet();
      "stop_at_end": test_stop_at_end();
      default: flag($sformatf("unknown test %s", test_name));
    endcase
    if (frames != frames_expected)
      flag($sformatf("%0d frames seen, %0d expected", frames, frames_expected));
    $display("FIGURE %s_cycles_compared %0d", test_name, compared);
    $display("%s: %0d us simulated", test_name, int'($realtime / 1000.0));
    conclude();
  end

endmodule
