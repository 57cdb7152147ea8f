ECO stage on the routed top
===========================

The ECO stage puts the release 1.1 change (gap counter of seven bits with a
timeout of 64, rate tag checked again in ``COMMIT``) into release 1.0's routed
top, run rel3, without a new floorplan.
Run eco1 took the stage from the frozen ``6_final.odb`` to a filled, routed
and repaired layout with its GDS.
It ran at eight threads from commit c637a70 of the stage's scripts, with the
patch applied to a copy of the RTL and synthesized with release 1.0's
settings.

.. figure:: eco_stage.png
   :width: 100%

   Run eco1, the cells that the stage added highlighted in green. They sit in
   the west sample region beside the decoder, the update receiver and the
   coupling memory.

How the stage works
-------------------

- The frozen and the patched synthesized netlists are compared register by
  register in one sweep over every point.
  The two new registers are given a holding flop of the same name in a copy
  of the frozen netlist, so that registers pair one to one and every point
  that reads them is compared in full.
  A point that differs or stays undecided counts as changed.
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
  10%) on the new cells and the nets they drive only. Everything else is held
  with ``dont_touch`` for the call, so repair never works on a margin that
  release 1.0 already missed.
- Each step runs in a session of its own from the database that the step
  before saved (``1_cones.odb`` to ``5_fill.odb``), so a run started at a
  later step gives the same layout.

Changed points
--------------

The comparison found 94 points, none undecided: 84 register inputs and 10
pins of the coupling memory.
No lane pin and no output port changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Changed register inputs
   * - Packet decoder
     - ``report[31:0]``, ``state[1:0]``, ``report_valid``, ``gap[0]``, and
       the new ``gap[5]`` and ``gap[6]``
   * - Update receiver
     - ``report[31:0]``, ``state[1:0]``, ``apply_tables``,
       ``report_valid``, ``frame_done``
   * - Coupling control
     - ``pair_set[6:0]``, ``pair_second``, ``pair_from_fit``
   * - Coupling memory
     - ``we_in``, ``ce_in``, ``addr_in[7:0]`` (pins, through
       ``fit_write_ready``)

``gap[4:1]`` keep their next-state functions, since the count past 16 only
differs in bit 0 and the new bits.
The write data of the coupling memory does not change, because its select
comes from ``pair_from_fit`` and ``set_write_valid``, both registered.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco1
   * - Cone cells, of which reused frozen gates stopped 204 nets
     - 354, and 2 new scan flops
   * - Cells added (repair's 14 buffers included)
     - 370
   * - Cells removed (swept)
     - 204
   * - Frozen cells resized or moved
     - 0
   * - New cells moved by legalization, median and largest
     - 0.69 um, 13.2 um (7 cells over 12 rows)
   * - Nets routed again (stage's count, sign-off's count)
     - 1,212, 1,232
   * - Router DRC violations, antenna violations
     - 0, 0
   * - Scan chain 17 (lane clock)
     - 751 to 753 flops, still inverted

Worst slack in ps after the route and after repair, over the whole design
and over paths through the added cells.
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

Sign-off
--------

``signoff run --only frozen,equiv`` on run eco1, with the start taken from
rel3's ``6_final.def`` and the 206 exceptions that the stage wrote:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 60 s
   PASS  frozen       7 of 7 items passed, 75 s
           note: placement: frozen.except allows 204 changes
           note: clock_tree: frozen.except allows 2 changes

The check counts filler cells neither as added nor as removed, and leaves the
taps alone, which the stage does not touch.
A new cell is no change to ``placement``, and the check refuses an exception
that matches no change, so the list holds the 204 swept cells and the two new
flops, which are new sinks of the lane-clock tree.
The earlier attempt that also listed the 368 other new cells failed with
``368 frozen.except names that match no change``.
This departs from the design review (E2), which asked that the exceptions
list every new cell.

Open items
----------

- Only ``frozen`` and ``equiv`` of the sign-off were run.
  Slack, electrical, routing, antenna, DRC and LVS wait for the whole run of
  the ECO configuration.
- The stage's timing comes from its own extraction with the flow's rules and
  the lanes' timing views of rel3, not from the sign-off timer.
- The GDS of two runs differs only in the time stamps that the merge writes.
  The databases, DEF and netlist are equal from run to run at eight threads
  and from a restart at the route step.
- A changed output port and a removed register stop the stage with an error,
  since this change has neither.
  The stage frees no frozen cell; none was needed here.
- The new scan flops lengthen chain 17, so the chain table of the
  integration notes changes with the ECO.
