diff --git a/rtl/top/hawfinch_update_receiver.sv b/rtl/top/hawfinch_update_receiver.sv
index f56875b..d90d2f1 100644
--- a/rtl/top/hawfinch_update_receiver.sv
+++ b/rtl/top/hawfinch_update_receiver.sv
@@ -57,6 +57,7 @@ module hawfinch_update_receiver
   logic        last_entry;
   logic        last_coefficient;
   logic        frame_good;
+  logic        rate_kept;
 
   assign head_first = fifo_data[33];
   assign head_last = fifo_data[32];
@@ -65,7 +66,8 @@ module hawfinch_update_receiver
   assign table_word = (state == TABLES) && !head_first && !head_last;
   assign last_entry = (entry == 4'd15) && (tap == 2'(MEM_TAPS - 1)) && (lane == 2'd3);
   assign last_coefficient = (entry == 4'd7);
-  assign frame_good = frame_writes && (frame_rate == rate_lane);
+  assign rate_kept = (frame_rate == rate_lane);
+  assign frame_good = frame_writes && rate_kept;
 
   assign update_valid = fifo_valid && table_word && frame_writes && !clear;
   assign update_lane = lane;
@@ -109,7 +111,7 @@ module hawfinch_update_receiver
           end
         end
         COMMIT: begin
-          if (fit_write_ready) begin
+          if (!rate_kept || fit_write_ready) begin
             state <= HEADER;
           end
         end
@@ -156,7 +158,9 @@ module hawfinch_update_receiver
     end
   end
 
-  assign fit_write_valid = (state == COMMIT) && !clear;
+  // The rate can change while the pair waits for coupling control, so the
+  // tag is checked again here and a frame of the old rate is discarded.
+  assign fit_write_valid = (state == COMMIT) && rate_kept && !clear;
   assign fit_write_set = frame_set;
   assign fit_write_low = {coefficients[3], coefficients[2], coefficients[1], coefficients[0]};
   assign fit_write_high = {coefficients[7], coefficients[6], coefficients[5], coefficients[4]};
@@ -164,7 +168,8 @@ module hawfinch_update_receiver
   // APPLY AND REPORT
   logic frame_rejected;
 
-  assign frame_rejected = pop && !head_first && (state == COEFFICIENTS) && last_coefficient && head_last && !frame_good;
+  assign frame_rejected = (pop && !head_first && (state == COEFFICIENTS) && last_coefficient && head_last && !frame_good)
+                       || ((state == COMMIT) && !rate_kept);
 
   always_ff @(posedge clk) begin
     if (clear) begin
