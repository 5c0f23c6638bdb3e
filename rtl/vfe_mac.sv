// Multiply-accumulator of one angle for the correlation and the two energies.
module vfe_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               op_newest,         // n x n into energy_newest
  input  logic               op_product,        // n x m into correlation
  input  logic               op_previous,       // m x m into energy_previous
  input  logic               op_load,           // first pair of a lag
  input  logic signed [15:0] operand_newest,
  input  logic signed [15:0] operand_previous,
  output logic signed [35:0] correlation,
  output logic        [35:0] energy_newest,
  output logic        [35:0] energy_previous
);

  // OPERAND SELECTION
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;

  assign multiplicand = op_previous ? operand_previous : operand_newest;
  assign multiplier = op_newest ? operand_newest : operand_previous;

  // MULTIPLIER STAGE 1
  // The multiplier is split into its low byte, taken as unsigned, and its signed high byte.
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic               stage1_newest;
  logic               stage1_product;
  logic               stage1_previous;
  logic               stage1_load;

  always_ff @(posedge clk) begin
    partial_low <= multiplicand * $signed({1'b0, multiplier[7:0]});
    partial_high <= multiplicand * $signed(multiplier[15:8]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_newest <= 1'b0;
      stage1_product <= 1'b0;
      stage1_previous <= 1'b0;
      stage1_load <= 1'b0;
    end else begin
      stage1_newest <= op_newest;
      stage1_product <= op_product;
      stage1_previous <= op_previous;
      stage1_load <= op_load;
    end
  end

  // MULTIPLIER STAGE 2 AND ACCUMULATION
  // The two partial products are added into the selected sum in one carry network.
  logic signed [35:0] sum_selected;
  logic signed [35:0] sum_base;
  logic signed [35:0] sum_next;

  always_comb begin
    sum_selected = correlation;
    if (stage1_newest) begin
      sum_selected = energy_newest;
    end
    if (stage1_previous) begin
      sum_selected = energy_previous;
    end
  end

  assign sum_base = stage1_load ? 36'sd0 : sum_selected;
  assign sum_next = sum_base + 36'(partial_low) + (36'(partial_high) <<< 8);

  // SUM REGISTERS
  logic correlation_clk;
  logic energy_newest_clk;
  logic energy_previous_clk;

  vfe_clock_gate u_gate_correlation (
    .clk       (clk),
    .enable    (stage1_product),
    .scan_en   (scan_en),
    .gated_clk (correlation_clk)
  );

  vfe_clock_gate u_gate_energy_newest (
    .clk       (clk),
    .enable    (stage1_newest),
    .scan_en   (scan_en),
    .gated_clk (energy_newest_clk)
  );

  vfe_clock_gate u_gate_energy_previous (
    .clk       (clk),
    .enable    (stage1_previous),
    .scan_en   (scan_en),
    .gated_clk (energy_previous_clk)
  );

  always_ff @(posedge correlation_clk) begin
    correlation <= sum_next;
  end

  always_ff @(posedge energy_newest_clk) begin
    energy_newest <= sum_next;
  end

  always_ff @(posedge energy_previous_clk) begin
    energy_previous <= sum_next;
  end

endmodule
