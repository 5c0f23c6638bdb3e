diff --git a/rtl/vfe.sv b/rtl/vfe.sv
index 75b2c9a..6f0c2d1 100644
--- a/rtl/vfe.sv
+++ b/rtl/vfe.sv
@@ -84,6 +84,8 @@ module vfe (
   logic        event_space;
   logic        buffer_release;
   logic        release_buffer;
+  logic        abort_held;
+  logic        abort_clear;
 
   vfe_ingress u_ingress (
     .clk                (clk),
@@ -110,7 +112,9 @@ module vfe (
     .event_sequence_end (event_sequence_end),
     .event_space        (event_space),
     .buffer_release     (buffer_release),
-    .release_buffer     (release_buffer)
+    .release_buffer     (release_buffer),
+    .abort_held         (abort_held),
+    .abort_clear        (abort_clear)
   );
 
   // SAMPLE STORE
@@ -361,10 +365,14 @@ module vfe (
   logic [1:0] newest_set;
   logic [1:0] previous_set;
   logic       sequence_complete;
+  logic       voided;
+  logic       status_clear;
 
   vfe_sequence_control u_seqctl (
     .clk               (clk),
     .rst_n             (main_rst_n),
+    .abort_held        (abort_held),
+    .abort_clear       (abort_clear),
     .channel_start     (channel_start),
     .channel_done      (channel_done),
     .sequence_done     (sequence_done),
@@ -375,7 +383,9 @@ module vfe (
     .correlation_start (correlation_start),
     .newest_set        (newest_set),
     .previous_set      (previous_set),
-    .sequence_complete (sequence_complete)
+    .sequence_complete (sequence_complete),
+    .voided            (voided),
+    .voided_clear      (status_clear)
   );
 
   // CORRELATOR AND PEAK UNIT
@@ -518,7 +528,9 @@ module vfe (
     .range_clamps      (range_clamps),
     .window_clamps     (window_clamps),
     .sequence_complete (sequence_complete),
-    .result_sent       (result_sent)
+    .result_sent       (result_sent),
+    .voided            (voided),
+    .status_clear      (status_clear)
   );
 
   // ASSERTIONS
diff --git a/rtl/vfe_config.sv b/rtl/vfe_config.sv
index 534f086..16561b2 100644
--- a/rtl/vfe_config.sv
+++ b/rtl/vfe_config.sv
@@ -26,7 +26,9 @@ module vfe_config (
   input  logic [3:0]  range_clamps,
   input  logic [3:0]  window_clamps,
   input  logic        sequence_complete,
-  input  logic        result_sent
+  input  logic        result_sent,
+  input  logic        voided,
+  output logic        status_clear
 );
 
   // ADDRESS MAP
@@ -54,6 +56,8 @@ module vfe_config (
 
   assign clear = reg_write && reg_address == ADDRESS_CONTROL && reg_wdata[1];
 
+  assign status_clear = clear;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       accept     <= 1'b1;
@@ -176,7 +180,7 @@ module vfe_config (
     end else begin
       case (reg_address)
         ADDRESS_CONTROL: begin
-          reg_rdata = {15'd0, accept};
+          reg_rdata = {13'd0, voided, 1'b0, accept};
         end
         ADDRESS_SEQ_LEN: begin
           reg_rdata = {12'd0, seq_len};
diff --git a/rtl/vfe_ingress.sv b/rtl/vfe_ingress.sv
index fb73bd1..3b3c349 100644
--- a/rtl/vfe_ingress.sv
+++ b/rtl/vfe_ingress.sv
@@ -8,7 +8,7 @@ module vfe_ingress (
   input  logic [63:0] chan_data,
   input  logic        chan_valid,
   input  logic        chan_last,
-  input  logic [1:0]  chan_user,          // bit 1 is the reserved abort flag
+  input  logic [1:0]  chan_user,          // bit 1 is the emission-abort flag
   output logic        chan_ready,
 
   // CONFIGURATION
@@ -32,7 +32,11 @@ module vfe_ingress (
   output logic        event_sequence_end,
   input  logic        event_space,
   input  logic        buffer_release,
-  input  logic        release_buffer
+  input  logic        release_buffer,
+
+  // SEQUENCE CONTROL
+  output logic        abort_held,
+  input  logic        abort_clear
 );
 
   // INPUT REGISTER AND SKID BUFFER
@@ -366,6 +370,30 @@ module vfe_ingress (
     end
   end
 
+  // ABORT FLAG
+  // The flag counts only on the beat kept at count 8,191. It is read at the port, where that beat
+  // either enters an empty head at 8,191 or follows a head beat written at 8,190 without
+  // chan_last. A new flag wins over a clear in the same cycle.
+  logic count_top;
+  logic into_empty;
+  logic behind_head;
+  logic abort_beat;
+
+  assign count_top   = beat_count[12:1] == 12'hFFF;
+  assign into_empty  = !head_valid && beat_count[0];
+  assign behind_head = write_beat && !beat_count[0] && !head_last;
+  assign abort_beat  = take && chan_user[1] && !chan_user[0] && count_top && (into_empty || behind_head);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abort_held <= 1'b0;
+    end else if (abort_beat) begin
+      abort_held <= 1'b1;
+    end else if (abort_clear) begin
+      abort_held <= 1'b0;
+    end
+  end
+
   // ASSERTIONS
   sequence_within_eight: assert property (@(posedge clk) disable iff (!rst_n)
     sequence_length >= 4'd1 && sequence_length <= 4'd8 && {1'b0, emission_number} < sequence_length);
diff --git a/rtl/vfe_sequence_control.sv b/rtl/vfe_sequence_control.sv
index 86a945e..2c1150c 100644
--- a/rtl/vfe_sequence_control.sv
+++ b/rtl/vfe_sequence_control.sv
@@ -3,6 +3,10 @@ module vfe_sequence_control (
   input  logic       clk,
   input  logic       rst_n,
 
+  // INGRESS
+  input  logic       abort_held,
+  output logic       abort_clear,
+
   // BEAMFORMER
   input  logic       channel_start,
   input  logic       channel_done,
@@ -18,16 +22,22 @@ module vfe_sequence_control (
   output logic [1:0] previous_set,
 
   // STATUS
-  output logic       sequence_complete
+  output logic       sequence_complete,
+  output logic       voided,
+  input  logic       voided_clear
 );
 
   // SEQUENCE END
   // A correlation that cannot start at once waits, and the set does not rotate until the running
   // correlation has finished, because the next set is the one that correlation still reads.
+  // A sequence end that meets the held abort flag is void: it requests no correlation and keeps
+  // the set, which the next channel overwrites. The flag is held until that channel is done, and
+  // an end that comes with that done is not void, since its sequence has received a channel.
   logic       previous_valid;
   logic       correlation_busy;
   logic       correlation_waiting;
 
+  logic       valid_end;
   logic       request;
   logic       correlator_free;
   logic       start;
@@ -36,11 +46,13 @@ module vfe_sequence_control (
   logic [1:0] next_set;
   logic [1:0] last_set;
 
-  assign request         = sequence_done && previous_valid;
+  assign abort_clear     = channel_done && overwrite;
+  assign valid_end       = sequence_done && (!abort_held || abort_clear);
+  assign request         = valid_end && previous_valid;
   assign correlator_free = !correlation_busy || correlation_done;
   assign start           = (request && correlator_free) || (correlation_waiting && correlation_done);
   assign defer           = request && !correlator_free;
-  assign rotate          = (sequence_done && !defer) || (correlation_waiting && correlation_done);
+  assign rotate          = (valid_end && !defer) || (correlation_waiting && correlation_done);
   assign next_set        = (write_set == 2'd2) ? 2'd0 : write_set + 2'd1;
   assign last_set        = (write_set == 2'd0) ? 2'd2 : write_set - 2'd1;
 
@@ -56,6 +68,7 @@ module vfe_sequence_control (
       correlation_waiting <= 1'b0;
       correlation_start   <= 1'b0;
       sequence_complete   <= 1'b0;
+      voided              <= 1'b0;
     end else begin
       if (rotate) begin
         write_set <= next_set;
@@ -67,7 +80,7 @@ module vfe_sequence_control (
         overwrite <= 1'b0;
       end
 
-      if (sequence_done) begin
+      if (valid_end) begin
         previous_valid <= 1'b1;
       end
 
@@ -85,6 +98,13 @@ module vfe_sequence_control (
 
       correlation_start <= start;
       sequence_complete <= sequence_done;
+
+      // In the cycle after a sequence end the flag is still held exactly when that end was void.
+      if (voided_clear) begin
+        voided <= 1'b0;
+      end else if (sequence_complete && abort_held) begin
+        voided <= 1'b1;
+      end
     end
   end
 
@@ -110,4 +130,7 @@ module vfe_sequence_control (
   done_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
     correlation_done |-> correlation_busy);
 
+  no_end_while_waiting: assert property (@(posedge clk) disable iff (!rst_n)
+    !(sequence_done && correlation_waiting));
+
 endmodule
