// Delay accumulators of the eight lanes, with rounding, range clamp, window base and window clamp.
module vfe_delay_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SEED BUFFER
  input  logic        seed_write,
  input  logic [1:0]  seed_pair,           // angles 2k and 2k+1
  input  logic [31:0] seed_even,
  input  logic [31:0] seed_odd,

  // NEXT POINT
  input  logic [15:0] delay_step,
  input  logic        step_take,           // seeds of a channel's first segment are being read
  input  logic        offer,
  input  logic        offer_load,          // first point of a segment, from the seed buffer
  input  logic        offer_marker,        // sequence end without a channel
  input  logic        offer_first,
  input  logic        offer_last,
  input  logic        offer_sequence_end,
  input  logic        offer_buffer,
  output logic        accept,

  // POINT IN THE FETCH STAGE
  input  logic        point_leave,
  output logic        point_valid,
  output logic        point_marker,
  output logic        point_first,
  output logic        point_last,
  output logic        point_sequence_end,
  output logic        point_buffer,
  output logic [7:0]  point_base,
  output logic [39:0] point_select,        // lane j: delay mod 32 in bits 5j+4:5j
  output logic [31:0] point_fraction,      // lane j in bits 4j+3:4j

  // STATUS
  output logic [3:0]  range_clamps,
  output logic [3:0]  window_clamps
);

  // POINT FLAGS
  localparam int MARKER       = 0;
  localparam int FIRST        = 1;
  localparam int LAST         = 2;
  localparam int SEQUENCE_END = 3;
  localparam int BUFFER       = 4;

  // CLAMP COUNTS
  localparam logic signed [15:0] DELAY_LIMIT = 16'sd16367;   // 1,022 and 15/16 samples

  function automatic logic [3:0] count_lanes(input logic [7:0] lanes);
    count_lanes = 4'd0;
    for (int j = 0; j < 8; j++) begin
      count_lanes = count_lanes + 4'(lanes[j]);
    end
  endfunction

  // STAGE ADVANCE
  logic       g0_valid;
  logic       g1_valid;
  logic       g2_valid;
  logic       g3_valid;
  logic [4:0] g0_flags;
  logic [4:0] g1_flags;
  logic [4:0] g2_flags;
  logic [4:0] g3_flags;

  logic advance1;
  logic advance2;
  logic advance3;
  logic produce;

  assign advance3 = !g3_valid || point_leave;
  assign advance2 = !g2_valid || advance3;
  assign advance1 = !g1_valid || advance2;
  assign accept   = !g0_valid || advance1;
  assign produce  = offer && accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g0_valid <= 1'b0;
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      g3_valid <= 1'b0;
      g0_flags <= 5'd0;
      g1_flags <= 5'd0;
      g2_flags <= 5'd0;
      g3_flags <= 5'd0;
    end else begin
      if (accept) begin
        g0_valid <= offer;
      end
      if (produce) begin
        g0_flags <= {offer_buffer, offer_sequence_end, offer_last, offer_first, offer_marker};
      end
      if (advance1) begin
        g1_valid <= g0_valid;
        g1_flags <= g0_flags;
      end
      if (advance2) begin
        g2_valid <= g1_valid;
        g2_flags <= g1_flags;
      end
      if (advance3) begin
        g3_valid <= g2_valid;
        g3_flags <= g2_flags;
      end
    end
  end

  // SEED BUFFER
  logic [31:0] seed [8];

  for (genvar k = 0; k < 4; k++) begin : g_seed_pair
    logic        seed_clk;
    logic [31:0] pair_even;
    logic [31:0] pair_odd;

    vfe_clock_gate u_gate_seed (
      .clk       (clk),
      .enable    (seed_write && seed_pair == 2'(k)),
      .scan_en   (scan_en),
      .gated_clk (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      pair_even <= seed_even;
      pair_odd  <= seed_odd;
    end

    assign seed[2*k]     = pair_even;
    assign seed[2*k + 1] = pair_odd;
  end

  // CHANNEL STEP
  // DELAY_STEP is taken when the seeds of a channel's first segment are read, which is after
  // the last load of the channel before it, and kept for the channel's four segments.
  logic [15:0] channel_step;

  always_ff @(posedge clk) begin
    if (step_take) begin
      channel_step <= delay_step;
    end
  end

  // ACCUMULATORS
  // d and a are in units of 2^-11 sample. A marker or a bubble leaves them as they are.
  logic signed [22:0] g0_delay [8];
  logic signed [17:0] g0_increment [8];
  logic signed [6:0]  g0_curve [8];
  logic               accumulator_clk;
  logic               curve_clk;

  vfe_clock_gate u_gate_accumulator (
    .clk       (clk),
    .enable    (produce && !offer_marker),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  vfe_clock_gate u_gate_curve (
    .clk       (clk),
    .enable    (produce && !offer_marker && offer_load),
    .scan_en   (scan_en),
    .gated_clk (curve_clk)
  );

  for (genvar j = 0; j < 8; j++) begin : g_accumulator
    logic [14:0]       seed_start;
    logic signed [9:0] seed_slope;

    assign seed_start = seed[j][31:17];
    assign seed_slope = seed[j][16:7];

    always_ff @(posedge accumulator_clk) begin
      if (offer_load) begin
        g0_delay[j]     <= 23'({seed_start, 6'd0});
        g0_increment[j] <= 18'({2'b00, channel_step}) + (18'(seed_slope) <<< 2);
      end else begin
        g0_delay[j]     <= g0_delay[j] + 23'(g0_increment[j]);
        g0_increment[j] <= g0_increment[j] + 18'(g0_curve[j]);
      end
    end

    always_ff @(posedge curve_clk) begin
      g0_curve[j] <= seed[j][6:0];
    end
  end

  // ROUNDING AND RANGE CLAMP
  logic [9:0] g1_delay [8];
  logic [3:0] g1_fraction [8];
  logic [7:0] g1_range;
  logic       g1_clk;

  vfe_clock_gate u_gate_g1 (
    .clk       (clk),
    .enable    (advance1 && g0_valid),
    .scan_en   (scan_en),
    .gated_clk (g1_clk)
  );

  for (genvar j = 0; j < 8; j++) begin : g_round
    logic signed [15:0] rounded;
    logic [13:0]        quantized;
    logic               low;
    logic               high;

    assign rounded   = 16'((g0_delay[j] + 23'sd64) >>> 7);
    assign low       = rounded < 16'sd0;
    assign high      = rounded > DELAY_LIMIT;
    assign quantized = low ? 14'd0 : (high ? 14'(DELAY_LIMIT) : rounded[13:0]);

    always_ff @(posedge g1_clk) begin
      g1_delay[j]    <= quantized[13:4];
      g1_fraction[j] <= quantized[3:0];
      g1_range[j]    <= low || high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_clamps <= 4'd0;
    end else if (advance2 && g1_valid && !g1_flags[MARKER]) begin
      range_clamps <= count_lanes(g1_range);
    end else begin
      range_clamps <= 4'd0;
    end
  end

  // PARTIAL MINIMA
  // The window base needs only the lowest delay in whole words.
  logic [9:0] g2_delay [8];
  logic [3:0] g2_fraction [8];
  logic [7:0] g2_low_minimum;
  logic [7:0] g2_high_minimum;
  logic [7:0] delay_word [8];
  logic [7:0] pair_minimum [4];
  logic       g2_clk;

  for (genvar j = 0; j < 8; j++) begin : g_word
    assign delay_word[j] = g1_delay[j][9:2];
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair_minimum[k] = (delay_word[2*k] < delay_word[2*k + 1]) ? delay_word[2*k] : delay_word[2*k + 1];
  end

  vfe_clock_gate u_gate_g2 (
    .clk       (clk),
    .enable    (advance2 && g1_valid),
    .scan_en   (scan_en),
    .gated_clk (g2_clk)
  );

  always_ff @(posedge g2_clk) begin
    g2_delay        <= g1_delay;
    g2_fraction     <= g1_fraction;
    g2_low_minimum  <= (pair_minimum[0] < pair_minimum[1]) ? pair_minimum[0] : pair_minimum[1];
    g2_high_minimum <= (pair_minimum[2] < pair_minimum[3]) ? pair_minimum[2] : pair_minimum[3];
  end

  // WINDOW BASE AND WINDOW CLAMP
  // A lane more than 30 samples above the base is set to base + 30 with its fraction kept.
  logic [7:0]  base;
  logic [4:0]  clamp_select;                // (base x 4 + 30) mod 32
  logic [7:0]  g3_clamp;
  logic        g3_clk;

  assign base         = (g2_low_minimum < g2_high_minimum) ? g2_low_minimum : g2_high_minimum;
  assign clamp_select = {base[2:0] + 3'd7, 2'b10};

  vfe_clock_gate u_gate_g3 (
    .clk       (clk),
    .enable    (advance3 && g2_valid),
    .scan_en   (scan_en),
    .gated_clk (g3_clk)
  );

  always_ff @(posedge g3_clk) begin
    point_base <= base;
  end

  for (genvar j = 0; j < 8; j++) begin : g_clamp
    logic [9:0] offset;
    logic       clamp;

    assign offset = g2_delay[j] - {base, 2'b00};
    assign clamp  = offset > 10'd30;

    always_ff @(posedge g3_clk) begin
      point_select[5*j +: 5]   <= clamp ? clamp_select : g2_delay[j][4:0];
      point_fraction[4*j +: 4] <= g2_fraction[j];
      g3_clamp[j]              <= clamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_clamps <= 4'd0;
    end else if (point_leave && g3_valid && !g3_flags[MARKER]) begin
      window_clamps <= count_lanes(g3_clamp);
    end else begin
      window_clamps <= 4'd0;
    end
  end

  // FETCH STAGE OUTPUTS
  assign point_valid        = g3_valid;
  assign point_marker       = g3_flags[MARKER];
  assign point_first        = g3_flags[FIRST];
  assign point_last         = g3_flags[LAST];
  assign point_sequence_end = g3_flags[SEQUENCE_END];
  assign point_buffer       = g3_flags[BUFFER];

endmodule
