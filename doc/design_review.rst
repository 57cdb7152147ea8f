Design review
=============

The plan was reviewed twice before the RTL, on the requirements and the plan
alone, each time by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the
specification and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One apply strobe for every bank reverts tables written by the loader
       and splits a set change across a table load.
     - high
     - Separate shadows and strobes for tables and coefficients; each apply
       copies shadow to active; coupling control has priority on the lane
       buses; a table apply only after a complete frame.
     - ``test=coupling`` (set change during a table load and right after a
       table apply, sample by sample)
   * - R2
     - The reflection table had no source, so its words were arbitrary.
     - high
     - The reflected term is the neighbour's own tap-0 term z.
     - ``test=workload`` (distinct tables and coefficients in every lane)
   * - R3
     - ``rst_n`` reset the clock mux that clocks its own synchronous resets.
     - high
     - The mux is reset only by both resets together; the sample domain is
       held in reset for 32 lane clocks while its clock runs.
     - ``test=reset_sample``; the rate-switch acceptance test
   * - R4
     - The middle block could not hold its macros and logic.
     - high
     - Full-height middle block of 114 um with the macros in columns.
     - top placement run and its floorplan check (macros, channels,
       utilization)
   * - R5
     - The planned feed points could not hold 3% of IR drop over the macro
       columns.
     - high
     - Feed points every 25 um over the middle block, wider straps, macro
       grid, limit shared as 2.3% top and 0.6% lane.
     - sign-off ``ir`` at both levels and the sum of their drops: VDD 2.01%
       (top 1.81%, lane 0.20%), VSS 1.77% (runs/top_route.rst)
   * - R6
     - A one-sided reset leaves a transfer between clocks half done.
     - medium
     - Framed transfers, clears on the other side's synchronized reset,
       capture ownership returned to free by either reset.
     - ``test=reset_sample``, ``test=reset_adapt``
   * - R7
     - Case analysis on the selected clock gate's enable leaves the lane
       clock untimed in the flow.
     - medium
     - Each mode holds only the deselected gate's enable at 0.
     - clocked-register check in CI
   * - R8
     - A deferred capture could record a muted transmitter or two rates.
     - medium
     - Capture waits for unmute and a settle count, aborts on mute or a
       switch, is tagged with its rate; the engine skips an aborted fit.
     - ``test=adapt`` (mute and switch during a capture)
   * - R9
     - Lanes sized before scan and repair cannot end at 58%.
     - medium
     - Lanes sized from the scan netlist plus 20%.
     - lane placement run; utilization in the floorplan check
   * - R10
     - Top registers on the lanes' trunk break the 100 ps skew limit.
     - medium
     - The top's lane-clock registers are balanced against the lanes'
       insertion from their routed views, and each memory clock pin gets a
       copy of its nearest register's leaf buffer.
     - lane-clock check, flat over both levels: 64.9 ps of skew and 457.7 ps
       of insertion at SS (runs/top_route.rst)
   * - R11
     - The status port registers stood 200 um from the ``clk_adp`` tree.
     - medium
     - Status registers at the west side of the middle block with buffers
       only out to the pins.
     - sign-off ``clocks``, ``sdc`` and ``slack`` on the routed top
       (runs/top_route.rst)
   * - R12
     - The covariance update did not fit 150 cycles on one memory port as a
       plain sequence.
     - medium
     - Upper triangle, one pass per sample, schedule given cycle by cycle.
     - ``test=adapt`` prints ``FIGURE update_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Outputs and observation were captured from the same sample index,
       so with a loop delay of 100 lane clocks each address paired an output
       with the response to another output.
     - high
     - ``CAPTURE`` carries the loop delay D; the observation is written D
       lane clocks after the outputs.
     - ``test=adapt`` with a non-zero loop delay
   * - S2
     - Port budgets referred to the clock ports leave about 12 ps for the
       DAC outputs in mode A once the tree's 500 ps are counted.
     - high
     - Ports are timed from the mean clock arrival at the port registers,
       and the integration notes state the latency that the neighbouring
       blocks must match.
     - sign-off ``sdc``, ``clocks`` and ``slack`` on the routed top
       (runs/top_route.rst); the latencies are in the integration notes
   * - S3
     - Coupling coefficients were fitted to the neighbours' outputs but
       applied to their tap-0 terms, leaving an error the fit never removes.
     - high
     - A capture for path p stores the neighbours' z, aligned with y_p, and
       the engine fits the coefficients to those.
     - ``test=adapt``; engine vectors
   * - S4
     - Tables fitted at one rate could go live after a switch to the other.
     - medium
     - The frame carries the capture's rate tag; the receiver discards and
       reports a frame whose rate differs from the rate in use.
     - ``test=adapt`` (switch during a fit)
   * - S5
     - An aborted frame or a set read between two writes could leave or
       apply half of a coupling set.
     - medium
     - Coefficients are held until the frame is complete and written as a
       pair that no set read splits; the wait is inside the fixed count.
     - control unit bench (a fitted pair swept from -4 to +4 cycles around a
       ``SELECT_SET``), ``test=coupling``, ``test=reset_adapt``
   * - S6
     - ``rst_n`` during the break of a switch could stop the lane clock for
       good.
     - high
     - A started switch always completes; only both resets reset the gate
       enables and their handshake.
     - clock-mux unit bench (``rst_n`` alone and ``mute`` falling during the
       break), seeds 1 to 60 at 46edde8 (runs/clock_mux_seeds.rst);
       ``test=rate``; the rate-switch acceptance test

Floorplan review
----------------

The floorplan at the requirements' outline (449.28 x 112.32 um strip, lane at
66.96 x 94.5 um, pins grouped at the lanes' south centre) was reviewed at
f3584b3 from the requirements, the floorplan and specification documents, the
RTL port lists and the kit's and macros' LEFs, without layout runs.
Every figure below is worked by hand from those.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The lane's 65.88 x 93.42 um core holds 3,669 um2 at 59.6%, not 58%;
       the derivation compared the core needed at 58% with the outline, and
       the core margins take 173 um2.
     - medium
     - 58% is held as a floor and the derivation now says so, with the
       margins; a 58% core would be 67.71 um wide.
     - utilization check (fails a routed lane below 58.0%)
   * - F2
     - The floorplan document still gave one ``clk_adp`` chain of 4,444
       flops, 4.2 times the lanes' 1,050, with three top scan ports idle.
     - medium
     - The document was stale: the top stitches three lane-clock chains and
       four ``clk_adp`` chains on its seven scan ports since 71142ca. The
       text now says so.
     - top floorplan check (chains per tree and balance within 10%)
   * - F3
     - The 12 um channel limit held only through an exemption the document
       did not state: the sample regions are 20.74 um between facing macro
       columns, and the bands from macro columns to the south edge are 19.4
       to 70.3 um.
     - medium
     - The floorplan document defines a channel as every band between a
       lane, a macro column or the die edge and the next one, rows or not,
       and exempts only the middle block's logic regions, which hold its own
       logic and the memories' hold buffers.
     - channel check (measures every such band)
   * - F4
     - The clock section described the memory clock pins as hung on copies
       of leaf buffers after the tree, which f3584b3 replaced.
     - low
     - The pins are sinks of the tree builder, and the section says so.
     - lane-clock check (skew and insertion over every lane-clock sink,
       memory clock pins included)
   * - F5
     - The lane's ``clk`` pin was given at 33.48 um, half an M5 pitch off
       the track grid.
     - low
     - The placed pin stands on the nearest M5 track (33.468 um); the
       document gave the unsnapped figure and now gives the track.
     - lane floorplan check (pin rules)
   * - F6
     - "Link inputs face the lane that drives them" is false for lane 0's
       left and lane 3's right inputs, which are driven from the centre,
       about 234 um away, 68 um more than the near edge, on 66 nets.
     - low
     - The document states the route and names these links as the top's
       longest lane-clock wires; they are its worst setup path at placement.
     - sign-off timing (lane clock)

Cases that held: the south channel's mouths carry 251 to 284 nets against 393
horizontal tracks on M4 and M6; the link gaps carry 66 nets against 189
vertical tracks; the edge bands reach the outer link pins; the clock budget
through the mux adds up to about 500 ps against 595 ps; every macro's pins
face a logic region; the IR shares add to 2.9% within 3%; and the die is
exactly 4:1.
Left open by the review: where along their edges the ``sts`` and ``obs`` pins
stand, the M6 capacity over the memories' M5 to M6 grid, and the router's
layer derating of the track counts, none of which could be put into numbers
without runs.

Reset sweep of a frame transfer
-------------------------------

The sweep of ``rst_n`` alone over every cycle of a fitted frame's transfer
found a fault after release 1.0, and the RTL was reopened for it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``rst_n`` alone that falls 4.8 ns before the loader's last word enters
       the update FIFO (point 827) loses the fitted frame with no report. The
       loader counted the frame as sent there, so the clear restarted nothing,
       while the receiver dropped the words in flight. Neither the tables nor
       the fitted set changed.
     - high
     - The frame stays open until the receiver answers that it applied or
       discarded it, in a four-phase handshake through two-stage
       synchronizers, and a clear before the answer sends it again from the
       header. A frame applied twice carries the same tables and set, since
       the table memory does not change while the frame is open.
     - ``make reset-sweep-frame`` and ``make reset-sweep-frame-adapt``
       (900 points each); the receiver's unit bench (the answer);
       ``test=reset_sample`` (``rst_n`` during a frame)

Review of the first ECO
-----------------------

Release 1.1 changes release 1.0's routed top by a functional ECO: a fitted
frame is checked for its rate until its pair is written, and the packet word
gap is 64 lane clocks in place of 16.
The ECO's plan was reviewed on the requirements, the plan and release 1.0 as
it stood, by working cases through the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - In mode A the receiver takes a frame's last coefficient at the rate in
       use and waits for ``fit_write_ready``, which coupling control withholds
       while a ``WRITE_SET`` is collected (8 words 16 lane clocks apart, 8 x 64
       after the gap change). A mute and a switch to B complete inside the
       wait, and the receiver then writes the pair and issues
       ``cfg_apply_tables`` in mode B.
     - high
     - The tag is checked again where the pair is written. A frame of the old
       rate is discarded, reported (``0x7``) and answered to the loader as at
       its last coefficient. The gap change ships only with this fix.
     - ``test=adapt`` (the commit-wait case, A to B and B to A: a
       ``0x7`` word and no apply, the loader free for the next fit), which
       fails on release 1.0's RTL (``80000170`` where ``70000172`` is due);
       the receiver's unit bench (switched pair)
   * - E2
     - Widening the gap counter leaves release 1.0's ``gap == 16`` decode
       driving nothing, so the sweep removes it, and the ``[frozen]``
       placement check counts a removed cell. Repair may also resize and move
       frozen drivers.
     - high
     - ``except`` lists the cones' new cells, the swept cells and the cells
       that repair resized or legalization moved, each with its reason in the
       run record. Goals bound the cells added, removed and moved.
     - sign-off ``frozen`` of ``hawfinch_eco1`` (runs/eco1.rst). The check
       refuses an exception that matches no change, and a new cell outside
       the clock tree is none, so ``except`` holds the 204 swept cells and
       the two new flops; every new cell's reason is in the stage's cell
       list
   * - E3
     - ``make test`` already runs two sides of about 21 minutes each, one of
       them the top's bench with coverage and mutants. A second top bench on
       the patched RTL adds 11 to 21 minutes.
     - high
     - In CI the ECO configuration's bench, coverage and mutants take the
       place of release 1.0's top bench run, which ``make signoff`` still runs.
     - ``make test`` from an empty build folder (README, Where each run
       goes)
   * - E4
     - ``truncated`` reaches the decoder's state, report and report valid, so
       about 42 registers change, not 7. The router moves neighbours, and
       repair adds hold and antenna cells that no cone contains, so the cells
       resized and the nets rerouted cannot be fixed before the run.
     - medium
     - Ceilings only on cells added, removed and moved, with a stated
       allowance. Cells resized and nets rerouted are recorded without a
       bound.
     - sign-off ``goals`` of ``hawfinch_eco1``: 370 cells added (ceiling
       392), 204 removed (224), none moved (0); 0 resized and 1,232 nets
       rerouted, recorded
   * - E5
     - Two new flops change the length of one inverted lane-clock chain, so
       the integration notes' chain table changes with the ECO.
     - low
     - The integration notes give release 1.1's chain lengths and
       inversions.
     - top floorplan and scan check and scan shift simulation on the ECO
       (chain 17 at 753 flops, inverted)

The stage found more than E4 expected: 84 register inputs and ten pins of the
coupling memory change, because the receiver's report, state and answer and
coupling control's pair registers follow the new rate check as well.

Faults found after release 1.1
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A clean ``make signoff THREADS=8 RELEASE=1`` of bd2e18c on another
       machine stopped at the ECO's changed points: the equivalence sweep named
       the 94 points that differ and left the other 15,355 undecided, so
       release 1.1 could not be rebuilt. The sweep's count of decided points
       changes from run to run with the same job and inputs; rel11's
       "none undecided" was one outcome (runs/eco_points.rst).
     - high
     - The sweep only names the points that differ. Those points are cut
       from their logic in copies of both netlists, and a full comparison of
       the copies has to prove every other point equal; further points that
       it shows to differ are cut in another round, and an undecided
       comparison stops the step.
     - ``make eco-points-faults`` (a sweep with 15,355 undecided, two points
       missed, none named, a comparison with too little time), part of the
       ECO's own checks; release run rel20 from a clean checkout with a build
       folder that is not a link (runs/eco_points.rst)
   * - R2
     - ``adp_rst_n`` alone with traffic on every path: entries offered to the
       command FIFO while its lane side was held (an ``APPLY_TABLES`` 20 ns
       after the fall, say) were neither reported nor counted, so an
       ``ADAPT`` sent there was lost with no sign.
     - high
     - The report mux counts every entry that arrives, or still waits in its
       queue, while its clear is high, keeps the count through a clear from
       the adaptation side alone and sends the ``0xA`` word once the clear
       ends; ``rst_n`` still drops queue and count uncounted.
     - top bench ``test=reset_drops`` (fails on the RTL before the mend)
   * - R3
     - A fit stopped by lost buffers left the path's covariance exponent sp
       at its value from before the fit, so the next fit of the path started
       from P and the weights of the completed steps with the wrong sp, far
       from the fit that continues them.
     - high
     - The engine writes the exponent that the stopped fit's last pass
       formed, in the cycle after the step, as at the end of a fit.
     - engine bench, fits 7 to 11 with a stopped fit, at both tap counts;
       not judged at the ports (tb/README.rst)
   * - R4
     - A muted switch with an old-rate frame at its last coefficient, or
       waiting for its pair, at the break: the receiver judged the tag
       against ``rate_lane`` two lane edges late, so the pair was written
       and the tables applied at the second edge from the new source, and
       reported applied.
     - high
     - ``rate_lane`` is a register that takes ``enable_b`` at the falling
       edge of ``clk_b``, right at every lane-clock edge, in place of a
       synchronizer on the lane clock (specification, Rate in the lane
       domain).
     - unit bench ``switch_tb`` (both directions, the last coefficient and
       coupling control freed around the break), and the clock mux bench's
       check of ``rate_lane`` at every lane-clock edge
