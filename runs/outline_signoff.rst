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
