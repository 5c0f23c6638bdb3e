// Scan flush of the stitched vfe netlist in shift mode.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;              // the only chain on ring_clk
  localparam realtime PERIOD = 40.0;
  localparam realtime RING_OFFSET = 10.0;     // ring_clk runs a quarter period behind clk
  localparam int TAIL = 256;                  // pattern bits checked after the first arrives

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = !ring_clk;
  end

  // DUT
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [127:0] img_out_data;
  logic img_out_valid;
  logic chan_ready;
  logic [31:0] res_data;
  logic res_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  vfe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .chan_data      (64'd0),
    .chan_valid     (1'b0),
    .chan_ready     (chan_ready),
    .chan_last      (1'b0),
    .chan_user      (2'd0),
    .img_in_data    (128'd0),
    .img_in_valid   (1'b0),
    .img_out_data   (img_out_data),
    .img_out_valid  (img_out_valid),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN DESCRIPTION
  int length [CHAINS];
  int inverted [CHAINS];
  int cycles;

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so that a chain joined to the wrong port shows.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is read at the falling edge, so after c rising edges a chain of
  // length L shows the bit sent at edge c - L + 1. Every flop starts unknown in four states, so
  // a known scan_out before L edges means a shorter path to the port.
  int arrival [CHAINS];
  int early [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];

  task automatic shift_chain(int n);
    logic [31:0] state;
    bit sent [$];
    logic expected;

    state = 32'h2545_F491 ^ (32'h9E37_79B9 * (n + 1));
    arrival[n] = -1;
    early[n] = 0;
    mismatches[n] = 0;
    compared[n] = 0;
    sent.push_back(state[0]);
    scan_in[n] = state[0];

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (n == RING_CHAIN) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end

      if (!$isunknown(scan_out[n]) && arrival[n] < 0) begin
        arrival[n] = cycle;
      end
      if (cycle < length[n]) begin
        if (!$isunknown(scan_out[n])) begin
          early[n]++;
        end
      end else begin
        expected = sent[cycle - length[n]] ^ inverted[n];
        compared[n]++;
        if (scan_out[n] !== expected) begin
          mismatches[n]++;
        end
      end

      state = next_state(state);
      sent.push_back(state[0]);
      scan_in[n] = state[0];
    end
  endtask

  initial begin
    int failures;

    cycles = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), length[n])) begin
        $fatal(1, "no +length%0d", n);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", n), inverted[n])) begin
        inverted[n] = 1'b0;
      end
      if (length[n] + TAIL > cycles) begin
        cycles = length[n] + TAIL;
      end
    end

    scan_in = '0;
    for (int n = 0; n < CHAINS; n++) begin
      fork
        automatic int chain = n;
        shift_chain(chain);
      join_none
    end
    wait fork;

    failures = 0;
    for (int n = 0; n < CHAINS; n++) begin
      $display("SCAN chain %0d length %0d arrival %0d early %0d compared %0d mismatches %0d", n,
               length[n], arrival[n], early[n], compared[n], mismatches[n]);
      if (arrival[n] != length[n] || early[n] != 0 || mismatches[n] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan flush failed on %0d chains", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "scan flush did not finish");
  end

endmodule
