ECO 1: release 1.1 on release 1.0's routed top
==============================================

Release 1.1 puts two changes into release 1.0's routed top, run rel3, without
a new floorplan: the rate tag of a fitted frame is checked again where its
pair is written, and the packet word gap counter grows from five bits to
seven with a timeout of 64.
The RTL, specification, model, unit-bench and bench changes are the patch
series in eco/, applied by make to a copy of the tree.
The stage is flow/eco/, run by ``make eco-stage`` at eight threads.

Runs:

- eco1: the stage alone, from rel3's ``6_final.odb``, with the stage scripts
  of 3f1d1e3, and ``signoff run --only frozen,equiv``.
- eco-rec: ``make signoff-eco RECORD=1`` with the patch series of 80a8b67,
  which rebuilt the stage (equal DEF and netlist to eco1) and wrote the
  ECO's rows of runs/signoff.csv.
- eco-rec2: ``--only levels,power,ir --record`` on the same build, once the
  lane's GDS was the one that its own sign-off run had judged.
- rel11: the release run, ``make signoff THREADS=8 RELEASE=1`` from a clean
  checkout (runs/release.rst).

.. figure:: eco1_top.png
   :width: 100%

   Run eco1, the cells that the stage added in green. They sit in the west
   sample region beside the decoder, the update receiver and the coupling
   memory.

How the stage works
-------------------

- The frozen and the patched synthesized netlists are compared register by
  register (``make eco-points``).
  The two new registers get a holding flop of the same name in a copy of the
  frozen netlist, so that registers pair one to one and every point that
  reads them is compared in full.
  In run eco1 one sweep over every point gave the changed points, and a
  point that differed or stayed undecided counted as changed.
  Since the sweep was seen to leave 15,355 points undecided on another
  machine (runs/eco_points.rst), the sweep only names the points that
  differ; each of them is cut from its logic in copies of both netlists, and
  a full comparison of the copies has to prove every other point equal, or
  names further points that differ for another round. An undecided point
  stops the step.
- The fan-in cone of each changed point is taken from the patched netlist
  back to register outputs, ports and block outputs.
  A cone net whose structure matches the output of a frozen gate that is
  still in the routed database, with the same function, is taken from that
  gate, and the cone stops there.
- The cones are built in the database, each changed point leaves its old
  driver, and gates whose outputs drive nothing are swept until none is left.
  The new flops are scan flops of the same drive and flavour, on the tree leaf
  and scan enable of their own bus, stitched into the chain of the nearest
  scan flop on that leaf.
- Every frozen cell is locked. The new cells start at the mean of the pins
  that they connect to and are legalized alone.
- Nets whose pins changed lose their wires and are routed again; the router
  keeps every other wire.
- Repair runs with the top's margins (setup 10 ps, hold 15 ps, slew and load
  10%) on the new cells and the nets they drive only.
  Everything else is held with ``dont_touch`` for the call, so repair never
  works on a margin that release 1.0 already missed.
- Fill goes back into the gaps, and the GDS is merged with the lanes' as the
  flow does.
- Each step runs in a session of its own from the database that the step
  before saved (``1_cones.odb`` to ``5_fill.odb``), so a run started at a
  later step gives the same layout.
  Two runs, and a run started at the route step, gave equal databases, DEF
  and netlist; the GDS differs only in the time stamps of the merge.

Changed points and cells
------------------------

The comparison found 94 points, none undecided: 84 register inputs and 10
pins of the coupling memory.
No lane pin and no output port changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Changed points
     - Cone cells
   * - Packet decoder
     - ``report[31:0]``, ``state[1:0]``, ``report_valid``, ``gap[0]``, and
       the new ``gap[5]`` and ``gap[6]``
     - 107, and the two new scan flops
   * - Update receiver
     - ``report[31:0]``, ``state[1:0]``, ``apply_tables``,
       ``report_valid``, ``frame_done``
     - 201
   * - Coupling control
     - ``pair_set[6:0]``, ``pair_second``, ``pair_from_fit``
     - 10
   * - Coupling memory
     - ``we_in``, ``ce_in``, ``addr_in[7:0]`` (through ``fit_write_ready``)
     - 36

``gap[4:1]`` keep their next-state functions, since the count past 16 only
differs in bit 0 and the new bits.
The write data of the coupling memory does not change, because its select
comes from ``pair_from_fit`` and ``set_write_valid``, both registered.
Cones share gates, so each cell is counted once, under the first point that
took it; the stage's ``cells.txt`` gives every cell with its reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1 and eco-rec
   * - Cone cells (gates and flops), counted before placement
     - 356
   * - Cells added, repair's 14 buffers included (sign-off ``cells_added``)
     - 370, ceiling 392
   * - Cells removed, swept as driving nothing (``cells_removed``)
     - 204, ceiling 224
   * - Frozen cells resized, moved or freed (``cells_resized``,
       ``cells_moved``)
     - 0, 0 (ceiling 0), none freed
   * - Filler cells removed and put back
     - 564 and 486, not counted by the check
   * - New cells moved by legalization, median and largest
     - 0.69 um, 13.2 um (7 cells over 12 rows)
   * - Nets routed again (stage's count, sign-off's ``nets_rerouted``)
     - 1,212, 1,232
   * - Router DRC and antenna violations
     - 0 and 0
   * - Lane-clock chain 17
     - 751 to 753 flops, ``gap[6]`` and ``gap[5]`` ahead of ``gap[1]``,
       still inverted

The ceilings come from the cones before placement: 356 cells added and 204
swept, with 10% of each allowed for repair buffers and antenna diodes.
No frozen cell may move, since every one is locked and the stage frees none.

The ``[frozen]`` check
----------------------

signoff/hawfinch_eco1.toml keeps ports, pins, pin order, outline, placement
and the clock tree against rel3's ``6_final.def``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 148 s
           note: placement: frozen.except allows 204 changes
           note: clock_tree: frozen.except allows 2 changes

The check counts filler cells neither as added nor as removed, and leaves the
taps alone, which the stage does not touch.
A new cell is no change to ``placement``, and the check refuses an exception
that matches no change, so the list holds exactly what a failure prints: the
204 swept cells (printed as ``_33361_ (removed)``) and the two new flops,
which are new sinks of the lane-clock tree (printed as
``u_decoder.gap[5]$_DFFE_PP_ (added)``).
An attempt that also listed the 368 other new cells failed with
``368 frozen.except names that match no change``.
This departs from the design review (E2), which asked that the exceptions
name every new cell; the cells and their reasons are in the stage's
``cells.txt`` instead.
No cell was resized, moved or freed, so none of those needed an exception.

Timing through the stage
------------------------

Worst slack in ps from the stage's own timing, after the route and after
repair, over the whole design and over paths through the added cells.
Release 1.0 timed with the same script gave 21.1, 27.4, 186.0 and 9.6 in
``func_a`` (setup and hold at SS, then at FF).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, all
     - Setup, new
     - Hold, all
     - Hold, new
   * - ``func_a``
     - SS
     - 20.4 / 20.4
     - 135.8 / 121.1
     - 27.3 / 27.4
     - 78.2 / 78.3
   * - ``func_a``
     - FF
     - 185.7 / 185.7
     - 481.5 / 481.5
     - 9.4 / 9.4
     - 28.5 / 28.5
   * - ``func_b``
     - SS
     - 28.5 / 28.4
     - 364.7 / 310.5
     - 27.3 / 27.4
     - 78.2 / 78.3
   * - ``func_b``
     - FF
     - 333.0 / 332.4
     - 615.0 / 590.0
     - 9.4 / 9.4
     - 28.5 / 28.5
   * - ``scan``
     - SS
     - 221.2 / 221.0
     - 9,061.6 / 9,046.9
     - 27.3 / 27.4
     - 78.2 / 78.3
   * - ``scan``
     - FF
     - 552.3 / 552.2
     - 9,407.3 / 9,407.3
     - 2.4 / 2.4
     - 28.5 / 28.5

The change broke no slack.
Repair found three slew violations and eleven nets into blocks without sharp
enough edges on the new cones (the coupling memory's pins among them),
inserted 14 buffers and resized new cells, three of which end at another size.
Its hold pass found 31 endpoints under the 15 ps margin, all frozen paths
that release 1.0 left at 9.4 ps and more, and changed none of them.
The worst new hold path is the new stitch from ``gap[5]`` to ``gap[1]``.

What failed on the way
----------------------

- The first whole sign-off of the ECO's layout failed ``lvs`` and ``drc``:
  ``1072483 wires, vias or pins of the database are missing from the GDS``.
  The GDS merge had been given release 1.0's technology file, whose LEF paths
  are relative to the flow's results folder, so with the ECO's DEF elsewhere
  it lost the technology LEF and with it every via.
  The stage now writes its own file with the flow's generator (e72667d), and
  both checks pass.
- The top's floorplan and scan check followed scan links through at most
  four buffers, which a routed database exceeds: release 1.0's routed top
  lost three of its seven chains to it, so the check could not judge the
  ECO, which has no placed database.
  It now follows up to 16, and fails on a copy of the ECO with ``gap[5]``'s
  scan input cut.
- eco-rec failed ``levels``, and its ``power_mw`` left the lanes out
  (92.7 mW), because that build's lane had been rebuilt after the lane run
  that it read; eco-rec2 renewed those rows.

Before and after
----------------

Sign-off figures of release 1.0's top in run rel3 and of the ECO in run
rel11 (whose ECO DEF equals eco-rec's), with 5% derate and the clocks'
uncertainty; flat timing from the own checks of each release.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel3 (release 1.0)
     - rel11 (ECO)
   * - Setup at SS, ``func_a`` / ``func_b`` / ``scan`` (ps)
     - +27.1 / +36.8 / +226.0
     - +27.1 / +36.8 / +226.0
   * - Setup at FF, ``func_a`` / ``func_b`` / ``scan`` (ps)
     - +189.6 / +334.1 / +554.2
     - +189.4 / +334.1 / +554.2
   * - Hold at SS and at FF, every mode (ps)
     - +26.3 and +9.5
     - +26.3 and +9.4
   * - Flat timing over the top and four lanes, setup at SS and hold at FF
       (ps)
     - +19.3 and +5.6
     - +19.3 and +5.6
   * - DRC (router; sign-off deck)
     - 0; pass
     - 0; pass
   * - Static IR drop of the top, VDD and VSS
     - 1.79% and 1.48%
     - 1.79% and 1.48%
   * - Power, ``test=workload`` at TT
     - 152.4 mW
     - 152.4 mW
   * - Cell area of the top
     - 6,658.1 um2
     - 6,678.2 um2 (+20.1)
   * - Wire length of the top
     - 449,881 um
     - 454,349 um (+1.0%)
   * - Top chains on the lane clock; on ``clk_adp``
     - 751, 751, 751; 4 of 1,112
     - 751, 753, 751; 4 of 1,112

Not checked
-----------

- In run eco1 and rel11 the changed points rested on the equivalence
  checker's sweep alone. Since the fix of runs/eco_points.rst, a full
  comparison of the cut netlists proves every other point equal (run rel20:
  the same 94 points). The sign-off ``equiv`` and ``rtl`` checks of the ECO's
  netlist against the patched RTL pass.
- A cone net is reused from a frozen gate by structure and function; the
  sign-off ``equiv`` check is what confirms each reuse.
- The stage's own timing uses the flow's extraction and the lanes' views; the
  sign-off figures above are the sign-off timer's.
- A changed output port or a removed register stops the stage with an
  error, since this change has neither, and the stage frees no frozen cell on
  its own.
