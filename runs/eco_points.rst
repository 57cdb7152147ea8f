The ECO's changed points from a clean checkout
==============================================

A clean ``make signoff THREADS=8 RELEASE=1`` of bd2e18c on another machine of
the same kind signed off release 1.0 but stopped at the ECO's changed points:
the equivalence sweep named the 94 points that differ and left the other
15,355 of 15,449 undecided, and the step stopped, as it should, rather than
take them as unchanged.
Without the ECO's layout every ECO check failed, so release 1.1 was not
rebuilt.
Runs rel11 and eco-rec had recorded the same 94 points with none undecided.
The checker's own report lines are in tools/eco_points_sweep.rst.

Cause
-----

- Inputs: run r20, a clean clone of bd2e18c with a build folder that is not
  a link and an empty HOME (``make eco-points THREADS=8``), gave the frozen
  copy, the patched netlist and the lane's slow timing view byte for byte
  equal to rel11's, the same job, and the same answer as rel11: 94 points,
  none undecided.
- Job and machine: rel11's own job, run again here on rel11's inputs (run
  i20), decided every point at 2, 4, 8, 15 and 64 threads, but left 2,388,
  26 and 449 points undecided in three runs at one thread, and 1,658 and 47
  with one and two seconds of budget.
  An empty HOME, memory and file limits, a small working disk and one core
  changed nothing.
- So how many points the sweep decides is not fixed by the job and the
  inputs: it changes from run to run on one machine.
  The sweep never gives an answer in the checker's sense (every run ends with
  "no answer"); the step had read its count of undecided points as complete
  whenever that count was 0, and rel11's 0 was one outcome of the sweep.
- Why the other machine decided none at 1, 4, 8 and 15 threads was not found:
  this machine never left more than 2,388.
  The checker's detailed pages are not installed here, so only its help was
  read.

The fix (abac242, 67e3534)
--------------------------

- The sweep only names the points that it shows to differ
  (``points.py sweep``).
- Each of those points is cut from its logic in copies of both netlists and
  driven from a new input that both copies share (``points.py cut``): a
  register's data pin, a macro or lane pin bit.
  A changed output port stops the step, as it stopped the stage before.
- The two copies are compared in full, register by register
  (``points.py proof``). A proof that they are equal decides every point
  that was not cut as unchanged.
  Where the comparison names further points that differ, with every point
  compared, they are cut as well and it runs again, up to three rounds.
  An undecided comparison stops the step; no point is ever taken as
  unchanged without the proof.
- The changed points are then those that were cut (``points.py collect``),
  in the same form as before, so the stage reads them as it did.

On rel11's inputs (run r20) the sweep named 94 points, the comparison of the
cut copies proved all 15,449 points with the 94 cut in one round (about
3.5 seconds for the same job in run i20), and ``changed_points.txt`` equals rel11's.

The step on bad inputs
----------------------

``make eco-points-faults`` runs the step again from the sweep that
``eco-points`` made, on four bad inputs, and is part of the ECO's own checks
(``make own-checks-eco``, so ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Due
     - Run r20
   * - ``undecided``
     - the sweep's report says 15,355 points are undecided, as on the other
       machine
     - the same points
     - the same 94 points, one proof round
   * - ``missed``
     - two points that differ are left out of the sweep's list
     - a second round finds them
     - the proof named ``frame_done`` and ``addr_in[6]``; the same 94 points
       after two rounds
   * - ``none``
     - the sweep names no point
     - the comparison finds all of them
     - 94 named by the first round; the same 94 points after two rounds
   * - ``budget``
     - the comparison gets one second, too little to decide
     - the step stops
     - stopped: "the proof leaves points undecided, which stops the stage"

The case ``budget`` is the check seen to fail on a bad input; the others show
that a wrong or short list from the sweep does not change the answer.

Release 1.1 rebuilt
-------------------

Run rel20 is ``make signoff THREADS=8 RELEASE=1`` in a clean clone of e00dbcf
with a build folder that is not a link and an empty HOME, beside the locked
limits, on this machine.
It took 150 minutes on eight threads (CI run ci20 and the bench run
r20-bench6 ran beside it for parts of the first 20 minutes).

.. code-block:: text

   points: the sweep shows 94 of 15449 points to differ and leaves 0 undecided; the proof decides every other point
   points: 94 points cut from both netlists
   points: the proof decides all 15449 points: every point but the 94 cut is equal (...)
   points: 2 new_register, 10 pin, 82 register
   SIGNOFF PASS hawfinch_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hawfinch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hawfinch_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   points fault undecided: the same 94 points, proof rounds: 1
   points fault missed: the same 94 points, proof rounds: 2
   points fault none: the same 94 points, proof rounds: 2
   points fault budget: stopped, as it should
   ECO POINTS FAULTS PASS
   RELEASE 1.0 OWN CHECKS PASS
   RELEASE 1.1 ECO OWN CHECKS PASS

- The changed points equal rel11's, and the ECO's DEF and netlist equal
  rel11's byte for byte, as do the lane's and the top's DEFs: the layout is
  unchanged.
- hawfinch_eco1 under the release bars: ``frozen`` 7 of 7 (204 and 2
  exceptions), ``goals`` 7 of 7 (370 added, 204 removed, none moved or
  resized, 1,232 nets rerouted), ``record`` 50 of 50, ``lvs``
  and ``drc`` pass.
  Every figure of its report equals rel11's but the RTL simulation's run
  time: setup +27.1 ps, hold +9.4 ps, 152.42 mW, 6,678.2 um2 and 454,349 um
  of wire.
- ``make handoff handoff-check HANDOFF=build/handoff-1.1`` on rel20's build
  passed all 36 items in 1.9 minutes, with the same lines as rel11's
  hand-off (worst port setup 25.7 ps at ``scan_out[18]``, ``func_a`` at SS;
  worst port hold 10.7 ps, ``scan`` at FF).
- Later commits change only how CI shares its threads (1f0e48b) and the
  documents.

CI time
-------

``.ci/run`` had taken 28.0 minutes in run ci11, the ECO's bench side 27.9 of
them on two threads, against 21.1 for release 1.0's top bench.
The sign-off command runs a bench's jobs in as many slots as it is given
threads.
Each bench run has three compiles of the bench, of about five minutes each
(for the bench, coverage and the mutants), and the compile of the bench's
main process is one C++ file: 10.0 MB for the patched bench in ci20, where an
earlier CI run of release 1.0's top bench, not in the runs table, had 8.7 MB.
In ci20 (four threads for the ECO's bench) the job logs show the wait: the
first two compiles ended 4.5 minutes after their commands were written, the
third 9 minutes after; each test job took 0.01 to 3 seconds to run but
about 290 seconds from its command to its end; and the mutants' proof model,
1.7 seconds when run alone, ended 13.7 minutes after its command, with the
mutant runs behind it.
So the side was held up by jobs waiting for a slot, far more than by the
patched bench's size.

``make test`` now runs the ECO's bench with half the threads, the lane's
bench with a quarter and the rest with the others, side by side, and CI
runs on twelve threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Threads (ECO bench, lane bench, rest)
     - ECO bench side
     - Whole run
   * - ci11, beside release run rel11
     - 0d1779d
     - 2, then 2 for the lane bench and the rest one after another
     - 27.9 min
     - 28.0 min
   * - ci20, beside rel20 for its last 8 minutes
     - bd2e18c with ``THREADS=8``
     - 4, then 4
     - 19.1 min
     - 19.2 min
   * - r20-bench6, the ECO's bench alone, beside rel20
     - 1f0e48b's recipe
     - 6
     - 13.1 min
     -
   * - ci21, nothing else running
     - 1f0e48b
     - 6, 3, 3
     - 14.6 min
     - 14.7 min

No check was dropped: the same bench, coverage and mutant checks of both
levels and the same other parts run.

Not checked
-----------

- The fix was not run on the machine where the sweep left 15,355 points
  undecided; there the full comparison of the cut copies is expected to
  decide as it does here, but that was not seen.
- A point that the sweep wrongly names as differing is cut, proved nothing
  about, and counted as changed; it would only add cells to the cones.
  No such point was seen: the ``none`` case, with no list from the sweep,
  found the same 94.
- The cut handles register data pins and single-bit macro or lane pins
  written bit by bit, the kinds this change has; any other kind stops the
  step.
- The fault case ``missed`` leaves out two points by name
  (``frame_done`` and ``addr_in[6]``); on another change without them it
  would leave nothing out and pass in one round, which its line would show
  (``proof rounds: 1``) but not fail on.
- CI is near its aim only with twelve threads; the ECO's bench side is still
  its longest part, and how the sign-off command orders its jobs is not the
  project's to change.
