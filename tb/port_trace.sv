// Cycle trace of the vfe ports, read from the testbench by name.
`timescale 1ns/1ps

module port_trace;

  localparam int BEATS = 8192;

  string path;
  int trace = 0;

  initial begin
    if (!$value$plusargs("trace=%s", path)) begin
      $display("ERROR port trace: no +trace=FILE given");
      $finish;
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("ERROR port trace: cannot write %s", path);
      $finish;
    end
  end

  // PORT SAMPLES
  // Each line holds the ports as they stand just before the clock edge, as the bench samples them.
  always @(posedge vfe_tb.clk) begin
    if (trace != 0)
      $fwrite(trace, "C %0.3f %b %b %h %b %h %b\n", $realtime, vfe_tb.chan_ready, vfe_tb.img_out_valid,
              vfe_tb.img_out_data, vfe_tb.res_valid, vfe_tb.res_data, vfe_tb.scan_out);
  end

  always @(posedge vfe_tb.ring_clk) begin
    if (trace != 0)
      $fwrite(trace, "R %0.3f %b %h\n", $realtime, vfe_tb.ring_out_valid, vfe_tb.ring_out_data);
  end

  // ABORT BEATS
  // Beats are counted as ingress keeps them: after a main reset every beat is dropped until one
  // with chan_user[0], and a count restarts after chan_last or beat 8,191. A flag on any other
  // beat is only counted, since both revisions must ignore it.
  bit synced = 1'b0;
  int count = 0;
  int position;
  int flags_elsewhere = 0;

  always @(negedge vfe_tb.rst_n) synced = 1'b0;

  always @(posedge vfe_tb.clk) begin
    if (vfe_tb.rst_n && vfe_tb.chan_valid && vfe_tb.chan_ready === 1'b1) begin
      if (vfe_tb.chan_user[0]) synced = 1'b1;
      position = !synced ? -1 : vfe_tb.chan_user[0] ? 0 : count;
      if (vfe_tb.chan_user[1] !== 1'b0) begin
        if (position == BEATS - 1 && trace != 0)
          $fwrite(trace, "A %0.3f %b\n", $realtime, vfe_tb.chan_user);
        else
          flags_elsewhere++;
      end
      if (synced) count = vfe_tb.chan_last || position == BEATS - 1 ? 0 : position + 1;
    end
  end

  final begin
    if (trace != 0) begin
      $fwrite(trace, "END %0d\n", flags_elsewhere);
      $fclose(trace);
    end
  end

endmodule
