// Circular window of eight 64-bit words of the sample store, fetched one word a cycle.
module vfe_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // POINT IN THE FETCH STAGE
  input  logic         point_valid,
  input  logic         point_allowed,
  input  logic         point_marker,
  input  logic         point_first,
  input  logic         point_buffer,
  input  logic [7:0]   point_base,         // word address of the window base
  output logic         point_leave,

  // SAMPLE STORE PORT 1
  output logic         window_read,
  output logic [8:0]   window_address,
  input  logic [63:0]  window_data,

  // WINDOW
  output logic [511:0] window              // word w in bits 64(w mod 8)+63:64(w mod 8)
);

  // FETCH PLAN
  // The window always holds the eight words from held_base up, so a new point needs the words
  // past the held ones when its base moved up, the words below them when it moved down, and
  // all eight after a larger move or at the first point of a channel.
  logic              fetching;
  logic [3:0]        remaining;
  logic [8:0]        next_word;
  logic [7:0]        held_base;

  logic              entry;
  logic signed [8:0] base_move;
  logic              refill;
  logic              upward;
  logic [3:0]        plan_count;
  logic [8:0]        plan_word;
  logic [8:0]        plan_next_word;

  assign entry     = point_valid && point_allowed && !fetching;
  assign base_move = 9'({1'b0, point_base}) - 9'({1'b0, held_base});
  assign refill    = point_first || base_move > 9'sd7 || base_move < -9'sd7;
  assign upward    = !refill && !base_move[8];

  // The word after the first is formed beside the plan, not behind it, to keep the path short.
  assign plan_word      = upward ? {1'b0, held_base} + 9'd8 : {1'b0, point_base};
  assign plan_next_word = upward ? {1'b0, held_base} + 9'd9 : {1'b0, point_base} + 9'd1;

  always_comb begin
    if (point_marker) begin
      plan_count = 4'd0;
    end else if (refill) begin
      plan_count = 4'd8;
    end else if (upward) begin
      plan_count = base_move[3:0];
    end else begin
      plan_count = 4'(-base_move);
    end
  end

  // FETCH
  // A point stays at least two cycles, so that points reach the crossbar at least two cycles
  // apart, each exactly four cycles after it leaves.
  logic       fetch;
  logic [8:0] fetch_word;

  assign fetch       = entry ? (plan_count != 4'd0) : (fetching && remaining != 4'd0);
  assign fetch_word  = entry ? plan_word : next_word;
  assign point_leave = fetching && remaining <= 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching  <= 1'b0;
      remaining <= 4'd0;
      held_base <= 8'd0;
    end else begin
      if (entry) begin
        fetching <= 1'b1;
      end else if (point_leave) begin
        fetching <= 1'b0;
      end

      if (entry) begin
        remaining <= (plan_count == 4'd0) ? 4'd0 : plan_count - 4'd1;
      end else if (fetch) begin
        remaining <= remaining - 4'd1;
      end

      if (entry && !point_marker) begin
        held_base <= point_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry) begin
      next_word <= plan_next_word;
    end else if (fetch) begin
      next_word <= next_word + 9'd1;
    end
  end

  // READ
  // Words past 255 lie in the other buffer. They are not read, and zeros are written for them.
  logic       issued;
  logic       issued_zero;
  logic       arriving;
  logic       arriving_zero;
  logic [2:0] arriving_slot;
  logic       fill;
  logic       fill_zero;
  logic [2:0] fill_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read <= 1'b0;
      issued      <= 1'b0;
      arriving    <= 1'b0;
      fill        <= 1'b0;
    end else begin
      window_read <= fetch && !fetch_word[8];
      issued      <= fetch;
      arriving    <= issued;
      fill        <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      window_address <= {point_buffer, fetch_word[7:0]};
      issued_zero    <= fetch_word[8];
    end
  end

  always_ff @(posedge clk) begin
    arriving_zero <= issued_zero;
    arriving_slot <= window_address[2:0];
    fill_zero     <= arriving_zero;
    fill_slot     <= arriving_slot;
  end

  // SLOTS
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] word;

    vfe_clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (fill && fill_slot == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= fill_zero ? 64'd0 : window_data;
    end

    assign window[64*i +: 64] = word;
  end

  // ASSERTIONS
  read_inside_own_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    window_read |-> window_address[8] == $past(point_buffer) && $past(fetch_word) <= 9'd255);

endmodule
