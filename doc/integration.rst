Integration notes
=================

Hawfinch-DPD is one hard block per 2x2 patch subarray, placed as a 4:1 strip
(449.28 x 112.32 um) between the crest-factor block to the north and the DAC
interface to the south.
It holds four copies of the lane partition ``hawfinch_lane`` and eleven
memories, and is delivered as GDS, a LEF abstract, timing models per mode and
corner, netlists, parasitics and plain constraints.
Ports and formats are in the Hawfinch-DPD interface document, behaviour in the
Hawfinch-DPD specification.

Every layout figure below names its run.
Release 1.2's lanes are release 1.0's layout, and its top was laid out anew
at the same outline, floorplan, pins and grid.
Run rel13 (235f7ae), the release run, signed release 1.2 off: both levels
passed the sign-off command under its release bars, and every own check
passed in the same run.
The reference latencies, port timing, scan chains, IR drop and power below
are those of its top, which runs p12, rel12 and rel12b built DEF for DEF
before it (runs/release_1_2.rst).
Figures that name run rel1, rc1 or fin2 are of release 1.0's top and were
not measured again; they describe the same floorplan and grid.

``make handoff`` and ``make handoff-check`` write the figures again for a
later layout (see Hand-off views).

Changes in release 1.2
----------------------

Release 1.2 mends three faults of release 1.1, each a departure from the
interface document with legal input, and lays the top out again:

- Entries offered to the command FIFO while ``adp_rst_n`` alone holds its lane
  side, and those still waiting at its input when the hold begins, are now
  counted in a ``0xA`` word (source 1) after the reset.
  Release 1.1 dropped them without a word, so an ``ADAPT`` sent there was
  lost with no sign.
- A fit stopped because the buffers were lost (``0x6``, reason 2) now leaves
  the path's covariance exponent with P and the weights of its completed
  steps, as the specification says.
  In release 1.1 a next fit of that path without a restart took P and the
  weights with the exponent of the fit before, and could saturate; a restart,
  which the specification advises after such a stop, was not affected.
- A frame of the old rate whose last coefficient or pair write meets a muted
  switch is now discarded in the first lane cycle from the new source and
  reported (``0x7``).
  Release 1.1 could still write its pair and apply its tables at the second
  lane edge from the new source, and report it applied (``0x8``).

Opcodes, status words, reset lengths and the documented counts are
unchanged.
A capture held by a switch now starts two lane clocks sooner, still after the
64 lane clocks that the specification asks for.
The lanes are release 1.0's layout; the top keeps its outline, pins,
floorplan and grid, but its cells, clock tree and routing are new, so its
reference latencies and port figures are published again below.

Changes in release 1.1
----------------------

Release 1.1 is a functional ECO of release 1.0 with two changes that a host
sees:

- The payload words of a packet may be up to 64 lane clocks apart, in place of
  16, in both modes (Configuration).
  A host that kept to 16 needs no change.
  A host that relied on a pause of 17 to 64 lane clocks to end a truncated or
  malformed packet must now pause for more than 64, or its next word is taken
  into the old packet.
- A fitted frame is applied only if the rate in use still equals its rate tag
  when its coupling pair is written.
  Release 1.0 wrote the pair and applied the tables in the new mode when the
  radio was muted and switched while the pair waited for a ``WRITE_SET``.
  Such a frame is now discarded and reported (``0x7``), and its table words
  can be left in the shadow tables (Rate switching, Configuration).

Opcodes, payload lengths, status words, the set-change count of 7, the busy
rule, the table buffer and the reset lengths are unchanged.
The ECO added two flops to the top's lane-clock chain 17, which grew from 751
to 753 flops; release 1.2's chains are stitched anew (Scan).

Clocks
------

We take four clocks, asynchronous to each other, with no phase relation
assumed.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Clocks
   * - ``clk_a``
     - 1,105.92 MHz
     - converter PLL
     - the lane clock in mode A
   * - ``clk_b``
     - 737.28 MHz
     - second PLL
     - the lane clock in mode B
   * - ``clk_adp``
     - 800 MHz
     - system PLL
     - adaptation, status, the rate target and the reset synchronizers
   * - ``scan_clk``
     - 100 MHz
     - tester
     - every scanned register when ``test_mode`` is high

The lane clock is the output of a glitch-free mux of ``clk_a`` and ``clk_b``.
What must run, and when:

- During the power-up reset (both resets low), ``clk_a``, ``clk_b`` and
  ``clk_adp`` must all run. The mux closes its B gate on ``clk_b`` edges and
  only then opens the A gate, so a stopped ``clk_b`` can leave the lane clock
  off.
- In mode A the traffic runs on ``clk_a`` and ``clk_adp``, in mode B on
  ``clk_b`` and ``clk_adp``.
- Through a rate switch, both converter clocks and ``clk_adp``.
- Through ``rst_n`` or ``adp_rst_n`` alone, the converter clock in use and
  ``clk_adp``, because both resets are counted on ``clk_adp`` before they
  reach the lane clock.
- ``scan_clk`` only in test.

We time and simulate the block with all three functional clocks running.
Stopping the deselected converter clock outside a switch has not been
simulated.

Rate switching
--------------

The switch runs only while the radio is muted:

1. Raise ``mute``. From the 3rd lane-clock edge after it rises, each path
   sends ``dacN_valid`` low with zero data (interface document, Top level
   ports).
2. Set ``rate_sel`` (0 for A, 1 for B).
3. Wait until ``rate_ack`` equals ``rate_sel``. ``rate_ack`` changes once
   the new gate is open.
4. Lower ``mute``.

The mux breaks before it makes.
The lane clock pauses for up to 8 ``clk_b`` periods, every lane-clock pulse is
a whole pulse of one source, and none is shorter than half a ``clk_a`` period
(452.1 ps).
The latency of 14 lane clocks is never lost, since the lane clock only pauses.
A switch that has started completes whatever ``mute`` or ``rst_n`` do.
A capture is held off while muted and for 64 lane clocks after each switch,
and a capture that a mute or a switch overtakes is aborted and reported on the
status stream.

A fit that is under way at the switch still sends its frame, and the block
discards it for its rate (``0x7``) unless its pair was written before the
switch.
Until that report the frame can still write table words into the shadow
tables, so load the tables for the new rate only after the frame report
(``0x7`` or ``0x8``) of every fit done (``0x5``) reported so far.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
   * - ``rst_n`` alone
     - the sample domain
     - 16 ``clk_b`` periods (21.7 ns)
   * - ``adp_rst_n`` alone
     - the adaptation domain
     - 16 ``clk_b`` periods (21.7 ns)
   * - both (power-up)
     - both domains and the clock mux, which returns to ``clk_a``
     - 16 ``clk_b`` periods (21.7 ns)

Both are asynchronous and active low.
``rst_n`` alone leaves the lane clock running, so the sample domain's
synchronous resets act.
The sample domain then stays in reset for 32 lane clocks after the
synchronized ``rst_n`` rises, with ``dacN_valid`` low.
``adp_rst_n`` alone drops any fit in progress and the status words held.
No port takes a transfer while the logic behind it is in reset, and a
one-sided reset aborts the transfers between the domains on both sides.
The interface document (Resets at the ports) gives every output during and
after each reset, with its cycle counts.

Port timing
-----------

Every clocked port is timed against one reference latency of its clock for
each mode and corner, the mean arrival of the clock at the block's own
top-level registers, which the lane-clock tree builds to the lanes' insertion.
The lanes' registers and the memories are not counted.
Sign-off, flat timing and the plain constraints all count from it, and the
specification (Port timing reference) gives the reason for the choice.
The budgets are shares of the lane period, or fixed on ``clk_adp``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, mode A
     - Budget, mode B
   * - ``cfrN_data``, ``cfrN_valid``, ``cfr0_cfg`` (in)
     - lane clock
     - 45%, 406.9 ps
     - 45%, 610.4 ps
   * - ``obs_data``, ``obs_valid`` (in)
     - lane clock
     - 55%, 497.4 ps
     - 55%, 746.0 ps
   * - ``dacN_data``, ``dacN_valid`` (out)
     - lane clock
     - 40%, 361.7 ps
     - 40%, 542.6 ps
   * - ``sts_ready`` (in), ``sts_data``, ``sts_valid`` (out)
     - ``clk_adp``
     - 625 ps
     - 625 ps
   * - ``rate_ack`` (out)
     - ``clk_adp``
     - 500 ps
     - 500 ps

The crest-factor block, the observation receiver, the DAC interface and the
status stream's neighbour must clock their port registers at the latency
below, measured from the same clock port, within 25 ps either way at each
corner.
The block is timed with that tolerance on every port above, so each budget
holds with the neighbour's registers anywhere inside it.
The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on
each output.

The latencies come from the top's sign-off extraction, and the plain
constraints carry them.
The reference register's early and late arrival, which differ by the 5%
derates, lie either side.

.. list-table::
   :header-rows: 1

   * - Clock, mode (run rel13)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_a``, mode A
     - 418.3
     - 299.4
     - 231.9
   * - ``clk_b``, mode B
     - 421.1
     - 301.6
     - 233.9
   * - ``clk_adp``, both modes
     - 236.7
     - 170.4
     - 132.6
   * - ``scan_clk``, scan
     - 368.8
     - 263.0
     - 202.7

The figures are those of the hand-off constraints written from the top's
sign-off extraction of run rel13's layout (235f7ae), the release run, and
flat timing, which links the lanes as modules, finds its
reference at the published figure.
Release 1.2's new top layout moved them from release 1.0's (432.6 ps for
``clk_a`` at SS), so each new layout must publish its own.
Flat timing fails where the two differ by more than 1 ps.
The port registers behind ``cfrN`` and ``dacN`` sit in the lanes, a few ps
before that reference, and every port check includes that offset.
In run rel1 the lanes' registers, the port registers among them, arrive 3.6
to 14.8 ps before it at SS in mode A.

The layout was repaired with the tolerance timed both ways.
Against this reference every port meets setup and hold in every mode at SS,
TT and FF in sign-off and with the plain constraints, and at SS and FF in
flat timing (runs rc1 and rel1).
With the plain constraints the closest port hold at FF is 1.0 ps beyond the
tolerance on ``cfr0_data[31]`` in mode A (1.8 ps in mode B, 4.1 ps on
``scan_in[22]`` in scan mode), and the closest port setup at SS 23.1 ps on
``obs_data[8]`` in mode A (hand-off timing in run rel13's own checks).
A neighbour that clocks its registers earlier than the latency above by more
than the tolerance is not covered.
The port slacks of each mode and corner are recorded in
runs/port_contract.rst.

In scan mode every port is timed on ``scan_clk`` with 40% of its period each
way, against the mean over the top's registers of both trees, which lie within
67 ps of each other at SS in run rel1 (372.1 to 438.7 ps).
The tester must launch and sample at the ``scan_clk`` latency above, and the
4 ns budgets hold any spread between the trees.
The tolerance is not timed on the scan ports.

Plain constraints and models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hawfinch_MODE_CORNER.sdc`` is plain SDC that a chip timer reads alone.
It holds the clocks, the derates, the case analysis of the mode, every
exception with its reason, and the port budgets as numbers on virtual clocks
(``clk_a_io``, ``clk_b_io``, ``clk_adp_io``, ``scan_clk_io``).
Each virtual clock carries the early and late latency of the reference
register at that corner, so there is one file per mode and corner.

The virtual clocks share no clock path with the block's registers.
The project's own constraints refer the budgets to a register inside the
block, so the timer gives an output path back the derate on the clock path
that its launching register shares with that register (common-path
pessimism removal).
A neighbour's register shares none of that path, and the plain file gives no
such credit.
Every output port therefore has less setup and hold slack under the plain
file than under the project's constraints, by the credit below, while every
input keeps the project's slack within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Outputs, mode A
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``scan_out`` on the lane clock, the largest (``scan_out[16]``, run
       rel1)
     - 40.7
     - 29.2
     - 32.2
   * - ``dacN_data``, ``dacN_valid`` (run fin2)
     - 32.6
     - 23.4
     - 18.2
   * - ``sts_data``, ``sts_valid`` on ``clk_adp``, the smallest (run rel1)
     - 13.8
     - 9.7
     - 7.6

The credit grows with the path that the launching register shares with the
reference, so it is largest for the top's own scan chains on the lane clock
and smallest on the short ``clk_adp`` tree.
In mode B the lane-clock figures are smaller, 38.6 ps on ``scan_out[16]`` at
SS in run rel1 and 30.6 ps on ``dacN`` in run fin2.
The check of the plain files logs only the largest and the smallest credit
over the outputs of each mode and corner, not each port's, so the ``dacN``
figures were not measured again on rel1 and are those of run fin2's earlier
top layout.

The plain files are what the chip times the block with, so ``make signoff``
times the routed top with them in every mode at SS, TT and FF
(checks/README.rst, Hand-off views).
Every path must meet them, and no port may have more slack under them than
under the project's constraints.
They pass in run rel1.
In mode A the closest ports are those given under Port timing, and in mode B
the worst setup slack at a port is 111.8 ps at SS (``sts_data[15]``,
125.6 ps under the project's constraints).

``hawfinch_MODE_CORNER.lib`` is the block's timing model for one mode and
corner.
Its setup and hold arcs already carry the block's 5% derates, and its delay
arcs carry none, so the chip's timer must derate the delay arcs as it does its
own cells.
On run rel1 every model gave the flat routed design's port slack within
0.9 ps (``scan_out[18]`` output setup in mode A at TT).

Configuration
-------------

The host configures the block through packets on path 0 (``cfr0_cfg``).
Each configuration word costs path 0 one sample slot, which leaves as a bubble
at the fixed latency.

- Initial tables are loaded with ``WRITE_TABLE`` and made live with
  ``APPLY_TABLES``.
- Coupling sets are written with ``WRITE_SET`` and made live on all paths at
  once with ``SELECT_SET``, from the slot of the packet's last word.
- The payload words of a packet must follow within 64 lane clocks of the word
  before, or the packet is truncated and reported.
- To adapt a path, send ``ADAPT`` and then ``CAPTURE`` with the loop delay from
  the DAC port to the observation receiver in lane clocks, measured for the
  rate in use.
  The observation receiver must be scaled to unit small-signal gain of the
  amplifier.
- Every packet and every adaptation event is reported on the status stream.
- After a frame-discarded word (``0x7``), write every table for the rate in
  use with ``WRITE_TABLE`` before the next ``APPLY_TABLES``, or adapt again.
  The discarded frame's table words may be in the shadow tables, and an
  ``APPLY_TABLES`` would make them live.

Power
-----

The block has one supply, VDD with VSS.
The sign-off power run uses the bench's workload in mode A at TT.

.. list-table::
   :header-rows: 1

   * - Part
     - Mode A, workload, TT
   * - The block, all parts
     - 152.1 mW
   * - Four lanes and eleven memories
     - 135.5 mW
   * - The top's own cells
     - 16.6 mW

These figures are the top's sign-off in run rel13, and the top's own cells are
the total less the lanes and memories (runs/release_1_2.rst).
The sign-off counts each lane with the 14.93 mW of the lane's own sign-off on
its own bench's workload, 59.7 mW for the four.
The other 75.8 mW are the eleven memories: 40.8 mW from their timing models
(the report's instance table) and 35.0 mW that the sign-off limits state for
them.
The memories' figures are estimates, since their models give no measured
power.

Mode B and scan shift have not been measured.
Mode B runs the lane clock at two thirds of mode A's rate on the same data
path, so we expect it below mode A's figure.

The IR-drop limit of 3% per rail is shared as 2.3% at the top and 0.6% in a
lane, and the two levels' drops add.
In run rel13 the top dropped 1.79% of VDD and 1.49% of VSS, with the lanes'
current drawn through the top's grid (runs/top_ir.rst), and the lane 0.32%
and 0.33%, so the sums are 2.11% on VDD and 1.81% on VSS.

The chip's grid must feed the block at these points on M9, in um from the
block's lower-left corner.
The sign-off IR run takes each point as an ideal source, so each needs a
bump or a grid connection of its own.

.. list-table::
   :header-rows: 1

   * - Rail
     - Over the middle block (35 points)
     - Over the lanes (12 points)
   * - VDD
     - x = 143.1 to 293.1 every 25, y = 10, 35, 60, 85 and 100
     - x = 5.6, 55.6, 105.6, 343.1, 393.1, 443.1, y = 25 and 75
   * - VSS
     - x = 140.5 to 290.5 every 25, y = 10, 35, 60, 85 and 100
     - x = 3.0, 53.0, 103.0, 340.5, 390.5, 440.5, y = 25 and 75

Abstract
--------

``hawfinch.lef`` is a block of 449.28 x 112.32 um with 389 signal pins, one
per port bit.
Signal pins are on M5 on the north and south edges and on M4 on the east and
west edges.

.. list-table::
   :header-rows: 1

   * - Pins (run rel1)
     - Edge, layer
     - Place
   * - ``cfr0_*`` to ``cfr3_*``
     - north, M5
     - above lanes 0 to 3, in path order (9.2 to 439.6 um)
   * - ``dac0_*`` to ``dac3_*``
     - south, M5
     - below lanes 0 to 3, in path order (16.2 to 403.8 um)
   * - ``obs_data``, ``obs_valid``
     - east, M4
     - 1.0 to 8.7 um up
   * - ``sts_*``, ``rate_ack``
     - west, M4
     - 105.7 to 109.0 um up
   * - clocks, resets, ``rate_sel``, ``mute``, ``test_mode``, ``scan_en``
     - south, M5
     - 217.5 to 226.1 um, at the centre
   * - ``scan_in``, ``scan_out``
     - south, M5
     - each lane's four below that lane, the top's seven at the centre
       (213.6 to 235.7 um)

VDD and VSS are pins on the grid's straps: 1.6 um wide on M9 (36 vertical
straps of each) and on M8 (horizontal straps across the block).
M1 to M7 are blocked over the whole block.
M8 and M9 hold only the supply straps, so the chip's grid connects to them
from above.

The lane's abstract, ``hawfinch_lane.lef`` (66.96 x 94.5 um, 220 signal
pins, supplies on M6, M1 to M6 blocked), is delivered for the top's own use
and is not needed to place the block.

Scan
----

There are 23 chains, all shifted on ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Chains (run rel13)
     - Ports
     - Clock tree
     - Flops each
     - Polarity
   * - 16, four in each lane
     - ``scan_in[4i+3:4i]`` for lane i
     - lane clock
     - 1,049
     - inverted
   * - 3
     - ``scan_in[18:16]``
     - lane clock
     - 751
     - inverted
   * - 4
     - ``scan_in[22:19]``
     - ``clk_adp``
     - 1,109, 1,109, 1,109 and 1,107
     - true

The kit's scan flop has only an inverted output, so a chain inverts where it
holds an odd number of them.
The 20 registers of the clock mux and the reset synchronizers on ``clk_a``
and ``clk_b`` are not scanned.

To shift and capture:

1. Hold ``test_mode`` high for the whole test. It puts ``scan_clk`` on the
   roots of the lane-clock and ``clk_adp`` trees.
2. Raise ``scan_en`` and clock 1,109 ``scan_clk`` cycles, so the longest
   chain is loaded. A shorter chain takes its pattern in its last cycles.
3. Lower ``scan_en`` for the capture pulses, then raise it and shift out
   while the next pattern shifts in.

Rate-switch test on the chip's netlist
--------------------------------------

The acceptance test switches the lane clock twenty times each way under
traffic on all four paths, and fails on any wrong output, on a lane-clock
pulse under 452.1 ps at the tree's root, any lane's ``clk`` pin, a top
lane-clock register or a capture write clock, or on a relock later than 64
lane clocks.
It runs on any netlist that defines module ``hawfinch`` with its four lanes,
from the project's checkout, in zero-delay simulation:

.. code-block:: sh

   make rate-switch-netlist TOP_FINAL_NETLIST=path/to/hawfinch.v LANE_FINAL_NETLIST=

Put the chip's netlist of the block in ``TOP_FINAL_NETLIST``, and the lane's
in ``LANE_FINAL_NETLIST`` where it lies in a file of its own.
The run passes when its log ends in ``BENCH PASS``.
On the routed netlists of run rel1 it passed with 40 switches in zero
delay, and with the routed delays at SS and FF with no timing-check
violation besides those at synchronizer first stages and before the reset
release, relock 4 to 7 lane clocks after the new source's first edge
(runs/release.rst, and runs/rate_switch_timed.rst for the test).
Pulse widths in a zero-delay run are logical, so they do not show a glitch
that the routed delays could add.

Hand-off views
--------------

``make handoff`` writes every view into ``$(BUILD)/handoff`` (or
``HANDOFF``) after the layouts and the top's sign-off run, and ``make
handoff-check`` reads each back once.
The top's netlist and parasitics are those of its sign-off run, on which the
reference latencies above were measured.
The lane's are the flow's, from which its timing views were written, since
the top's sign-off and its models time the lanes through those views.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``gds``
     - ``hawfinch.gds`` with the lanes merged, ``hawfinch_lane.gds``
   * - ``lef``
     - ``hawfinch.lef``, ``hawfinch_lane.lef``
   * - ``lib``
     - ``hawfinch_MODE_CORNER.lib`` for ``func_a``, ``func_b``, ``scan`` at
       ``slow``, ``typical``, ``fast`` (SS, TT, FF), and
       ``hawfinch_lane_CORNER.lib``
   * - ``netlist``
     - ``hawfinch.v`` (lane module first), ``hawfinch_lane.v``
   * - ``spef``
     - ``hawfinch.spef``, ``hawfinch_lane.spef``, one each, since the kit's
       extraction rules hold one corner
   * - ``sdc``
     - ``hawfinch_MODE_CORNER.sdc``, and ``latency.txt`` with the latency of
       each virtual clock

To refresh these notes for a new layout, take the latency table from
``latency.txt`` (its mean column), the abstract's pins from the new LEF, the
scan chains from ``tests/netlist/scan_chains.py``, and the power and IR
figures from the two levels' sign-off runs, and name the run beside each.
The memories have typical views only, so every timing figure through them is
an estimate.
