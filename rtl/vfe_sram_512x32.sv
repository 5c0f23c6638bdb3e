// Wrapper of the 512x32 one-read-write one-read SRAM macro with registered read data.
module vfe_sram_512x32 #(
  parameter bit PORT1_USED = 1'b1
) (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // MACRO
  logic        macro_clk1;
  logic        macro_csb1;
  logic [8:0]  macro_addr1;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (macro_clk1),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

  // PORT 0 READ DATA
  // The macro drives its outputs after the falling edge and lets them go unknown after the
  // next rising edge, so the data is captured only in the cycle after a read was sampled.
  logic read0_sampled;

  always_ff @(posedge clk) begin
    read0_sampled <= !csb0 && web0;
  end

  always_ff @(posedge clk) begin
    if (read0_sampled) begin
      dout0 <= macro_dout0;
    end
  end

  // PORT 1
  generate
    if (PORT1_USED) begin : g_port1
      logic read1_sampled;

      assign macro_clk1  = clk;
      assign macro_csb1  = csb1;
      assign macro_addr1 = addr1;

      always_ff @(posedge clk) begin
        read1_sampled <= !csb1;
      end

      always_ff @(posedge clk) begin
        if (read1_sampled) begin
          dout1 <= macro_dout1;
        end
      end
    end else begin : g_port1_off
      // Port 1 is held idle by its select. Its clock stays on clk, because a clock pin
      // tied low leaves the macro's port-1 input registers unclocked to the timer.
      assign macro_clk1  = clk;
      assign macro_csb1  = 1'b1;
      assign macro_addr1 = 9'd0;
      assign dout1       = 32'd0;
    end
  endgenerate

endmodule
