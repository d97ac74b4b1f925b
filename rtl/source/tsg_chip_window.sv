// Chip window of one source and the chip select of every lane.
module tsg_chip_window (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            idle,
  input  logic            advance,
  input  logic            advance_five,
  input  logic [9:0]      head_chips,      // next five chips from the FIFO

  input  logic            play,            // stage 2 holds a playback cycle
  input  logic            send,
  input  logic            first,
  input  logic [5:0][5:0] lane_phase,
  input  logic [5:1][2:0] lane_offset,

  output logic [5:0][9:0] lane_chips,      // tap m in bits 2m+1:2m, chip n - m
  output logic [5:0][7:0] chip_phase_high, // one-hot phase bits 5:3
  output logic [5:0][7:0] chip_phase_low,  // one-hot phase bits 2:0
  output logic            chip_send,
  output logic            chip_first
);

  // WINDOW

  // Chips n0 - 4 to n0 + 4 of the cycle in stage 2, oldest in bits 1:0.
  // Cleared while idle, so the first advance shifts in chips 0 to 4 behind four zeros.
  logic [17:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (idle) begin
      window <= '0;
    end else if (advance) begin
      if (advance_five) begin
        window <= {head_chips, window[17:10]};
      end else begin
        window <= {head_chips[7:0], window[17:8]};
      end
    end
  end

  // LANE CHIP SELECT

  logic [5:0][2:0] offset;
  logic [5:0][9:0] selected;

  assign offset[0] = 3'd0;
  assign offset[5:1] = lane_offset;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      for (int tap = 0; tap < 5; tap++) begin
        case (offset[lane])
          3'd0: selected[lane][2*tap +: 2] = window[2*(4 - tap) +: 2];
          3'd1: selected[lane][2*tap +: 2] = window[2*(5 - tap) +: 2];
          3'd2: selected[lane][2*tap +: 2] = window[2*(6 - tap) +: 2];
          3'd3: selected[lane][2*tap +: 2] = window[2*(7 - tap) +: 2];
          default: selected[lane][2*tap +: 2] = window[2*(8 - tap) +: 2];
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_chips <= '0;
      chip_phase_high <= '0;
      chip_phase_low <= '0;
      chip_send <= 1'b0;
      chip_first <= 1'b0;
    end else begin
      lane_chips <= play ? selected : '0;
      for (int lane = 0; lane < 6; lane++) begin
        chip_phase_high[lane] <= 8'd1 << lane_phase[lane][5:3];
        chip_phase_low[lane] <= 8'd1 << lane_phase[lane][2:0];
      end
      chip_send <= send;
      chip_first <= first;
    end
  end

endmodule
