// Serial restoring divider that gives one quotient bit a cycle, most significant first.
module vfe_divider #(
  parameter int WIDTH = 36,
  parameter int QUOTIENT = 19
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [4:0]          iterations,
  input  logic [WIDTH-1:0]    dividend,   // below twice the divisor
  input  logic [WIDTH-1:0]    divisor,
  output logic                done,
  output logic [QUOTIENT-1:0] quotient    // floor(dividend / divisor x 2^(iterations-1))
);

  // CONTROL
  logic [4:0] remaining;
  logic       busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= remaining == 5'd1;
      if (start) begin
        remaining <= iterations;
      end else if (remaining != 5'd0) begin
        remaining <= remaining - 5'd1;
      end
    end
  end

  assign busy = remaining != 5'd0;

  // DATAPATH
  logic [WIDTH:0]   remainder;
  logic [WIDTH-1:0] divisor_held;
  logic [WIDTH+1:0] difference;
  logic             fits;
  logic [WIDTH-1:0] kept;
  logic             datapath_clk;

  assign difference = {1'b0, remainder} - {2'b00, divisor_held};
  assign fits = !difference[WIDTH+1];
  assign kept = fits ? difference[WIDTH-1:0] : remainder[WIDTH-1:0];

  vfe_clock_gate u_gate_datapath (
    .clk       (clk),
    .enable    (start || busy),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      remainder <= {1'b0, dividend};
      divisor_held <= divisor;
      quotient <= '0;
    end else begin
      remainder <= {kept, 1'b0};
      quotient <= {quotient[QUOTIENT-2:0], fits};
    end
  end

  // ASSERTIONS
  divisor_nonzero : assert property (
    @(posedge clk) disable iff (!rst_n)
    start |-> divisor != '0
  );

  dividend_in_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    start |-> {1'b0, dividend} < {divisor, 1'b0}
  );

  start_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    start |-> !busy
  );

endmodule
