Hand-off views
==============

We wrote every hand-off view from the routed layouts of run fp and read each
one back once:

.. code-block:: sh

   make handoff BUILD=build/fp HANDOFF=build/handoff/fp HANDOFF_LAYOUTS= THREADS=4
   make handoff-check BUILD=build/fp HANDOFF=build/handoff/fp THREADS=4

``HANDOFF_LAYOUTS`` is left empty so that make takes the layouts as they stand
and does not start the flow again.
The views went to ``build/handoff/fp``.
We wrote and checked them first with the scripts of bbc5874, and again at
10ce0fc, which adds a comment above each virtual clock, with the same figures.
Writing takes about 75 s and checking about 78 s on four threads.

Run fp holds the 449.28 x 112.32 um top of b6f3181 with the 66.96 x 94.5 um
lane of 2840bfa.
The lane's synthesis stamp matches commit 2840bfa.
The top's stamp matches no commit from 71142ca to f3584b3, so the top was
synthesized from a working tree.
The top was routed before the port budgets took their 25 ps tolerance both
ways (0970d9c), and its lane views were written before they carried the lane's
derates (d5effaa).
Every view below is therefore a rehearsal for the final layouts, which the
same two commands will refresh.

What was written
----------------

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``hawfinch.gds`` with the four lanes merged, ``hawfinch_lane.gds``
   * - Abstracts
     - ``hawfinch.lef``, ``hawfinch_lane.lef``
   * - Timing models
     - ``hawfinch_MODE_CORNER.lib`` for ``func_a``, ``func_b`` and ``scan`` at
       SS, TT and FF, and ``hawfinch_lane_CORNER.lib``, each from a session
       of its own without ``set_driving_cell``
   * - Netlists
     - ``hawfinch.v`` (the lane module, then the top), ``hawfinch_lane.v``
   * - Parasitics
     - ``hawfinch.spef``, ``hawfinch_lane.spef``, one a level, since the
       kit's extraction rules hold one corner
   * - Constraints
     - ``hawfinch_MODE_CORNER.sdc``, nine plain files, and ``latency.txt``

The plain constraints come one a mode and corner, because the virtual I/O
clocks carry each corner's own latency, which plain SDC cannot switch by
corner.

First check
-----------

The first ``make handoff-check`` failed two of its four targets.

.. code-block:: text

   FAIL  lane  pin_sides      66 pins off their side or span ['left_data[0]:west', ...]
   FAIL  lane  pin_layers     66 pins above M6 or on a layer that does not leave their edge ['left_data[0]:M4', ...]
   FAIL  func_b slow    worst_setup    97.3 ps at sts_data[16], project 109.2 ps at sts_data[16], tolerance 1 ps

The abstract check still held the lane's link pins to the south edge, as the
lane had them before 2840bfa.
The floorplan document's lane pin table now puts ``left_*`` on the west edge
and ``right_*`` on the east edge on M4, 1.0 to 10.5 um up.
We gave the check that table, with each span in um and held to half the
0.288 um pin pitch, and its layer.
The abstract itself was right.

The constraints miss is not a fault of the hand-off file.
The project's output budgets refer to a register inside the block, so the
timer credits each output path with the clock path that its launching
register shares with that reference, up to 45 ps at SS.
The neighbour's register shares none of it, and the virtual clock gives no
such credit.
In ``func_a`` and ``scan`` an input binds, and the worst slacks agree.
In ``func_b`` the status outputs bind, and the plain file reads 6 to 12 ps
lower.
The fix belongs to the project's constraints (output budgets that take no
common-path credit), so the miss is listed in signoff/pending under
``handoff_sdc``.

We also added two items to the constraints check, ``plain`` and ``reasons``,
which fail a file that sources a helper, uses a variable or a reference pin,
or leaves an exception without a comment.

.. list-table::
   :header-rows: 1

   * - Target
     - First check
     - After the fix (5489443)
   * - ``handoff_gds``
     - pass
     - pass
   * - ``handoff_lef``
     - fail, lane ``pin_sides`` and ``pin_layers`` (66 pins)
     - pass
   * - ``handoff_models``
     - pass, 12 models
     - pass, 12 models
   * - ``handoff_sdc``
     - fail, ``worst_setup`` in ``func_b`` at SS, TT, FF
     - the same, listed in signoff/pending

Results
-------

The GDS check finds the four lanes unrotated in the top's GDS, and the merged
lane cell identical on every layer to the lane's own file (211 cells, 300,386
placements).
The top's abstract has 389 signal pins for 389 port bits and the lane's 220
for 220, on their edges.
VDD and VSS are pins on M8 and M9 at the top (46 and 47 straps) and on M6 in
the lane (22 each), and every routing layer up to M7 (top) or M6 (lane) is
blocked over the whole outline.

Each model was compared with the full routed design (both netlists and both
levels' parasitics, flat) on the input and the output port with the worst
setup slack, for setup and hold.
The limit is 5 ps.

.. list-table::
   :header-rows: 1

   * - Model
     - Largest difference, SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``hawfinch``, ``func_a``
     - 0.9
     - 0.4
     - 0.5
   * - ``hawfinch``, ``func_b``
     - 0.9
     - 0.2
     - 0.3
   * - ``hawfinch``, ``scan``
     - 1.1
     - 0.3
     - 0.3
   * - ``hawfinch_lane``
     - 0.2
     - 0.1
     - 0.1

The plain constraints, read alone on the routed top, match every object, hold
only SDC, and keep every input port's slack within 1 ps.
The worst port slack of each mode and corner, plain file against the
project's constraints, is this.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``func_a``, SS
     - 51.5 / 51.5 (``obs_valid``)
     - 7.3 / 7.2 (``cfr0_data[12]``)
   * - ``func_a``, TT
     - 158.4 / 158.4 (``obs_valid``)
     - -4.4 / -4.4 (``obs_data[20]``)
   * - ``func_a``, FF
     - 213.9 / 213.9 (``obs_valid``)
     - -17.3 / -17.2 (``obs_data[13]``)
   * - ``func_b``, SS
     - 97.3 / 109.2 (``sts_data[16]``)
     - 9.7 / 9.7 (``cfr0_data[12]``)
   * - ``func_b``, TT
     - 246.7 / 254.9 (``sts_data[30]``)
     - -2.9 / -2.9 (``obs_data[20]``)
   * - ``func_b``, FF
     - 328.8 / 334.9 (``sts_data[5]``)
     - -16.0 / -16.0 (``obs_data[13]``)
   * - ``scan``, SS
     - 822.4 / 822.4 (``mute``)
     - 31.9 / 31.9 (``scan_in[22]``)
   * - ``scan``, TT
     - 849.9 / 849.9 (``mute``)
     - 17.8 / 17.9 (``scan_in[22]``)
   * - ``scan``, FF
     - 862.4 / 862.4 (``mute``)
     - 6.3 / 6.3 (``scan_in[18]``)

We also read the ``func_a`` file at TT alone in the open OpenSTA (``sta``),
on the routed top with the lanes' typical views and the top's SPEF.
It warned of nothing but the kit's own Liberty notes, and gave the worst input
setup slack as 158.3 ps at ``obs_sample_valid`` from ``obs_valid``, against
158.4 ps in the check.

The virtual I/O clocks took these latencies from the reference register that
the project's budgets use (``latency.txt``), with its early and late arrival
around the midpoint.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_a``, ``func_a``
     - 409.8 (378.1 to 441.5)
     - 291.0 (268.5 to 313.6)
     - 224.5 (207.4 to 241.5)
   * - ``clk_b``, ``func_b``
     - 410.8 (380.4 to 441.2)
     - 291.8 (270.1 to 313.6)
     - 225.3 (208.9 to 241.8)
   * - ``clk_adp``, ``func_a`` and ``func_b``
     - 255.5 (236.3 to 274.7)
     - 180.3 (167.0 to 193.7)
     - 137.3 (127.2 to 147.4)
   * - ``scan_clk``, ``scan``
     - 357.1 (330.7 to 383.5)
     - 252.7 (234.2 to 271.1)
     - 193.1 (179.2 to 206.9)

The scan chains of the run's netlists, traced by ``tests/netlist/scan_chains.py``,
are 16 lane chains of 1,049 flops (inverted), three top chains of 750 on the
lane clock (true) and four of 1,111 on ``clk_adp`` (inverted), with all 6,694
scan flops of the top on a chain.
The rate-switch acceptance test (``make rate-switch-netlist`` from a clean
export of bbc5874) passed on the run's netlists and again on the hand-off
netlist ``hawfinch.v`` alone: 40 switches, shortest lane-clock pulse 452.0 ps,
relock 4 to 6 lane clocks after the new source's first edge.
From a clean export of a624bda, whose bench judges seven clock pins against
452.1 ps on a 1 fs grid, it passed on the hand-off netlist again, with
shortest pulses of 452.100 ps at all seven pins (11,272 pulses each) and the
same relock.

Power and IR figures
--------------------

The integration notes take their power and IR figures from two sign-off runs,
since the top of run fp has had neither.

- The lane's sign-off of run fp: 14.8 mW at TT on the lane bench's workload
  and a worst static drop of 0.28% (1.96 mV). That run fails
  ``electrical`` (``scan_out[0]`` and ``scan_out[1]`` meet logic with no port
  buffer) and ``record`` (the smaller outline against the recorded areas).
- The top's sign-off at dee1b69 (runs/top_route.rst): 151.5 mW at TT in
  ``func_a``. Its power report's instance table holds 57.4 mW, of which the
  eleven memories take 40.8 mW and the top's own cells 16.6 mW. The rest,
  94.1 mW, is the four lanes on the top's workload (about 23.5 mW each).

Bad inputs
----------

Three new bad inputs failed the changed checks: the abstract of the earlier
77.22 um lane (``pin_sides`` 164 pins, ``pin_layers`` 66), the top's abstract
with ``scan_in[0]`` moved 150 um east (``scan_pins``, added at 93f10c1), and
the plain ``func_a`` file at SS with the sign-off helper sourced and a false
path from ``mute`` without a comment (``plain`` and ``reasons``).
The bad inputs that earlier failed the GDS, abstract, model and constraints
checks are listed in the project checks' README.

Open
----

- ``handoff_sdc`` misses ``worst_setup`` in ``func_b`` by 6 to 12 ps, as above.
- Both constraint sets give negative hold on ``obs_data`` at TT and FF (down to
  -17.3 ps at FF in ``func_a`` in this check's timer). The top was repaired
  before the ports took the 25 ps tolerance on hold. The port contract record
  (runs/port_contract.rst) gives the misses of both timers on every port
  group, up to 20.9 ps on ``cfr`` in flat timing.
- The memories have typical views only, so every timing figure through them is
  an estimate.
- No power or IR-drop run was made on the top of run fp.

Run fin2
--------

The views of the final layouts were written and checked in the build of run
fin2 (runs/outline_signoff.rst, commit 2eb94ca) with
``make handoff handoff-check HANDOFF=build/handoff HANDOFF_LAYOUTS= THREADS=4``,
in 2 minutes 51 seconds.

- GDS: passes. Four lanes placed unrotated; the merged lane cell matches the
  lane's own GDS (221 cells, 300,591 placements).
- Abstracts: pass at both levels. The top is 449.28 x 112.32 um with 389
  signal pins, every pin on its side and span, the 46 scan pins below their
  lanes or at the centre, supplies on M8 and M9 and M1 to M7 blocked; the
  lane is 66.96 x 94.5 um with 220 pins, supplies on M6 and M1 to M6 blocked.
- Timing models: all 12 pass (the top in three modes at SS, TT and FF, the
  lane at each corner). The largest difference from the flat routed design is
  -4.1 ps, on ``dac2_data[24]`` output setup in ``func_a`` at SS, against the
  stated 5 ps.
- Plain constraints: every file reads with no unmatched search, no helper
  and a reason on every exception; worst hold equals the project's in every
  mode and corner. Worst setup differs in three of the nine files:

.. code-block:: text

   FAIL  func_a slow    worst_setup    21.2 ps at dac2_data[24], project 23.3 ps at obs_data[13], tolerance 1 ps
   FAIL  func_b slow    worst_setup    122.8 ps at sts_data[8], project 136.1 ps at sts_data[8], tolerance 1 ps
   FAIL  func_b typical worst_setup    266.3 ps at sts_data[8], project 267.9 ps at sts_ready, tolerance 1 ps

Each is an output port, where the project's budgets take credit for clock
path shared with the reference register inside the block, which a
neighbour's register does not share.
The miss stays listed as ``handoff_sdc`` in signoff/pending.
The hold misses of run fp no longer stand: run fin2 was repaired with the
25 ps tolerance in its constraints, and every port meets hold at every corner
in both timers.

Run fin2, one reference
-----------------------

The views of run fin2 were written again from the same build with the scripts
of 335a0e3, and the plain constraints were judged again by the check of
5d652c3, whose lines differ only in wording:

.. code-block:: sh

   make handoff handoff-check HANDOFF_LAYOUTS= THREADS=3
   make handoff-timing HANDOFF_LAYOUTS= THREADS=3

The first took 3 minutes 9 seconds and the second 76 seconds, on three
threads.

Two things changed.
The first views took the top's parasitics from the flow's own extraction.
Sign-off extracts again and sets the via resistance itself, and its top SPEF
holds 1.7% more resistance.
The first lane-clock latencies therefore sat 4.7 to 6.3 ps before the
reference that sign-off times against (403.6 ps against 409.3 ps for
``clk_a`` at SS), and the integration notes published the earlier figures.
The top's netlist and parasitics now come from its sign-off run, and the
published latencies moved with them.
The lane's stay the flow's, from which its timing views were written.
With the lane's sign-off parasitics as well, the top's ``func_a`` model read
``dac2_data[24]`` 8.2 ps off the flat design at SS, against the 5 ps limit,
because the model times the lanes through views of the flow's extraction.

The constraints check no longer asks the plain files to equal the project's.
It fails a port that has more slack under the plain file than under the
project's constraints by over 1 ps, and any negative slack under the plain
file, at a port or inside the block.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS before / after (ps)
     - TT before / after (ps)
     - FF before / after (ps)
   * - ``clk_a``, ``func_a``
     - 403.6 / 409.1
     - 297.7 / 302.7
     - 236.3 / 240.9
   * - ``clk_b``, ``func_b``
     - 406.3 / 412.3
     - 299.5 / 304.9
     - 237.8 / 242.6
   * - ``clk_adp``, both
     - 238.9 / 238.3
     - 173.2 / 173.0
     - 135.9 / 135.9
   * - ``scan_clk``, ``scan``
     - 345.9 / 347.5
     - 251.3 / 252.9
     - 196.9 / 198.4

OpenROAD with the sign-off helper, on the top's sign-off database,
parasitics and libraries, finds its reference 0.0 to 0.3 ps after each new
figure, as the sign-off timer does.

Every view passes: GDS, both abstracts, all 12 models (largest difference
4.1 ps, ``dac2_data[24]`` output setup in ``func_a`` at TT) and the plain
constraints in all nine modes and corners.
The worst port slack of each file, plain and then the project's:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``func_a``, SS
     - 22.0 / 22.0 (``obs_data[13]``)
     - 49.6 / 49.6 (``cfr0_data[5]``)
   * - ``func_a``, TT
     - 128.7 / 128.7 (``obs_data[21]``)
     - 21.5 / 21.5 (``cfr0_data[5]``)
   * - ``func_a``, FF
     - 183.4 / 183.4 (``obs_data[21]``)
     - 4.2 / 4.2 (``cfr0_data[5]``)
   * - ``func_b``, SS
     - 119.9 / 133.1 (``sts_data[8]``)
     - 52.4 / 52.4 (``cfr0_data[5]``)
   * - ``func_b``, TT
     - 263.6 (``sts_data[8]``) / 272.4 (``sts_ready``)
     - 22.9 / 23.0 (``cfr0_data[5]``)
   * - ``func_b``, FF
     - 336.6 / 336.6 (``sts_ready``)
     - 5.5 / 5.4 (``cfr0_data[5]``)
   * - ``scan``, SS
     - 827.1 / 827.1 (``adp_rst_n``)
     - 51.2 / 51.2 (``scan_in[2]``)
   * - ``scan``, TT
     - 853.0 / 853.0 (``adp_rst_n``)
     - 25.4 / 25.3 (``scan_in[18]``)
   * - ``scan``, FF
     - 863.8 / 863.8 (``adp_rst_n``)
     - 7.0 / 7.0 (``scan_in[16]``)

.. code-block:: text

   pass  func_b slow    setup_outputs  189 ports, slack changes from -44.2 ps at scan_out[16] to -13.2 ps at sts_data[0], allowed up to 1 ps, 0 easier
   pass  func_b slow    met_setup      worst port 119.9 ps at sts_data[8], project 133.1 ps at sts_data[8], whole block 85.6 ps, 0 ports negative
   HANDOFF SDC PASS func_b slow

Every output loses between 7.2 ps (``clk_adp`` at FF) and 55.1 ps (the top's
lane-clock scan outputs at SS in ``func_a``), the credit that the integration
notes give, and every input keeps the project's slack to 0.1 ps.
The three worst-setup misses that signoff/pending listed under
``handoff_sdc`` were this credit, and the row is gone.
Against the first views the worst hold at FF fell from 8.1 ps to 4.2 ps,
because the top's sign-off extraction puts the lanes' clock pins later than
the flow's did. Sign-off itself gave the top 4.3 ps at FF on this layout.

In a scratch copy of the plain ``func_a`` file at SS, the check failed with the
latency of ``clk_a_io`` dropped (185 inputs easier by up to 441.5 ps, 151
outputs by up to 418.9 ps, and setup and hold negative), with the ``dacN``
output budget cut by 50 ps (132 ports up to 27.4 ps easier, still met), and with
the ``dacN`` output delay raised to 1,000 ps (132 ports negative, down to
-588.1 ps).

The mode constraints now call the sign-off helper through a small procedure
that flat timing can take over.
The sign-off command's timing checks on the top (``--only
slack,sdc,exceptions,constrained,clocks`` into a scratch folder, at e2964d4)
pass with them, at setup +21.6 ps and hold +4.3 ps as in run fin2.

Not checked: the lane's hand-off parasitics and timing views rest on the
flow's extraction, which the lane's sign-off does not use, and no plain
constraint file is handed off for the lane.
``make handoff-timing`` was run on its own here, not as part of a
``make signoff`` run.
