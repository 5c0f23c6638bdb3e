// One beamforming lane, which interpolates between two taps and updates its accumulator.
module vfe_lane (
  input  logic        clk,
  input  logic        scan_en,

  // TAPS
  input  logic        tap_load,
  input  logic [15:0] tap_early,
  input  logic [15:0] tap_late,
  input  logic [3:0]  fraction,

  // PIPELINE
  input  logic        difference_load,
  input  logic        value_load,

  // ACCUMULATOR
  input  logic        overwrite,
  input  logic [23:0] accumulator,
  output logic [23:0] sum
);

  // TAP STAGE
  logic signed [15:0] early;
  logic signed [15:0] late;
  logic [3:0]         tap_fraction;
  logic               tap_clk;

  vfe_clock_gate u_gate_tap (
    .clk       (clk),
    .enable    (tap_load),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    early        <= tap_early;
    late         <= tap_late;
    tap_fraction <= fraction;
  end

  // DIFFERENCE STAGE
  logic signed [15:0] base;
  logic signed [16:0] difference;
  logic [3:0]         weight;
  logic               difference_clk;

  vfe_clock_gate u_gate_difference (
    .clk       (clk),
    .enable    (difference_load),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    base       <= early;
    difference <= 17'(late) - 17'(early);
    weight     <= tap_fraction;
  end

  // INTERPOLATION
  // s[D] (16 - f) + s[D+1] f is formed as 16 s[D] + f (s[D+1] - s[D]), which needs one product.
  logic signed [15:0] interpolated;
  logic signed [15:0] value;
  logic               value_clk;

  assign interpolated = 16'(((21'(base) <<< 4) + 21'(difference * signed'({1'b0, weight})) + 21'sd8) >>> 4);

  vfe_clock_gate u_gate_value (
    .clk       (clk),
    .enable    (value_load),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= interpolated;
  end

  // ACCUMULATE
  // The value waits in its register for the accumulator word, which arrives three cycles after
  // the crossbar cycle, or four when that cycle was odd.
  assign sum = (overwrite ? 24'd0 : accumulator) + 24'(value);

endmodule
