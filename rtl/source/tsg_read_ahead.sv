// Read-ahead of one source: played-stream sequencing, unpacker and chip FIFO.
module tsg_read_ahead (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,    // scan_en, opens the clock gates in shift

  input  logic        idle,           // hold at the packet start
  input  logic        fetching,
  input  logic [15:0] packet_length,
  input  logic [14:0] loop_start,
  input  logic [15:0] loop_end,
  input  logic [12:0] loop_repeat,

  output logic        fetch_valid,
  output logic [9:0]  fetch_word,
  input  logic [63:0] fetch_data,     // bank mux register, four cycles after the fetch

  output logic        loop_jump,

  input  logic        pop,
  input  logic        pop_five,
  output logic [9:0]  head_chips,     // next five chips, oldest in bits 1:0
  output logic        underflow
);

  localparam int DEPTH = 64;          // chips

  // SEGMENT SEQUENCER

  // The boundary, the end of the current word, the boundary check and the segment
  // length are registered with the pointer. Each next value is prepared for the three
  // places the pointer can go (the next word, the loop start and the packet start),
  // so that only the issue check lies between the registers and the issue.
  logic [14:0] pointer;               // next memory chip
  logic [12:0] passes_left;
  logic        looping;               // passes left
  logic        final_pass;            // one pass left
  logic        jumped;                // next segment is the loop head
  logic        finished;              // packet end issued, zeros follow
  logic [15:0] boundary;              // loop end while looping, else packet end
  logic [10:0] word_end;              // pointer / 32 + 1
  logic        boundary_hit;          // boundary <= word end
  logic [5:0]  segment_length;
  logic [6:0]  issue_pointer;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;

  logic [10:0] next_word_end;
  logic        next_word_hit;
  logic [10:0] loop_word_end;
  logic        loop_end_hit;          // loop end within the loop start's word
  logic        packet_end_hit;        // packet end within the loop start's word
  logic [15:0] loop_boundary;
  logic        loop_hit;
  logic [15:0] start_boundary;
  logic        start_hit;
  logic [6:0]  reserved;
  logic        issue;
  logic        head_load;

  assign next_word_end = word_end + 11'd1;
  assign next_word_hit = boundary <= {next_word_end, 5'd0};

  // The checks at the loop start see only the configuration, so they are registered.
  assign loop_word_end = {1'b0, loop_start[14:5]} + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_end_hit <= 1'b0;
      packet_end_hit <= 1'b0;
    end else begin
      loop_end_hit <= loop_end <= {loop_word_end, 5'd0};
      packet_end_hit <= packet_length <= {loop_word_end, 5'd0};
    end
  end

  assign loop_boundary = final_pass ? packet_length : loop_end;
  assign loop_hit = final_pass ? packet_end_hit : loop_end_hit;

  assign start_boundary = loop_repeat != 13'd0 ? loop_end : packet_length;
  assign start_hit = start_boundary <= 16'd32;

  assign reserved = issue_pointer - read_pointer;
  assign issue = fetching && ({1'b0, reserved} + {2'b0, segment_length} <= 8'(DEPTH));
  assign fetch_valid = issue && !finished && !jumped;
  assign fetch_word = pointer[14:5];
  assign head_load = fetch_valid && pointer[14:5] == loop_start[14:5];
  assign loop_jump = issue && !finished && looping && boundary_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      passes_left <= '0;
      looping <= 1'b0;
      final_pass <= 1'b0;
      jumped <= 1'b0;
      finished <= 1'b0;
      boundary <= '0;
      word_end <= '0;
      boundary_hit <= 1'b0;
      segment_length <= '0;
      issue_pointer <= '0;
    end else if (idle) begin
      pointer <= '0;
      passes_left <= loop_repeat;
      looping <= loop_repeat != 13'd0;
      final_pass <= loop_repeat == 13'd1;
      jumped <= 1'b0;
      finished <= 1'b0;
      boundary <= start_boundary;
      word_end <= 11'd1;
      boundary_hit <= start_hit;
      segment_length <= start_hit ? start_boundary[5:0] : 6'd32;
      issue_pointer <= '0;
    end else if (issue) begin
      issue_pointer <= issue_pointer + {1'b0, segment_length};
      if (!finished) begin
        jumped <= 1'b0;
        if (!boundary_hit) begin
          pointer <= {word_end[9:0], 5'd0};
          word_end <= next_word_end;
          boundary_hit <= next_word_hit;
          segment_length <= next_word_hit ? 6'(boundary - {word_end, 5'd0}) : 6'd32;
        end else if (looping) begin
          pointer <= loop_start;
          passes_left <= passes_left - 13'd1;
          looping <= !final_pass;
          final_pass <= passes_left == 13'd2;
          jumped <= 1'b1;
          boundary <= loop_boundary;
          word_end <= loop_word_end;
          boundary_hit <= loop_hit;
          segment_length <= loop_hit ? 6'(loop_boundary - {1'b0, loop_start})
                                     : 6'd32 - {1'b0, loop_start[4:0]};
        end else begin
          finished <= 1'b1;
          segment_length <= 6'd32;
        end
      end
    end
  end

  // SEGMENT PIPELINE

  // One entry per memory stage: command, macro, capture, bank mux.
  localparam int STAGES = 4;

  logic [STAGES-1:0] segment_valid;
  logic [STAGES-1:0] segment_head;
  logic [STAGES-1:0] segment_zero;
  logic [STAGES-1:0] segment_head_load;
  logic [4:0]        segment_first [STAGES];
  logic [5:0]        segment_count [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= '0;
    end else if (idle) begin
      segment_valid <= '0;
    end else begin
      segment_valid <= {segment_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_head <= '0;
      segment_zero <= '0;
      segment_head_load <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        segment_first[stage] <= '0;
        segment_count[stage] <= '0;
      end
    end else begin
      segment_head <= {segment_head[STAGES-2:0], jumped && !finished};
      segment_zero <= {segment_zero[STAGES-2:0], finished};
      segment_head_load <= {segment_head_load[STAGES-2:0], head_load};
      segment_first[0] <= finished ? 5'd0 : pointer[4:0];
      segment_count[0] <= segment_length;
      for (int stage = 1; stage < STAGES; stage++) begin
        segment_first[stage] <= segment_first[stage-1];
        segment_count[stage] <= segment_count[stage-1];
      end
    end
  end

  // UNPACKER

  logic [63:0] head_word;
  logic [63:0] segment_word;
  logic [4:0]  rotation [8];         // a copy for every four chips
  logic [63:0] rotated [6];
  logic [5:0]  write_start;
  logic [5:0]  write_stop;
  logic        write_wraps;
  logic [DEPTH-1:0] after_start;
  logic [DEPTH-1:0] before_stop;
  logic [DEPTH-1:0] write_enable;
  logic        write_segment;
  logic [6:0]  write_pointer_next;

  assign write_segment = segment_valid[STAGES-1];

  always_comb begin
    if (idle) begin
      write_pointer_next = '0;
    end else if (write_segment) begin
      write_pointer_next = write_pointer + {1'b0, segment_count[STAGES-1]};
    end else begin
      write_pointer_next = write_pointer;
    end
  end

  // The rotation and the write range of a segment are registered as it enters the
  // last memory stage, from the write pointer that it will meet there. The rotation
  // is held in eight copies, because one bit would drive all 64 bits of a level.
  // They are read only in the segment's write cycle, so they are clocked only when
  // a segment enters the last stage.
  logic range_clk;

  tsg_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (segment_valid[STAGES-2] || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int copy = 0; copy < 8; copy++) begin
        rotation[copy] <= '0;
      end
      write_start <= '0;
      write_stop <= '0;
    end else begin
      for (int copy = 0; copy < 8; copy++) begin
        rotation[copy] <= write_pointer_next[4:0] - segment_first[STAGES-2];
      end
      write_start <= write_pointer_next[5:0];
      write_stop <= write_pointer_next[5:0] + segment_count[STAGES-2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
    end else if (write_segment && segment_head_load[STAGES-1]) begin
      head_word <= fetch_data;
    end
  end

  always_comb begin
    if (segment_zero[STAGES-1]) begin
      segment_word = '0;
    end else if (segment_head[STAGES-1]) begin
      segment_word = head_word;
    end else begin
      segment_word = fetch_data;
    end
  end

  // Word chip j lands in FIFO entry write_pointer + j - first.
  assign rotated[0] = segment_word;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int BITS = 2 << level;
    for (genvar index = 0; index < 64; index++) begin : g_bit
      assign rotated[level+1][index] = rotation[index / 8][level]
                                     ? rotated[level][(index + 64 - BITS) % 64]
                                     : rotated[level][index];
    end
  end

  assign write_wraps = write_stop < write_start;
  assign after_start = ~((64'd1 << write_start) - 64'd1);
  assign before_stop = (64'd1 << write_stop) - 64'd1;
  assign write_enable = {DEPTH{write_segment}}
                      & (write_wraps ? (after_start | before_stop) : (after_start & before_stop));

  // CHIP FIFO

  // Entries are written about one cycle in seven, when a segment leaves the last stage.
  logic       fifo_clk;
  logic [1:0] fifo [DEPTH];

  tsg_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (write_segment || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo
    always_ff @(posedge fifo_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo[entry] <= '0;
      end else if (write_enable[entry]) begin
        fifo[entry] <= rotated[5][2*(entry%32) +: 2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      if (idle) begin
        read_pointer <= '0;
      end else if (pop) begin
        read_pointer <= read_pointer + (pop_five ? 7'd5 : 7'd4);
      end
    end
  end

  // FIFO READ

  // Five chips from the read pointer on, by a rotator cut to the outputs it needs.
  logic [1:0] level32 [36];
  logic [1:0] level16 [20];
  logic [1:0] level8 [12];
  logic [1:0] level4 [8];
  logic [1:0] level2 [6];
  logic [1:0] level1 [5];

  for (genvar index = 0; index < 36; index++) begin : g_read32
    assign level32[index] = read_pointer[5] ? fifo[(index + 32) % DEPTH] : fifo[index];
  end
  for (genvar index = 0; index < 20; index++) begin : g_read16
    assign level16[index] = read_pointer[4] ? level32[index + 16] : level32[index];
  end
  for (genvar index = 0; index < 12; index++) begin : g_read8
    assign level8[index] = read_pointer[3] ? level16[index + 8] : level16[index];
  end
  for (genvar index = 0; index < 8; index++) begin : g_read4
    assign level4[index] = read_pointer[2] ? level8[index + 4] : level8[index];
  end
  for (genvar index = 0; index < 6; index++) begin : g_read2
    assign level2[index] = read_pointer[1] ? level4[index + 2] : level4[index];
  end
  for (genvar index = 0; index < 5; index++) begin : g_read1
    assign level1[index] = read_pointer[0] ? level2[index + 1] : level2[index];
    assign head_chips[2*index +: 2] = level1[index];
  end

  // UNDERFLOW

  logic [6:0] stored;

  assign stored = write_pointer - read_pointer;
  assign underflow = pop && (stored < (pop_five ? 7'd5 : 7'd4));

  // verilator lint_off SYNCASYNCNET
  chip_fifo_never_short : assert property (@(posedge clk) disable iff (!rst_n) !underflow);
  // verilator lint_on SYNCASYNCNET

endmodule
