diff --git a/tb/README.rst b/tb/README.rst
index 7160776..39edb50 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,12 +21,14 @@ Every run starts with both resets at the specification's minimum length of 16
      - the workload vector, then 2,000 lane clocks with every path valid
        (throughput, activity for power) and the latency on each path
    * - ``test=packets``, ``test=coupling``
-     - every opcode, malformed and truncated packets, set changes against
-       table loads, the busy rule, the status queue full
+     - every opcode, malformed and truncated packets, the word gap at its
+       limit in both modes, set changes against table loads, the busy rule,
+       the status queue full
    * - ``test=adapt``
      - a fit in mode B discarded in mode A, a complete fit judged by its
        tables, captures aborted by a mute and by a switch, a frame cut by
-       ``adp_rst_n`` just after its header and the next frame applied whole
+       ``adp_rst_n`` just after its header and the next frame applied whole,
+       and a frame from each mode that meets a switch in its commit wait
    * - ``test=rate``
      - twenty switches each way under traffic, with the relock counted from
        the first lane-clock edge of the new source, and each switch's last
@@ -85,6 +87,106 @@ after the first with a count of one, at least ten in a row (42 in ``make bench-t
 The order of the engine's events against the others is not judged at the
 ports, since no port shows the cycle in which they are offered.
 
+Packet word gap
+---------------
+
+A payload word must follow the word before within 64 lane clocks.
+``test=packets`` runs the cases below in mode A and again in mode B.
+A spacing is counted in lane clocks from the word before, so 1 is the next
+cycle.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Words sent
+     - Expected
+   * - ``WRITE_TABLE``, 64 between its 4th and 5th words, then
+       ``APPLY_TABLES``
+     - all eight entries in use after the apply
+   * - ``WRITE_TABLE`` of three words, then ``APPLY_TABLES`` 65 after the
+       third
+     - truncated (error kind 3), the late word taken as a header, and the
+       three entries that came in use after the apply
+   * - ``WRITE_SET``, 64 after its 3rd word, then ``SELECT_SET`` of the set
+     - the new words in use
+   * - ``WRITE_SET`` of four words, then ``SELECT_SET`` of the set 65 after
+       the fourth
+     - truncated, and the set keeps its old words
+   * - unknown opcode with length 2, then ``SELECT_SET`` headers at 64, 64
+       and 1
+     - error kind 1, the first two discarded, the third taken
+   * - ``SELECT_SET`` with length 2, then a ``SELECT_SET`` header 65 later
+     - error kind 2, the discard ends with no report, and the late word is
+       taken
+   * - ``WRITE_SET`` of four words, ``rst_n`` alone 32 lane clocks into the
+       gap
+     - no report for the open packet, the first word after the reset taken
+       as a header, and the set keeps its old words
+
+The model judges every report in order and every output against the tables
+and set in use, so a word taken into the wrong packet fails on a missing or
+unexpected report and on the outputs.
+With ``+trace`` the bench prints a line as each group starts.
+
+Frame in the commit wait
+------------------------
+
+The update receiver checks a frame's rate tag at its header, at its last
+coefficient and again where it writes the pair, since the pair can wait for
+coupling control while the decoder collects a ``WRITE_SET``
+(specification, Loader and update FIFO).
+``test=adapt`` ends with two such cases, a fit on path 1 into set 92 in mode
+A switched to B, and a fit on path 3 into set 94 in mode B switched to A.
+Each runs as follows:
+
+- The fit is rebuilt by the bench and its frame is on its way.
+- From the fit-done word on, ``WRITE_SET`` packets follow each other with no
+  idle cycle for 1,100 lane clocks, so coupling control withholds the pair
+  write whenever the frame's last coefficient arrives.
+- The bench mutes, sends the header and seven words of one more
+  ``WRITE_SET`` (set 110 or 111), and moves ``rate_sel`` in the cycle of the
+  seventh word.
+  The eighth word follows once the bench runs on the new source
+  (``commit_switch_gap_A`` and ``commit_switch_gap_B`` give the bench cycles
+  between the two words), so that packet is still being collected when the
+  switch completes.
+
+The bench then expects:
+
+- a frame-discarded word (``0x7``) with the set, the rate in use after the
+  switch and the frame's rate, and no frame-applied word;
+- no change of the tables in use;
+- the fit's set with its written words after a ``SELECT_SET`` (no pair
+  written), and set 110 or 111 with the last packet's words;
+- the fit's tables in use after an ``APPLY_TABLES``, because the frame's
+  table words reached the shadows while its rate still matched;
+- a fit in the new mode applied and reported (``0x8`` with the new rate),
+  which shows the loader free again.
+
+The ports do not show the receiver's state, so the bench cannot see that
+the frame waits in its commit state when the switch comes.
+The run's length rests on the time from the fit-done word to the
+frame-applied word of a frame that nothing holds, which the following fits
+measure (``commit_frame_clocks_A`` and ``commit_frame_clocks_B``).
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Gap across the switch, A, B
+     - Fit done to applied, A, B
+   * - ``test=adapt`` in Verilator, bench at 2091a01
+     - 16, 11
+     - 840, 561
+   * - sign-off bench run, bench at 73ca01f
+     - 15, 12
+     - 839, 562
+
+The run fails when that time comes within 100 lane clocks of 1,100
+(``+commit_run=N`` sets the run's length).
+On release 1.0's RTL both frames are applied in the new mode, which shows
+that they waited in the commit state across the switch (Seen to fail).
+
 First access after each reset
 -----------------------------
 
@@ -478,6 +580,43 @@ top 28 of 30 and 19 of 20, lane 29 of 30 and 20 of 20 (bench at 9764b1a,
      - 19 of 20
      - 20 of 20
 
+For the first ECO the sign-off command's bench, coverage and mutant checks
+run on the patched RTL and bench as ``make bench-eco``.
+An early run, with the coupling vector still written by the reference model
+at the release's word gap of 16, failed ``test=coupling`` at vector line 424
+(``expected valid 1 data 0cb8eb82, actual valid 1 data 1980e186``), and the
+coverage and mutant checks stopped on it.
+With the vectors written again at the gap of 64, which the patch series
+carries, every check passes; the figures below are release run rel11's, and
+CI run ci11 gave the same:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Figure
+     - Release run rel3
+     - ECO, release run rel11
+   * - mutants, all (26 of 30 needed)
+     - 28 of 30
+     - 28 of 30
+   * - mutants, control (14 of 20 needed)
+     - 19 of 20
+     - 19 of 20, one proved equivalent (94)
+   * - lines
+     - 1,355 of 1,373 (98.7%)
+     - 1,355 of 1,373 (98.7%)
+   * - branches
+     - 582 of 603 (96.5%)
+     - 583 of 603 (96.7%)
+
+The draw is the release's, except that mutant 1 now falls in the receiver's
+rate check (``frame_rejected`` at the last coefficient stuck at 0), which
+``test=adapt`` catches.
+The branch gained is the receiver's wait in its commit state, which no run of
+release 1.0 reached.
+The survivors are those of release 1.0 (0, 18 and 104), each with the proof
+below.
+
 Each survivor of the first runs has a test or a proof:
 
 .. list-table::
@@ -676,3 +815,26 @@ Seen to fail
   mutant 95 (the frame after a cut one) and ``test=reset_sample`` with lane
   mutant 106, and all three runs pass with no mutant on.
 - ``test=frame_reset`` fails on the RTL at 3d29ba0, as its section gives.
+- Release 1.0's RTL (f7d7583, in a scratch copy with the bench at 2091a01)
+  fails ``test=adapt`` in both commit-wait cases, with ``frame of set 92 in
+  its commit wait across a switch from A: status 80000170, expected discarded
+  70000172`` and the same for set 94 from B (``80000179``), followed by output
+  mismatches from the apply in the new mode on (1,511 failures in all).
+- The same RTL, whose word gap is 16, fails ``test=packets`` in every group of
+  the word-gap cases in both modes: truncation reports (``23600000``,
+  ``23100000``) where the model takes the words, words of a malformed packet
+  taken as headers (``status report 12000078 matches no packet``), and in the
+  ``rst_n`` group a truncation report before the reset (2,072 failures in
+  all).
+- A receiver that leaves its commit state on a rate change without reporting
+  or answering the frame (in a scratch copy of the patched RTL) fails
+  ``test=adapt`` with no frame-discarded word for set 92, and the next fit
+  then never starts, since the loader stays busy (watchdog).
+- A decoder whose timeout is 65 in place of 64 (in a scratch copy) fails
+  ``test=packets`` from the ``WRITE_SET`` group on, where the late words are
+  taken into the packet (``status report 16000006 matches no packet``).
+- ``+commit_run=800`` on the patched RTL fails the run-length check with
+  ``the WRITE_SET run of 800 lane clocks does not outlast a frame in mode A
+  (841 lane clocks from fit done to applied)``, and nothing else, because a
+  frame that meets the switch before its last coefficient is discarded in
+  the same way.
diff --git a/tb/hawfinch_tb.sv b/tb/hawfinch_tb.sv
index 8f7e097..4e0e05c 100644
--- a/tb/hawfinch_tb.sv
+++ b/tb/hawfinch_tb.sv
@@ -451,15 +451,30 @@ module hawfinch_tb;
     end
   endfunction
 
-  task automatic write_set(int number, int gap);
-    logic [31:0] words [$];
+  function automatic void set_packet(int number, ref logic [31:0] words [$]);
     random_set();
+    words.delete();
     words.push_back(header(OP_WRITE_SET, 8, 24'(number)));
     for (int k = 0; k < 8; k++)
       words.push_back(bench_set[k]);
+  endfunction
+
+  task automatic write_set(int number, int gap);
+    logic [31:0] words [$];
+    set_packet(number, words);
     send(words, gap);
   endtask
 
+  // Word k follows word k - 1 after exactly spacing[k] lane clocks (1 for the next cycle).
+  task automatic send_spaced(logic [31:0] words [$], int spacing [$]);
+    foreach (words[index]) begin
+      cfg_queue.push_back(words[index]);
+      cfg_gap.push_back(index == 0 ? 0 : spacing[index] - 1);
+    end
+    while (cfg_queue.size() > 0)
+      tick();
+  endtask
+
   // FITTED FRAMES
   // The capture's first sample is not fixed to the cycle, so every start in a window around the
   // CAPTURE packet is rebuilt from the scoreboard's outputs and neighbour terms and the
@@ -548,12 +563,13 @@ module hawfinch_tb;
       fail($sformatf("cycle %0d: no fit done status word for set %0d on path %0d", cycle, set_number, path));
   endtask
 
-  task automatic await_frame_applied(int set_number);
+  task automatic await_frame_applied(int set_number, bit rate = 0);
     int which;
     logic [31:0] seen;
-    await_event('{{EV_FRAME_APPLIED, 19'h0, 7'(set_number), 2'd0}}, '{32'hf000_01fd}, 20000, which, seen);
+    await_event('{{EV_FRAME_APPLIED, 19'h0, 7'(set_number), 1'b0, rate}}, '{32'hf000_01fd}, 20000, which, seen);
     if (which < 0)
-      fail($sformatf("cycle %0d: no frame applied status word for set %0d", cycle, set_number));
+      fail($sformatf("cycle %0d: no frame applied status word for set %0d in mode %s", cycle, set_number,
+                     rate ? "B" : "A"));
     else
       model.frame_applied(cycle, set_number);
   endtask
@@ -1159,8 +1175,11 @@ module hawfinch_tb;
   endtask
 
   // VECTORS
+  // The cases are read from the tree that holds this file, so that a patched
+  // copy of the tree reads its own.
   task automatic load_vector(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string bench = `__FILE__;
+    string folder = {bench.substr(0, bench.len() - 18), "tests/cases/", name, "/"};
     $readmemh({folder, "input.hex"}, vector_input);
     $readmemh({folder, "expected.hex"}, vector_expected);
     $readmemh({folder, "status.hex"}, vector_status);
@@ -1269,6 +1288,7 @@ module hawfinch_tb;
   task automatic test_packets();
     logic [31:0] words [$];
     int last;
+    int relock;
     ready_percent = 60;
     stimulus = 2;
     new_tables(3);
@@ -1302,33 +1322,12 @@ module hawfinch_tb;
     send('{header(OP_APPLY_TABLES, 3, 24'h0), 32'h0, 32'h0, 32'h0}, 1);
     ticks(20);
 
-    // payload words 16 cycles apart still belong to the packet, 17 truncate it
-    random_tables();
-    words = '{header(OP_WRITE_TABLE, 8, 24'h11)};
-    for (int k = 0; k < 8; k++)
-      words.push_back({8'h0, bench_table[1][0][8 + k]});
-    cfg_queue.push_back(words[0]);
-    cfg_gap.push_back(0);
-    for (int k = 1; k <= 8; k++) begin
-      cfg_queue.push_back(words[k]);
-      cfg_gap.push_back(k == 4 ? 15 : 0);
+    // the word gap in both modes
+    for (int rate = 0; rate < 2; rate++) begin
+      gap_cases();
+      switch_rate(!rate[0], relock);
+      expect_rate_word(!rate[0]);
     end
-    while (cfg_queue.size() > 0)
-      tick();
-    words = '{header(OP_WRITE_TABLE, 8, 24'h02), 32'h0, 32'h0, 32'h0};
-    send(words, 0);
-    ticks(16);
-    words = '{header(OP_WRITE_TABLE, 8, 24'h02)};
-    for (int k = 0; k < 8; k++)
-      words.push_back({8'h0, bench_table[2][0][k]});
-    send(words, 0);
-    words = '{header(OP_WRITE_SET, 8, 24'd3), 32'h1111_1111, 32'h2222_2222, 32'h3333_3333};
-    send(words, 0);
-    ticks(30);
-    send_header(OP_APPLY_TABLES, 0);
-    ticks(10);
-    send_header(OP_SELECT_SET, 24'd77);
-    ticks(10);
     send_header(OP_SELECT_SET, 24'd3);
     ticks(30);
 
@@ -1373,6 +1372,70 @@ module hawfinch_tb;
     ticks(40);
   endtask
 
+  // PACKET WORD GAP
+  // A payload word 64 lane clocks after the word before belongs to its packet. At 65 the packet
+  // is truncated, reported and has no effect, except that a truncated WRITE_TABLE leaves the
+  // words that came in the shadow, and the late word is a new header. A malformed packet's
+  // discard ends quietly at the same gap. rst_n in a long gap closes the open packet unreported.
+  task automatic gap_cases();
+    logic [31:0] words [$];
+    int first;
+    random_tables();
+    write_set(120, 0);
+    write_set(121, 0);
+    write_set(122, 0);
+    ticks(4);
+
+    // table words at the limit and one past it
+    if (trace)
+      $display("cycle %0d: word gap, table words at the limit and one past it", cycle);
+    words = '{header(OP_WRITE_TABLE, 8, 24'h11)};
+    for (int k = 0; k < 8; k++)
+      words.push_back({8'h0, bench_table[1][0][8 + k]});
+    send_spaced(words, '{1, 1, 1, 1, PAYLOAD_GAP, 1, 1, 1, 1});
+    words = '{header(OP_WRITE_TABLE, 8, 24'h06)};
+    for (int k = 0; k < 3; k++)
+      words.push_back({8'h0, bench_table[2][1][k]});
+    words.push_back(header(OP_APPLY_TABLES, 0, 24'h0));
+    send_spaced(words, '{1, 1, 1, 1, PAYLOAD_GAP + 1});
+    ticks(30);
+
+    // a set written across a gap of 64, and one cut at 65 that keeps its old words
+    if (trace)
+      $display("cycle %0d: word gap, a set across a gap of 64 and one cut at 65", cycle);
+    set_packet(120, words);
+    words.push_back(header(OP_SELECT_SET, 0, 24'd120));
+    send_spaced(words, '{1, 1, 1, PAYLOAD_GAP, 1, 1, 1, 1, 1, 1});
+    ticks(30);
+    set_packet(121, words);
+    repeat (4)
+      void'(words.pop_back());
+    words.push_back(header(OP_SELECT_SET, 0, 24'd121));
+    send_spaced(words, '{1, 1, 1, 1, 1, PAYLOAD_GAP + 1});
+    ticks(30);
+
+    // malformed headers: words 64 apart are still discarded, a word 65 after is a header
+    if (trace)
+      $display("cycle %0d: word gap, malformed headers", cycle);
+    send_spaced('{header(4'h9, 2, 24'h0), header(OP_SELECT_SET, 0, 24'd120), header(OP_SELECT_SET, 0, 24'd121),
+                  header(OP_SELECT_SET, 0, 24'd122)}, '{1, PAYLOAD_GAP, PAYLOAD_GAP, 1});
+    ticks(30);
+    send_spaced('{header(OP_SELECT_SET, 2, 24'd120), header(OP_SELECT_SET, 0, 24'd121)}, '{1, PAYLOAD_GAP + 1});
+    ticks(30);
+
+    // rst_n halfway through a gap
+    if (trace)
+      $display("cycle %0d: word gap, rst_n in a gap", cycle);
+    set_packet(122, words);
+    repeat (5)
+      void'(words.pop_back());
+    send(words, 0);
+    ticks(PAYLOAD_GAP / 2);
+    sample_reset(32, 40, -1, first);
+    send_header(OP_SELECT_SET, 24'd122);
+    ticks(30);
+  endtask
+
   task automatic test_coupling();
     int last;
     ready_percent = 80;
@@ -1546,6 +1609,147 @@ module hawfinch_tb;
     await_frame_applied(24);
     select_fit(24);
     ticks(40);
+
+    // frames meeting a switch in their commit wait
+    new_tables(1);
+    send_header(OP_SELECT_SET, 24'd8);
+    ticks(40);
+    commit_switch_cases();
+  endtask
+
+  // FRAME IN THE COMMIT WAIT
+  // A fitted frame that has taken its last coefficient at the rate in use waits for its pair
+  // write while the decoder collects a WRITE_SET. Packets back to back from the fit-done word hold
+  // it there, and a mute and a switch fall inside the last of them, whose last word follows the
+  // switch. The frame must be discarded and reported as a rate mismatch, with no pair and no
+  // apply, its table words left in the shadows, and the loader free for the next fit.
+  int commit_run = 1100;                // lane clocks of WRITE_SET packets after the fit-done word
+  localparam int COMMIT_SETS = 100;     // sets 100 to 107 take the run, 110 and 111 the last packet
+  int frame_clocks [2] = '{-1, -1};     // fit-done word to frame-applied word, in A and in B
+
+  task automatic commit_switch(bit frame_rate, int path, int delay, int set_number, int next_path, int next_delay,
+                               int next_set);
+    bit target = !frame_rate;
+    string mode = frame_rate ? "B" : "A";
+    logic [31:0] words [$];
+    logic [31:0] seen;
+    bit done;
+    int which;
+    int fit_done;
+    int last_before;
+    int spanning = COMMIT_SETS + 10 + frame_rate;
+
+    write_set(set_number, 0);
+    ticks(4);
+    request_fit(path, delay, set_number, frame_rate);
+    fit_capture(path, delay, 1);
+    await_fit(path, set_number, done, seen);
+    if (!done)
+      return;
+    fit_done = cycle;
+    model.shadows_unknown();
+
+    for (int count = 0; cycle < fit_done + commit_run; count++) begin
+      set_packet(COMMIT_SETS + count % 8, words);
+      send(words, 0);
+    end
+
+    // header and seven words before rate_sel moves, the last word once the bench follows
+    set_packet(spanning, words);
+    mute = 1;
+    void_now = 1;
+    for (int index = 0; index < 8; index++) begin
+      cfg_queue.push_back(words[index]);
+      cfg_gap.push_back(0);
+    end
+    ticks(8);
+    last_before = last_cfg_cycle;
+    rate_sel = target;
+    for (int count = 0; count < 400 && rate_ack !== target; count++)
+      tick();
+    if (rate_ack !== target) begin
+      fail($sformatf("cycle %0d: rate_ack stays %b after rate_sel went to %0d", cycle, rate_ack, target));
+      return;
+    end
+    bench_rate = target;
+    tick();
+    cfg_queue.push_back(words[8]);
+    cfg_gap.push_back(0);
+    tick();
+    $display("FIGURE commit_switch_gap_%0s %0d", mode, last_cfg_cycle - last_before);
+    // The new source may be the faster one, so the lane clocks in the gap can outnumber the
+    // bench cycles by a few.
+    if (last_cfg_cycle - last_before > PAYLOAD_GAP - 16)
+      fail($sformatf("cycle %0d: the WRITE_SET across the switch waited %0d cycles for its last word",
+                     cycle, last_cfg_cycle - last_before));
+    tick();
+    void_now = 0;
+    mute = 0;
+    expect_rate_word(target);
+
+    await_event('{{EV_FRAME_DISCARDED, 19'h0, 7'(set_number), target, frame_rate},
+                  {EV_FRAME_APPLIED, 19'h0, 7'(set_number), 2'd0}}, '{32'hf000_01ff, 32'hf000_01fc}, 2000, which, seen);
+    if (which < 0)
+      fail($sformatf("cycle %0d: frame of set %0d in its commit wait across a switch from %s: no status word within 2000 cycles, expected discarded %08h",
+                     cycle, set_number, mode, {EV_FRAME_DISCARDED, 19'h0, 7'(set_number), target, frame_rate}));
+    else if (which != 0)
+      fail($sformatf("cycle %0d: frame of set %0d in its commit wait across a switch from %s: status %08h, expected discarded %08h",
+                     cycle, set_number, mode, seen, {EV_FRAME_DISCARDED, 19'h0, 7'(set_number), target, frame_rate}));
+    ticks(100);
+    if (take_event({EV_FRAME_APPLIED, 19'h0, 7'(set_number), 2'd0}, 32'hf000_01fc))
+      fail($sformatf("cycle %0d: frame of set %0d applied after its discard", cycle, set_number));
+
+    // the fit's set keeps its written words, and the packet across the switch has its own
+    send_header(OP_SELECT_SET, 24'(set_number));
+    ticks(40);
+    send_header(OP_SELECT_SET, 24'(spanning));
+    ticks(40);
+
+    // the frame's table words are still in the shadows
+    model.shadows_from_fit();
+    send_header(OP_APPLY_TABLES, 0);
+    ticks(80);
+    keep_fit();
+
+    // the loader is free, and the next fit, at the new rate, is applied
+    new_tables(1);
+    ticks(40);
+    request_fit(next_path, next_delay, next_set, target);
+    fit_capture(next_path, next_delay, 1);
+    await_fit(next_path, next_set, done, seen);
+    if (!done)
+      return;
+    fit_done = cycle;
+    model.frame_coming();
+    model.set_unknown(next_set);
+    await_frame_applied(next_set, target);
+    frame_clocks[target] = cycle - fit_done;
+    select_fit(next_set);
+    new_tables(1);
+    send_header(OP_SELECT_SET, 24'(spanning));
+    ticks(40);
+  endtask
+
+  // A frame from A switched to B, then one from B switched to A. The run must outlast the time
+  // from the fit-done word to the applied word of a frame that nothing holds, measured on the
+  // next fits.
+  task automatic commit_switch_cases();
+    int path [2] = '{1, 3};
+    int delay [2] = '{5, 2};
+    int set_number [2] = '{92, 94};
+    int next_path [2] = '{2, 0};
+    int next_delay [2] = '{3, 4};
+    int next_set [2] = '{93, 95};
+    void'($value$plusargs("commit_run=%d", commit_run));
+    for (int round = 0; round < 2; round++)
+      commit_switch(round[0], path[round], delay[round], set_number[round], next_path[round], next_delay[round],
+                    next_set[round]);
+    foreach (frame_clocks[rate]) begin
+      $display("FIGURE commit_frame_clocks_%0s %0d", rate ? "B" : "A", frame_clocks[rate]);
+      if (frame_clocks[rate] < 0 || frame_clocks[rate] + 100 > commit_run)
+        fail($sformatf("the WRITE_SET run of %0d lane clocks does not outlast a frame in mode %s (%0d lane clocks from fit done to applied)",
+                       commit_run, rate ? "B" : "A", frame_clocks[rate]));
+    end
   endtask
 
   task automatic test_rate();
@@ -2760,6 +2964,7 @@ module hawfinch_tb;
     engine = new();
     void'($value$plusargs("test=%s", test_name));
     trace = $test$plusargs("trace");
+    void'($value$plusargs("show_failures=%d", model.failures_shown));
     if (test_name inside {"adapt", "reset_sample", "reset_adapt", "sweep_capture", "sweep_switch", "first_access", "sweep_frame",
                                 "frame_reset"})
       watchdog_ns = 900000.0;
diff --git a/tb/hawfinch_tb_pkg.sv b/tb/hawfinch_tb_pkg.sv
index bae5904..81b92a4 100644
--- a/tb/hawfinch_tb_pkg.sv
+++ b/tb/hawfinch_tb_pkg.sv
@@ -7,7 +7,7 @@ package hawfinch_tb_pkg;
   localparam int LATENCY = 14;
   localparam int HISTORY = 1024;
   localparam int SLOTS = 64;
-  localparam int PAYLOAD_GAP = 16;
+  localparam int PAYLOAD_GAP = 64;
   localparam int SELECT_SPACING = 8;
   localparam int MAX_FAILURES = 40;
   localparam int CANDIDATES = 64;
@@ -460,6 +460,7 @@ package hawfinch_tb_pkg;
     // shadow tables as the decoder leaves them
     logic [23:0] table_shadow [LANES][TAPS][16];
     bit shadow_known [LANES][TAPS][16];
+    bit shadow_fitted;                    // every shadow entry holds a discarded frame's word
 
     // coupling memory
     logic [31:0] set_coef [128][8];
@@ -537,6 +538,7 @@ package hawfinch_tb_pkg;
     int judged_cycle;
     bit verified;                         // every path of the cycle valid, known and correct
     int failures;
+    int failures_shown = MAX_FAILURES;    // +show_failures=N prints more
     int full_checks;
     int last_cycle;
 
@@ -597,7 +599,7 @@ package hawfinch_tb_pkg;
 
     function void fail(string text);
       failures++;
-      if (failures <= MAX_FAILURES)
+      if (failures <= failures_shown)
         $display("BENCH FAIL %s", text);
     endfunction
 
@@ -608,6 +610,7 @@ package hawfinch_tb_pkg;
     endfunction
 
     function void reset_shadows();
+      shadow_fitted = 0;
       for (int lane = 0; lane < LANES; lane++)
         for (int tap = 0; tap < TAPS; tap++)
           for (int entry = 0; entry < 16; entry++) begin
@@ -737,6 +740,13 @@ package hawfinch_tb_pkg;
       shadows_unknown();
     endfunction
 
+    // A frame discarded at its pair write leaves all of its table words in the shadows, so the
+    // next APPLY_TABLES puts the candidates' tables in use.
+    function void shadows_from_fit();
+      shadows_unknown();
+      shadow_fitted = 1;
+    endfunction
+
     // The frame was applied before its status word came, so samples from 'first' on use it.
     function void frame_applied(int first, int number);
       void'(new_event(first, FIT_TABLES));
@@ -860,6 +870,7 @@ package hawfinch_tb_pkg;
       int lane = packet_header[1:0];
       int tap = packet_header[3:2];
       int half = packet_header[4];
+      shadow_fitted = 0;
       if (tap < TAPS)
         foreach (packet_payload[k]) begin
           table_shadow[lane][tap][8 * half + k] = packet_payload[k][23:0];
@@ -889,7 +900,8 @@ package hawfinch_tb_pkg;
         OP_WRITE_TABLE:
           write_table_words();
         OP_APPLY_TABLES: begin
-          int slot = new_event(finish + 1, APPLY_TABLES);
+          int slot = new_event(finish + 1, shadow_fitted ? FIT_TABLES : APPLY_TABLES);
+          shadow_fitted = 0;
           if (slot >= 0)
             for (int lane = 0; lane < LANES; lane++)
               for (int tap = 0; tap < TAPS; tap++)
