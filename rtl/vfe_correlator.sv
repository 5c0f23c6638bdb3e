// Correlator that reads the two newest lines pair by pair and feeds the eight multiply-accumulators.
module vfe_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SEQUENCE CONTROL
  input  logic         correlation_start,
  input  logic [1:0]   newest_set,
  input  logic [1:0]   previous_set,
  output logic         correlation_done,

  // CONFIGURATION
  input  logic [3:0]   corr_shift,
  input  logic [15:0]  vel_scale,

  // ACCUMULATOR PORT
  output logic         corr_request,
  output logic [7:0]   corr_address,
  input  logic         corr_grant,
  input  logic         corr_rdata_valid,
  input  logic [191:0] acc_rdata,

  // PEAK UNIT
  input  logic         segment_ready,
  output logic         segment_start,
  output logic         lag_update,
  output logic [15:0]  correlation_vel_scale,
  output logic [287:0] correlation,        // angle a in bits 36a+35:36a
  output logic [287:0] energy_newest,
  output logic [287:0] energy_previous
);

  // SETTINGS OF THE RUNNING CORRELATION
  logic [3:0] shift;

  always_ff @(posedge clk) begin
    if (correlation_start) begin
      shift <= corr_shift;
      correlation_vel_scale <= vel_scale;
    end
  end

  // PAIR SEQUENCE
  // Each pair is two reads, the newest line's point first, then the previous line's point plus
  // the lag. Pairs whose previous point lies outside the line are never read.
  logic              running;
  logic              read_previous;
  logic              segment_opening;
  logic [1:0]        segment;
  logic signed [4:0] lag;
  logic [5:0]        point;

  logic [5:0]        first_point;
  logic [5:0]        last_point;
  logic [5:0]        next_lag_first_point;
  logic              pair_first;
  logic              pair_last;
  logic              lag_final;
  logic              correlation_final;

  assign first_point = (segment == 2'd0 && lag < 0) ? 6'(-lag) : {segment, 4'd0};
  assign last_point = (segment == 2'd3 && lag > 0) ? 6'(7'sd63 - 7'(lag)) : {segment, 4'd15};
  assign next_lag_first_point = (segment == 2'd0 && lag < -5'sd1) ? 6'(-5'sd1 - lag) : {segment, 4'd0};
  assign pair_first = point == first_point;
  assign pair_last = point == last_point;
  assign lag_final = lag == 5'sd8;
  assign correlation_final = pair_last && lag_final && segment == 2'd3;

  logic grant;
  logic grant_newest;
  logic grant_previous;

  assign grant = corr_request && corr_grant;
  assign grant_newest = grant && !read_previous;
  assign grant_previous = grant && read_previous;

  logic              running_next;
  logic              read_previous_next;
  logic              segment_opening_next;
  logic [1:0]        segment_next;
  logic signed [4:0] lag_next;
  logic [5:0]        point_next;

  always_comb begin
    running_next = running;
    read_previous_next = read_previous;
    segment_opening_next = segment_opening;
    segment_next = segment;
    lag_next = lag;
    point_next = point;

    if (correlation_start) begin
      running_next = 1'b1;
      read_previous_next = 1'b0;
      segment_opening_next = 1'b1;
      segment_next = 2'd0;
      lag_next = -5'sd8;
      point_next = 6'd8;
    end else if (grant_newest) begin
      read_previous_next = 1'b1;
      segment_opening_next = 1'b0;
    end else if (grant_previous) begin
      read_previous_next = 1'b0;
      if (!pair_last) begin
        point_next = point + 6'd1;
      end else if (!lag_final) begin
        lag_next = lag + 5'sd1;
        point_next = next_lag_first_point;
      end else begin
        running_next = segment != 2'd3;
        segment_opening_next = 1'b1;
        segment_next = segment + 2'd1;
        lag_next = -5'sd8;
        point_next = {segment + 2'd1, 4'd0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_previous <= 1'b0;
      segment_opening <= 1'b0;
      segment <= 2'd0;
      lag <= -5'sd8;
      point <= 6'd8;
    end else begin
      running <= running_next;
      read_previous <= read_previous_next;
      segment_opening <= segment_opening_next;
      segment <= segment_next;
      lag <= lag_next;
      point <= point_next;
    end
  end

  // FRAME SCHEDULE
  // A pair is multiplied in a frame of three cycles (n x n, n x m, m x m). frame_delay counts
  // the cycles until the last scheduled frame starts. A newest read may be issued when that
  // frame starts within three cycles and a previous read within two, so a word lands in its
  // operand register only after the frame before has used the old value there.
  logic [2:0] frame_delay;
  logic [2:0] frame_delay_next;
  logic [4:0] frame_start;
  logic [4:0] frame_first;
  logic [4:0] frame_last;

  always_comb begin
    frame_delay_next = (frame_delay == 3'd0) ? 3'd0 : frame_delay - 3'd1;
    if (grant_previous) begin
      frame_delay_next = (frame_delay > 3'd1) ? frame_delay + 3'd2 : 3'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay <= 3'd0;
      frame_start <= 5'd0;
      frame_first <= 5'd0;
      frame_last <= 5'd0;
    end else begin
      frame_delay <= frame_delay_next;
      frame_start <= (frame_start >> 1) | (5'(grant_previous) << frame_delay_next);
      frame_first <= (frame_first >> 1) | (5'(grant_previous && pair_first) << frame_delay_next);
      frame_last <= (frame_last >> 1) | (5'(grant_previous && pair_last) << frame_delay_next);
    end
  end

  // READ REQUEST
  logic request_next;

  always_comb begin
    if (read_previous_next) begin
      request_next = running_next && frame_delay_next <= 3'd2;
    end else begin
      request_next = running_next && frame_delay_next <= 3'd3 && (!segment_opening_next || segment_ready);
    end
  end

  logic [5:0] previous_point;

  assign previous_point = point_next + 6'(lag_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_request <= 1'b0;
      corr_address <= 8'd0;
    end else begin
      corr_request <= request_next;
      if (read_previous_next) begin
        corr_address <= {previous_set, previous_point};
      end else begin
        corr_address <= {newest_set, point_next};
      end
    end
  end

  // COMPLETION
  logic       segment_start_pulse;
  logic [3:0] final_read_delay;

  assign segment_start_pulse = grant_newest && segment_opening;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_start <= 1'b0;
      final_read_delay <= 4'd0;
    end else begin
      segment_start <= segment_start_pulse;
      final_read_delay <= {final_read_delay[2:0], grant_previous && correlation_final};
    end
  end

  assign correlation_done = final_read_delay[3];

  // LINE WORD
  // Read data crosses the channel from the accumulator macros, so it is registered before any
  // logic. Words alternate between the newest and the previous line.
  logic [191:0] line_word;
  logic         line_word_clk;
  logic         word_landed;
  logic         word_previous;

  vfe_clock_gate u_gate_line_word (
    .clk       (clk),
    .enable    (corr_rdata_valid),
    .scan_en   (scan_en),
    .gated_clk (line_word_clk)
  );

  always_ff @(posedge line_word_clk) begin
    line_word <= acc_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_landed <= 1'b0;
      word_previous <= 1'b0;
    end else begin
      word_landed <= corr_rdata_valid;
      if (word_landed) begin
        word_previous <= !word_previous;
      end
    end
  end

  // OPERAND CONVERSION
  // (x + 2^(s-1)) >> s is formed as ((2x >> s) + 1) >> 1, which also gives x for s = 0.
  logic signed [15:0] converted [8];

  for (genvar angle = 0; angle < 8; angle++) begin : g_convert
    logic signed [23:0] value;
    logic signed [24:0] doubled;
    logic signed [24:0] shifted;
    logic signed [24:0] scaled;

    assign value = line_word[24 * angle +: 24];
    assign doubled = {value, 1'b0};
    assign shifted = doubled >>> shift;
    assign scaled = 25'((26'(shifted) + 26'sd1) >>> 1);

    always_comb begin
      if (scaled > 25'sd32767) begin
        converted[angle] = 16'sh7fff;
      end else if (scaled < -25'sd32768) begin
        converted[angle] = 16'sh8000;
      end else begin
        converted[angle] = scaled[15:0];
      end
    end
  end

  // OPERAND REGISTERS
  logic signed [15:0] operand_newest [8];
  logic signed [15:0] operand_previous [8];
  logic               operand_newest_clk;
  logic               operand_previous_clk;

  vfe_clock_gate u_gate_operand_newest (
    .clk       (clk),
    .enable    (word_landed && !word_previous),
    .scan_en   (scan_en),
    .gated_clk (operand_newest_clk)
  );

  vfe_clock_gate u_gate_operand_previous (
    .clk       (clk),
    .enable    (word_landed && word_previous),
    .scan_en   (scan_en),
    .gated_clk (operand_previous_clk)
  );

  always_ff @(posedge operand_newest_clk) begin
    operand_newest <= converted;
  end

  always_ff @(posedge operand_previous_clk) begin
    operand_previous <= converted;
  end

  // MULTIPLIER OPERATIONS
  logic product_pending;
  logic product_load;
  logic previous_pending;
  logic previous_load;
  logic op_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_pending <= 1'b0;
      product_load <= 1'b0;
      previous_pending <= 1'b0;
      previous_load <= 1'b0;
    end else begin
      product_pending <= frame_start[0];
      product_load <= frame_first[0];
      previous_pending <= product_pending;
      previous_load <= product_load;
    end
  end

  assign op_load = frame_first[0] || product_load || previous_load;

  for (genvar angle = 0; angle < 8; angle++) begin : g_mac
    vfe_mac u_mac (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .op_newest        (frame_start[0]),
      .op_product       (product_pending),
      .op_previous      (previous_pending),
      .op_load          (op_load),
      .operand_newest   (operand_newest[angle]),
      .operand_previous (operand_previous[angle]),
      .correlation      (correlation[36 * angle +: 36]),
      .energy_newest    (energy_newest[36 * angle +: 36]),
      .energy_previous  (energy_previous[36 * angle +: 36])
    );
  end

  // LAG RESULTS
  // The correlation of a lag is complete three cycles after its last frame starts and the
  // energies four cycles after. lag_update marks the one cycle in which all three hold the lag's
  // sums, since the next lag's first frame overwrites them from the following edge on.
  logic [3:0] lag_end_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_end_delay <= 4'd0;
    end else begin
      lag_end_delay <= {lag_end_delay[2:0], frame_last[0]};
    end
  end

  assign lag_update = lag_end_delay[3];

  // ASSERTIONS
  logic signed [6:0] request_point;

  assign request_point = read_previous ? 7'(point) + 7'(lag) : 7'(point);

  read_address_in_sets : assert property (
    @(posedge clk) disable iff (!rst_n)
    corr_request |-> running
      && request_point >= 7'sd0
      && request_point <= 7'sd63
      && corr_address[5:0] == request_point[5:0]
      && corr_address[7:6] == (read_previous ? previous_set : newest_set)
      && newest_set != previous_set
  );

  read_data_latency : assert property (
    @(posedge clk) disable iff (!rst_n)
    corr_rdata_valid == $past(grant, 3)
  );

  operand_not_overwritten : assert property (
    @(posedge clk) disable iff (!rst_n)
    grant |-> frame_delay <= (read_previous ? 3'd2 : 3'd3)
  );

  start_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    correlation_start |-> !running && final_read_delay[2:0] == 3'd0
  );

endmodule
