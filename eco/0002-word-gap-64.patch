diff --git a/rtl/top/hawfinch_packet_decoder.sv b/rtl/top/hawfinch_packet_decoder.sv
index d2082bd..3e127e4 100644
--- a/rtl/top/hawfinch_packet_decoder.sv
+++ b/rtl/top/hawfinch_packet_decoder.sv
@@ -46,7 +46,7 @@ module hawfinch_packet_decoder (
   localparam logic [3:0] ERROR_TRUNCATED = 4'd3;
   localparam logic [3:0] ERROR_BUSY      = 4'd4;
 
-  localparam logic [4:0] WORD_TIMEOUT = 5'd16;
+  localparam logic [6:0] WORD_TIMEOUT = 7'd64;
 
   typedef enum logic [1:0] {
     HEADER,
@@ -59,7 +59,7 @@ module hawfinch_packet_decoder (
   logic [23:0] held_arguments;
   logic [3:0]  held_length;
   logic [3:0]  word_count;
-  logic [4:0]  gap;
+  logic [6:0]  gap;
   logic [31:0] set_words [8];
   logic [2:0]  select_guard;
   logic [1:0]  apply_delay;
@@ -113,12 +113,12 @@ module hawfinch_packet_decoder (
     if (!rst_n) begin
       state <= HEADER;
       word_count <= 4'd0;
-      gap <= 5'd0;
+      gap <= 7'd0;
     end else begin
       if (word_valid) begin
-        gap <= 5'd1;
+        gap <= 7'd1;
       end else if (gap != WORD_TIMEOUT) begin
-        gap <= gap + 5'd1;
+        gap <= gap + 7'd1;
       end
 
       case (state)
