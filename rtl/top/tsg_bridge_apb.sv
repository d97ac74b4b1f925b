// APB half of the bridge with the top APB registers, on clk_apb.
module tsg_bridge_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_main_n,            // raw pin, seen here through its own synchronizer
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] apb_paddr,             // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        bridge_req_tag,
  output logic [13:0] bridge_addr,           // byte address bits 15:2
  output logic [31:0] bridge_wdata,
  output logic        bridge_write,
  input  logic        bridge_ack_tag,
  input  logic        bridge_cleared,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_err
);

  // Bits 7:0 count the releases that change the function and never repeat (4: release 2.1);
  // bits 15:8 count the base-layer sets since the field was defined (2: release 2.1).
  localparam logic [31:0] DESIGN_ID = 32'h4B54_0204;

  // MAIN RESET AND HANDSHAKE SYNCHRONIZERS
  logic main_rst_sync_n;
  logic main_reset_seen_q;
  logic ack_sync;
  logic cleared_sync;

  tsg_reset_sync u_main_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_main_n),
    .scan_mode (scan_mode),
    .rst_out_n (main_rst_sync_n)
  );

  // Registered once more so that the main reset acts here as a synchronous clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_reset_seen_q <= 1'b0;
    end else begin
      main_reset_seen_q <= ~main_rst_sync_n;
    end
  end

  tsg_bit_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_ack_tag),
    .q     (ack_sync)
  );

  tsg_bit_sync u_cleared_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_cleared),
    .q     (cleared_sync)
  );

  // ADDRESS DECODE
  logic       source_memory;
  logic       source_register;
  logic       top_window;
  logic [1:0] top_offset;
  logic       apb_register;
  logic       apb_register_ro;
  logic       main_register;
  logic       bridged;

  assign source_memory   = ~apb_paddr[15];
  assign source_register = (apb_paddr[15:14] == 2'b10) && (apb_paddr[13:10] == 4'd0);
  assign top_window      = (apb_paddr[15:5] == 11'h600);
  assign top_offset      = apb_paddr[3:2];
  assign apb_register    = top_window && !apb_paddr[4] && (top_offset != 2'd3);
  assign apb_register_ro = (top_offset == 2'd0) || (top_offset == 2'd2);
  assign main_register   = top_window && apb_paddr[4] && !((top_offset == 2'd2) && apb_pwrite);
  assign bridged         = source_memory || source_register || main_register;

  // TRANSFER CONTROL
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        busy_q;
  logic        sent_q;
  logic        req_tag_q;
  logic        link_ready_q;
  logic        setup;
  logic        accept;
  logic        local_access;
  logic        send;
  logic        acked;
  logic        finish;

  // A transfer is taken on PSEL, so one whose setup cycle fell in this half's reset is still served
  assign setup        = apb_psel && !busy_q && !pready_q;
  assign accept       = setup && bridged && !main_reset_seen_q;
  assign local_access = setup && apb_register;
  assign send         = link_ready_q && !main_reset_seen_q && (accept || (busy_q && !sent_q));
  assign acked        = sent_q && (ack_sync == req_tag_q);
  assign finish       = busy_q && (main_reset_seen_q || acked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      sent_q <= 1'b0;
    end else if (accept) begin
      busy_q <= 1'b1;
      sent_q <= send;
    end else if (finish) begin
      busy_q <= 1'b0;
      sent_q <= 1'b0;
    end else if (send) begin
      sent_q <= 1'b1;
    end
  end

  // The tag stays at its reset value while the main domain is in reset, and
  // requests wait for a cleared tag from the main half, so a late acknowledge
  // from before either reset cannot complete a new request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_tag_q <= 1'b0;
    end else if (main_reset_seen_q) begin
      req_tag_q <= 1'b0;
    end else if (send) begin
      req_tag_q <= ~req_tag_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready_q <= 1'b0;
    end else if (main_reset_seen_q) begin
      link_ready_q <= 1'b0;
    end else if (cleared_sync && !ack_sync) begin
      link_ready_q <= 1'b1;
    end
  end

  // REQUEST HOLD REGISTERS
  // Synthesis gates no enable of a register that starts a bounded crossing, so these
  // registers and SCRATCH get their clock gates here. SCRATCH's gate is open in reset.
  logic hold_clk;

  tsg_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // No reset, so a reset of this domain never changes what the main half may be sampling
  always_ff @(posedge hold_clk) begin
    bridge_addr  <= apb_paddr[15:2];
    bridge_wdata <= apb_pwdata;
    bridge_write <= apb_pwrite;
  end

  assign bridge_req_tag = req_tag_q;

  // APB REGISTERS
  logic [31:0] scratch_q;
  logic [31:0] local_rdata;

  logic scratch_write;
  logic scratch_clk;

  assign scratch_write = local_access && apb_pwrite && (top_offset == 2'd1);

  tsg_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= apb_pwdata;
    end
  end

  always_comb begin
    case (top_offset)
      2'd0:    local_rdata = DESIGN_ID;
      2'd1:    local_rdata = scratch_q;
      default: local_rdata = {31'd0, main_reset_seen_q};
    endcase
  end

  // RESPONSE
  logic        bridge_fail;

  assign bridge_fail = main_reset_seen_q || bridge_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else if (finish) begin
      pready_q  <= 1'b1;
      pslverr_q <= bridge_fail;
      prdata_q  <= (bridge_write || bridge_fail) ? 32'd0 : bridge_rdata;
    end else if (local_access) begin
      pready_q  <= 1'b1;
      pslverr_q <= apb_pwrite && apb_register_ro;
      prdata_q  <= apb_pwrite ? 32'd0 : local_rdata;
    end else if (setup && !accept) begin
      pready_q  <= 1'b1;
      pslverr_q <= 1'b1;
      prdata_q  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

endmodule
