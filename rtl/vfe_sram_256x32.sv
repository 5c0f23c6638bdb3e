// Wrapper of the 256x32 SRAM macro used through port 0 only, with registered read data.
module vfe_sram_256x32 (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0
);

  // MACRO
  // Port 1 is held idle by its select. Its clock stays on clk, because a clock pin
  // tied low leaves the macro's port-1 input registers unclocked to the timer.
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (macro_dout1)
  );

  // READ DATA
  // The macro drives its outputs after the falling edge and lets them go unknown after the
  // next rising edge, so the data is captured only in the cycle after a read was sampled.
  logic read_sampled;

  always_ff @(posedge clk) begin
    read_sampled <= !csb0 && web0;
  end

  always_ff @(posedge clk) begin
    if (read_sampled) begin
      dout0 <= macro_dout0;
    end
  end

endmodule
