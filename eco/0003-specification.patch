diff --git a/doc/integration.rst b/doc/integration.rst
index c8d4d70..5783a6d 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -32,6 +32,32 @@ The layout figures below are rel1's, with these exceptions:
 ``make handoff`` and ``make handoff-check`` write the figures again for a
 later layout (see Hand-off views).
 
+Changes in release 1.1
+----------------------
+
+Release 1.1 is a functional ECO of release 1.0 with two changes that a host
+sees:
+
+- The payload words of a packet may be up to 64 lane clocks apart, in place of
+  16, in both modes (Configuration).
+  A host that kept to 16 needs no change.
+  A host that relied on a pause of 17 to 64 lane clocks to end a truncated or
+  malformed packet must now pause for more than 64, or its next word is taken
+  into the old packet.
+- A fitted frame is applied only if the rate in use still equals its rate tag
+  when its coupling pair is written.
+  Release 1.0 wrote the pair and applied the tables in the new mode when the
+  radio was muted and switched while the pair waited for a ``WRITE_SET``.
+  Such a frame is now discarded and reported (``0x7``), and its table words
+  can be left in the shadow tables (Rate switching, Configuration).
+
+Opcodes, payload lengths, status words, the set-change count of 7, the busy
+rule, the table buffer and the reset lengths are unchanged.
+The ECO adds two flops to the top's lane-clock chain 17, which grows from 751
+to 753 flops and stays inverted (Scan).
+The other layout figures in these notes are those of release 1.0, whose
+lanes, pins, outline and clock tree the ECO keeps.
+
 Clocks
 ------
 
@@ -103,6 +129,13 @@ A capture is held off while muted and for 64 lane clocks after each switch,
 and a capture that a mute or a switch overtakes is aborted and reported on the
 status stream.
 
+A fit that is under way at the switch still sends its frame, and the block
+discards it for its rate (``0x7``) unless its pair was written before the
+switch.
+Until that report the frame can still write table words into the shadow
+tables, so load the tables for the new rate only after the frame report
+(``0x7`` or ``0x8``) of every fit done (``0x5``) reported so far.
+
 Resets
 ------
 
@@ -321,12 +354,18 @@ at the fixed latency.
   ``APPLY_TABLES``.
 - Coupling sets are written with ``WRITE_SET`` and made live on all paths at
   once with ``SELECT_SET``, from the slot of the packet's last word.
+- The payload words of a packet must follow within 64 lane clocks of the word
+  before, or the packet is truncated and reported.
 - To adapt a path, send ``ADAPT`` and then ``CAPTURE`` with the loop delay from
   the DAC port to the observation receiver in lane clocks, measured for the
   rate in use.
   The observation receiver must be scaled to unit small-signal gain of the
   amplifier.
 - Every packet and every adaptation event is reported on the status stream.
+- After a frame-discarded word (``0x7``), write every table for the rate in
+  use with ``WRITE_TABLE`` before the next ``APPLY_TABLES``, or adapt again.
+  The discarded frame's table words may be in the shadow tables, and an
+  ``APPLY_TABLES`` would make them live.
 
 Power
 -----
@@ -437,7 +476,7 @@ There are 23 chains, all shifted on ``scan_clk``.
 .. list-table::
    :header-rows: 1
 
-   * - Chains (run rel1)
+   * - Chains (runs rel1 and eco1)
      - Ports
      - Clock tree
      - Flops each
@@ -447,11 +486,16 @@ There are 23 chains, all shifted on ``scan_clk``.
      - lane clock
      - 1,049
      - inverted
-   * - 3
-     - ``scan_in[18:16]``
+   * - 2
+     - ``scan_in[16]``, ``scan_in[18]``
      - lane clock
      - 751
      - inverted
+   * - 1
+     - ``scan_in[17]``
+     - lane clock
+     - 753 (751 in release 1.0)
+     - inverted
    * - 4
      - ``scan_in[22:19]``
      - ``clk_adp``
diff --git a/doc/interface.rst b/doc/interface.rst
index cc2341b..450e8a0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -189,6 +189,9 @@ Packets
 
 Configuration words arrive on ``cfr0_data`` in cycles with ``cfr0_valid`` and
 ``cfr0_cfg`` high.
+The payload words of a packet need not be in consecutive cycles, but each must
+follow the word before within the gap that the specification gives (Packet
+decoder), or the packet is truncated.
 
 Header word:
 
@@ -293,7 +296,8 @@ Bits not named below are reserved and read as zero.
      - 27:24 reason (1 capture aborted, 2 buffers lost), 1:0 path
      - 23:2
    * - ``0x7``
-     - frame discarded
+     - frame discarded, for its rate, at its last coefficient or while its
+       pair waited
      - 8:2 set, 1 rate in use, 0 frame rate
      - 27:9
    * - ``0x8``
@@ -437,6 +441,10 @@ Requests that meet
        apply count stays 7.
    * - ``SELECT_SET`` against a pair write into the coupling memory
      - A begun pair ends first, and the read follows within the fixed count.
+   * - Fitted pair against a ``WRITE_SET`` being received
+     - The packet's own pair goes first. The fitted pair waits while the
+       packet's words arrive, about 512 lane clocks at most for one packet,
+       and for the whole of a run of ``WRITE_SET`` packets.
    * - ``WRITE_SET`` or a fitted set to the set that a ``SELECT_SET`` reads
      - The read sees the whole old or the whole new set.
    * - ``SELECT_SET`` less than 8 cycles after another
@@ -449,8 +457,17 @@ Requests that meet
      - Aborted and reported. The engine skips the fit for it.
    * - ``ADAPT`` with no capture
      - The engine waits for the next capture hand-over.
-   * - Fitted frame whose rate differs from the rate in use
-     - Discarded and reported. Neither tables nor coefficients change.
+   * - Fitted frame whose rate differs from the rate in use at its header or
+       its last coefficient
+     - Discarded and reported (``0x7``), and the loader is answered. The
+       active tables and the coupling sets do not change. If the rate matched
+       at the header, the frame's table words are in the shadow tables.
+   * - Rate switch while a fitted pair waits for its write
+     - The pair is not written and no apply follows. The frame is discarded
+       in the first lane cycle that sees the new rate, reported (``0x7``, bit
+       1 the new rate) and answered to the loader. The frame's table words
+       stay in the shadow tables, and the next apply makes them live unless
+       they are written again first.
    * - Status words offered in the same ``clk_adp`` cycle
      - Queued in the order given under Status stream. Each that finds the
        queue full is dropped and counted.
diff --git a/doc/spec.rst b/doc/spec.rst
index e700f37..1b5c02d 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -216,7 +216,7 @@ Packet decoder
 A packet is a header word followed by the number of payload words that the
 header gives.
 The formats and opcodes are in the interface document.
-Payload words must follow within 16 lane clocks of the word before, or the
+Payload words must follow within 64 lane clocks of the word before, or the
 packet is truncated: it is reported, and the next configuration word is taken
 as a new header.
 A truncated packet has no effect, except that the words of a truncated
@@ -224,7 +224,7 @@ A truncated packet has no effect, except that the words of a truncated
 tables change only with an apply).
 A header with an unknown opcode or a length that does not match its opcode is
 malformed: it is reported when it arrives, and it and the words its length
-gives are discarded (a gap of more than 16 lane clocks ends the discard
+gives are discarded (a gap of more than 64 lane clocks ends the discard
 quietly).
 The decoder acts on a packet in the cycle after its last word, which is called
 the packet's end cycle e below (for a packet of one word, the cycle after the
@@ -345,25 +345,41 @@ the set.
 On the lane clock side the receiver:
 
 - writes each table word into its lane's shadow table when coupling control
-  leaves the lane's configuration bus free;
+  leaves the lane's configuration bus free, if the tag matched at the header;
 - holds the eight coefficients in registers until the frame is complete;
 - on a complete frame that began after the receiver's last clear, and whose
-  rate tag equals the rate in use, writes the set into the coupling memory as
-  one pair and issues ``cfg_apply_tables`` to all lanes;
-- on a rate mismatch discards the frame (no pair, no apply) and reports it;
-  the tag is checked at the header too, so no table word of such a frame
-  reaches a lane;
+  tag matched at the header and at the last coefficient, waits until coupling
+  control takes the pair, then writes the set into the coupling memory as one
+  pair and issues ``cfg_apply_tables`` to all lanes;
+- discards the frame (no pair, no apply) when the tag differs from the rate
+  in use at the header, at the last coefficient or in any cycle of the wait
+  for the pair write, and reports it as frame discarded, at the last
+  coefficient for the first two and otherwise in the first cycle of the wait
+  that sees the new rate;
 - takes a first mark in the middle of a frame as the start of a new frame,
   dropping the old one without a report.
 
+A discarded frame leaves the active tables and the coupling memory as they
+were, but not always the shadow tables.
+A frame whose tag differed at its header writes no table word.
+A frame that matched at its header and is discarded later, because the rate
+changed while its words arrived or while its pair waited, has already written
+all of its table words into the shadow tables, and they stay there.
+They go live with the next apply, so an ``APPLY_TABLES`` would then put the fit
+of the old rate into use.
+A host that receives a frame-discarded word should therefore load every table
+for the rate in use with ``WRITE_TABLE`` before its next ``APPLY_TABLES``, or
+fit again, since an applied frame rewrites every shadow entry before its apply.
+
 The frame stays open in the loader until the receiver answers it, in a
 four-phase handshake of two levels that cross through two-stage
 synchronizers:
 
 1. The loader raises its request and sends the frame.
 2. The receiver raises its answer once it has written the pair and issued
-   ``cfg_apply_tables``, or has discarded the frame for its rate. It gives no
-   answer for a frame that a clear cuts or a misplaced mark drops.
+   ``cfg_apply_tables``, or has discarded the frame for its rate, at the last
+   coefficient or during the wait for the pair write. It gives no answer for
+   a frame that a clear cuts or a misplaced mark drops.
 3. The loader lowers its request and is free.
 4. The receiver lowers its answer.
 
@@ -371,8 +387,12 @@ The loader raises a request only while the answer is low, so an answer is
 never taken for another frame.
 
 A fitted pair waits while a ``WRITE_SET`` is being received, so the packet's
-own pair is never held off; a long run of ``WRITE_SET`` packets therefore
-stalls the update FIFO.
+own pair is never held off.
+One ``WRITE_SET`` whose words come at the largest gap holds the pair for about
+512 lane clocks (eight words, 64 clocks apart), and a run of ``WRITE_SET``
+packets holds it, and so stalls the update FIFO, for as long as the run lasts.
+A mute and a whole rate switch fit inside such a wait, which is why the tag is
+checked again until the pair is written.
 
 A fitted coupling set goes live only with the next ``SELECT_SET`` of that set.
 
@@ -553,7 +573,8 @@ Let ``enable_b`` change at rising edge k of ``clk_b``.
   gives the rate in use one edge sooner.
   A capture that starts at that edge records the new rate and is not
   aborted, where it would otherwise be aborted one edge later, and a frame
-  that completes at that edge is judged against the new rate.
+  that completes, or waits for its pair write, at that edge is judged against
+  the new rate.
   Both outcomes are those that the capture and the update receiver give a
   rate change at any other edge.
 
@@ -1138,6 +1159,14 @@ because the loader counted the frame as sent there while the receiver dropped
 the words in flight.
 Commit a62d9ec keeps the frame open until the receiver answers it and sends it
 again when a clear comes first (Loader and update FIFO, Resets).
+The first ECO (release 1.1) reopened it for a review's failing case.
+In mode A a fitted frame whose pair waited for coupling control during a
+``WRITE_SET`` was still written and applied in mode B when a mute and a switch
+completed inside the wait.
+The receiver now checks the tag until the pair is written (Loader and update
+FIFO).
+The same ECO sets the packet word gap to 64 lane clocks (Packet decoder),
+which lengthens that wait from about 128 lane clocks to about 512.
 
 The lane's outline is sized at freeze from the routed lane, since the 58%
 target is for the routed lane: its 3,669 um2 of cells and taps (first full
