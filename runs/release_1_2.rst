Release 1.2: three RTL faults mended, the top laid out anew
===========================================================

Release 1.2 is release 1.1's function with three faults of its RTL mended.
We folded release 1.1's patch series into the tree (2b370f2), mended the
three faults in the RTL, and laid the top out again from that RTL with the
flow of release 1.0.
The lanes' RTL did not change, and their layout is release 1.0's.
Release 1.1's ECO stage stays in the tree, outside the build and CI, and runs
at commit e00dbcf.

The faults
----------

Each fault broke a rule of the specification or the interface document with
legal input.
Each test below was seen to fail on the RTL before the mend and to pass after
it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Fault
     - Cause and mend
     - Test
     - Before / after
   * - Entries offered to the command FIFO during ``adp_rst_n`` alone were
       dropped uncounted
     - The report mux took ``smp_clear``, which also rises for
       ``adp_rst_n`` alone, as its only clear: an arriving entry was queued
       and thrown away with the count. The mux now also takes the sample
       reset; in a clear without it every arrival and every queued entry is
       counted, the count is kept, and the ``0xA`` word goes out after the
       clear (3c75d35).
     - top bench, the drop sweep at the end of ``test=reset_adapt`` (also
       ``test=reset_drops``)
     - ``0 of 2 APPLY_TABLES packets reported and 0 counted``, 29 of 37
       points failing / ``BENCH PASS``
   * - A fit stopped by lost buffers kept the path's old covariance exponent
     - ``path_shift`` was written only at RESTART and FINISH. The cycle after
       a lost step now writes the exponent that the step's pass formed
       (3c75d35).
     - engine bench, a restarted path-0 fit stopped at sample 62, a path-1
       fit, then path 0 again, compared bit for bit with the model
       (018d774)
     - three taps: ``fit 9: frame word 6 is 00045b000, expected 00045c000``;
       two taps: ``fit 9: frame word 4 is 000435000, expected 000434000`` /
       ``BENCH PASS`` in both
   * - A frame of the old rate was written and applied at the second lane
       edge after a switch
     - ``rate_lane`` was a two-stage synchronizer of ``enable_b`` on the
       lane clock, which stops during the break, so it named the new source
       only from the second edge. It is now a register that takes
       ``enable_b`` at the falling edge of ``clk_b``, where the B gate's latch
       takes it, so it names the gate of every lane-clock edge (6bb164e).
     - unit bench ``switch_tb`` (144 muted switches, both directions), and
       the clock mux bench's check of ``rate_lane`` at every lane-clock edge
     - ``pair of a frame tagged A written at lane edge 4 after the target
       change (clk_b)``, 240 errors; clock mux bench 140 errors /
       ``BENCH PASS``, nearest change of ``rate_lane`` 678.2 ps from an edge
       over 60 seeds

The top bench does not judge the second fault at the ports: the ports do not
show the step in which a fit stopped, and the bench does not compare fitted
tables with the model (tb/README.rst).

Layouts
-------

Each trial is ``make top THREADS=8`` and the sign-off command's timing groups
(``--only timing``, and later ``constrained`` and ``crossings``).

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Result
     - Cause and what followed
   * - l11, 2b370f2 (release 1.1's RTL, folded)
     - setup ``func_a`` -6.8 ps at SS, 17 endpoints, all ``obs_data`` into
       ``u_capture.obs_sample``
     - Hold repair put six buffers on each input (39 ps of hold slack left
       at FF), and sign-off refers the budget to ``u_decoder.report[3]`` at
       425 ps where the flow's constraints had named a register at 406.6 ps.
       The RTL changed before any fix of the flow; the later layouts met
       these paths.
   * - l12a, 6bb164e
     - ``func_a`` met; ``func_b`` -133.7 ps at SS (22 endpoints) and scan
       -1,010.8 ps (71 endpoints), from ``u_clock_mux.rate_lane`` into the
       coupling memory's address
     - A half-period path in ``func_b`` whose launch branch is balanced with
       the lane tree (437 ps against the memory clock's 349 ps), while the
       layout, built in ``func_a``, saw only the 900 ps crossing bound and
       left 644 ps of logic unrepaired. The ``func_a`` bound became 450 ps
       (2a59d58), and the flag's paths to ``scan_clk`` a crossing.
   * - l12b, 2a59d58
     - 54 of 54 slack items; setup +16.6 ps (``func_a``), +85.9 ps
       (``func_b``), +244.4 ps (scan) at SS, hold +0.9 ps at FF;
       ``constrained`` failed in scan mode, ``crossings`` on the flag
     - A false path gives the crossing no bound, so the scan paths take the
       crossings' 900 ps bound (661f446). The crossing check found no
       synchroniser-driven select, enable or gate for the flag's loads and
       does not take it as qualified, so it is of the scheme other, with its
       reason and the clock mux bench's assertion (a0378fb).

The sign-off bench run of 661f446 (ci26) failed the design check on 13 bench
runs against the command's 12, so the drop sweep moved into
``test=reset_adapt`` (a0378fb).

Record and release runs
-----------------------

Run p12 (``make signoff THREADS=8 RECORD=1`` of a0378fb) built both levels and
judged them with ``--record``.
Its top equals l12b's layout in every slack figure (setup +16.6 ps, hold
+0.9 ps), and its sign-off passed every physical check at both levels: slack
54 of 54, LVS, DRC, routing, grid, IR (top 1.78%, lane 0.33%), power
(152.07 mW), equivalence and RTL comparison, crossings, macros.
Its bench stopped on two faults of the bench itself: a figure line that the
command does not read (``FIGURE reset_drops_points_counted 29 of 37``), and
``test=first_access`` failing on the counted drop of a packet taken in the
first lane cycle after ``adp_rst_n`` rises, which the bench took as no
report missing.
Its gate-level runs of ``test=adapt`` failed from seed 3, where two trials
of a discarded frame's fit gave the same outputs and the bench kept the
wrong one (a9d6222 and f09b50d mend the three; runs/README.rst).
The committed record takes p12's layout rows and the bench rows of
``signoff run --only lock,design,bench --record`` at f09b50d (runs rec and
rec2).

Run rel12 (``make signoff THREADS=8 RELEASE=1`` of fb4fd42 in a clean
checkout, HOME empty) gave ``SIGNOFF PASS hawfinch_lane: 28 passed`` with the
record's 37 items.
Before its top's sign-off ended, a run of the three frame sweeps on the same
bench showed the ``adp_rst_n`` sweep failing where the receiver's applied
word is dropped and counted in the reset (``1 command entries counted as
dropped, but only 0 reports are missing``), so we stopped rel12, mended the
sweep's accounting (eb88ff8) and started rel12b.
On eb88ff8 the ``adp_rst_n`` sweep passes with 826 points dropped and 74
applied, and the sweep of both resets with 825 written and 75 fitted, as in
release 1.1.
The own checks that read the layout ran by hand on rel12's build, which is
the same layout: flat timing passes in every mode and corner with the
published reference latencies (setup +16.6 ps, hold +1.0 ps at FF in
``func_a``), the lane clock skew is 25.8 ps and its insertion 426.3 ps at SS,
and the SLVT, utilization, channel and floorplan checks pass.

Run rel12b (``make signoff THREADS=8 RELEASE=1`` of eb88ff8 in a clean
checkout, HOME empty) built the same lane DEF as rel12 and the same top DEF
as p12 and rel12, and gave, under the release bars:

.. code-block:: text

   SIGNOFF PASS hawfinch_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hawfinch: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record check passed all 53 items against the committed record,
its bench 18 of 18 and its gate-level runs 24 of 24 (``test=adapt`` from
seed 3 among them).
The two levels took 118 minutes on eight threads beside other runs; its own
checks were stopped unfinished by the end of that session.
``make handoff handoff-check`` on rel12's build wrote release 1.2's views and
passed all 36 items, with the closest port setup 23.1 ps on ``obs_data[8]``
at SS and the closest port hold 1.0 ps on ``cfr0_data[31]`` at FF.

The release run
---------------

Run rel13, ``make signoff THREADS=8 RELEASE=1`` of 235f7ae in a clean
checkout with an empty HOME and an empty build folder, is release 1.2's
release run.
It built the same lane DEF as rel12 and rel12b and the same top DEF as p12,
rel12 and rel12b, and gave:

.. code-block:: text

   LEVELS: SIGNOFF PASS hawfinch_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, SIGNOFF PASS hawfinch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   OWN CHECKS PASS

The lane took 48 minutes from synthesis to its verdict, the top 68 from
synthesis to its verdict and the own checks 50, 166 minutes in all on eight
threads with nothing else running.
The record check passed 37 and 53 items, the top's bench 18 of 18 and its
gate-level runs 24 of 24; coverage is 98.6% of lines and 96.7% of branches
at the top and 100% of both in the lane, and the same five mutants survive
(top 0, 18 and 104, lane 6 and 20).
Its figures equal those above: setup +16.6 ps (``func_a``), +85.9 ps
(``func_b``) and +244.4 ps (scan) at SS, hold +0.9 ps at FF, flat timing
+16.6 ps and +1.0 ps, lane-clock skew 25.8 ps and insertion 426.3 ps at SS,
IR sums 2.11% (VDD) and 1.81% (VSS), 152.07 mW, and the frame sweeps 826
dropped and 74 applied, 825 written and 75 fitted.
``make handoff handoff-check THREADS=8`` on its build wrote release 1.2's
views and passed all 36 items in 3 minutes, with the
closest port setup 23.1 ps on ``obs_data[8]`` at SS and the closest port hold
1.0 ps on ``cfr0_data[31]`` at FF, and the same reference latencies as
before.
Excerpts of its check lines are in runs/release_1_2_signoff.txt.

Not checked
-----------

- The top's hold slack is +0.9 ps at FF (the closest port, ``cfr0_data[31]``,
  +1.0 ps with the plain constraints), 8.6 ps less than l12a's layout before
  the 450 ps bound on the rate flag; the cause was not looked into.
- The stopped fit at the ports, and the two-tap engine bench in CI
  (tests/engine/README.rst).
- CI (run ci29, 774deeb) took 39.8 minutes with nothing else running, well
  over release 1.1's 14.7; the lane's bench side on three threads is the
  longest, and its split over the sign-off command's jobs was not looked
  into.
