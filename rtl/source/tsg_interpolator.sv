// Polyphase interpolator of one source: six lanes of five taps from the pulse table.
module tsg_interpolator
  import tsg_pulse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [5:0][9:0]         lane_chips,
  input  logic [5:0][7:0]         chip_phase_high, // one-hot phase bits 5:3
  input  logic [5:0][7:0]         chip_phase_low,  // one-hot phase bits 2:0
  input  logic                    chip_send,
  input  logic                    chip_first,

  output logic [5:0][12:0]        lane_sample,     // two's complement
  output logic                    sample_send,
  output logic                    sample_first
);

  // PULSE LOOKUP

  // The table is read as an OR of its rows, each enabled by the two one-hot halves
  // of the phase, which keeps the lookup a few gates deep.
  logic [9:0] coefficient [6][TAPS];

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        coefficient[lane][tap] = '0;
        for (int phase = 0; phase < PHASES; phase++) begin
          coefficient[lane][tap] = coefficient[lane][tap]
                                 | ({10{chip_phase_high[lane][phase / 8] & chip_phase_low[lane][phase % 8]}}
                                    & coeff(6'(phase), 3'(tap)));
        end
      end
    end
  end

  // A tap of chip -1 is stored as the inverted coefficient, and its +1 is added in
  // the next stage, to keep the negation off the lookup path.
  logic [9:0] term [6][TAPS];
  logic [1:0] early_negative [6];     // taps 0 to 2 of chip -1
  logic [1:0] late_negative [6];      // taps 3 and 4 of chip -1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 6; lane++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          term[lane][tap] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < 6; lane++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          // Chip codes 01 and 11 are +1 and -1, 00 and 10 are 0.
          term[lane][tap] <= {10{lane_chips[lane][2*tap]}}
                           & (coefficient[lane][tap] ^ {10{lane_chips[lane][2*tap+1]}});
        end
      end
    end
  end

  logic [4:0] negative [6];

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        negative[lane][tap] = lane_chips[lane][2*tap] & lane_chips[lane][2*tap+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 6; lane++) begin
        early_negative[lane] <= '0;
        late_negative[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 6; lane++) begin
        early_negative[lane] <= 2'(negative[lane][0]) + 2'(negative[lane][1]) + 2'(negative[lane][2]);
        late_negative[lane] <= 2'(negative[lane][3]) + 2'(negative[lane][4]);
      end
    end
  end

  // ADDER TREE

  logic signed [11:0] early_sum [6];
  logic signed [10:0] late_sum [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 6; lane++) begin
        early_sum[lane] <= '0;
        late_sum[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 6; lane++) begin
        early_sum[lane] <= 12'($signed(term[lane][0])) + 12'($signed(term[lane][1]))
                         + 12'($signed(term[lane][2])) + 12'(early_negative[lane]);
        late_sum[lane] <= 11'($signed(term[lane][3])) + 11'($signed(term[lane][4]))
                        + 11'(late_negative[lane]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sample <= '0;
    end else begin
      for (int lane = 0; lane < 6; lane++) begin
        lane_sample[lane] <= 13'(early_sum[lane]) + 13'(late_sum[lane]);
      end
    end
  end

  // FLAGS

  logic [2:0] send_delay;
  logic [2:0] first_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_delay <= '0;
      first_delay <= '0;
    end else begin
      send_delay <= {send_delay[1:0], chip_send};
      first_delay <= {first_delay[1:0], chip_first};
    end
  end

  assign sample_send = send_delay[2];
  assign sample_first = first_delay[2];

endmodule
