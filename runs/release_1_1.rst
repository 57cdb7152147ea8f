Release 1.1: release 1.0 with its first ECO
===========================================

Run rel11 is ``make signoff THREADS=8 RELEASE=1`` in a clean checkout of
a8a295c beside the locked limits.
It rebuilt release 1.0's lane and top from the committed files, ran the ECO's
stage on that top, judged the three configurations under the release bars,
and ran the project's own checks once on release 1.0 and once, in the patched
copy, on the ECO.
It took 172 minutes on eight threads, on a machine that also ran CI for
its first 28 minutes.

Its lane and top DEFs equal run rel3's byte for byte, and its ECO DEF equals
that of run eco-rec, so the release 1.0 figures of rel3 hold for rel11's
release 1.0 levels.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hawfinch_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hawfinch: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hawfinch_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   RELEASE 1.0 OWN CHECKS PASS
   RELEASE 1.1 ECO OWN CHECKS PASS

The ECO's own checks gave, among others: flat timing +19.3 ps setup at SS and
+5.6 ps hold at FF; the IR sum VDD 2.11% and VSS 1.81%; chains 751, 753 and
751 on the lane clock and 4 of 1,112 on ``clk_adp``; the timed rate-switch
test passing at SS and FF; the sweeps on the patched bench with 900 points
each (``adp_rst_n``: 826 dropped, 74 applied; both resets: 825 written, 75
fitted); the five proofs passing; and the hand-off timing passing in every
mode and corner.

The ECO's sign-off
------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 118 s
           note: placement: frozen.except allows 204 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  slack        54 of 54 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  equiv        6 of 6 items passed, 1238 s
   PASS  coverage     3 of 3 items passed, 1404 s
   PASS  bench        18 of 18 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 2074 s
   PASS  mutants      2 of 2 items passed, 2163 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
           note: cells_resized = 0, with no bound
   PASS  record       50 of 50 items passed, 0 s
   SIGNOFF PASS hawfinch_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Before and after
----------------

The ECO's figures against release 1.0's are in runs/eco1.rst (Before and
after).

Not checked
-----------

- The record was not written by the release run, since the sign-off command
  refuses ``--record`` with ``--release``.
  The ECO's rows come from runs eco-rec and eco-rec2 on a build whose ECO DEF
  equals rel11's, and rel11 passed ``record`` against them.
- ``make handoff handoff-check`` ran after the sign-off target, on the same
  build, with ``HANDOFF=build/handoff-1.1`` beside release 1.0's
  own checks, and passed all 36 items in 1.9 minutes: worst port setup 25.7 ps
  (``scan_out[18]``, ``func_a`` at SS), worst port hold 10.7 ps (``scan`` at
  FF).
- After rel11, a22ac57 moved the stage's reroute of touched nets into one
  procedure shared by its route and repair steps; the stage run again on the
  same inputs gave the same DEF and netlist, but the whole sign-off was not
  repeated on it. 98629ef changes only the bench notes in the patch series.

Rebuilt from a clean checkout
-----------------------------

A clean rebuild of bd2e18c on another machine stopped at the ECO's changed
points, because the equivalence sweep left points undecided there.
After the fix, run rel20 (``make signoff THREADS=8 RELEASE=1`` of e00dbcf in
a clean clone with a build folder that is not a link and an empty HOME, 150
minutes) rebuilt release 1.1 with the same verdicts as rel11, the same 94
changed points, and lane, top and ECO DEFs and the ECO netlist equal to
rel11's; the hand-off on its build passed all 36 items
(runs/eco_points.rst).
a8a295c stays the commit that was signed off first.
