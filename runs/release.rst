Release 1.0 on the handshake RTL
================================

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
over, so a report issued as the resets fell may be counted after them.
This was the first attempt at the miss, and the design was not signed off
on rel1.

Not checked in rel1: the bench commits that follow it (tb/README.rst,
Mutants) ran only in the sign-off command's bench, coverage and mutant
checks, and the fuller both-resets sweep among them failed in the same place.
Runs rel2 and rel3 include them.

Both-resets sweep, second attempt
---------------------------------

A trace of points 836 to 843 on the bench of 218702e showed the cause.
Near point 840 the receiver applies the frame just before the resets, and
its report reaches the status port one to four lane cycles before they fall.

.. code-block:: text

   cycle 359101: status word 80000150
   cycle 359103: dac1_valid 1 rst_n 0 adp_rst_n 0 mute 0 rate_ack 0
   BENCH FAIL cycle 359179: a frame reported applied after both resets at point 839
   cycle 539472: status word 80000150
   BENCH FAIL cycle 539474: bench put an apply in cycle 539473 too close to a reset

Both failures were the bench's.
A report that arrived in the cycle in which the bench starts the resets was
taken from the queue only after them, and one that came a few cycles earlier
tripped the model's guard against applies that the bench schedules close to
a reset.
The design did what the specification's Resets section gives: the frame was
applied before the resets, and both resets then returned the lanes to the
reset image with the fitted set in the coupling memory.
d64e651 takes each report with the cycle in which it arrived, counts one
from before the fall as the frame applied before the resets, and keeps a
reported apply ahead of the reset in the model.
A report after the fall, or a second report, still fails: on a scratch
loader whose reset keeps its frame pending, points 600 and 601 fail with
``a frame reported applied in cycle 89219, after both resets fell in cycle
88315``.
The whole sweep then passed, with 825 points keeping the written set and 75
leaving the fitted one (step at point 825), and the pending row went.

The SBY proofs behind the surviving mutants became ``make proofs``, an own
check (abde45b), and f7d7583 adds the miter that proves the last step of
survivor 104, which had been argued from the RTL (tb/README.rst, Proofs).

Runs rel2 and rel3
------------------

Run rel2 was ``make signoff THREADS=8 RELEASE=1`` in a clean checkout of
abde45b beside the locked limits, with ``make handoff handoff-check
THREADS=8`` after it (87 minutes and 2.3 minutes).
Run rel3 was the same on f7d7583, which adds the ``held`` proof (85 minutes
and 1.6 minutes).
Both levels' layouts came out equal to rel1's in every figure that the
sign-off command reports, and only the bench's own figures moved with the
later bench (``bench_fit_capture_start`` 33, ``bench_switch_edges_judged``
40, mutants caught at the top 28 of 30 and 19 of 20).

.. code-block:: text

   SIGNOFF PASS hawfinch_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hawfinch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       46 of 46 items passed, 0 s
   FIGURE both_frame_written 825
   FIGURE both_frame_fitted 75
   FIGURE both_frame_step 825
   proof engine_held: PASS 0 89
   pass  func_a FF hold        worst 5.6 ps, 0 failing endpoints
   RATE SWITCH TIMED PASS (SS FF)
   OWN CHECKS PASS
   HANDOFF SDC PASS scan fast    (36 hand-off items pass, none fails)

.. image:: release_top_route.png
   :alt: routed top of run rel3

.. list-table::
   :header-rows: 1

   * - Item
     - fin2 (2eb94ca)
     - rel1 (18e79e4)
     - rel3 (f7d7583)
   * - Verdicts
     - PASS at both levels, three listed misses
     - PASS at both levels under the release bars; own checks fail
       ``reset-sweep-frame-both``
     - PASS at both levels under the release bars; ``OWN CHECKS PASS``,
       nothing pending
   * - A: ``rst_n`` frame sweep, directed case at point 827
     - frame lost, listed
     - frame sent again and applied; ``test=frame_reset`` in every bench run
     - as rel1
   * - A: ``adp_rst_n`` sweep
     - passes
     - passes (826 dropped, 74 applied)
     - as rel1
   * - A: both-resets sweep
     - not run
     - fails at points 838 to 842 on the bench's own timing of reports
     - passes (825 written, 75 fitted, step at 825)
   * - B: flat timing, worst hold at FF
     - -7.0 ps against its own mean, listed
     - +5.6 ps against the published reference
     - +5.6 ps
   * - C: plain constraints
     - worst setup below the project's, listed
     - no easier than the project's and met in every mode at SS, TT and FF
     - as rel1 (worst port setup 25.5 ps, ``scan_out[18]``)
   * - Top setup, SS, ``func_a`` / ``func_b``; hold, FF
     - +21.6 / +87.9 ps; +4.3 ps
     - +27.1 / +36.8 ps; +9.5 ps
     - +27.1 / +36.8 ps; +9.5 ps
   * - Proofs behind the surviving mutants
     - none
     - run by hand, one step argued
     - ``make proofs`` in make signoff, five tasks pass

Not checked in rel3: the record was not written by the release run, since the
sign-off command refuses ``--record`` with ``--release``; it stands as run
rec and 72c7b8a wrote it, and rel3 passed ``record`` against it.
