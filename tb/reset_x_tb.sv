// Four-state check that the vfe control outputs are known once both resets have acted.
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 12.12;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime LEAD = 2.0;             // the resets fall ahead of the first clock edge
  localparam int RESET_CYCLES = 4;            // ring_clk cycles both resets are held
  localparam int RUN_CYCLES = 400;            // clk cycles after the release
  localparam logic [15:0] RING_WORD = 16'h2800;   // a header for node 5, forwarded unchanged

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // INPUTS
  // Every input is known from the start. Beats without chan_user[0] are offered all the time,
  // so ingress takes and drops them once chan_ready rises.
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [63:0] chan_data = 64'h0123_4567_89AB_CDEF;
  logic chan_valid = 1'b1;
  logic chan_last = 1'b0;
  logic [1:0] chan_user = 2'b00;
  logic [127:0] img_in_data = {4{32'hA5C3_0F96}};
  logic img_in_valid = 1'b1;
  logic res_ready = 1'b1;
  logic [15:0] ring_in_data = RING_WORD;
  logic ring_in_valid = 1'b1;

  // DUT
  logic chan_ready;
  logic [127:0] img_out_data;
  logic img_out_valid;
  logic [31:0] res_data;
  logic res_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] scan_out;

  vfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .chan_data      (chan_data),
    .chan_valid     (chan_valid),
    .chan_ready     (chan_ready),
    .chan_last      (chan_last),
    .chan_user      (chan_user),
    .img_in_data    (img_in_data),
    .img_in_valid   (img_in_valid),
    .img_out_data   (img_out_data),
    .img_out_valid  (img_out_valid),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CHECK WINDOWS
  // A window opens on the second edge of its clock after its cause: the reset's assertion, or
  // for img_out_valid the start of img_in_valid.
  bit main_checked = 1'b0;
  bit ring_checked = 1'b0;
  bit image_checked = 1'b0;
  int main_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  int image_edges = 0;
  bit resets_applied = 1'b0;

  always @(posedge clk) begin
    image_edges++;
    if (image_edges >= 2) image_checked = 1'b1;
    if (resets_applied) begin
      main_edges_in_reset++;
      if (main_edges_in_reset >= 2) main_checked = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (resets_applied) begin
      ring_edges_in_reset++;
      if (ring_edges_in_reset >= 2) ring_checked = 1'b1;
    end
  end

  // SAMPLING
  int unknown_chan_ready = 0;
  int unknown_res_valid = 0;
  int unknown_res_data = 0;
  int unknown_img_out_valid = 0;
  int unknown_scan_out = 0;
  logic [7:0] unknown_scan_bits = '0;
  int unknown_ring_out_valid = 0;
  int main_samples = 0;
  int image_samples = 0;
  int ring_samples = 0;
  int results = 0;

  always @(negedge clk) begin
    if (main_checked) begin
      main_samples++;
      if ($isunknown(chan_ready)) unknown_chan_ready++;
      if ($isunknown(res_valid)) unknown_res_valid++;
      if ($isunknown(scan_out)) unknown_scan_out++;
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(scan_out[n])) unknown_scan_bits[n] = 1'b1;
      end
      if (res_valid === 1'b1) begin
        results++;
        if ($isunknown(res_data)) unknown_res_data++;
      end
    end
    if (image_checked) begin
      image_samples++;
      if ($isunknown(img_out_valid)) unknown_img_out_valid++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) unknown_ring_out_valid++;
    end
  end

  // SEQUENCE
  task automatic report(string name, int unknown, int samples);
    $display("RESETX %s unknown in %0d of %0d samples", name, unknown, samples);
  endtask

  initial begin
    #(LEAD);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    resets_applied = 1'b1;

    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    report("chan_ready", unknown_chan_ready, main_samples);
    report("res_valid", unknown_res_valid, main_samples);
    report("res_data", unknown_res_data, results);
    report("scan_out", unknown_scan_out, main_samples);
    if (unknown_scan_bits != '0) begin
      $display("RESETX scan_out bits unknown at some sample: %b", unknown_scan_bits);
    end
    report("img_out_valid", unknown_img_out_valid, image_samples);
    report("ring_out_valid", unknown_ring_out_valid, ring_samples);
    if (chan_ready !== 1'b1) begin
      $error("chan_ready is %b after the release, not 1", chan_ready);
    end
    if (ring_out_valid !== 1'b1) begin
      $error("ring_out_valid is %b with words arriving, not 1", ring_out_valid);
    end
    // scan_out is reported only. After stitching it shows the last flop of each chain, which
    // carries data and has no reset, so it is no control output in functional mode.
    if (unknown_chan_ready + unknown_res_valid + unknown_res_data
        + unknown_img_out_valid + unknown_ring_out_valid != 0) begin
      $error("a control output was unknown after reset");
    end else begin
      $display("RESETX PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * (RUN_CYCLES + 1000));
    $fatal(1, "reset check did not finish");
  end

endmodule
