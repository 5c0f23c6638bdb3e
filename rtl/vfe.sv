// Top of the Blackbuck-VFE vector-flow velocity estimator.
module vfe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // CHANNEL STREAM
  input  logic [63:0]  chan_data,
  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic         chan_last,
  input  logic [1:0]   chan_user,

  // IMAGE BUS
  input  logic [127:0] img_in_data,
  input  logic         img_in_valid,
  output logic [127:0] img_out_data,
  output logic         img_out_valid,

  // RESULTS
  output logic [31:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,

  // REGISTER RING
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic main_rst_n;
  logic ring_side_rst_n;

  vfe_reset_sync u_rst_main (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_rst_n)
  );

  vfe_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

  // Scan chains are stitched in layout.
  assign scan_out = 8'd0;

  // IMAGE BUS
  vfe_image_bus u_image (
    .clk           (clk),
    .img_in_data   (img_in_data),
    .img_in_valid  (img_in_valid),
    .img_out_data  (img_out_data),
    .img_out_valid (img_out_valid)
  );

  // INGRESS
  logic        accept;
  logic [3:0]  seq_len;
  logic [4:0]  weight_index;
  logic [15:0] weight_value;
  logic        framing_error;
  logic        store_write;
  logic [8:0]  store_address;
  logic [63:0] store_data;
  logic        event_valid;
  logic        event_channel;
  logic        event_buffer;
  logic [4:0]  event_index;
  logic        event_emission_end;
  logic        event_sequence_end;
  logic        event_space;
  logic        buffer_release;
  logic        release_buffer;

  vfe_ingress u_ingress (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .chan_data          (chan_data),
    .chan_valid         (chan_valid),
    .chan_last          (chan_last),
    .chan_user          (chan_user),
    .chan_ready         (chan_ready),
    .accept             (accept),
    .seq_len            (seq_len),
    .weight_index       (weight_index),
    .weight_value       (weight_value),
    .framing_error      (framing_error),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_data         (store_data),
    .event_valid        (event_valid),
    .event_channel      (event_channel),
    .event_buffer       (event_buffer),
    .event_index        (event_index),
    .event_emission_end (event_emission_end),
    .event_sequence_end (event_sequence_end),
    .event_space        (event_space),
    .buffer_release     (buffer_release),
    .release_buffer     (release_buffer)
  );

  // SAMPLE STORE
  logic        window_read;
  logic [8:0]  window_address;
  logic [63:0] window_data;
  logic [31:0] sample_lo_unused;
  logic [31:0] sample_hi_unused;

  vfe_sram_512x32 u_sample_lo (
    .clk    (clk),
    .csb0   (!store_write),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (store_address),
    .din0   (store_data[31:0]),
    .dout0  (sample_lo_unused),
    .csb1   (!window_read),
    .addr1  (window_address),
    .dout1  (window_data[31:0])
  );

  vfe_sram_512x32 u_sample_hi (
    .clk    (clk),
    .csb0   (!store_write),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (store_address),
    .din0   (store_data[63:32]),
    .dout0  (sample_hi_unused),
    .csb1   (!window_read),
    .addr1  (window_address),
    .dout1  (window_data[63:32])
  );

  // DELAY TABLE
  logic        delay_even_csb;
  logic        delay_odd_csb;
  logic        delay_web;
  logic [3:0]  delay_wmask;
  logic [8:0]  delay_address;
  logic [31:0] delay_wdata;
  logic [31:0] delay_even_rdata;
  logic [31:0] delay_odd_rdata;
  logic [31:0] delay_even_unused;
  logic [31:0] delay_odd_unused;

  vfe_sram_512x32 #(
    .PORT1_USED (1'b0)
  ) u_delay_even (
    .clk    (clk),
    .csb0   (delay_even_csb),
    .web0   (delay_web),
    .wmask0 (delay_wmask),
    .addr0  (delay_address),
    .din0   (delay_wdata),
    .dout0  (delay_even_rdata),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (delay_even_unused)
  );

  vfe_sram_512x32 #(
    .PORT1_USED (1'b0)
  ) u_delay_odd (
    .clk    (clk),
    .csb0   (delay_odd_csb),
    .web0   (delay_web),
    .wmask0 (delay_wmask),
    .addr0  (delay_address),
    .din0   (delay_wdata),
    .dout0  (delay_odd_rdata),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (delay_odd_unused)
  );

  // LINE ACCUMULATORS
  logic [5:0]   acc_csb;
  logic [5:0]   acc_web;
  logic [47:0]  acc_address;
  logic [191:0] acc_wdata;
  logic [191:0] acc_rdata;

  vfe_sram_256x32 u_acc0 (
    .clk    (clk),
    .csb0   (acc_csb[0]),
    .web0   (acc_web[0]),
    .wmask0 (4'hF),
    .addr0  (acc_address[7:0]),
    .din0   (acc_wdata[31:0]),
    .dout0  (acc_rdata[31:0])
  );

  vfe_sram_256x32 u_acc1 (
    .clk    (clk),
    .csb0   (acc_csb[1]),
    .web0   (acc_web[1]),
    .wmask0 (4'hF),
    .addr0  (acc_address[15:8]),
    .din0   (acc_wdata[63:32]),
    .dout0  (acc_rdata[63:32])
  );

  vfe_sram_256x32 u_acc2 (
    .clk    (clk),
    .csb0   (acc_csb[2]),
    .web0   (acc_web[2]),
    .wmask0 (4'hF),
    .addr0  (acc_address[23:16]),
    .din0   (acc_wdata[95:64]),
    .dout0  (acc_rdata[95:64])
  );

  vfe_sram_256x32 u_acc3 (
    .clk    (clk),
    .csb0   (acc_csb[3]),
    .web0   (acc_web[3]),
    .wmask0 (4'hF),
    .addr0  (acc_address[31:24]),
    .din0   (acc_wdata[127:96]),
    .dout0  (acc_rdata[127:96])
  );

  vfe_sram_256x32 u_acc4 (
    .clk    (clk),
    .csb0   (acc_csb[4]),
    .web0   (acc_web[4]),
    .wmask0 (4'hF),
    .addr0  (acc_address[39:32]),
    .din0   (acc_wdata[159:128]),
    .dout0  (acc_rdata[159:128])
  );

  vfe_sram_256x32 u_acc5 (
    .clk    (clk),
    .csb0   (acc_csb[5]),
    .web0   (acc_web[5]),
    .wmask0 (4'hF),
    .addr0  (acc_address[47:40]),
    .din0   (acc_wdata[191:160]),
    .dout0  (acc_rdata[191:160])
  );

  // BEAMFORMER
  logic         table_request;
  logic         table_write;
  logic [9:0]   table_index;
  logic         table_half;
  logic [15:0]  table_wdata;
  logic         table_done;
  logic [15:0]  table_rdata;
  logic [15:0]  delay_step;
  logic [3:0]   range_clamps;
  logic [3:0]   window_clamps;
  logic         slot_even;
  logic         lane_read;
  logic         lane_write;
  logic [7:0]   lane_address;
  logic [191:0] lane_wdata;
  logic         lane_rdata_valid;
  logic [1:0]   write_set;
  logic         overwrite;
  logic         set_ready;
  logic         channel_start;
  logic         channel_done;
  logic         sequence_done;

  vfe_beamformer u_beamformer (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .event_valid        (event_valid),
    .event_channel      (event_channel),
    .event_buffer       (event_buffer),
    .event_index        (event_index),
    .event_emission_end (event_emission_end),
    .event_sequence_end (event_sequence_end),
    .event_space        (event_space),
    .buffer_release     (buffer_release),
    .release_buffer     (release_buffer),
    .window_read        (window_read),
    .window_address     (window_address),
    .window_data        (window_data),
    .delay_even_csb     (delay_even_csb),
    .delay_odd_csb      (delay_odd_csb),
    .delay_web          (delay_web),
    .delay_wmask        (delay_wmask),
    .delay_address      (delay_address),
    .delay_wdata        (delay_wdata),
    .delay_even_rdata   (delay_even_rdata),
    .delay_odd_rdata    (delay_odd_rdata),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_half         (table_half),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .delay_step         (delay_step),
    .range_clamps       (range_clamps),
    .window_clamps      (window_clamps),
    .slot_even          (slot_even),
    .lane_read          (lane_read),
    .lane_write         (lane_write),
    .lane_address       (lane_address),
    .lane_wdata         (lane_wdata),
    .acc_rdata          (acc_rdata),
    .lane_rdata_valid   (lane_rdata_valid),
    .write_set          (write_set),
    .overwrite          (overwrite),
    .set_ready          (set_ready),
    .channel_start      (channel_start),
    .channel_done       (channel_done),
    .sequence_done      (sequence_done)
  );

  // ACCUMULATOR PORT
  logic         corr_request;
  logic [7:0]   corr_address;
  logic         corr_grant;
  logic         corr_rdata_valid;

  vfe_acc_port u_acc_port (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .slot_even        (slot_even),
    .lane_read        (lane_read),
    .lane_write       (lane_write),
    .lane_address     (lane_address),
    .lane_wdata       (lane_wdata),
    .lane_rdata_valid (lane_rdata_valid),
    .corr_request     (corr_request),
    .corr_address     (corr_address),
    .corr_grant       (corr_grant),
    .corr_rdata_valid (corr_rdata_valid),
    .write_set        (write_set),
    .acc_csb          (acc_csb),
    .acc_web          (acc_web),
    .acc_address      (acc_address),
    .acc_wdata        (acc_wdata)
  );

  // SEQUENCE CONTROL
  logic       correlation_done;
  logic       correlation_start;
  logic [1:0] newest_set;
  logic [1:0] previous_set;
  logic       sequence_complete;

  vfe_sequence_control u_seqctl (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .channel_start     (channel_start),
    .channel_done      (channel_done),
    .sequence_done     (sequence_done),
    .write_set         (write_set),
    .overwrite         (overwrite),
    .set_ready         (set_ready),
    .correlation_done  (correlation_done),
    .correlation_start (correlation_start),
    .newest_set        (newest_set),
    .previous_set      (previous_set),
    .sequence_complete (sequence_complete)
  );

  // CORRELATOR AND PEAK UNIT
  logic [3:0]   corr_shift;
  logic [15:0]  vel_scale;
  logic         segment_ready;
  logic         segment_start;
  logic         lag_update;
  logic [15:0]  correlation_vel_scale;
  logic [287:0] correlation;
  logic [287:0] energy_newest;
  logic [287:0] energy_previous;
  logic         result_sent;

  vfe_correlator u_correlator (
    .clk                   (clk),
    .rst_n                 (main_rst_n),
    .scan_en               (scan_en),
    .correlation_start     (correlation_start),
    .newest_set            (newest_set),
    .previous_set          (previous_set),
    .correlation_done      (correlation_done),
    .corr_shift            (corr_shift),
    .vel_scale             (vel_scale),
    .corr_request          (corr_request),
    .corr_address          (corr_address),
    .corr_grant            (corr_grant),
    .corr_rdata_valid      (corr_rdata_valid),
    .acc_rdata             (acc_rdata),
    .segment_ready         (segment_ready),
    .segment_start         (segment_start),
    .lag_update            (lag_update),
    .correlation_vel_scale (correlation_vel_scale),
    .correlation           (correlation),
    .energy_newest         (energy_newest),
    .energy_previous       (energy_previous)
  );

  vfe_peak u_peak (
    .clk                   (clk),
    .rst_n                 (main_rst_n),
    .scan_en               (scan_en),
    .lag_update            (lag_update),
    .correlation           (correlation),
    .energy_newest         (energy_newest),
    .energy_previous       (energy_previous),
    .correlation_vel_scale (correlation_vel_scale),
    .segment_start         (segment_start),
    .segment_ready         (segment_ready),
    .res_data              (res_data),
    .res_valid             (res_valid),
    .res_ready             (res_ready),
    .result_sent           (result_sent)
  );

  // REGISTER RING
  logic         main_ready;
  logic [255:0] fifo_storage;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray;
  logic         request_toggle;
  logic [15:0]  request_address;
  logic         answer_toggle;
  logic [15:0]  answer_data;
  logic         answer_error;

  vfe_ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .main_ready      (main_ready),
    .fifo_storage    (fifo_storage),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .answer_toggle   (answer_toggle),
    .answer_data     (answer_data),
    .answer_error    (answer_error)
  );

  logic        reg_write;
  logic        reg_read;
  logic [15:0] reg_address;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_error;

  vfe_ring_bridge u_bridge (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .ring_rst_n      (ring_side_rst_n),
    .main_ready      (main_ready),
    .fifo_storage    (fifo_storage),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .answer_toggle   (answer_toggle),
    .answer_data     (answer_data),
    .answer_error    (answer_error),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_half      (table_half),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata)
  );

  // CONFIGURATION
  vfe_config u_config (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .accept            (accept),
    .seq_len           (seq_len),
    .corr_shift        (corr_shift),
    .vel_scale         (vel_scale),
    .delay_step        (delay_step),
    .weight_index      (weight_index),
    .weight_value      (weight_value),
    .framing_error     (framing_error),
    .range_clamps      (range_clamps),
    .window_clamps     (window_clamps),
    .sequence_complete (sequence_complete),
    .result_sent       (result_sent)
  );

  // ASSERTIONS
  // This one is meant to act during reset, so it is not disabled by it.
  ready_low_in_reset: assert property (@(posedge clk) !main_rst_n |-> !chan_ready);

endmodule
