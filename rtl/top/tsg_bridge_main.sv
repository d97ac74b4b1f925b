// Main half of the bridge with the main-domain registers and the host bus master, on clk_main.
module tsg_bridge_main (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_apb_n,             // raw pin, seen here through its own synchronizer
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        bridge_req_tag,
  input  logic [13:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  input  logic        bridge_write,
  output logic        bridge_ack_tag,
  output logic        bridge_cleared,
  output logic [31:0] bridge_rdata,
  output logic        bridge_err,

  output logic [3:0]  host_req,
  output logic        host_write,
  output logic [11:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,              // OR of the sources' acknowledges
  input  logic        host_err,
  input  logic [31:0] host_rdata,

  input  logic [3:0]  smp_valid,
  output logic        out_en,
  output logic [3:0]  noise_level,
  output logic [31:0] noise_seed,
  output logic [3:0]  soft_trig              // TRIG_SOFT bits in the cycle of the write
);

  // APB RESET AND REQUEST SYNCHRONIZERS
  logic apb_rst_sync_n;
  logic apb_clear_q;
  logic req_sync;

  tsg_reset_sync u_apb_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Registered once more so that the APB reset acts here as a synchronous clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_clear_q <= 1'b1;
    end else begin
      apb_clear_q <= ~apb_rst_sync_n;
    end
  end

  tsg_bit_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req_tag),
    .q     (req_sync)
  );

  // REQUEST DECODE
  logic       busy_q;
  logic       ack_tag_q;
  logic       cleared_q;
  logic       clear_pending_q;
  logic       clearing;
  logic       start;
  logic       local_start;
  logic       host_start;
  logic       done;
  logic [1:0] source;

  assign clearing    = apb_clear_q || clear_pending_q;
  assign start       = !busy_q && !clearing && (req_sync != ack_tag_q);
  assign local_start = start && (bridge_addr[13:12] == 2'b11);
  assign host_start  = start && !local_start;
  assign done        = busy_q && host_ack;
  assign source      = bridge_addr[13] ? bridge_addr[7:6] : bridge_addr[12:11];

  // HANDSHAKE
  // A host access that has started is finished before a clear is obeyed, so a
  // write reaches its source exactly once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q          <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      busy_q          <= host_start || (busy_q && !host_ack);
      clear_pending_q <= busy_q && !host_ack && clearing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_tag_q <= 1'b0;
      cleared_q <= 1'b1;
    end else if (clearing && (done || !busy_q)) begin
      ack_tag_q <= 1'b0;
      cleared_q <= 1'b1;
    end else if (done || local_start) begin
      ack_tag_q <= ~ack_tag_q;
      cleared_q <= 1'b0;
    end else if (host_start) begin
      cleared_q <= 1'b0;
    end
  end

  assign bridge_ack_tag = ack_tag_q;
  assign bridge_cleared = cleared_q;

  // HOST BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= '0;
    end else begin
      host_req <= host_start ? (4'b0001 << source) : 4'b0000;
    end
  end

  // CLOCK GATES
  // Each register bank with an enable takes its clock from a gate of its own. A gate
  // in front of reset registers is held open in reset, because a reset that is already
  // low when a simulation starts gives a closed gate's registers no event to clear on.
  logic local_write;
  logic [1:0] local_offset;
  logic host_clk;
  logic control_clk;
  logic seed_clk;
  logic response_clk;

  assign local_write  = local_start && bridge_write;
  assign local_offset = bridge_addr[1:0];

  tsg_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  tsg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((local_write && (local_offset == 2'd0)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  tsg_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      ((local_write && (local_offset == 2'd1)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  tsg_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (done || local_start),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write <= 1'b0;
      host_addr  <= '0;
      host_wdata <= '0;
    end else begin
      host_write <= bridge_write;
      host_addr  <= bridge_addr[13] ? {1'b1, 5'd0, bridge_addr[5:0]} : {1'b0, bridge_addr[10:0]};
      host_wdata <= bridge_wdata;
    end
  end

  // MAIN-DOMAIN REGISTERS
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_en      <= 1'b0;
      noise_level <= '0;
    end else begin
      out_en      <= bridge_wdata[0];
      noise_level <= bridge_wdata[7:4];
    end
  end

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_seed <= '0;
    end else begin
      noise_seed <= bridge_wdata;
    end
  end

  // SOFTWARE TRIGGER
  // A write pulse, not a register, so that trig_q takes it at the edge that ends the write cycle
  logic soft_write;

  assign soft_write = local_write && (local_offset == 2'd3);
  assign soft_trig  = soft_write ? bridge_wdata[3:0] : 4'd0;

  // RESPONSE
  // Left without reset, so a main reset never changes data that the APB half may be sampling
  logic [31:0] local_rdata;

  always_comb begin
    case (local_offset)
      2'd0:    local_rdata = {24'd0, noise_level, 3'd0, out_en};
      2'd1:    local_rdata = noise_seed;
      2'd2:    local_rdata = {28'd0, smp_valid};
      default: local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge response_clk) begin
    if (done) begin
      bridge_rdata <= host_rdata;
      bridge_err   <= host_err;
    end else begin
      bridge_rdata <= local_rdata;
      bridge_err   <= 1'b0;
    end
  end

endmodule
