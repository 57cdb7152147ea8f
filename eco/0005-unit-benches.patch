diff --git a/tests/control/README.rst b/tests/control/README.rst
index d769361..64a1d34 100644
--- a/tests/control/README.rst
+++ b/tests/control/README.rst
@@ -6,11 +6,25 @@ report merge against the behavioural model of the coupling memory.
 It covers every opcode, truncated and malformed packets, the busy rule, a
 ``SELECT_SET`` swept against a fitted pair write and against a table load, the
 apply counts of 3 and 7, and drops while the command FIFO is full.
+Payload words 64 lane clocks apart are taken as one packet and a gap of 65
+truncates it, and a malformed packet's discard goes on over a gap of 64 and
+ends quietly after 65.
+Release 1.0's decoder (gap of 16) fails these cases.
 
 ``receiver_tb`` sends fitted frames to the update receiver: complete frames at
 either rate, a rate mismatch, a frame cut by a clear, a new header in mid-frame
 and a misplaced last mark, and checks the lanes' tables, the coupling sets and
 the reports.
+Two frames wait for the pair write while the bench holds ``set_collecting``
+high, as the decoder does during a ``WRITE_SET``.
+The first waits 512 lane clocks at the rate in use and must then be written
+and applied.
+For the second the rate in use changes to B during the wait, and the frame
+must be discarded there: ``fit_write_valid`` falls, one frame-discarded report
+(``0x7``) follows, the loader is answered, no pair is written, no apply is
+issued, and the shadow tables keep the frame's table words.
+Release 1.0's receiver fails the second case, since it writes the pair and
+applies the tables in mode B.
 It also checks the receiver's answer to the loader (``frame_done``): raised
 after an applied or discarded frame while the request is high, held until the
 request falls, dropped by a clear, and never raised for a frame applied without
diff --git a/tests/control/control_tb.sv b/tests/control/control_tb.sv
index 321d062..abc1092 100644
--- a/tests/control/control_tb.sv
+++ b/tests/control/control_tb.sv
@@ -525,18 +525,18 @@ module control_tb;
     expect_error(1, 0, "opcode 0");
     expect_accept(header(4'h3, 4'd0, 24'h1FF), "after malformed");
 
-    // Truncation: a gap of 16 is accepted, 17 truncates
+    // Truncation: a gap of 64 is accepted, 65 truncates
     put(header(4'h1, 4'd8, 24'd6));
     for (int index = 0; index < 8; index++) begin
-      idle(15);
+      idle(63);
       put(coefficient(6, index, 3));
     end
     idle(2);
-    expect_accept(header(4'h1, 4'd8, 24'd6), "gap of 16");
+    expect_accept(header(4'h1, 4'd8, 24'd6), "gap of 64");
     put(header(4'h1, 4'd8, 24'd6));
     put(coefficient(6, 0, 4));
     put(coefficient(6, 1, 4));
-    idle(16);
+    idle(64);
     put(header(4'h2, 4'd0, 24'd6));
     e = last_word_cycle;
     idle(10);
@@ -545,6 +545,22 @@ module control_tb;
     expect_set(6, 3);
     check_select(e, 6, "truncated set left unwritten");
 
+    // Malformed discard: a word 64 clocks after the one before is skipped, 65 end it quietly
+    captures.delete();
+    entries.delete();
+    put(header(4'h9, 4'd2, 24'd0));
+    idle(63);
+    put(header(4'h3, 4'd0, 24'h0AA));
+    idle(64);
+    put(header(4'h3, 4'd0, 24'h155));
+    idle(4);
+    check(captures.size() == 1 && captures[0] == 10'h155, $sformatf("discard end: %0d captures", captures.size()));
+    captures.delete();
+    expect_error(1, 9, "slow malformed packet");
+    expect_accept(header(4'h3, 4'd0, 24'h155), "header after the discard");
+    check(entries.size() == 0, $sformatf("discard end: %0d entries left", entries.size()));
+    entries.delete();
+
     // Drops while the command FIFO is full
     fifo_ready = 1'b0;
     idle(1);
diff --git a/tests/control/receiver_tb.sv b/tests/control/receiver_tb.sv
index dfa36d9..6538bf3 100644
--- a/tests/control/receiver_tb.sv
+++ b/tests/control/receiver_tb.sv
@@ -46,6 +46,7 @@ module receiver_tb;
   logic             table_ready;
   logic             frame_request;
   logic             frame_done;
+  logic             set_collecting;   // stands for the decoder collecting a WRITE_SET
 
   hawfinch_update_receiver u_update_receiver (
     .clk             (clk),
@@ -81,7 +82,7 @@ module receiver_tb;
     .set_write_low     (128'd0),
     .set_write_high    (128'd0),
     .set_write_ready   (),
-    .set_collecting    (1'b0),
+    .set_collecting    (set_collecting),
     .fit_write_valid   (fit_write_valid),
     .fit_write_set     (fit_write_set),
     .fit_write_low     (fit_write_low),
@@ -134,6 +135,8 @@ module receiver_tb;
   int          table_applies;
   int          coupling_applies;
   int          lane_writes;
+  int          pair_writes;
+  int          valid_low;
   logic [31:0] reports [$];
   logic [31:0] shadow [4][256];
   logic [31:0] active [4][256];
@@ -164,6 +167,9 @@ module receiver_tb;
       if (report_valid) begin
         reports.push_back(report);
       end
+      if (memory_enable && memory_write && !memory_address[0]) begin
+        pair_writes++;
+      end
     end
     cycle = cycle + 1;
   end
@@ -240,6 +246,23 @@ module receiver_tb;
     check(mismatches == 0, $sformatf("%s: %0d table entries differ from version %0d", message, mismatches, version));
   endtask
 
+  task automatic check_shadow(input int version, input string message);
+    int index;
+    int mismatches;
+    mismatches = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int tap = 0; tap < MEM_TAPS; tap++) begin
+        for (int entry = 0; entry < 16; entry++) begin
+          index = (lane * MEM_TAPS + tap) * 16 + entry;
+          if (shadow[lane][tap * 16 + entry] !== entry_word(version, index)) begin
+            mismatches++;
+          end
+        end
+      end
+    end
+    check(mismatches == 0, $sformatf("%s: %0d shadow entries differ from version %0d", message, mismatches, version));
+  endtask
+
   task automatic select(input int set);
     select_valid = 1'b1;
     select_set = 7'(set);
@@ -286,6 +309,7 @@ module receiver_tb;
     select_valid = 1'b0;
     select_set = '0;
     frame_request = 1'b1;
+    set_collecting = 1'b0;
     cycle = 0;
     errors = 0;
     table_applies = 0;
@@ -369,11 +393,59 @@ module receiver_tb;
     idle(2);
     check(frame_done === 1'b0, "no request: answered late");
 
+    // Pair held for a whole WRITE_SET at the largest word gap, rate kept
+    set_collecting = 1'b1;
+    pair_writes = 0;
+    valid_low = 0;
+    send_frame(14, 1'b0, 10, -1, 1'b0);
+    repeat (8 * 64) begin
+      @(negedge clk);
+      if (!fit_write_valid) begin
+        valid_low++;
+      end
+      step();
+    end
+    check(valid_low == 0, $sformatf("held pair: fit_write_valid low in %0d cycles of the wait", valid_low));
+    check(table_applies == 4 && pair_writes == 0 && reports.size() == 0, "held pair: written during the wait");
+    check(frame_done === 1'b0, "held pair: answered during the wait");
+    set_collecting = 1'b0;
+    idle(6);
+    check(table_applies == 5, "held pair: apply after the wait");
+    check(pair_writes == 1, $sformatf("held pair: %0d pair writes", pair_writes));
+    check_tables(10, "held pair");
+    expect_report({4'h8, 19'd0, 7'd14, 1'b0, 1'b0}, "held pair applied");
+    answer("held pair");
+    select(14);
+    check_coupling(10, "held pair set");
+
+    // Rate switched to B while the pair waits: discarded at the pair write
+    set_collecting = 1'b1;
+    pair_writes = 0;
+    send_frame(14, 1'b0, 11, -1, 1'b0);
+    idle(100);
+    check(fit_write_valid === 1'b1 && reports.size() == 0, "switched pair: not waiting in commit");
+    rate_lane = 1'b1;
+    @(negedge clk);
+    check(fit_write_valid === 1'b0, "switched pair: fit_write_valid held after the switch");
+    step();
+    idle(6);
+    expect_report({4'h7, 19'd0, 7'd14, 1'b1, 1'b0}, "switched pair discarded");
+    check(reports.size() == 0, $sformatf("switched pair: %0d more reports", reports.size()));
+    answer("switched pair");
+    set_collecting = 1'b0;
+    idle(20);
+    check(table_applies == 5, "switched pair: tables applied");
+    check(pair_writes == 0, $sformatf("switched pair: %0d pair writes", pair_writes));
+    check_tables(10, "switched pair, active");
+    check_shadow(11, "switched pair, shadow");
+    select(14);
+    check_coupling(10, "switched pair set");
+
     // Rate B in use
     rate_lane = 1'b1;
     send_frame(12, 1'b1, 8, -1, 1'b0);
     idle(6);
-    check(table_applies == 5, "rate B: apply");
+    check(table_applies == 6, "rate B: apply");
     check_tables(8, "rate B");
     expect_report({4'h8, 19'd0, 7'd12, 1'b0, 1'b1}, "rate B applied");
     answer("rate B");
