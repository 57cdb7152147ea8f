Sign-off at the requirements' outline
=====================================

Both levels at the requirements' outline (lane 66.96 x 94.5 um, strip
449.28 x 112.32 um), rebuilt from a clean checkout with
``make signoff THREADS=8`` and judged by the sign-off command.

Run f1
------

Commit f3584b3 with the lane's scan-out buffer fix of 740c26a, and the top's
sign-off run again by hand with the feed points of 6991175 once the lane's
verdict had stopped the make target.

The lane's first attempt failed ``electrical``: ``scan_out[0]`` and
``scan_out[1]`` met logic with no buffer between.
Timing-driven placement's repair had removed the ties' port buffers before the
chains were stitched, so the last flop of each chain drove its port and its
own logic on one net.
The stitch now puts a buffer of its own on every ``scan_out`` and keeps it
from repair (740c26a), and the second attempt passed ``electrical``.

The top's VDD drop could not be measured at first, since the feed points of
the top row (y 110 um) lay above the VDD straps, which end at 103.6 um.
They now stand at y 100 um for both nets (6991175).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Die
     - 66.96 x 94.5 um, 6,327.7 um2 (goal 6,500)
     - 449.28 x 112.32 um, 50,463 um2 (goal 51,300), 4.00:1
   * - Cells
     - 3,638 um2, 59.6% of the core
     - 6,477 um2 and 29,916 um2 of macros
   * - Setup, ``func_a`` SS
     - +19.5 ps
     - +42.0 ps (``obs_valid`` into the capture)
   * - Setup, ``func_b`` SS
     - +291.9 ps
     - +61.7 ps
   * - Hold, worst corner
     - +5.6 ps (FF)
     - +5.4 ps (FF)
   * - Static IR drop
     - 0.33%
     - VDD 1.79%, VSS 1.48% (at ``u_lane3``)
   * - Power, ``test=workload`` at TT
     - 14.9 mW
     - 152.3 mW
   * - DRC, router
     - 0, 0
     - 0, 0
   * - Verdict
     - FAIL: ``record``
     - FAIL: ``levels``, ``record``

The record fails on the outline, as it must: it holds the first full pass's
7,297 um2 lane and 54,442 um2 top.
The top's ``levels`` item reads the lane's FAIL.
Port hold with the neighbours' 25 ps tolerance passes at every corner, since
this layout was repaired with the tolerance in its constraints.

Run f2
------

``make signoff THREADS=8`` in a clean checkout of 26e950f, with the RTL's
``engine_cmd`` load enable (ef79334).
The lane came out as in run f1 (+19.5 ps setup, +5.6 ps hold, 3,638 um2) and
failed only the record of the old outline.
The top failed ``slack`` and ``electrical`` by small margins:

.. code-block:: text

   slack setup/func_a/SS -0.001487 ns (at least 0), obs_data[18] to u_capture.obs_sample[18]$_DFF_P_/D; 2 of 15188 endpoints miss
   electrical slew/func_a/SS 1 pins over; worst rebuffer3935/A 0.3254 ns (at most 0.32)

The flow repairs to zero slack and to the slew limit at global-route
parasitics, and extraction after detailed routing took the worst port path
1.5 ps and one long wire 5 ps past them.
The top's repair now aims 10 ps past zero setup slack and 10% inside the slew
and capacitance limits (5b7a6d1).
Every own check passed but the flat timing of the same path and the top's
floorplan check, which stopped on a procedure lost from the channel script
when the channel measure was rewritten (restored in 82b2587).
The timed rate-switch test passed at SS and FF (runs/rate_switch_timed.rst).

Run f3
------

Run f2's build with the repair margins, the top laid out again.
At placement the congestion fell from 511 to 194 gcell edges and the top
passed ``slack`` at every mode and corner, but failed ``electrical`` on one
port: ``scan_out[21]`` was driven by its chain's last flop, beside that
flop's own logic, because timing-driven placement's repair had taken the port
buffer out before the chain was stitched, as in the lane.
The top's stitch now gives such a port a buffer of its own and keeps every
``scan_out`` buffer from repair (b58fa68); at placement no ``scan_out`` is
left without one.
The rest of this run's sign-off was not used, since its placement was
rebuilt for that test while the run went on.

Run fin
-------

``make signoff THREADS=8 RECORD=1`` in a clean checkout of b58fa68.
The lane signed off (``SIGNOFF PASS hawfinch_lane``).
The top failed only ``slack``: hold at FF on two port paths with the
neighbours' 25 ps tolerance, -4.7 ps in ``func_a`` and -3.6 ps in ``func_b``,
from ``cfr0_data`` into ``config_word``.

.. code-block:: text

   Startpoint: cfr0_data[3] (input port clocked by clk_a)
   Endpoint: config_word[3]$_DFFE_PP_
                                        -0.0047   slack (VIOLATED)

The flow repaired hold to a 5 ps margin at its own estimate, which extraction
took past zero on these paths, so the top's hold margin became 15 ps
(2eb94ca).

Run fin2
--------

``make signoff THREADS=8 RECORD=1`` in a clean checkout of 2eb94ca, 72
minutes on eight threads, with runs/signoff.csv written by the same run.

.. code-block:: text

   SIGNOFF PASS hawfinch_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hawfinch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` had nothing to compare in the clean checkout, which holds the limits
files but not the locked originals beside it, and ``record`` is not judged in
the run that writes the record.

.. image:: outline_top_route.png
   :alt: routed top of run fin2

.. image:: outline_lane_route.png
   :alt: routed lane of run fin2

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Die
     - 66.96 x 94.5 um, 6,327.7 um2 (goal 6,500)
     - 449.28 x 112.32 um, 50,463 um2 (goal 51,300), 4.000:1
   * - Cells
     - 3,638 um2, 59.6% of the core (58.1% placed)
     - 6,380 um2 in 46,305 cells, and 29,916 um2 of macros
   * - Setup at SS, ``func_a`` / ``func_b`` / ``scan``
     - +19.5 / +291.9 / +4,062 ps
     - +21.6 / +87.9 / +272.7 ps
   * - Hold, worst corner (FF)
     - +5.6 ps
     - +4.3 ps
   * - Static IR drop
     - VDD 0.32%, VSS 0.33%
     - VDD 1.78%, VSS 1.48% (at ``u_lane3``)
   * - Power, ``test=workload`` at TT
     - 14.9 mW
     - 152.0 mW (135.5 mW in the lanes and memories)
   * - SLVT share
     - 15.3%
     - 12.0% (14.2% over all cells)
   * - DRC, router
     - 0, 0
     - 0, 0

The project's own checks on the sign-off outputs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both levels' netlists and parasitics
     - setup +19.3 ps (``func_a`` SS); hold misses at FF, -7.0 ps
       (``func_a``) and -5.4 ps (``func_b``) on ``cfr0_data`` into
       ``config_word`` and ``obs_data`` into the capture; listed
   * - Lane-clock skew and insertion, both modes
     - spread 28.5 ps, insertion 417.7 / 420.9 ps at SS; 32.2 ps,
       249.6 / 251.3 ps at FF; timer skew at most 63.1 ps
   * - SLVT, utilization, channels and aspect, IR sum
     - pass: 14.2%; 59.6% routed; widest band 10.80 um, 4.000:1; VDD 2.11%,
       VSS 1.81%
   * - Top floorplan (keep-outs, pin edges, M7 ceiling, chains per tree,
       balance)
     - pass; chains 3 x 750 and 4 x 1,111 against the lanes' 1,049
   * - Scan shift, reset X, zero-delay rate switch, clock gates
     - pass
   * - Timed rate switch
     - failed at SS on a bench fault, passed once mended (below)
   * - Frame-transfer reset sweeps
     - ``adp_rst_n`` alone passes (dropped to point 825, applied from 826);
       ``rst_n`` alone fails on the lost frame; listed

Flat timing refers the port budgets to the mean over the lanes' and the
top's lane-clock registers, about 9 ps earlier than the top-level reference
that sign-off and the plain hand-off constraints use, and against which the
same paths meet hold.
The miss stays listed as ``flat_timing`` in signoff/pending, with this
reason; a layout repaired to flat timing's reference was not run.

The timed rate-switch test failed at SS with 9,597 mismatches, every output
one cycle late from the first judged cycle.
The bench read the DAC outputs at the falling edge of the lane clock, and
the larger hold margin had put enough delay on the dac outputs that they
settled after that edge at SS, although inside their output budget.
The bench now takes them at the next rising edge, as the DAC interface's
registers do (ec1310c), and the RTL run and the zero-delay run on this
layout give the same relock figures as before.
