// Beamformer with its channel event queue, delay table port, window fetch and lane pipeline.
module vfe_beamformer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGRESS
  input  logic         event_valid,
  input  logic         event_channel,
  input  logic         event_buffer,
  input  logic [4:0]   event_index,
  input  logic         event_emission_end,
  input  logic         event_sequence_end,
  output logic         event_space,
  output logic         buffer_release,
  output logic         release_buffer,

  // SAMPLE STORE PORT 1
  output logic         window_read,
  output logic [8:0]   window_address,
  input  logic [63:0]  window_data,

  // DELAY TABLE PORT 0
  output logic         delay_even_csb,
  output logic         delay_odd_csb,
  output logic         delay_web,
  output logic [3:0]   delay_wmask,
  output logic [8:0]   delay_address,
  output logic [31:0]  delay_wdata,
  input  logic [31:0]  delay_even_rdata,
  input  logic [31:0]  delay_odd_rdata,

  // RING BRIDGE
  input  logic         table_request,
  input  logic         table_write,
  input  logic [9:0]   table_index,
  input  logic         table_half,
  input  logic [15:0]  table_wdata,
  output logic         table_done,
  output logic [15:0]  table_rdata,

  // CONFIGURATION
  input  logic [15:0]  delay_step,
  output logic [3:0]   range_clamps,
  output logic [3:0]   window_clamps,

  // ACCUMULATOR PORT
  input  logic         slot_even,
  output logic         lane_read,
  output logic         lane_write,
  output logic [7:0]   lane_address,
  output logic [191:0] lane_wdata,
  input  logic [191:0] acc_rdata,
  input  logic         lane_rdata_valid,

  // SEQUENCE CONTROL
  input  logic [1:0]   write_set,
  input  logic         overwrite,
  input  logic         set_ready,
  output logic         channel_start,
  output logic         channel_done,
  output logic         sequence_done
);

  // EVENT QUEUE
  // Only channels and sequence ends are kept. An emission end inside a sequence changes nothing
  // here, and a sequence end without a channel travels down the pipeline as a marker.
  // Ingress stops taking beats while more than two entries are used, and the four spare
  // entries absorb the events of the beats it holds already, at most two a beat.
  logic       queue_channel      [8];
  logic       queue_buffer       [8];
  logic [4:0] queue_index        [8];
  logic       queue_sequence_end [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;

  logic       enqueue;
  logic       dequeue;
  logic [2:0] queue_second;
  logic       head_valid;
  logic       head_marker;
  logic       second_channel;

  assign enqueue        = event_valid && (event_channel || (event_emission_end && event_sequence_end));
  assign queue_second   = queue_head + 3'd1;
  assign head_valid     = queue_count != 4'd0;
  assign event_space    = queue_count <= 4'd2;
  assign head_marker    = !queue_channel[queue_head];
  assign second_channel = queue_count > 4'd1 && queue_channel[queue_second];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (enqueue) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (dequeue) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(enqueue) - 4'(dequeue);
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_channel[queue_tail]      <= event_channel;
      queue_buffer[queue_tail]       <= event_buffer;
      queue_index[queue_tail]        <= event_index;
      queue_sequence_end[queue_tail] <= event_emission_end && event_sequence_end;
    end
  end

  // POINT SEQUENCE
  logic [5:0] position;                    // segment and point of the head channel's next point
  logic       seeds_ready;
  logic       offer;
  logic       offer_load;
  logic       offer_first;
  logic       offer_last;
  logic       offer_sequence_end;
  logic       accept;
  logic       produce;

  assign offer              = head_valid && (head_marker || position[3:0] != 4'd0 || seeds_ready);
  assign offer_load         = !head_marker && position[3:0] == 4'd0;
  assign offer_first        = !head_marker && position == 6'd0;
  assign offer_last         = !head_marker && position == 6'd63;
  assign offer_sequence_end = queue_sequence_end[queue_head] && (head_marker || offer_last);
  assign produce            = offer && accept;
  assign dequeue            = produce && (head_marker || offer_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 6'd0;
    end else if (produce && !head_marker) begin
      position <= position + 6'd1;
    end
  end

  // SEED PREFETCH
  // The seeds of the next segment are read while the current one is stepped. During the last
  // segment they are those of the channel behind the head, once its event has arrived.
  logic       prefetching;
  logic [2:0] prefetch_reads;
  logic [6:0] prefetch_target;
  logic [6:0] prefetch_word;
  logic       target_valid;
  logic       prefetch_start;
  logic       table_read;
  logic [8:0] table_word;
  logic [2:0] seed_track;
  logic [1:0] seed_pair_track [3];

  always_comb begin
    target_valid    = 1'b0;
    prefetch_target = {queue_index[queue_head], position[5:4]};
    if (head_valid && !head_marker) begin
      if (position[3:0] == 4'd0) begin
        target_valid = 1'b1;
      end else if (position[5:4] != 2'd3) begin
        target_valid    = 1'b1;
        prefetch_target = {queue_index[queue_head], position[5:4] + 2'd1};
      end else if (second_channel) begin
        target_valid    = 1'b1;
        prefetch_target = {queue_index[queue_second], 2'd0};
      end
    end
  end

  assign prefetch_start = target_valid && !seeds_ready && !prefetching;
  assign table_read     = prefetch_start || (prefetching && !prefetch_reads[2]);
  assign table_word     = prefetch_start ? {prefetch_target, 2'd0} : {prefetch_word, prefetch_reads[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetching    <= 1'b0;
      prefetch_reads <= 3'd0;
      seeds_ready    <= 1'b0;
      seed_track     <= 3'd0;
    end else begin
      if (prefetch_start) begin
        prefetching    <= 1'b1;
        prefetch_reads <= 3'd1;
      end else begin
        if (table_read) begin
          prefetch_reads <= prefetch_reads + 3'd1;
        end
        if (seed_track[2] && seed_pair_track[2] == 2'd3) begin
          prefetching <= 1'b0;
        end
      end

      if (seed_track[2] && seed_pair_track[2] == 2'd3) begin
        seeds_ready <= 1'b1;
      end else if (produce && offer_load) begin
        seeds_ready <= 1'b0;
      end

      seed_track <= {seed_track[1:0], table_read};
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      prefetch_word <= prefetch_target;
    end
    seed_pair_track[0] <= table_word[1:0];
    seed_pair_track[1] <= seed_pair_track[0];
    seed_pair_track[2] <= seed_pair_track[1];
  end

  // DELAY TABLE PORT
  // The generator's reads come first and a bridge access waits for a free cycle. A bridge write
  // is acknowledged when it reaches the macros, a read when its data has been registered.
  logic       bridge_busy;
  logic       bridge_issue;
  logic [2:0] bridge_read_track;
  logic       bridge_odd_track  [3];
  logic       bridge_half_track [3];

  assign bridge_issue = table_request && !bridge_busy && !table_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_even_csb    <= 1'b1;
      delay_odd_csb     <= 1'b1;
      bridge_busy       <= 1'b0;
      bridge_read_track <= 3'd0;
      table_done        <= 1'b0;
    end else begin
      delay_even_csb <= !(table_read || (bridge_issue && !table_index[0]));
      delay_odd_csb  <= !(table_read || (bridge_issue && table_index[0]));

      if (bridge_issue) begin
        bridge_busy <= 1'b1;
      end else if (table_done) begin
        bridge_busy <= 1'b0;
      end

      bridge_read_track <= {bridge_read_track[1:0], bridge_issue && !table_write};
      table_done        <= (bridge_issue && table_write) || bridge_read_track[2];
    end
  end

  always_ff @(posedge clk) begin
    if (table_read || bridge_issue) begin
      delay_web     <= !(bridge_issue && table_write);
      delay_address <= table_read ? table_word : table_index[9:1];
      delay_wmask   <= table_half ? 4'b1100 : 4'b0011;
      delay_wdata   <= {table_wdata, table_wdata};
    end

    bridge_odd_track[0]  <= table_index[0];
    bridge_half_track[0] <= table_half;
    for (int i = 1; i < 3; i++) begin
      bridge_odd_track[i]  <= bridge_odd_track[i-1];
      bridge_half_track[i] <= bridge_half_track[i-1];
    end

    if (bridge_read_track[2]) begin
      table_rdata <= bridge_odd_track[2]
        ? (bridge_half_track[2] ? delay_odd_rdata[31:16] : delay_odd_rdata[15:0])
        : (bridge_half_track[2] ? delay_even_rdata[31:16] : delay_even_rdata[15:0]);
    end
  end

  // DELAY GENERATOR
  logic        point_valid;
  logic        point_marker;
  logic        point_first;
  logic        point_last;
  logic        point_sequence_end;
  logic        point_buffer;
  logic [7:0]  point_base;
  logic [39:0] point_select;
  logic [31:0] point_fraction;
  logic        point_leave;

  vfe_delay_gen u_delay_gen (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .seed_write         (seed_track[2]),
    .seed_pair          (seed_pair_track[2]),
    .seed_even          (delay_even_rdata),
    .seed_odd           (delay_odd_rdata),
    .delay_step         (delay_step),
    .step_take          (prefetch_start && prefetch_target[1:0] == 2'd0),
    .offer              (offer),
    .offer_load         (offer_load),
    .offer_marker       (head_marker),
    .offer_first        (offer_first),
    .offer_last         (offer_last),
    .offer_sequence_end (offer_sequence_end),
    .offer_buffer       (queue_buffer[queue_head]),
    .accept             (accept),
    .point_leave        (point_leave),
    .point_valid        (point_valid),
    .point_marker       (point_marker),
    .point_first        (point_first),
    .point_last         (point_last),
    .point_sequence_end (point_sequence_end),
    .point_buffer       (point_buffer),
    .point_base         (point_base),
    .point_select       (point_select),
    .point_fraction     (point_fraction),
    .range_clamps       (range_clamps),
    .window_clamps      (window_clamps)
  );

  // WINDOW
  // The first point of a channel and a marker wait while a sequence end is still in the pipeline
  // or a correlation still reads the set to be written. Only a sequence's first channel is held.
  logic         sequence_end_pending;
  logic         point_allowed;
  logic [511:0] window;

  assign point_allowed = !(point_first || point_marker) || (!sequence_end_pending && set_ready);

  vfe_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .point_valid    (point_valid),
    .point_allowed  (point_allowed),
    .point_marker   (point_marker),
    .point_first    (point_first),
    .point_buffer   (point_buffer),
    .point_base     (point_base),
    .point_leave    (point_leave),
    .window_read    (window_read),
    .window_address (window_address),
    .window_data    (window_data),
    .window         (window)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_release <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      buffer_release <= point_leave && point_last;
      if (point_leave && point_last) begin
        release_buffer <= point_buffer;
      end
    end
  end

  // CROSSBAR DELAY
  // A point reaches the crossbar four cycles after it leaves the fetch stage, when its last
  // word has been written into the window.
  logic        delay1_valid;
  logic        delay1_marker;
  logic        delay1_sequence_end;
  logic [39:0] delay1_select;
  logic [31:0] delay1_fraction;
  logic        delay1_clk;
  logic        delay2_valid;
  logic        delay2_marker;
  logic        delay2_sequence_end;
  logic [39:0] delay2_select;
  logic [31:0] delay2_fraction;
  logic        delay2_clk;
  logic        delay3_valid;
  logic        delay3_marker;
  logic        delay3_sequence_end;
  logic [39:0] delay3_select;
  logic [31:0] delay3_fraction;
  logic        delay3_clk;
  logic        cross_valid;
  logic        cross_marker;
  logic        cross_sequence_end;
  logic [39:0] cross_select;
  logic [31:0] cross_fraction;
  logic        cross_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_valid        <= 1'b0;
      delay1_marker       <= 1'b0;
      delay1_sequence_end <= 1'b0;
      delay2_valid        <= 1'b0;
      delay2_marker       <= 1'b0;
      delay2_sequence_end <= 1'b0;
      delay3_valid        <= 1'b0;
      delay3_marker       <= 1'b0;
      delay3_sequence_end <= 1'b0;
      cross_valid         <= 1'b0;
      cross_marker        <= 1'b0;
      cross_sequence_end  <= 1'b0;
    end else begin
      delay1_valid        <= point_leave;
      delay1_marker       <= point_leave && point_marker;
      delay1_sequence_end <= point_leave && point_sequence_end;
      delay2_valid        <= delay1_valid;
      delay2_marker       <= delay1_marker;
      delay2_sequence_end <= delay1_sequence_end;
      delay3_valid        <= delay2_valid;
      delay3_marker       <= delay2_marker;
      delay3_sequence_end <= delay2_sequence_end;
      cross_valid         <= delay3_valid;
      cross_marker        <= delay3_marker;
      cross_sequence_end  <= delay3_sequence_end;
    end
  end

  vfe_clock_gate u_gate_delay1 (
    .clk       (clk),
    .enable    (point_leave),
    .scan_en   (scan_en),
    .gated_clk (delay1_clk)
  );

  vfe_clock_gate u_gate_delay2 (
    .clk       (clk),
    .enable    (delay1_valid),
    .scan_en   (scan_en),
    .gated_clk (delay2_clk)
  );

  vfe_clock_gate u_gate_delay3 (
    .clk       (clk),
    .enable    (delay2_valid),
    .scan_en   (scan_en),
    .gated_clk (delay3_clk)
  );

  vfe_clock_gate u_gate_cross (
    .clk       (clk),
    .enable    (delay3_valid),
    .scan_en   (scan_en),
    .gated_clk (cross_clk)
  );

  always_ff @(posedge delay1_clk) begin
    delay1_select   <= point_select;
    delay1_fraction <= point_fraction;
  end

  always_ff @(posedge delay2_clk) begin
    delay2_select   <= delay1_select;
    delay2_fraction <= delay1_fraction;
  end

  always_ff @(posedge delay3_clk) begin
    delay3_select   <= delay2_select;
    delay3_fraction <= delay2_fraction;
  end

  always_ff @(posedge cross_clk) begin
    cross_select   <= delay3_select;
    cross_fraction <= delay3_fraction;
  end

  // CROSSBAR AND LANES
  logic [127:0] tap_early;
  logic [127:0] tap_late;
  logic         tap_valid;
  logic         difference_valid;

  vfe_tap_crossbar u_crossbar (
    .window    (window),
    .select    (cross_select),
    .tap_early (tap_early),
    .tap_late  (tap_late)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid        <= 1'b0;
      difference_valid <= 1'b0;
    end else begin
      tap_valid        <= cross_valid && !cross_marker;
      difference_valid <= tap_valid;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_lane
    vfe_lane u_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .tap_load        (cross_valid && !cross_marker),
      .tap_early       (tap_early[16*j +: 16]),
      .tap_late        (tap_late[16*j +: 16]),
      .fraction        (cross_fraction[4*j +: 4]),
      .difference_load (tap_valid),
      .value_load      (difference_valid),
      .overwrite       (overwrite),
      .accumulator     (acc_rdata[24*j +: 24]),
      .sum             (lane_wdata[24*j +: 24])
    );
  end

  // ACCUMULATOR READ AND WRITE
  // A point's read takes the first even slot from its crossbar cycle on, and its write follows
  // three cycles later. A marker takes a slot without an access, to time its sequence end.
  logic       read_slot;
  logic       read_marker;
  logic       read_sequence_end;
  logic       read_next;
  logic [5:0] point_counter;
  logic       read_sequence_end_track [3];
  logic       read_last_track         [3];
  logic       read_track              [2];
  logic [7:0] address_track           [2];

  assign read_slot         = !slot_even && (delay3_valid || cross_valid);
  assign read_marker       = delay3_valid ? delay3_marker : cross_marker;
  assign read_sequence_end = delay3_valid ? delay3_sequence_end : cross_sequence_end;
  assign read_next         = read_slot && !read_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_counter <= 6'd0;
      lane_read     <= 1'b0;
      lane_write    <= 1'b0;
      channel_start <= 1'b0;
      channel_done  <= 1'b0;
      sequence_done <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        read_sequence_end_track[i] <= 1'b0;
        read_last_track[i]         <= 1'b0;
      end
      read_track[0] <= 1'b0;
      read_track[1] <= 1'b0;
    end else begin
      if (read_next) begin
        point_counter <= point_counter + 6'd1;
      end
      lane_read     <= read_next;
      channel_start <= read_next && point_counter == 6'd0;

      read_sequence_end_track[0] <= read_slot && read_sequence_end;
      read_last_track[0]         <= read_next && point_counter == 6'd63;
      for (int i = 1; i < 3; i++) begin
        read_sequence_end_track[i] <= read_sequence_end_track[i-1];
        read_last_track[i]         <= read_last_track[i-1];
      end
      read_track[0] <= lane_read;
      read_track[1] <= read_track[0];

      lane_write    <= read_track[1];
      channel_done  <= read_last_track[2];
      sequence_done <= read_sequence_end_track[2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      lane_address <= {write_set, point_counter};
    end else if (read_track[1]) begin
      lane_address <= address_track[1];
    end
    address_track[0] <= lane_address;
    address_track[1] <= address_track[0];
  end

  assign sequence_end_pending = delay1_sequence_end || delay2_sequence_end || delay3_sequence_end
    || cross_sequence_end || read_sequence_end_track[0] || read_sequence_end_track[1]
    || read_sequence_end_track[2] || sequence_done;

  // ASSERTIONS
  event_queue_never_full: assert property (@(posedge clk) disable iff (!rst_n)
    enqueue |-> queue_count != 4'd8 || dequeue);

  lane_write_with_read_data: assert property (@(posedge clk) disable iff (!rst_n)
    lane_write |-> lane_rdata_valid);

  crossbar_points_apart: assert property (@(posedge clk) disable iff (!rst_n)
    cross_valid |-> !delay3_valid);

endmodule
