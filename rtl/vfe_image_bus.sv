// Image bus feed-through in exactly two register stages without reset.
module vfe_image_bus (
  input  logic         clk,
  input  logic [127:0] img_in_data,
  input  logic         img_in_valid,
  output logic [127:0] img_out_data,
  output logic         img_out_valid
);

  // WEST STAGE
  // Neither stage has a reset, so the bus keeps its two-cycle latency through any reset
  // of this block.
  logic [127:0] west_data;
  logic         west_valid;

  always_ff @(posedge clk) begin
    west_data  <= img_in_data;
    west_valid <= img_in_valid;
  end

  // EAST STAGE
  always_ff @(posedge clk) begin
    img_out_data  <= west_data;
    img_out_valid <= west_valid;
  end

endmodule
