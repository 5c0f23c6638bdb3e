// Zero-delay models of the kit's clock gates, which cell models read from Liberty leave out.

// The enable latch is open while CLK is low and the gated clock is CLK while it holds 1.
module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input logic CLK, input logic GATE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input logic CLK, input logic GATE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input logic CLK, input logic GATE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
