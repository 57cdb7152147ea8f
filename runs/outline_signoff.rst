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
