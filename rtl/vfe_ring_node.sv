// Register ring node on ring_clk with the ring side of the write FIFO and read handshake.
module vfe_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  // RING
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // CROSSING TO CLK
  input  logic         main_ready,        // on clk: the main side is out of reset
  output logic [255:0] fifo_storage,      // eight entries of address and data
  output logic [3:0]   write_gray,
  input  logic [3:0]   read_gray,         // on clk
  output logic         request_toggle,
  output logic [15:0]  request_address,
  input  logic         answer_toggle,     // on clk
  input  logic [15:0]  answer_data,       // on clk, held while answer_toggle is stable
  input  logic         answer_error       // on clk, held while answer_toggle is stable
);

  localparam logic [4:0] NODE_ADDRESS = 5'd6;
  localparam int         DEPTH        = 13;   // input register, eleven stages, output register

  // MAIN DOMAIN STATE
  // While the main side is in reset the node answers every packet with an error and holds
  // its own crossing state cleared.
  logic main_seen;
  logic main_blocked;

  vfe_bit_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_main_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (main_ready),
    .q     (main_seen)
  );

  assign main_blocked = !main_seen;

  // FORWARDING LINE
  logic [DEPTH:1][15:0] line_data;
  logic [DEPTH:1]       line_valid;
  logic [15:0]          output_word;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DEPTH-1:1], ring_in_valid};
    end
  end

  always_ff @(posedge ring_clk) begin
    line_data[1] <= ring_in_data;
    for (int k = 2; k < DEPTH; k++) begin
      line_data[k] <= line_data[k-1];
    end
    line_data[DEPTH] <= output_word;
  end

  assign ring_out_data  = line_data[DEPTH];
  assign ring_out_valid = line_valid[DEPTH];

  // PACKET FRAMING
  // Position of the word in the input register: 0 header, 1 address, 2 data, 3 status.
  logic [1:0] position;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
    end else if (ring_in_valid) begin
      if (line_valid[1] && position != 2'd3) begin
        position <= position + 2'd1;
      end else begin
        position <= 2'd0;
      end
    end
  end

  // A packet is decoded when its status word is in the input register, so the whole
  // packet sits in the first four stages.
  logic [15:0] header;
  logic [15:0] address;
  logic [15:0] data;
  logic        packet_here;
  logic        packet_write;
  logic        blocked_since_header;
  logic        packet_blocked;

  assign header       = line_data[4];
  assign address      = line_data[3];
  assign data         = line_data[2];
  assign packet_here  = line_valid[1] && position == 2'd3 && header[15:11] == NODE_ADDRESS;
  assign packet_write = header[10];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      blocked_since_header <= 1'b0;
    end else if (line_valid[1] && position == 2'd0) begin
      blocked_since_header <= main_blocked;
    end else begin
      blocked_since_header <= blocked_since_header || main_blocked;
    end
  end

  assign packet_blocked = blocked_since_header || main_blocked;

  // WRITABLE ADDRESSES
  logic writable;

  assign writable = address <= 16'h0004
                 || address[15:5] == 11'h008
                 || address[15:11] == 5'b00010;

  // WRITE FIFO
  logic [3:0] write_binary;
  logic [3:0] read_gray_seen;
  logic [3:0] read_binary_seen;
  logic [3:0] occupancy;
  logic       fifo_full;
  logic       push;

  for (genvar b = 0; b < 4; b++) begin : g_read_sync
    vfe_bit_sync #(
      .STAGES (3)
    ) u_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_seen[b])
    );
  end

  assign read_binary_seen = {read_gray_seen[3],
                             ^read_gray_seen[3:2],
                             ^read_gray_seen[3:1],
                             ^read_gray_seen[3:0]};

  assign occupancy = write_binary - read_binary_seen;
  assign fifo_full = occupancy[3];
  assign push      = packet_here && packet_write && writable && !fifo_full && !packet_blocked;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (main_blocked) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (push) begin
      write_binary <= write_binary + 4'd1;
      write_gray   <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    vfe_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (push && write_binary[2:0] == e[2:0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [31:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {address, data};
    end

    assign fifo_storage[32*e +: 32] = entry;
  end

  // READ HANDSHAKE
  logic        answer_seen;
  logic        answer_taken;
  logic        read_waiting;      // a launched read whose data word has not left yet
  logic        read_pending;
  logic        read_leaving;
  logic        launch;
  logic        read_returned;
  logic        read_failed;
  logic [15:0] read_data;
  logic        answer_sync;

  vfe_bit_sync #(
    .STAGES (3)
  ) u_answer_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (answer_toggle),
    .q     (answer_sync)
  );

  assign read_pending = read_waiting || request_toggle != answer_taken;
  assign answer_seen  = answer_sync != answer_taken;
  assign launch       = packet_here && !packet_write && !read_pending && !packet_blocked;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      answer_taken   <= 1'b0;
      read_returned  <= 1'b0;
      read_waiting   <= 1'b0;
    end else if (main_blocked) begin
      request_toggle <= 1'b0;
      answer_taken   <= 1'b0;
      read_returned  <= 1'b0;
      read_waiting   <= 1'b0;
    end else begin
      if (launch) begin
        read_waiting <= 1'b1;
      end else if (read_leaving) begin
        read_waiting <= 1'b0;
      end
      if (launch) begin
        request_toggle <= !request_toggle;
        read_returned  <= 1'b0;
      end else if (answer_seen) begin
        read_returned  <= 1'b1;
      end
      if (answer_seen) begin
        answer_taken <= answer_sync;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_address <= address;
    end
    if (answer_seen) begin
      read_data   <= answer_data;
      read_failed <= answer_error;
    end
  end

  // PACKET TAGS
  // Each packet for this node is followed from its status word's entry into stage 2 until
  // that word leaves, collecting errors on the way.
  logic [DEPTH-1:2] tag_here;
  logic [DEPTH-1:2] tag_read;
  logic [DEPTH-1:2] tag_error;
  logic             packet_error;
  logic             read_good;

  assign packet_error = packet_blocked
                     || (packet_write ? (!writable || fifo_full) : read_pending);
  assign read_leaving = tag_here[DEPTH-2] && tag_read[DEPTH-2] && !tag_error[DEPTH-2];
  assign read_good    = read_leaving && !main_blocked && read_returned && !read_failed;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tag_here  <= '0;
      tag_read  <= '0;
      tag_error <= '0;
    end else begin
      tag_here[2]  <= packet_here;
      tag_read[2]  <= !packet_write;
      tag_error[2] <= packet_error;
      for (int k = 3; k < DEPTH; k++) begin
        tag_here[k]  <= tag_here[k-1];
        tag_read[k]  <= tag_read[k-1];
        tag_error[k] <= tag_error[k-1] || main_blocked;
      end
      if (tag_here[DEPTH-2] && tag_read[DEPTH-2] && !read_good) begin
        tag_error[DEPTH-1] <= 1'b1;
      end
    end
  end

  // WORD REPLACEMENT
  always_comb begin
    output_word = line_data[DEPTH-1];
    if (tag_here[DEPTH-1]) begin
      output_word[15] = 1'b1;
      output_word[14] = tag_error[DEPTH-1] || main_blocked;
    end else if (tag_here[DEPTH-2] && tag_read[DEPTH-2]) begin
      output_word = read_good ? read_data : 16'd0;
    end
  end

  // ASSERTIONS
  fifo_never_overflows: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || main_blocked)
    occupancy <= 4'd8 && !(push && fifo_full));

endmodule
