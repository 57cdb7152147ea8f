Timed rate switch on run fp
===========================

We ran the rate-switch acceptance test with the routed delays of run fp (the
top of b6f3181 with the lane of 2840bfa, as the hand-off record gives it) at SS and FF,
with the bench, recipes and checks of e68fad9, on four threads::

   make rate-switch-timed clock-gates BUILD=build/timed \
     TOP_FINAL_NETLIST=build/fp/top/results/asap7/hawfinch/base/6_final.v \
     LANE_FINAL_NETLIST=build/fp/lane/results/asap7/hawfinch_lane/base/6_final.v \
     TOP_FINAL_SPEF=build/fp/top/results/asap7/hawfinch/base/6_final.spef \
     LANE_FINAL_SPEF=build/fp/lane/results/asap7/hawfinch_lane/base/6_final.spef \
     LANE_VIEWS=build/fp/lane/views

The timed run took 9 minutes, of which 285 s and 242 s were simulation at SS
and FF.
At both corners the bench passed, every pulse stayed within its limit and
every cell and net of the SDF was annotated.
The corners still fail, because the timing-check report holds misses at one
register of the status unit.
The check stays failing and signoff/pending lists it.

Pulses
------

The shortest pulse after the first switch equals the pin's steady ``clk_a``
pulse at every pin, in both phases and at both corners, so the switch adds
no shortening anywhere.
The low phase is narrowed at every pin, so its limit is the steady pulse
itself, and the high phase is widened, so its limit is 452.1 ps.

.. list-table:: Shortest pulse after the first switch (ps)
   :header-rows: 1

   * - Pin
     - SS high
     - SS low
     - FF high
     - FF low
   * - ``u_lane_clock_select.u_select/Y`` (root)
     - 453.723
     - 446.258
     - 452.880
     - 448.947
   * - ``u_lane0/clk``
     - 458.472
     - 441.509
     - 456.716
     - 445.111
   * - ``u_lane1/clk``
     - 457.380
     - 442.601
     - 456.109
     - 445.718
   * - ``u_lane2/clk``
     - 459.380
     - 440.601
     - 455.908
     - 445.919
   * - ``u_lane3/clk``
     - 460.777
     - 439.204
     - 456.848
     - 444.979
   * - ``u_exchange.link_03_valid/CLK``
     - 468.668
     - 431.313
     - 459.253
     - 442.574
   * - ``u_capture.buffer[0].u_memory/wclk``
     - 477.856
     - 422.125
     - 458.948
     - 442.879

The largest distortion is at the capture memory's write clock at SS, 30.0 ps
off the low phase, where the memory's tree adds 24 ps to what the root
already takes.
A line of the SS log reads::

   pulse u_capture.buffer[0].u_memory/wclk shortest high 477.856 low 422.125 ps, steady clk_a high 477.856 low 422.125 ps, limit high 452.100 low 422.125 ps, 11272 pulses

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - switches
     - 40
     - 40
   * - ``relock_least_clocks``, ``relock_clocks``
     - 4, 7
     - 4, 7
   * - ``relock_from_select_least_clocks``, ``relock_from_select_clocks``
     - 11, 14
     - 11, 13
   * - ``closest_edges_fs``, ``near_edges``
     - 10, 44
     - 10, 44
   * - cells annotated
     - 142,295 of 142,295
     - 142,295 of 142,295
   * - timing-check misses judged
     - 1
     - 10
   * - misses at synchronizer first stages
     - 9
     - 9
   * - misses before the power-up reset's release
     - 3,417
     - 1

Every relock is within the 64 lane clocks.
The misses before the release all lie in the first 6 ns, while the netlist
settles from X and the mux may still pass both sources.

Timing-check misses
-------------------

Every judged miss is at ``u_status.engine_cmd``::

   timing checks SS: 1 violations, besides 9 at synchronizer first stages and 3417 before the release
     2719.967 ns u_status.engine_cmd[2]$_DFF_P_ $setup, short by 4.6 ps
   timing checks FF: 10 violations, besides 9 at synchronizer first stages and 1 before the release
     104.057 ns u_status.engine_cmd[1]$_DFF_P_ $setup, short by 0.1 ps
     ...
     136.578 ns u_status.engine_cmd[3]$_DFF_P_ $setup, short by 12.2 ps

``engine_cmd`` takes the command FIFO's read word at every ``clk_adp`` edge,
with no enable.
While the FIFO is empty its read pointer names the slot that the lane-clock
side writes next, so a write changes that word at any time against
``clk_adp``.
The word is used only together with ``engine_cmd_valid``, which comes from the
synchronized pointers and is low in those cycles, so no output changes and
the bench passes.
Loading ``engine_cmd`` only when ``cmd_valid`` is high would remove these
misses, since the word is then stable for at least the pointer's two
synchronizer stages.
That is a change to the frozen RTL, so it is not made here.

Clock gates
-----------

``make clock-gates`` on the same top, with the lanes' timing views, passed in
both modes at both corners.
Sign-off carries these checks under ``pulse_width/MODE/CORNER``,
``setup/MODE/CORNER`` and ``hold/MODE/CORNER``, each of which names only the
design's worst pin or path.

.. list-table:: Least slack at the gates (ps)
   :header-rows: 1

   * - Mode, corner
     - Pulse width, A gate ``CLK``
     - Pulse width, B gate ``CLK``
     - Selected gate's enable, setup
     - Selected gate's enable, hold
   * - ``func_a``, SS
     - 401.0 (low 450.6 against 49.5)
     - 642.2
     - 257.2
     - 491.5
   * - ``func_a``, FF
     - 428.0
     - 659.2
     - 568.0
     - 244.9
   * - ``func_b``, SS
     - 416.2
     - 627.0 (low 676.6 against 49.5)
     - 706.1
     - 498.7
   * - ``func_b``, FF
     - 433.2
     - 654.0
     - 1,017.8
     - 248.0

The deselected gate's enable is held at 0 by the mode and has no check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (1 ps grid)
     - After (1 fs grid, e68fad9)
   * - pulse limit
     - 451.1 ps, below the 452 ps that the grid gave
     - exactly 452.1 ps, or the pin's steady pulse where the tree narrows it
   * - clock offsets tried
     - ``clk_a`` and ``clk_b`` exactly 3:2, edges at a few fixed offsets
     - ``clk_b`` 500 ppm slow, edges as close as 10 fs
   * - pins watched
     - ``u_lane0/clk``
     - the root, four lane pins, a top register and a capture write clock
   * - netlist runs
     - zero delay
     - zero delay, and routed delays at SS and FF with timing checks
   * - shortest pulse, zero-delay netlist
     - 452.0 ps
     - 452.100 ps at every pin

Not checked
-----------

- Only ``clk_b`` and ``clk_adp`` are offset, both slow, and one seed was run.
- The SDF holds no derate, so the 5% on-chip variation of sign-off is not
  simulated.
- The router's SDF leaves out the 65,184 cell arcs that start at an output
  pin, such as the full adders' ``CON`` to ``SN``, so those outputs are timed
  from the cells' inputs alone.
- To meet negative limits the simulator shifted delayed nets on about 23,500
  instances, could not meet about 23,200 pairs, and loosened 139,814 check
  limits at SS and 92,143 at FF by sharing, so a miss close to a negative
  limit can go unreported.
- Of the SDF's 431,413 interconnect delays the simulator applied 431,224
  and left none unresolved, and it does not say why it skipped the other
  189.
- Run fp is a rehearsal: the test must run again on the final layouts with
  the same command.

Run f2
------

``make signoff THREADS=8`` in a clean checkout of 26e950f, whose RTL loads
``engine_cmd`` only while the command FIFO offers a word (ef79334), ran the
test on that run's routed levels, with the sign-off command's netlists and
the flow's parasitics.
Both corners pass: the bench passes, every cell and macro of the SDF is
matched (145,948 cells), and the timing-check report holds no violation
besides those at synchronizer first stages (20 at SS, 6 at FF) and before
the power-up reset's release (1,832 at SS, none at FF), which the test
excuses with its reasons.

.. code-block:: text

   timing checks SS: 0 violations, besides 20 at synchronizer first stages and 1832 before the release
   timing checks FF: 0 violations, besides 6 at synchronizer first stages and 0 before the release
   RATE SWITCH TIMED PASS (SS FF)

.. list-table:: Shortest pulse after the first switch, run f2 (ps)
   :header-rows: 1

   * - Pin
     - SS high
     - SS low
     - FF high
     - FF low
   * - ``u_lane_clock_select.u_select/Y`` (root)
     - 455.346
     - 445.054
     - 453.254
     - 448.797
   * - ``u_lane0/clk``
     - 464.803
     - 435.597
     - 457.058
     - 444.993
   * - ``u_lane1/clk``
     - 464.651
     - 435.749
     - 456.723
     - 445.328
   * - ``u_lane2/clk``
     - 463.463
     - 436.937
     - 456.607
     - 445.444
   * - ``u_lane3/clk``
     - 464.663
     - 435.737
     - 457.015
     - 445.036
   * - ``u_exchange.link_03_valid/CLK``
     - 475.958
     - 424.442
     - 458.275
     - 443.776
   * - ``u_capture.buffer[0].u_memory/wclk``
     - 478.148
     - 422.252
     - 458.321
     - 443.730

At every pin and corner the shortest pulse equals the pin's steady ``clk_a``
pulse, so the switches add no shortening.
Relock is 4 to 7 lane clocks from the first edge of the new source and 11 to
14 from the move of ``rate_sel``.
The points under Not checked above hold for this run as well.

Run fin2
--------

Inside ``make signoff`` of run fin2 (2eb94ca) the test failed at SS with
9,597 mismatches, every output a cycle late, and passed at FF.
The bench read the DAC outputs at the falling edge of ``u_lane0/clk``; the
top of run fin2 has 15 ps of hold margin, and the delay that repair put on
the dac outputs made them settle after that edge at SS, though within their
output budget.
With the bench taking the outputs at the next rising edge (ec1310c), the
test was run again on the same layout::

   make rate-switch-timed THREADS=8 TOP_FINAL_NETLIST=build/signoff/hawfinch/layout/final.v \
     LANE_FINAL_NETLIST=build/signoff/hawfinch_lane/layout/final.v

.. code-block:: text

   timing checks SS: 0 violations, besides 21 at synchronizer first stages and 1240 before the release
   timing checks FF: 0 violations, besides 15 at synchronizer first stages and 0 before the release
   RATE SWITCH TIMED PASS (SS FF)

Every cell of the SDF was annotated (141,358), and relock was 4 to 7 lane
clocks from the first edge of the new source (11 to 14 from ``rate_sel``).
The RTL run and the zero-delay netlist run gave the same relock figures as
before the bench change (4 to 6, and 11 to 13).

.. list-table:: Shortest pulse after the first switch, run fin2 (ps)
   :header-rows: 1

   * - Pin
     - SS high
     - SS low
     - FF high
     - FF low
   * - ``u_lane_clock_select.u_select/Y`` (root)
     - 454.507
     - 445.615
     - 453.065
     - 448.841
   * - ``u_lane0/clk``
     - 464.148
     - 435.974
     - 457.555
     - 444.351
   * - ``u_lane1/clk``
     - 468.356
     - 431.766
     - 457.726
     - 444.180
   * - ``u_lane2/clk``
     - 464.174
     - 435.948
     - 457.313
     - 444.593
   * - ``u_lane3/clk``
     - 465.402
     - 434.720
     - 457.996
     - 443.910
   * - ``u_exchange.link_03_valid/CLK``
     - 478.074
     - 422.048
     - 460.638
     - 441.268
   * - ``u_capture.buffer[0].u_memory/wclk``
     - 480.316
     - 419.806
     - 461.484
     - 440.422

At every pin and corner the shortest pulse equals the pin's steady ``clk_a``
pulse.
The points under Not checked above hold for this run as well.
