Top placement
=============

The first placement of the real top, with the four lanes as blocks on their
placed timing views and the eleven macros in the middle block's columns.
The top netlist has 31,054 cells (4,504 um2, 6,714 flops) after the engine's
rework; most of it is the adaptation engine (about 16,500 cells and 4,100 in
its multiply-accumulator).

Middle block
------------

The plan gave the top's logic 6,000 um2 beside the macro columns for 2,700 um2
of cells.
The synthesized top needs about 6,000 um2 of rows in the engine region alone at
60% final utilization, so the engine region grows from 22.46 to 51.84 um and
the middle block from 114 to 148.87 um.
The strip becomes 470.0 x 109.35 um (4.3:1) with the lanes' row and the height
unchanged; the derivation is in the floorplan script.

Runs
----

1. The first run read -598 ps on the lane clock and -792 ps on ``clk_adp``,
   on paths from ``clk_adp`` into ``clk_a`` that the constraints bound.
   The scan swap destroys and recreates each flop, and every exception that
   named a swapped flop was dropped with it.
   The swap now reads the synthesized constraints again afterwards.
2. With the exceptions back, the lane clock read -115 ps from the path-0 tap
   (``config_valid``) to the decoder's argument registers, which the placer
   had drawn into the north channel above lane 1, so the enable crossed lane 1
   twice.
   Fencing the tap and the status registers at the middle block's north-west
   corner fixed it.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane clock (ps)
     - ``clk_adp`` (ps)
     - FIFO-word bound (ps)
   * - exceptions lost at the swap
     - -598
     - -792
     - not applied
   * - exceptions read again, density 0.55
     - +16.6
     - -25
     - -190.7
   * - fences removed, density 0.68, wider engine region
     - -115
     - +90.6
     - +132.8
   * - final: tap and status fenced
     - +91.4
     - +65.8
     - +67.5
   * - final, global-route parasitics
     - +42.2
     - +28.7
     - +45.0

Hold is +8.8 ps with ideal clocks; ``func_b`` and ``scan`` meet at placement.
The deepest RTL path is in the engine, ``u_engine.tag_first[3]`` to
``u_engine.table_imag[31]``, 52 cells at +71 ps.

Congestion
----------

Global routing leaves 368 horizontal and 8 vertical gcell edges over capacity,
in the south channel at x = 120 to 160 um, where lanes 0 and 1 enter the middle
block, and in the north channel above lane 1.
A soft blockage under lanes 0 and 1 raised the overflow to 2,221 edges and was
taken out.
The channels must be relieved before detailed routing.

Not run: timing repair at placement, routing, the fast corner, sign-off.
One cell moved 60 um in legalization, and the ``clk_adp`` scan chain holds
4,444 flops against about 750 in each lane-clock chain.

Strip at the requirements' outline
----------------------------------

The strip shrank to 449.28 x 112.32 um (b6f3181) with the lane at 66.96 x
94.5 um and its pins grouped at the south centre (2840bfa).
Each trial below is a placement of the top at 8 threads on its own build
folder, judged by the flow's timer and by the global route that placement
reports.
The overflow column counts gcell edges over capacity.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the committed floorplan
     - Lane clock (ps)
     - ``clk_adp`` (ps)
     - Hold (ps)
     - Overflow at placement
     - Outcome
   * - fp
     - none (b6f3181)
     - +64.3
     - +10.5
     - -3.9
     - 152
     - routed with no DRC (242 edges after repair, none short of tracks)
   * - fp2
     - south channel rows cut under the lanes
     - -110.2
     - +20.6
     - -10.0
     - 673
     - west mouth cleared, east mouth worse
   * - fp3
     - as fp2, east capture column turned to face the engine
     - -131.4
     - +27.5
     - -6.9
     - 116
     - global route after the tree stopped (GRT-0232), 870 edges over at x = 309 um
   * - fp4
     - as fp3, engine fenced (inclusive region) above the south channel
     - -171.7
     - -90.1
     - -1.4
     - 13,650
     - engine pulled away from its memories

In fp the congestion sits at the two mouths where the lanes' wires enter the
middle block.
At the west mouth the placer drew the report mux, the decoder and the command
FIFO into the south channel under lane 1, which about 280 nets cross there
(64 capture samples, 63 configuration, 63 neighbour and 31 link wires).
Cutting the channel's rows under the lanes (fp2) moved that logic back into the
middle block but pushed it against the east capture column, which 925 nets
then crossed, 163 of them from the engine's multiply-accumulator.
Turning the column to face the engine (fp3) brought the placement down to 116
edges, but the decoder's table buffer moved away from the configuration bus
(-131 ps), and after the tree and repair the cut rows left no room for the
buffers at the east mouth, where global routing stopped with 870 edges over.
Fencing the engine (fp4) made both worse.

We keep the committed floorplan (fp): it routes clean, meets timing after
repair and keeps every channel under 12 um.
Its 242 overflowing edges at global route are all cleared by the detailed
router.
