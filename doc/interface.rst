Hawfinch-DPD interface
======================

This document gives what is seen at the ports and registers of ``hawfinch``
and of its lane partition ``hawfinch_lane``, fully enough to verify from.
Behaviour is described in the Hawfinch-DPD specification.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Timed on
     - Edge
   * - ``cfr0_data`` to ``cfr3_data``
     - in
     - 32
     - lane clock
     - north, above lanes 0 to 3
   * - ``cfr0_valid`` to ``cfr3_valid``
     - in
     - 1
     - lane clock
     - north, with its data
   * - ``cfr0_cfg``
     - in
     - 1
     - lane clock
     - north, with path 0
   * - ``dac0_data`` to ``dac3_data``
     - out
     - 32
     - lane clock
     - south, below lanes 0 to 3
   * - ``dac0_valid`` to ``dac3_valid``
     - out
     - 1
     - lane clock
     - south, with its data
   * - ``obs_data``, ``obs_valid``
     - in
     - 32, 1
     - lane clock
     - east
   * - ``sts_data``, ``sts_valid``
     - out
     - 32, 1
     - ``clk_adp``
     - west
   * - ``sts_ready``
     - in
     - 1
     - ``clk_adp``
     - west
   * - ``rate_ack``
     - out
     - 1
     - ``clk_adp``
     - west, with the status pins
   * - ``clk_a``, ``clk_b``, ``clk_adp``, ``scan_clk``
     - in
     - 1
     -
     - south, centre
   * - ``rst_n``, ``adp_rst_n``, ``rate_sel``, ``mute``
     - in
     - 1
     - asynchronous
     - south, centre
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, ``scan_clk``
     - south
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23, 23
     - ``scan_clk``
     - south

Samples are 16-bit I in bits 31:16 and Q in 15:0, two's complement.
``rate_sel`` is 0 for mode A (``clk_a``) and 1 for mode B (``clk_b``).
``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` are lane i's chains, and bits
22:16 are the top's own.
Bits 18:16 are the top's chains on the lane clock and bits 22:19 its chains on
``clk_adp``.
``obs_valid`` low marks an observation sample as absent; it is captured as
zero.

``mute`` acts on all four paths at the same lane-clock edge.
``dacN_valid`` is low with ``dacN_data`` zero from the 3rd lane-clock edge
after ``mute`` rises, and samples leave again from the 3rd lane-clock edge
after it falls, with edges counted as under Resets at the ports.

Lane partition ports
--------------------

All four instances are unmirrored.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
   * - ``clk``
     - in
     - 1
     - south, centre
   * - ``rst_n`` (synchronous, from the top)
     - in
     - 1
     - south, centre
   * - ``in_data``, ``in_valid``
     - in
     - 32, 1
     - north
   * - ``out_data``, ``out_valid``
     - out
     - 32, 1
     - south
   * - ``nbr_data``, ``nbr_valid``
     - out
     - 32, 1
     - south, centre
   * - ``left_data``, ``left_valid``
     - in
     - 32, 1
     - south, west third
   * - ``right_data``, ``right_valid``
     - in
     - 32, 1
     - south, east third
   * - ``cfg_write``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 8, 32
     - south
   * - ``cfg_apply_tables``, ``cfg_apply_coupling``
     - in
     - 1, 1
     - south
   * - ``mute``
     - in
     - 1
     - south
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south

``left_valid`` and ``right_valid`` low make the neighbour term zero for that
sample.
Each lane has its own configuration bus from the top.

Lane configuration map
~~~~~~~~~~~~~~~~~~~~~~

Writes only; there is no read-back.
A write in a cycle with ``cfg_write`` high goes to the shadow copy.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - ``cfg_data``
   * - ``0x00`` to ``0x0F``
     - tap 0 shadow table, entries 0 to 15
     - I in 23:12, Q in 11:0
   * - ``0x10`` to ``0x1F``
     - tap 1 shadow table
     - as above
   * - ``0x20`` to ``0x2F``
     - tap 2 shadow table
     - as above
   * - ``0x40``
     - shadow left coefficient
     - I in 31:16, Q in 15:0
   * - ``0x41``
     - shadow right coefficient
     - I in 31:16, Q in 15:0

Writes to a tap at or above ``MEM_TAPS`` and to any other address are ignored.
Bits 31:24 of a table entry are ignored, and every bit of a coefficient is
used.

Packets
-------

Configuration words arrive on ``cfr0_data`` in cycles with ``cfr0_valid`` and
``cfr0_cfg`` high.
The payload words of a packet need not be in consecutive cycles, but each must
follow the word before within the gap that the specification gives (Packet
decoder), or the packet is truncated.

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:24
     - payload length in words
   * - 23:0
     - arguments

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Length
     - Arguments and payload
   * - ``0x1``
     - ``WRITE_SET``
     - 8
     - 6:0 set s. Payload: L0, R0, L1, R1, L2, R2, L3, R3 (Q1.15 complex)
   * - ``0x2``
     - ``SELECT_SET``
     - 0
     - 6:0 set s
   * - ``0x3``
     - ``CAPTURE``
     - 0
     - 7:0 loop delay D, 9:8 path p
   * - ``0x4``
     - ``ADAPT``
     - 0
     - 1:0 path p, 8:2 coupling set s that receives the fit, 9 start from the
       initial state
   * - ``0x5``
     - ``SET_PARAM``
     - 0
     - 3:0 forgetting shift L (lambda = 1 - 2^-L, 0 for lambda = 1),
       11:8 initial covariance exponent E. L above 6 is taken as 6 and E
       above 8 as 8, since the fixed-point update loses its positive
       definiteness beyond them. After reset L = 6 and E = 8.
   * - ``0x6``
     - ``WRITE_TABLE``
     - 8
     - 1:0 lane, 3:2 tap, 4 half (entries 0 to 7 or 8 to 15). Payload: the
       eight entries in order (Q2.10 complex, I in 23:12, Q in 11:0)
   * - ``0x7``
     - ``APPLY_TABLES``
     - 0
     - none
   * - other
     - none
     -
     - malformed

Argument bits that the opcode does not name are ignored, and the accepted
status word repeats all of bits 23:0 as received.
Bits 31:24 of a ``WRITE_TABLE`` payload word are ignored, and a ``WRITE_TABLE``
to tap 3 or to a tap at or above ``MEM_TAPS`` writes nothing.

Status words
------------

Every status word has the event in bits 31:28.
Bits not named below are reserved and read as zero.

.. list-table::
   :header-rows: 1

   * - 31:28
     - Event
     - Fields
     - Reserved, zero
   * - ``0x1``
     - packet accepted
     - 27:24 opcode, 23:0 the header's arguments
     - none
   * - ``0x2``
     - packet error
     - 27:24 kind (1 unknown opcode, 2 wrong length, 3 truncated, 4 set
       change busy), 23:20 opcode
     - 19:0
   * - ``0x3``
     - capture aborted
     - 25:24 reason (1 mute, 2 rate switch), 4 rate, 1:0 path
     - 27:26, 23:5, 3:2
   * - ``0x4``
     - capture complete
     - 15:8 loop delay, 4 rate, 1:0 path
     - 27:16, 7:5, 3:2
   * - ``0x5``
     - fit done
     - 20:12 cycles of the last covariance update, 8:2 set, 1:0 path
     - 27:21, 11:9
   * - ``0x6``
     - fit skipped
     - 27:24 reason (1 capture aborted, 2 buffers lost), 1:0 path
     - 23:2
   * - ``0x7``
     - frame discarded, for its rate, at its last coefficient or while its
       pair waited
     - 8:2 set, 1 rate in use, 0 frame rate
     - 27:9
   * - ``0x8``
     - frame applied
     - 8:2 set, 0 rate
     - 27:9, 1
   * - ``0x9``
     - rate in use changed
     - 0 rate
     - 27:1
   * - ``0xA``
     - words dropped
     - 27:24 source (1 command FIFO, 2 status queue), 15:0 count
     - 23:16

A rate bit is 0 for A and 1 for B.
Both drop counts stop at 65,535.

Status stream
-------------

A word is taken in a ``clk_adp`` cycle in which ``sts_valid`` and
``sts_ready`` are both high.
``sts_valid`` never falls and ``sts_data`` never changes while ``sts_ready``
is low, and ``sts_data`` has no meaning while ``sts_valid`` is low.
With ``sts_ready`` high the stream passes one word a cycle.

The words wait in a queue of four.
Ahead of the queue, a skid buffer and the port register hold one word each,
and the queue passes at most one word a cycle to them.
In each cycle the queue first passes on its oldest word if the skid buffer is
free, and then takes the words offered in that cycle in this order:

1. the status queue's words-dropped report (``0xA``, source 2), while its
   count is not zero
2. the engine's event (``0x3`` to ``0x6``)
3. the word from the command FIFO (``0x1``, ``0x2``, ``0x7``, ``0x8``, or
   ``0xA`` with source 1)
4. the rate in use changed word (``0x9``)

Each source offers at most one word a cycle.
A word offered while the queue holds four words after that cycle's pass is
dropped and counted.
The report is never dropped. It waits for a free place, takes it ahead of
the other words of its cycle, and its count restarts from zero as it enters,
so a word dropped later in the same cycle is counted in the next report.

With ``sts_ready`` held low from an empty stream and at most one word offered
a cycle, six words are held (the port register, the skid buffer and the
queue), and the seventh word offered is the first to be dropped.
When ``sts_ready`` rises, the six leave in the order in which they were
offered, and the report follows them.

Resets at the ports
-------------------

Counts are rising edges of the named clock after the reset input changes,
for a reset of at least its minimum length.
In the RTL the first edge after the change already samples it; in silicon it
can be the edge after.
The minimum length of each reset is given in the specification (Resets).
While the logic behind an input is in reset, the input is ignored: samples
and configuration words on ``cfrN_*``, the observation on ``obs_*`` and
``sts_ready``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Output
     - During the reset
     - After the reset
   * - ``rst_n`` alone
     - ``dacN_valid``, ``dacN_data``
     - Low and zero from the 4th lane-clock edge after the 3rd ``clk_adp``
       edge after ``rst_n`` falls. Samples already in the pipeline before
       then leave as usual.
     - The sample domain leaves reset at the 34th lane-clock edge after the
       3rd ``clk_adp`` edge after ``rst_n`` rises. The first sample taken is
       the one presented in the next lane cycle, and it leaves 14 lane clocks
       later, as every sample does. The outputs stay low and zero until then.
   * - ``rst_n`` alone
     - ``sts_valid``, ``sts_data``
     - The stream goes on. Entries in the command FIFO are lost and are not
       counted.
     - As before the reset.
   * - ``rst_n`` alone
     - ``rate_ack``
     - Unchanged. A switch that has started completes.
     - Unchanged.
   * - ``adp_rst_n`` alone
     - ``sts_valid``, ``sts_data``
     - ``sts_valid`` is low from the 4th ``clk_adp`` edge after ``adp_rst_n``
       falls. The words held and the drop count are discarded without a
       report.
     - The status unit leaves reset at the 3rd ``clk_adp`` edge after
       ``adp_rst_n`` rises. A word offered in the next cycle is on
       ``sts_data`` from the 5th edge. A change of the rate in use during the
       reset is reported then (``0x9``).
   * - ``adp_rst_n`` alone
     - ``dacN_valid``, ``dacN_data``
     - Samples go on. Entries offered to the command FIFO while its lane side
       is held, and entries that still wait at its input when the hold
       begins, are dropped and counted (``0xA``, source 1, after the reset).
     - As before the reset. The tables and coefficients in use do not change.
   * - ``adp_rst_n`` alone
     - ``rate_ack``
     - Unchanged, and a switch can start and complete.
     - Unchanged.
   * - Both
     - ``dacN_valid``, ``dacN_data``
     - As for ``rst_n`` alone. The lane clock moves to ``clk_a`` during the
       reset if it ran from ``clk_b``.
     - As for ``rst_n`` alone, counted from the rise of ``rst_n``.
   * - Both
     - ``sts_valid``, ``sts_data``
     - As for ``adp_rst_n`` alone.
     - As for ``adp_rst_n`` alone, with no ``0x9`` word.
   * - Both
     - ``rate_ack``
     - 0 from the 4th ``clk_adp`` edge after both are low.
     - 0 until a switch to B.

``scan_out`` carries the scan chains only while ``test_mode`` is high, and is
not specified otherwise.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``WRITE_TABLE`` against a ``SELECT_SET`` on a lane's configuration bus
     - Coupling control writes first. The decoder holds up to four table words
       and writes them in order. ``APPLY_TABLES`` keeps its fixed count.
   * - ``WRITE_TABLE`` against a fitted frame's table words
     - Each shadow entry keeps the last word written. The order is free.
   * - ``SELECT_SET`` against a table load on a lane's configuration bus
     - Coupling control writes first, and the receiver waits with its word. The
       apply count stays 7.
   * - ``SELECT_SET`` against a pair write into the coupling memory
     - A begun pair ends first, and the read follows within the fixed count.
   * - Fitted pair against a ``WRITE_SET`` being received
     - The packet's own pair goes first. The fitted pair waits while the
       packet's words arrive, about 512 lane clocks at most for one packet,
       and for the whole of a run of ``WRITE_SET`` packets.
   * - ``WRITE_SET`` or a fitted set to the set that a ``SELECT_SET`` reads
     - The read sees the whole old or the whole new set. A ``SELECT_SET``
       whose header follows the last word of a ``WRITE_SET`` reads the set as
       that ``WRITE_SET`` wrote it.
   * - ``SELECT_SET`` less than 8 cycles after another
     - Rejected and reported (error kind 4). The earlier one applies.
   * - ``CAPTURE`` while the engine owns the buffers
     - Waits until the engine releases them. A newer ``CAPTURE`` replaces it.
   * - ``CAPTURE`` while muted or within 64 lane clocks of a switch
     - Waits until the condition clears.
   * - Mute or a source change during a capture
     - Aborted and reported. The engine skips the fit for it.
   * - ``ADAPT`` with no capture
     - The engine waits for the next capture hand-over.
   * - Fitted frame whose rate differs from the rate in use at its header or
       its last coefficient
     - Discarded and reported (``0x7``), and the loader is answered. The
       active tables and the coupling sets do not change. If the rate matched
       at the header, the frame's table words are in the shadow tables.
   * - Rate switch while a fitted pair waits for its write
     - The pair is not written and no apply follows. The frame is discarded
       in the first lane cycle from the new source, reported (``0x7``, bit 1
       the new rate) and answered to the loader. The frame's table words
       stay in the shadow tables, and the next apply makes them live unless
       they are written again first.
   * - Status words offered in the same ``clk_adp`` cycle
     - Queued in the order given under Status stream. Each that finds the
       queue full is dropped and counted.
   * - ``sts_ready`` low
     - Words are held as given under Status stream, then new words are dropped
       and counted.
   * - Command FIFO full
     - The new entry is dropped and counted.
   * - ``rst_n`` alone during a frame transfer
     - Until the receiver's answer has reached the loader, the frame is sent
       again, and it is applied and reported after the reset, 604 to 606
       ``clk_adp`` cycles (836 to 837 lane clocks in mode A) after the sample
       domain leaves reset (``make reset-sweep-frame`` at a62d9ec). A frame
       applied a few cycles before the reset is applied again and can be
       reported twice. Once the answer has reached the loader, the tables
       return to the reset image as after any ``rst_n``, a ``SELECT_SET`` of
       the fitted set gives the fitted coefficients, and the frame's report
       can be lost with the command FIFO.
   * - ``adp_rst_n`` alone during a frame transfer
     - The fit is lost with the engine. The receiver drops the partial frame,
       and no apply and no report follow.
   * - Either reset during a capture or its read
     - The buffers return to free, a capture that is writing stops and the
       engine skips a fit that reads them. ``rst_n`` alone while a capture
       writes gives no status word for it, and an ``ADAPT`` that waits stays
       armed for the next capture of its path. The capture unit enters reset
       at the same edge as the lanes (the 4th lane-clock edge after the 3rd
       ``clk_adp`` edge after ``rst_n`` falls). A capture that completed
       before that edge is reported complete, except that one completed in
       the last 6 lane clocks before it (5 in mode B) may also give no word,
       as may one whose hand-over still waits for the engine to finish the
       images of the fit before.
   * - ``rst_n`` alone during a rate switch
     - The switch completes, and the sample domain leaves reset on the new
       source.
   * - ``adp_rst_n`` alone during a rate switch
     - The switch completes and ``rate_ack`` follows it. The status unit keeps
       the rate that it last reported through the reset, so one ``0x9`` word
       with the new rate follows the reset. If the rate in use is back at the
       reported one when the reset ends, no word is sent.
   * - Both resets during a rate switch
     - The mux is reset wherever the switch stands. The B gate closes, the A
       gate opens and ``rate_ack`` is 0, with no ``0x9`` word.
