Floorplan and clocking
======================

The block is a strip between the crest-factor block (north) and the DAC
interface (south).
Samples enter each lane from the north and leave it to the south, so every
sample path is short and vertical, and the top's horizontal wiring runs in two
channels and inside the middle block.

Strip
-----

.. code-block:: text

   y=112 +------------------- north channel, 7.0 um: input buffers, path-0 tap, status wires -------------------+
         | lane 0  | | lane 1  | cap | sample | cpl | cov | engine | cap | sample | tbl | lane 2  | | lane 3  |
         | 67 x 94 | | 67 x 94 |  x2 | west   |     | x4  | 63 um  |  x3 | east   |     | 67 x 94 | | 67 x 94 |
   sts   |         | |         |              middle block 169.8 um                  |         | |         | obs
         +------------------- south channel, 10.8 um: links, capture taps, buses, clock tree ------------------+
   y=0      dac0        dac1                clocks, resets, controls, scan                dac2        dac3

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Lane
     - 66.96 x 94.5 um, 6,328 um2
     - the routed lane of the first full pass, 3,669 um2 of cells and taps,
       at 58% of the core needs 6,326 um2; the 0.54 um core margins take
       173 um2 of that, so the core of 65.88 x 93.42 um gives 59.6%.
       58% is held as a floor (the utilization check fails a routed lane
       below it), and the margin above it is room for growth in repair
   * - Die
     - 449.28 x 112.32 um, 50,463 um2, 4.00:1
     - the lanes' 94.5 um and both channels set the height; the width is
       four times that, on the 1.728 um grid
   * - Channels
     - 7.02 um north, 10.8 um south, 3.89 um between lanes 0 and 1 and
       between 2 and 3, 1.73 and 2.16 um at the west and east edges
     - every band between a lane, a macro column or the die edge and the
       next one is under the 12 um limit
   * - Middle block
     - 169.78 um
     - what the lanes leave: macro columns from their LEF sizes (58.52 um in
       all), two sample regions of 20.74 um, macro backs and an engine region
       of 62.77 um

At 58% the lanes shrink from 77.22 to 66.96 um, and the strip keeps the
first pass's 25,000 um2 outside the lanes.
The middle block grows by 21 um, which holds the top's lane-side logic in the
sample regions rather than in the south channel, so the channel goes back to
the plan's 10.8 um.

The first pass overflowed 368 gcell edges at 10.8 um, where the links,
capture taps and configuration buses of lanes 0 and 1 entered the middle
block.
The lanes then spread their configuration pins over the west third and their
control and scan pins over the east third, so lane 0's address pins were 133
to 158 um from the middle block.
The lanes now group every pin that the middle block drives or reads within
20 um of their south centre, and take the link inputs on the edges that face
the neighbour driving them.

Macros
------

All eleven macros stand in full-height columns hanging from the north edge,
unrotated (R0 or MY), with their pins (all on one edge, M4) facing a logic
region:

- two capture register files facing the west sample region, and three facing
  the east sample region; the west column stands 4.32 um below the north
  edge, so that the path-0 configuration and status wires pass over it on M2
  to M6, where hanging from the edge left them M6 alone;
- the coupling memory facing the west sample region, the table memory facing
  the east one;
- the four covariance memories, stacked one row pitch (2.16 um) apart to
  92.9 um, facing the engine region; abutted, each upper memory's
  ``rd_out[0]`` wire came too near the obstruction of the one below.

The strip under the shorter columns joins the south channel and holds the
clock mux, the centre links and coupling control.
Every band between a lane or memory and the next one or the die edge is
under 12 um, rows or not, except the middle block's own logic regions (the
sample and engine regions and the strip under the columns). Soft blockages in
front of the macro pins keep room for hold buffers.

Pins
----

- ``cfrN`` on the north edge above lane N, in path order (``cfr0_cfg`` with
  path 0), and ``dacN`` on the south edge below lane N, each straight above or
  below its lane pin.
- ``obs_data`` and ``obs_valid`` on the east edge, ``sts_*`` and ``rate_ack``
  on the west edge.
- Clocks, resets, ``rate_sel`` and ``mute`` at the south centre, test and scan
  pins on the south edge, each lane's scan pins below that lane.

The lane's pins, on its 66.96 x 94.5 um outline:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Place
   * - ``in_data``, ``in_valid``
     - north, M5
     - spread over the middle 80% of the edge
   * - ``clk``
     - south, M5
     - the M5 track nearest the centre (33.468 um)
   * - ``out_data``, ``out_valid``, then ``nbr_data``, ``nbr_valid``
     - south, M5
     - west of ``clk`` at a 0.288 um pitch, 14.5 to 33.2 um
   * - ``rst_n``, ``cfg_*``, ``mute``, ``scan_*``
     - south, M5
     - east of ``clk`` at a 0.288 um pitch, 33.8 to 49.3 um
   * - ``left_data``, ``left_valid``
     - west, M4
     - 1.0 to 10.5 um up the edge; lane 1's face lane 0, and lane 0's are
       driven from the centre of the strip
   * - ``right_data``, ``right_valid``
     - east, M4
     - 1.0 to 10.5 um up the edge; lane 2's face lane 3, and lane 3's are
       driven from the centre of the strip

The links between lanes 0 and 3 run about 234 um from the centre to the outer
edges of lanes 0 and 3, 68 um more than to the near edges, on 66 nets.
They are the longest lane-clock wires of the top and its worst setup path at
placement (``link_03_data`` into lane 3's ``right_data``, runs/top_placement.rst).

Channels are measured as every band between a lane, a macro column or the die
edge and the next one, rows or not.
Only the middle block's own logic regions are exempt: the two sample regions,
the engine region and the space under the macro columns, which hold the
block's logic and its memories' hold buffers rather than wires passing
through.

Placement rules
---------------

- Each link register is fenced in the south channel under the gap between
  the two lanes that it joins, just below the link pins on both lanes' facing
  edges; the links between lanes 1 and 2 and between lanes 0 and 3 sit at the
  centre.
- The path-0 tap and the status registers are fenced at the middle block's
  north-west corner, so the status outputs see only buffers out to the west
  pins.
- Lanes route signals up to M6 and the top up to M7. Over a lane the top has
  only M7, which is vertical.
- The north channel keeps all its rows over lane 0, for the path-0 inputs,
  and only its two top rows over lanes 1 to 3, for the sample inputs' port
  buffers.

Clock trees
-----------

The lane clock leaves the glitch-free mux and its test select at the south
centre of the middle block.
The tree builder balances the four lanes' ``clk`` pins and the top's
lane-clock registers in one tree: each lane counts with the clock-tree path
that its routed timing view gives (138.7 ps at SS, 79.5 ps at FF), so the
lanes' pins are clocked that much ahead of the top's registers.
No trunk is drawn by hand.
The memories' clock pins stay on their clock nets as sinks of the tree
builder, which balances them with the registers, since their views give no
clock path inside.
The layout's constraints define ``scan_clk`` as well, so that repair leaves
its wires to the two test selects alone; buffered as data, they started the
lane-clock tree 300 ps after the ``clk_adp`` tree in shift.
``clk_adp`` has its own tree in the middle block, status registers included,
and ``scan_clk`` enters both trees at their roots through the test selects.
The tree's skew is bounded at 40 ps, since the tree builder otherwise spends
skew on timing.

Budget through the mux at the slow corner: port to mux 40 ps, mux 40 ps, trunk
200 ps, lane tree 220 ps, about 500 ps against the limit of 595 ps, with skew
under 100 ps over all lane-clock registers and memory clock pins in both modes.
The lane-clock check measures both flat over the two levels
(checks/README.rst).

Scan
----

Each lane has four chains of about 1,050 flops, stitched by location inside
the partition.
The top has three chains on the lane clock (about 750 flops each, on
``scan_in[18:16]``) and four on ``clk_adp`` (about 1,111 flops each, on
``scan_in[22:19]``), every chain inside
one clock tree and none ending on a synchronizer's first stage, so no chain is
more than 10% longer than the lanes' longest.
The 20 registers of the clock mux and the reset synchronizers that run on
``clk_a`` and ``clk_b`` are not scanned.

Power
-----

The top's grid runs on M8 and M9, with a macro grid from M5 to M6 down to the
macros' M4 supply pins and the lanes' M6 supply pins joined from M7.
The M7 straps of each net stand every 5.4 um, so that each 8.36 um memory column has one
of each net over it; at 10.8 um the east capture column had none, and its
memories dropped 12% of VDD in the first sign-off run.
The straps on M8 and M9 are 1.6 um wide with 1 um between them, as the
spacing table asks of wires over 1 um.
It is fed at points on M9 every 25 um over the middle block and every 50 um
elsewhere, standing for the chip's grid above.
The memories put about 35 mW into the middle block.
The IR-drop limit of 3% per rail is shared as 2.3% at the top and 0.6% in a
lane, and the two drops are added.
