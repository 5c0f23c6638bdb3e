// Channel stream ingress: framing, apodization and sample store writes.
module vfe_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CHANNEL STREAM
  input  logic [63:0] chan_data,
  input  logic        chan_valid,
  input  logic        chan_last,
  input  logic [1:0]  chan_user,          // bit 1 is the reserved abort flag
  output logic        chan_ready,

  // CONFIGURATION
  input  logic        accept,
  input  logic [3:0]  seq_len,
  output logic [4:0]  weight_index,
  input  logic [15:0] weight_value,
  output logic        framing_error,

  // SAMPLE STORE
  output logic        store_write,
  output logic [8:0]  store_address,
  output logic [63:0] store_data,

  // CHANNEL EVENTS
  output logic        event_valid,
  output logic        event_channel,
  output logic        event_buffer,
  output logic [4:0]  event_index,
  output logic        event_emission_end,
  output logic        event_sequence_end,
  input  logic        event_space,
  input  logic        buffer_release,
  input  logic        release_buffer
);

  // INPUT REGISTER AND SKID BUFFER
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_first;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_first;
  logic        head_pop;

  logic take;
  logic head_open;
  logic head_load;
  logic skid_load;
  logic skid_valid_next;

  assign take            = chan_valid && chan_ready;
  assign head_open       = !head_valid || head_pop;
  assign head_load       = head_open && (skid_valid || take);
  assign skid_load       = take && !head_open;
  assign skid_valid_next = head_open ? 1'b0 : (skid_valid || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      chan_ready <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      chan_ready <= accept && event_space && !skid_valid_next;
    end
  end

  logic head_clk;
  logic skid_clk;

  vfe_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  vfe_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data  <= skid_data;
      head_last  <= skid_last;
      head_first <= skid_first;
    end else begin
      head_data  <= chan_data;
      head_last  <= chan_last;
      head_first <= chan_user[0];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data  <= chan_data;
    skid_last  <= chan_last;
    skid_first <= chan_user[0];
  end

  // BEAT FRAMING
  logic        synced;            // a first beat has been seen since reset
  logic [12:0] beat_count;
  logic [1:0]  buffer_busy;
  logic        next_buffer;
  logic        current_buffer;
  logic [2:0]  emission_number;   // emissions finished in this sequence
  logic [3:0]  sequence_length;
  logic [15:0] channel_weight;

  logic channel_start;
  logic first_misplaced;
  logic beat_dropped;
  logic stall;
  logic cut;
  logic write_beat;
  logic used_buffer;
  logic channel_complete;
  logic emission_last_beat;
  logic last_misplaced;
  logic discard;
  logic start;
  logic drop_channel;
  logic take_length;
  logic [3:0] length_now;
  logic emission_finish;
  logic sequence_finish;

  assign channel_start      = beat_count[7:0] == 8'd0;
  assign first_misplaced    = synced && head_first && beat_count != 13'd0;
  assign beat_dropped       = !synced && !head_first;
  assign stall              = channel_start && buffer_busy[next_buffer];
  assign used_buffer        = channel_start ? next_buffer : current_buffer;
  assign channel_complete   = beat_count[7:0] == 8'hFF;
  assign emission_last_beat = beat_count == 13'h1FFF;
  assign last_misplaced     = head_last && !emission_last_beat;

  // A misplaced first beat takes two cycles: the cut emission ends in the first and the
  // same beat starts the new emission in the second.
  assign cut          = head_valid && first_misplaced;
  assign write_beat   = head_valid && !first_misplaced && !beat_dropped && !stall;
  assign head_pop     = write_beat || (head_valid && beat_dropped);
  assign discard      = write_beat && last_misplaced && !channel_complete;
  assign start        = write_beat && channel_start;
  assign drop_channel = discard || (cut && !channel_start);

  assign take_length     = write_beat && beat_count == 13'd0 && emission_number == 3'd0;
  assign length_now      = take_length ? seq_len : sequence_length;
  assign emission_finish = cut || (write_beat && (emission_last_beat || head_last));
  assign sequence_finish = emission_finish && ({1'b0, emission_number} + 4'd1 == length_now);

  assign weight_index = beat_count[12:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced          <= 1'b0;
      beat_count      <= 13'd0;
      buffer_busy     <= 2'b00;
      next_buffer     <= 1'b0;
      current_buffer  <= 1'b0;
      emission_number <= 3'd0;
      sequence_length <= 4'd1;
    end else begin
      if (write_beat) begin
        synced <= 1'b1;
      end

      if (cut) begin
        beat_count <= 13'd0;
      end else if (write_beat) begin
        if (emission_last_beat || head_last) begin
          beat_count <= 13'd0;
        end else begin
          beat_count <= beat_count + 13'd1;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if ((buffer_release && release_buffer == b[0]) || (drop_channel && used_buffer == b[0])) begin
          buffer_busy[b] <= 1'b0;
        end else if (start && next_buffer == b[0]) begin
          buffer_busy[b] <= 1'b1;
        end
      end

      if (drop_channel) begin
        next_buffer <= used_buffer;
      end else if (start) begin
        next_buffer <= !next_buffer;
      end

      if (start) begin
        current_buffer <= next_buffer;
      end

      if (take_length) begin
        sequence_length <= seq_len;
      end

      if (emission_finish) begin
        if (sequence_finish) begin
          emission_number <= 3'd0;
        end else begin
          emission_number <= emission_number + 3'd1;
        end
      end
    end
  end

  // The weight is read once at the first beat of each channel and held for its 256 beats.
  always_ff @(posedge clk) begin
    if (start) begin
      channel_weight <= weight_value;
    end
  end

  // STAGE 0
  logic        stage0_write;
  logic [8:0]  stage0_address;
  logic [63:0] stage0_data;
  logic        stage0_event;
  logic        stage0_channel;
  logic        stage0_buffer;
  logic [4:0]  stage0_index;
  logic        stage0_emission_end;
  logic        stage0_sequence_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_write  <= 1'b0;
      stage0_event  <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      stage0_write  <= write_beat;
      stage0_event  <= cut || (write_beat && (channel_complete || discard));
      framing_error <= cut || (write_beat && last_misplaced);
    end
  end

  always_ff @(posedge clk) begin
    stage0_channel      <= write_beat && channel_complete;
    stage0_buffer       <= used_buffer;
    stage0_index        <= beat_count[12:8];
    stage0_emission_end <= emission_finish;
    stage0_sequence_end <= sequence_finish;
  end

  logic stage0_clk;

  vfe_clock_gate u_stage0_gate (
    .clk       (clk),
    .enable    (write_beat),
    .scan_en   (scan_en),
    .gated_clk (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_address <= {used_buffer, beat_count[7:0]};
    stage0_data    <= head_data;
  end

  // APODIZATION PARTIAL PRODUCTS
  // Each sample is multiplied by the low and high bytes of the weight in the first stage
  // and the two products are added in the second.
  logic        stage1_write;
  logic [8:0]  stage1_address;
  logic signed [23:0] product_low  [4];
  logic signed [23:0] product_high [4];
  logic        stage1_event;
  logic        stage1_channel;
  logic        stage1_buffer;
  logic [4:0]  stage1_index;
  logic        stage1_emission_end;
  logic        stage1_sequence_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_write <= 1'b0;
      stage1_event <= 1'b0;
    end else begin
      stage1_write <= stage0_write;
      stage1_event <= stage0_event;
    end
  end

  always_ff @(posedge clk) begin
    stage1_channel      <= stage0_channel;
    stage1_buffer       <= stage0_buffer;
    stage1_index        <= stage0_index;
    stage1_emission_end <= stage0_emission_end;
    stage1_sequence_end <= stage0_sequence_end;
  end

  logic stage1_clk;

  vfe_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stage0_write),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_address <= stage0_address;
    for (int k = 0; k < 4; k++) begin
      product_low[k]  <= $signed(stage0_data[16*k +: 16]) * $signed({1'b0, channel_weight[7:0]});
      product_high[k] <= $signed(stage0_data[16*k +: 16]) * $signed({1'b0, channel_weight[15:8]});
    end
  end

  // STORE WRITE
  // The select is kept inverted so that the macro's active-low chip select comes
  // straight from this flop.
  logic store_select_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_select_n     <= 1'b1;
      event_valid        <= 1'b0;
    end else begin
      store_select_n     <= !stage1_write;
      event_valid        <= stage1_event;
    end
  end

  assign store_write = !store_select_n;

  always_ff @(posedge clk) begin
    event_channel      <= stage1_channel;
    event_buffer       <= stage1_buffer;
    event_index        <= stage1_index;
    event_emission_end <= stage1_emission_end;
    event_sequence_end <= stage1_sequence_end;
  end

  logic signed [31:0] product_sum [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product_sum[k] = (32'(product_high[k]) <<< 8) + 32'(product_low[k]);
    end
  end

  logic stage2_clk;

  vfe_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_write),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    store_address <= stage1_address;
    for (int k = 0; k < 4; k++) begin
      store_data[16*k +: 16] <= product_sum[k][30:15];
    end
  end

  // ASSERTIONS
  sequence_within_eight: assert property (@(posedge clk) disable iff (!rst_n)
    sequence_length >= 4'd1 && sequence_length <= 4'd8 && {1'b0, emission_number} < sequence_length);

endmodule
