// Accumulator set rotation, overwrite flag and correlation requests of the sequences.
module vfe_sequence_control (
  input  logic       clk,
  input  logic       rst_n,

  // BEAMFORMER
  input  logic       channel_start,
  input  logic       channel_done,
  input  logic       sequence_done,
  output logic [1:0] write_set,
  output logic       overwrite,
  output logic       set_ready,

  // CORRELATOR
  input  logic       correlation_done,
  output logic       correlation_start,
  output logic [1:0] newest_set,
  output logic [1:0] previous_set,

  // STATUS
  output logic       sequence_complete
);

  // SEQUENCE END
  // A correlation that cannot start at once waits, and the set does not rotate until the running
  // correlation has finished, because the next set is the one that correlation still reads.
  logic       previous_valid;
  logic       correlation_busy;
  logic       correlation_waiting;

  logic       request;
  logic       correlator_free;
  logic       start;
  logic       defer;
  logic       rotate;
  logic [1:0] next_set;
  logic [1:0] last_set;

  assign request         = sequence_done && previous_valid;
  assign correlator_free = !correlation_busy || correlation_done;
  assign start           = (request && correlator_free) || (correlation_waiting && correlation_done);
  assign defer           = request && !correlator_free;
  assign rotate          = (sequence_done && !defer) || (correlation_waiting && correlation_done);
  assign next_set        = (write_set == 2'd2) ? 2'd0 : write_set + 2'd1;
  assign last_set        = (write_set == 2'd0) ? 2'd2 : write_set - 2'd1;

  assign set_ready = !correlation_waiting;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_set           <= 2'd0;
      overwrite           <= 1'b1;
      previous_valid      <= 1'b0;
      correlation_busy    <= 1'b0;
      correlation_waiting <= 1'b0;
      correlation_start   <= 1'b0;
      sequence_complete   <= 1'b0;
    end else begin
      if (rotate) begin
        write_set <= next_set;
      end

      if (sequence_done) begin
        overwrite <= 1'b1;
      end else if (channel_done) begin
        overwrite <= 1'b0;
      end

      if (sequence_done) begin
        previous_valid <= 1'b1;
      end

      if (start) begin
        correlation_busy <= 1'b1;
      end else if (correlation_done) begin
        correlation_busy <= 1'b0;
      end

      if (defer) begin
        correlation_waiting <= 1'b1;
      end else if (correlation_done) begin
        correlation_waiting <= 1'b0;
      end

      correlation_start <= start;
      sequence_complete <= sequence_done;
    end
  end

  // CORRELATED SETS
  // Both starts take the set that is written now, which is the newest one in either case.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_set   <= 2'd0;
      previous_set <= 2'd2;
    end else if (start) begin
      newest_set   <= write_set;
      previous_set <= last_set;
    end
  end

  // ASSERTIONS
  single_waiting_correlation: assert property (@(posedge clk) disable iff (!rst_n)
    !(request && correlation_waiting));

  start_on_free_set: assert property (@(posedge clk) disable iff (!rst_n)
    channel_start |-> set_ready);

  done_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
    correlation_done |-> correlation_busy);

endmodule
