// Chip memory of one source: two banks, their capture registers and the bank mux.
module tsg_chip_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_valid,
  input  logic        host_write,
  input  logic [10:0] host_address,   // 32-bit word
  input  logic [31:0] host_wdata,

  input  logic        fetch_valid,
  input  logic [9:0]  fetch_word,

  output logic [63:0] read_data       // bank mux register
);

  // COMMAND REGISTER

  logic        command_valid;
  logic        command_write;
  logic [9:0]  command_word;
  logic        command_half;
  logic [31:0] command_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= host_valid | fetch_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_word <= '0;
      command_half <= 1'b0;
    end else if (host_valid) begin
      command_write <= host_write;
      command_word <= host_address[10:1];
      command_half <= host_address[0];
    end else if (fetch_valid) begin
      command_write <= 1'b0;
      command_word <= fetch_word;
      command_half <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_data <= '0;
    end else if (host_valid && host_write) begin
      command_data <= host_wdata;
    end
  end

  // BANKS

  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [1:0]  bank_enable;
  logic [63:0] bank_data [2];

  assign write_data = {command_data, command_data};
  assign write_mask = command_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign bank_enable[0] = command_valid & ~command_word[9];
  assign bank_enable[1] = command_valid & command_word[9];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tsg_sram_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (command_write),
      .address    (command_word[8:0]),
      .write_data (write_data),
      .write_mask (write_mask),
      .read_data  (bank_data[bank])
    );
  end

  // CAPTURE AND BANK MUX

  logic [1:0]  access_read;    // read in the macro this cycle, by bank
  logic [1:0]  capture_valid;
  logic [63:0] capture [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= '0;
      capture_valid <= '0;
    end else begin
      access_read <= bank_enable & {2{~command_write}};
      capture_valid <= access_read;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[bank] <= '0;
      end else if (access_read[bank]) begin
        capture[bank] <= bank_data[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (capture_valid[1]) begin
      read_data <= capture[1];
    end else if (capture_valid[0]) begin
      read_data <= capture[0];
    end
  end

endmodule
