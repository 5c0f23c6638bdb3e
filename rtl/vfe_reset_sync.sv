// Reset synchronizer that asserts at once and releases on the second clock edge.
module vfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // SYNCHRONIZER
  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // TEST BYPASS
  // In scan test the raw reset drives the domain so that it is controllable from the pin.
  assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
