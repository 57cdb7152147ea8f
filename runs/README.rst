Runs
====

Each row is a run that decided something. Slack is at the slow corner in
``func_a`` (lane clock, and ``clk_adp`` where the level has it), with the
project's constraints, 5% derate and uncertainty, and ideal clocks before the
tree. Figures at placement come from the flow's own timer, not from sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis, ``MEM_TAPS`` 1 to 3 (synthesis_sizing)
     - 6f51d33
     - lane
     - synthesis
     - -26 (2 taps, before repair)
     -
     -
     -
     -
     - 2,530 (2 taps)
   * - lane_placement, two taps
     - ae903b9
     - lane
     - detailed placement
     - -35
     -
     -
     - not run
     - not run
     -
   * - lane_placement, three taps
     - 5e3f0a9
     - lane
     - detailed placement
     - -23.7
     - -180
     - not run
     - not run
     - not run
     - 3,596
   * - top_placement, exceptions lost at the scan swap
     - 9457117
     - top
     - detailed placement
     - -598 / -792
     -
     -
     - not run
     - not run
     -
   * - top_placement, decoder fields pulled into the north channel
     - 9457117
     - top
     - detailed placement
     - -115 / +90.6
     -
     -
     - not run
     - not run
     -
   * - top_placement, final
     - 22d62a7
     - top
     - detailed placement, global route estimate
     - +91.4 / +65.8 (+42.2 / +28.7 with global-route parasitics)
     - 0
     - +8.8
     - 368 horizontal, 8 vertical gcell edges
     - not run
     - 4,504 (top cells only)
   * - lane_route, whole sign-off
     - 4cab1dd
     - lane
     - GDS, sign-off open on its record only
     - +24.3
     - 0
     - +6.4 (FF)
     - 0
     - 0 (router and deck)
     - 3,634
   * - top_route, channel trials: south channel 17.28 um, west capture
       column lowered
     - c0e0cdc
     - top
     - detailed placement, global route estimate
     - +45.3 / +87.0
     -
     - +16.2
     - 22 horizontal gcell edges
     - not run
     -
   * - top_route, memory clock pins on leaf nets (first whole top run)
     - c0e0cdc
     - top
     - GDS, sign-off
     - met in func modes; scan hold -214 (SS)
     -
     - -1.5 (FF)
     - 264 edges after global route
     - 3 router markers
     -
   * - top_route, memory clock buffers, scan_clk as a clock
     - d3ac1e6
     - top
     - GDS, sign-off to IR
     - met
     -
     - met
     - 16 edges after global route
     - 3 router markers
     -
   * - top_route, final: M7 every 5.4 um, covariance memories spaced
     - dee1b69
     - top
     - GDS, whole sign-off: all but the record pass
     - +20.3 / +46.3
     - 0
     - +6.4 (FF)
     - 10 edges after global route, 0 after detailed route
     - 0 (router and deck)
     - 6,513
   * - lane, whole sign-off beside the final top
     - dee1b69
     - lane
     - GDS, SIGNOFF PASS
     - +24.3
     - 0
     - +6.4 (FF)
     - 0
     - 0 (router and deck)
     - 3,634
   * - ``make signoff`` from a clean checkout, both levels (top_signoff)
     - 48dd8cc, a151f7c
     - both
     - GDS, SIGNOFF PASS at both levels, every own check passing
     - +20.3 / +46.3 (top), +24.3 (lane)
     - 0
     - +6.4 (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,513 (top), 3,634 (lane)
   * - rate_switch_timed, run fp with routed delays at SS and FF
     - e68fad9
     - both
     - timed netlist simulation: bench passes, every pulse within its limit,
       timing checks fail at ``u_status.engine_cmd`` (1 at SS, 10 at FF)
     -
     -
     -
     -
     -
     -
   * - top_placement, strip at the requirements' outline (fp, fp2 to fp4)
     - b6f3181
     - top
     - placement; fp to GDS
     - +64.3 / +10.5 (fp)
     -
     - -3.9 (fp, before the tree)
     - 152 edges at placement (fp); 116 to 13,650 in the trials
     - 0 (fp, router)
     -
   * - outline_signoff f1, both levels from a clean checkout
     - f3584b3, 740c26a
     - both
     - GDS, whole sign-off: all but the record of the old outline pass
     - +42.0 / top, +19.5 / lane
     - 0
     - +5.4 (FF)
     - 379 edges at placement, 0 after detailed route
     - 0 (router and deck)
     - 6,477 (top), 3,638 (lane)
   * - outline_signoff f2, with the engine_cmd load enable
     - 26e950f
     - both
     - GDS, whole sign-off: top misses setup by 1.5 ps and one slew
     - -1.5 (top), +19.5 (lane)
     - -2.7
     - +5.6 (FF)
     - 511 edges at placement
     - 0 (router and deck)
     - 6,722 (top), 3,638 (lane)
   * - outline_signoff f3, repair margins
     - 5b7a6d1
     - top
     - GDS, sign-off: slack met, one scan_out without a port buffer
     - met
     - 0
     - met
     - 194 edges at placement
     -
     -
   * - outline_signoff fin, top scan_out buffers
     - b58fa68
     - both
     - GDS, whole sign-off: lane SIGNOFF PASS, top misses hold at FF on a
       port path
     -
     -
     - -4.7 (FF, ``cfr0_data[3]``)
     - 192 edges at placement
     -
     -
   * - rate_switch_timed, run f2 with routed delays at SS and FF
     - 26e950f
     - both
     - timed netlist simulation: passes, no timing-check violation
     -
     -
     -
     -
     -
     -
   * - outline_signoff fin2, ``make signoff RECORD=1`` from a clean checkout
     - 2eb94ca
     - both
     - GDS, SIGNOFF PASS at both levels; own checks pass but three listed
       misses, and the timed test's bench fault, mended in ec1310c
     - +21.6 / top, +19.5 / lane
     - 0
     - +4.3 (FF)
     - 192 edges at placement, 0 after detailed route
     - 0 (router and deck)
     - 6,380 (top), 3,638 (lane)
   * - handoff, views of run fin2
     - 2eb94ca
     - both
     - every view written; GDS, abstracts and 12 models pass, plain
       constraints miss worst setup on three output-port files
     -
     -
     -
     -
     -
     -
   * - rate_switch_timed, run fin2 with the mended bench
     - ec1310c
     - both
     - timed netlist simulation at SS and FF: passes, no timing-check
       violation
     -
     -
     -
     -
     -
     -
   * - release rc1, ``make signoff RELEASE=1`` from a clean checkout
     - d7a9097
     - both
     - GDS, lane SIGNOFF PASS, top fails only ``record``; own checks fail
       on the published latencies and the missing both-resets test
     - +27.1 / top, +19.5 / lane
     - 0
     - +9.5 (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,658 (top), 3,638 (lane)
   * - release rec, the top's record on rc1's layout
     - 8dce256
     - top
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +27.1
     - 0
     - +9.5 (FF)
     -
     - 0
     - 6,658
   * - release rel1, ``make signoff RELEASE=1`` from a clean checkout
     - 18e79e4
     - both
     - GDS, SIGNOFF PASS at both levels under the release bars; own checks
       fail only ``reset-sweep-frame-both`` (points 838 to 842)
     - +27.1 / top, +19.5 / lane
     - 0
     - +9.5 (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,658 (top), 3,638 (lane)
   * - release rel2, ``make signoff RELEASE=1`` from a clean checkout
     - abde45b
     - both
     - GDS, SIGNOFF PASS at both levels under the release bars,
       ``OWN CHECKS PASS``
     - +27.1 / top, +19.5 / lane
     - 0
     - +9.5 (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,658 (top), 3,638 (lane)
   * - release rel3, release 1.0, ``make signoff RELEASE=1`` from a clean
       checkout
     - f7d7583
     - both
     - GDS, SIGNOFF PASS at both levels under the release bars,
       ``OWN CHECKS PASS``
     - +27.1 / top, +19.5 / lane
     - 0
     - +9.5 (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,658 (top), 3,638 (lane)
   * - eco1, the ECO stage on rel3's routed top (eco1)
     - 3f1d1e3
     - top (ECO)
     - GDS; ``frozen`` and ``equiv`` pass
     - +20.4 (stage's timer)
     - 0
     - +9.4 (FF, stage's timer)
     - 0 after detailed route
     - 0 (router)
     - 370 cells added, 204 removed
   * - eco-rec, ``make signoff-eco RECORD=1`` (eco1)
     - 80a8b67
     - top (ECO)
     - GDS, 29 sign-off checks pass; ``levels`` fails on a lane rebuilt
       after its own run, and ``power_mw`` leaves the lanes out
     - +27.1
     - 0
     - +9.4 (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,678 (top)
   * - eco-rec2, ``--only levels,power,ir --record`` (eco1)
     - 0d1779d
     - top (ECO)
     - ``levels``, ``power`` (152.42 mW) and ``ir`` pass
     -
     -
     -
     -
     -
     -
   * - release rel11, release 1.1, ``make signoff RELEASE=1`` from a clean
       checkout (release_1_1)
     - a8a295c
     - lane, top, ECO
     - GDS, SIGNOFF PASS at all three levels under the release bars,
       ``OWN CHECKS PASS`` for release 1.0 and for the ECO
     - +27.1 / top and ECO, +19.5 / lane
     - 0
     - +9.5 (top), +9.4 (ECO) (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,658 (top), 6,678 (ECO), 3,638 (lane)
   * - ci11, ``.ci/run`` from a clean checkout
     - 0d1779d
     - lane placed, ECO bench
     - passes in 28.0 min
     -
     -
     -
     -
     -
     -
   * - r20, ``make eco-points THREADS=8`` in a clean clone with a build
       folder that is not a link and an empty HOME (eco_points)
     - bd2e18c, then 67e3534
     - top (ECO), changed points
     - the same inputs and 94 points as rel11; with the fix, the proof of
       all 15,449 points and ``make eco-points-faults`` passing
     -
     -
     -
     -
     -
     -
   * - i20, rel11's changed-points job run again on rel11's inputs, one key
       changed at a time (eco_points)
     - bd2e18c
     - top (ECO), changed points
     - the sweep leaves 0 to 2,388 points undecided, changing from run to
       run at one thread
     -
     -
     -
     -
     -
     -
   * - ci20, ``.ci/run`` from a clean checkout with ``THREADS=8``
     - bd2e18c
     - lane placed, ECO bench
     - passes in 19.2 min (ECO bench side 19.1 min, the rest 17.7); the
       last 8 min beside run rel20
     -
     -
     -
     -
     -
     -
   * - r20-bench6, ``make bench-eco THREADS=6`` (eco_points)
     - 1f0e48b's recipe
     - ECO bench
     - passes in 13.1 min, beside run rel20
     -
     -
     -
     -
     -
     -
   * - release rel20, release 1.1 rebuilt, ``make signoff THREADS=8
       RELEASE=1`` from a clean clone with a build folder that is not a link
       and an empty HOME (eco_points)
     - e00dbcf
     - lane, top, ECO
     - GDS, SIGNOFF PASS at all three levels under the release bars;
       ``OWN CHECKS PASS`` for release 1.0 and for the ECO, with
       ``eco-points-faults``; lane, top and ECO DEFs and the ECO netlist equal
       rel11's; 150 min
     - +27.1 / top and ECO, +19.5 / lane
     - 0
     - +9.5 (top), +9.4 (ECO) (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,658 (top), 6,678 (ECO), 3,638 (lane)
   * - ci21, ``.ci/run`` from a clean checkout, twelve threads, nothing
       else running (eco_points)
     - 1f0e48b
     - lane placed, ECO bench
     - passes in 14.7 min (ECO bench side 14.6, lane bench 12.0, the rest
       9.2)
     -
     -
     -
     -
     -
     -
   * - l11, ``make top THREADS=8`` of release 1.1's folded RTL, sign-off
       timing groups (release_1_2)
     - 2b370f2
     - top
     - GDS; ``slack`` fails at ``obs_data`` into the capture's input
       registers (17 endpoints)
     - -6.8 (``func_a``), +70.3 (``func_b``)
     - -65.4
     - +12.1 (FF)
     - 0 after detailed route
     - 0 (router)
     -
   * - l12a, the same of the three mends (release_1_2)
     - 6bb164e
     - top
     - GDS; ``slack`` fails in ``func_b`` and scan from the rate flag into
       the coupling memory
     - +24.2 (``func_a``), -133.7 (``func_b``), -1,010.8 (scan)
     - -969.3 (``func_b``)
     - +9.5 (FF)
     - 0 after detailed route
     - 0 (router)
     -
   * - l12b, the rate flag bounded at 450 ps in ``func_a``
       (release_1_2)
     - 2a59d58
     - top
     - GDS; 54 of 54 slack items; ``constrained`` fails in scan,
       ``crossings`` on the flag
     - +16.6 (``func_a``), +85.9 (``func_b``), +244.4 (scan)
     - 0
     - +0.9 (FF)
     - 0 after detailed route
     - 0 (router)
     -
   * - p12, ``make signoff THREADS=8 RECORD=1`` (release_1_2)
     - a0378fb
     - lane, top
     - GDS; every physical check passes at both levels; the bench, its
       coverage and mutants and the gate-level runs fail on faults of the
       bench; record written
     - +16.6 / top, +19.5 / lane
     - 0
     - +0.9 (top), +5.6 (lane) (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,411 (top), 3,638 (lane)
   * - rec and rec2, ``signoff run --only lock,design,bench --record`` of
       each level (release_1_2)
     - f09b50d
     - lane, top (bench)
     - bench passes; the bench rows of the record
     -
     -
     -
     -
     -
     -
   * - ci27, ``.ci/run`` from a clean checkout, twelve threads, beside two
       release runs (release_1_2)
     - fb4fd42
     - lane placed, top bench
     - passes in 37.1 min (top bench side 24.7, lane bench 36.9)
     -
     -
     -
     -
     -
     -
   * - ci29, ``.ci/run`` from a clean checkout, HOME empty, twelve threads,
       nothing else running (release_1_2)
     - 774deeb
     - lane placed, top bench
     - passes in 39.8 min (top bench side 31.8, lane bench 39.7)
     -
     -
     -
     -
     -
     -
   * - release rel12, ``make signoff THREADS=8 RELEASE=1`` from a clean
       checkout, stopped in the top's sign-off (release_1_2)
     - fb4fd42
     - lane, top
     - ``SIGNOFF PASS hawfinch_lane: 28 passed``; stopped once the
       ``adp_rst_n`` frame sweep was seen to fail on its bench
     - +19.5 / lane
     - 0
     - +5.6 (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 3,638 (lane)
   * - release rel12b, ``make signoff THREADS=8 RELEASE=1`` from a clean
       checkout, HOME empty (release_1_2)
     - eb88ff8
     - lane, top
     - GDS, SIGNOFF PASS at both levels under the release bars, record 37
       and 53 items; own checks not finished within the session
     - +16.6 / top, +19.5 / lane
     - 0
     - +0.9 (top), +5.6 (lane) (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,411 (top), 3,638 (lane)
   * - release rel13, ``make signoff THREADS=8 RELEASE=1`` from a clean
       checkout, HOME empty, nothing else running (release_1_2)
     - 235f7ae
     - lane, top
     - GDS, SIGNOFF PASS at both levels under the release bars, record 37
       and 53 items, OWN CHECKS PASS, in 166 min; then ``make handoff
       handoff-check``: 36 of 36 items
     - +16.6 / top, +19.5 / lane
     - 0
     - +0.9 (top), +5.6 (lane) (FF)
     - 0 after detailed route
     - 0 (router and deck)
     - 6,411 (top), 3,638 (lane)

Rows from the routed levels give sign-off figures, with hold at the fast
corner; the top's WNS gives the lane clock and ``clk_adp``.
The first whole top run's figures also show a lane-clock skew of 144 ps
(limit 100 ps), the memories being clocked late on the leaf nets, and 142
inputs without a port buffer; the VDD drop of the third run was 12.0% at the
east capture column.
