Release attempt on the handshake RTL
====================================

Run fin2 left three listed misses in signoff/pending: a fitted frame lost
under ``rst_n`` alone, flat timing's hold at FF against a port reference of
its own, and the plain hand-off constraints' worst setup on output ports.
We cleared each at its cause, laid the design out again and ran the whole
sign-off with the release bars.

Causes and fixes
----------------

- Frame loss (A). The loader counted its frame as sent once the last word
  entered the update FIFO, so the clear that ``rst_n`` brings restarted
  nothing while the receiver dropped the words in flight.
  The loader now holds the frame until the receiver answers that it applied
  or discarded it, and sends it again from its header when a clear comes
  first (a62d9ec, specification, Resets).
  The bench's ``rst_n`` sweep then ran to its end and failed in its own
  model, which still expected a table switch once set 82 held the fit;
  460be8d clears that expectation.
  ``test=frame_reset`` repeats the old failing point in every bench run, and
  ``test=sweep_frame_both`` sweeps both resets together.
- One port reference (B). Flat timing took the lanes' registers into the mean
  clock arrival, 11 to 13 ps earlier than the top's own registers that
  sign-off and the hand-off constraints refer to.
  Flat timing now names the same reference register through a hook in the
  mode constraints and fails when its latency is more than 1 ps from the
  published one (89bb005, specification, Port timing reference).
  The hand-off views are written from the top's sign-off netlist and
  extraction, since the flow's own extraction put the reference 4.7 to
  6.3 ps earlier (f7bdd18).
- Hand-off constraints (C). The check required the plain files' slack to
  equal the project's. The project's output budgets take credit for clock
  path that the port registers share with the reference register inside the
  block, which a neighbour cannot share, so the plain files are stricter on
  outputs.
  ``make handoff-timing`` now requires the plain slack to be no more than the
  project's plus 1 ps on every port and never negative, in every mode at SS,
  TT and FF, and runs among make signoff's own checks (1085b83).

Run rc1
-------

``make signoff THREADS=8 RELEASE=1`` in a clean checkout of d7a9097 (the RTL,
check and CI changes, without the bench's frame cases), 77 minutes.
Both levels were laid out again; the lane's layout is the same as run
fin2's to the byte.

- ``SIGNOFF PASS hawfinch_lane`` under the release bars.
- ``SIGNOFF FAIL hawfinch``, on ``record`` alone: the new top's cell area
  (6,658 against 6,380 um2), wire length (449,881 against 385,950 um) and
  excepted endpoints (3,118 against 3,102) lay outside 2% of fin2's record.
  Every other check passed under the release bars.
- Own checks: flat timing and the lane-clock check failed on the published
  reference latencies alone, which the new top's tree had moved (``clk_a``
  at SS 432.6 ps against fin2's 409.1 ps); every slack passed.
  ``reset-sweep-frame-both`` failed since the bench did not yet hold the
  test. The ``rst_n`` sweep failed as its pending row gave.
  Every other own check passed, ``handoff-timing`` and the timed rate-switch
  test at SS and FF among them.

The new latencies were published in doc/integration.rst (8dce256), and with
them flat timing and the lane-clock check pass on rc1's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - fin2 (2eb94ca)
     - rc1 (d7a9097)
   * - Top setup, SS, ``func_a`` / ``func_b`` / ``scan``
     - +21.6 / +87.9 / +272.7 ps
     - +27.1 / +36.8 / +226.0 ps
   * - Top hold, FF
     - +4.3 ps
     - +9.5 ps
   * - Lane setup SS, hold FF
     - +19.5 ps, +5.6 ps
     - +19.5 ps, +5.6 ps
   * - Flat timing, worst hold at FF
     - -7.0 ps (``func_a``, own mean), listed
     - +5.6 ps, against the published reference
   * - Plain constraints, worst port setup at SS, ``func_a``
     - 21.2 ps, listed as less than the project's
     - 25.5 ps (``scan_out[18]``), judged no easier and met
   * - ``rst_n`` frame sweep
     - frame lost at point 827, listed
     - frame sent again up to point 835, applied after the reset
   * - Lane-clock insertion and spread, SS
     - 417.7 ps, 28.5 ps
     - 460.1 ps, 42.3 ps
   * - IR drop VDD, VSS (sum of levels)
     - 2.11%, 1.81%
     - 2.11%, 1.81%
   * - SLVT share overall
     - 14.2%
     - 14.3%
   * - Top power, ``test=workload`` at TT
     - 152.0 mW
     - 152.4 mW

Record run
----------

The sign-off command refuses ``--record`` together with ``--release``, since a
release compares its figures with the record.
So the top's record was written by ``signoff run -j 9 signoff/hawfinch.toml
--record`` on rc1's layout from a checkout of 8dce256, whose bench holds the
frame cases (run rec).
The lane's rows stand as run fin2 wrote them, since rc1's lane passed
``record`` against them under the release bars.

Run rel1
--------

``make signoff THREADS=8 RELEASE=1`` in a clean checkout of 18e79e4 beside
the locked limits, as CI's checkout stands, then ``make handoff
handoff-check THREADS=8``; 92 minutes for the sign-off target and 2.5 for
the hand-off.
The layouts came out equal to rc1's in every recorded figure, and the
record check passed against run rec's rows.

.. code-block:: text

   SIGNOFF PASS hawfinch_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hawfinch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   BENCH FAIL cycle 75205942: both resets at point 838, and a frame of set 84 was applied after them
   BENCH FAIL cycle 75386057: both resets at point 840, and a frame of set 84 was applied after them
   BENCH FAIL cycle 75474541: bench put an apply in cycle 75474540 too close to a reset
   OWN CHECKS FAIL: reset-sweep-frame-both
   HANDOFF SDC PASS scan fast    (36 hand-off items pass, none fails)

.. image:: release_top_route.png
   :alt: routed top of run rel1

.. list-table::
   :header-rows: 1

   * - Item
     - fin2 (2eb94ca)
     - rel1 (18e79e4)
   * - Verdicts
     - PASS at both levels, three listed misses
     - PASS at both levels under the release bars; own checks pass but
       ``reset-sweep-frame-both``, so not signed off
   * - A: ``rst_n`` frame sweep, directed case at point 827
     - frame lost, listed
     - frame sent again and applied; ``test=frame_reset`` in every bench run
   * - A: ``adp_rst_n`` and both-resets sweeps
     - ``adp_rst_n`` passes; both not run
     - ``adp_rst_n`` passes (826 dropped, 74 applied); both resets fail at
       points 838 to 842
   * - B: flat timing, worst hold at FF
     - -7.0 ps against its own mean, listed
     - +5.6 ps against the published reference
   * - C: plain constraints
     - worst setup below the project's, listed
     - no easier than the project's and met in every mode at SS, TT and FF
   * - Top setup, SS, ``func_a`` / ``func_b``; hold, FF
     - +21.6 / +87.9 ps; +4.3 ps
     - +27.1 / +36.8 ps; +9.5 ps

The both-resets sweep had been tried only over points 820 to 831 before the
run, and failed further on, near the frame's end.
At 838 and 840 a frame of set 84 was reported applied after both resets,
and at 841 and 842 the model stopped on its own check of an apply too close
to a reset.
The bench takes the status events from its queue only once the resets are
over, so a report issued as the resets fell may be counted after them; this
was not analysed, and the design is not signed off.
This was the first attempt at the miss.

Not checked in rel1: the bench commits that follow it (tb/README.rst,
Mutants) ran only in the sign-off command's bench, coverage and mutant
checks, and the fuller both-resets sweep among them fails in the same place,
as signoff/pending lists.
