// Main side of the ring crossing: write FIFO pops, register and delay table accesses.
module vfe_ring_bridge (
  input  logic         clk,
  input  logic         rst_n,

  // CROSSING FROM RING_CLK
  input  logic         ring_rst_n,        // synchronized ring reset, on ring_clk
  output logic         main_ready,
  input  logic [255:0] fifo_storage,      // on ring_clk, stable while its entry is filled
  input  logic [3:0]   write_gray,        // on ring_clk
  output logic [3:0]   read_gray,
  input  logic         request_toggle,    // on ring_clk
  input  logic [15:0]  request_address,   // on ring_clk, stable while a read is pending
  output logic         answer_toggle,
  output logic [15:0]  answer_data,
  output logic         answer_error,

  // CONFIGURATION REGISTERS
  output logic         reg_write,
  output logic         reg_read,
  output logic [15:0]  reg_address,
  output logic [15:0]  reg_wdata,
  input  logic [15:0]  reg_rdata,
  input  logic         reg_error,

  // DELAY TABLE
  output logic         table_request,
  output logic         table_write,
  output logic [9:0]   table_index,
  output logic         table_half,
  output logic [15:0]  table_wdata,
  input  logic         table_done,
  input  logic [15:0]  table_rdata
);

  // RESET HOLD
  // After its own reset the main side stays blocked for 32 cycles. The ring side needs
  // that long to see the reset, clear its write pointer and have the cleared pointer
  // reach this side, so no entry written before the reset can be popped after it.
  logic [4:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 5'd0;
      main_ready <= 1'b0;
    end else if (!main_ready) begin
      hold_count <= hold_count + 5'd1;
      main_ready <= &hold_count;
    end
  end

  // RING DOMAIN STATE
  logic ring_running;
  logic blocked;

  vfe_bit_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ring_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  assign blocked = !main_ready || !ring_running;

  // SYNCHRONIZERS
  logic [3:0] write_gray_seen;
  logic       request_seen;

  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    vfe_bit_sync #(
      .STAGES (3)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_seen[b])
    );
  end

  vfe_bit_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // ACCESS START
  // Writes go first, so a read is served only after every earlier write was carried out.
  logic [3:0]  read_binary;
  logic [3:0]  read_next;
  logic [31:0] entry;
  logic        idle;
  logic        start_pop;
  logic        start_read;
  logic [15:0] start_address;
  logic        start_table;

  assign read_next     = read_binary + 4'd1;
  assign entry         = fifo_storage[32*read_binary[2:0] +: 32];
  assign idle          = !reg_write && !reg_read && !table_request;
  assign start_pop     = idle && !blocked && read_gray != write_gray_seen;
  assign start_read    = idle && !blocked && read_gray == write_gray_seen
                      && request_seen != answer_toggle;
  assign start_address = start_pop ? entry[31:16] : request_address;
  assign start_table   = start_address[15:11] == 5'b00010;   // 0x1000 to 0x17FF

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (blocked) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (start_pop) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (start_pop || start_read) begin
      reg_address <= start_address;
    end
    if (start_pop) begin
      reg_wdata <= entry[15:0];
    end
  end

  assign table_index = reg_address[10:1];
  assign table_half  = reg_address[0];
  assign table_wdata = reg_wdata;

  // ACCESS
  // A delay table access that has been requested is held until it is done, even when the
  // ring resets meanwhile, but its answer is then dropped.
  logic answer;

  assign answer = !blocked && ((reg_read) || (table_request && table_done && !table_write));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write     <= 1'b0;
      reg_read      <= 1'b0;
      table_request <= 1'b0;
      table_write   <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      reg_write <= start_pop && !start_table;
      reg_read  <= start_read && !start_table;
      if (start_pop || start_read) begin
        table_request <= start_table;
        table_write   <= start_pop;
      end else if (table_done) begin
        table_request <= 1'b0;
      end
      if (blocked) begin
        answer_toggle <= 1'b0;
      end else if (answer) begin
        answer_toggle <= !answer_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_read) begin
      answer_data  <= reg_rdata;
      answer_error <= reg_error;
    end else if (table_request && table_done && !table_write) begin
      answer_data  <= table_rdata;
      answer_error <= 1'b0;
    end
  end

endmodule
