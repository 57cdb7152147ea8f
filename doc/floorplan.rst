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

   y=116 +-------------------- north channel, 4 um: path-0 inputs, status wires ----------------------+
         | lane 0   | | lane 1   | cap | sample | cpl | cov | engine | cap | sample | tbl | lane 2   | | lane 3   |
         | 77 x 94  | | 77 x 94  |  x2 | west   |     | x4  | 52 um  |  x3 | east   |     | 77 x 94  | | 77 x 94  |
   sts   |          | |          |                  middle block 149 um                 |          | |          | obs
         +-------------------- south channel, 17.3 um: links, capture taps, buses, clock tree ----------+
   y=0      dac0         dac1                 clocks, resets, controls, scan               dac2         dac3

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Lane
     - 77.22 x 94.5 um
     - scan netlist at three taps, 3,439 um2, plus 20% for the tree, repair
       and hold cells, at 58% utilization
   * - Channels
     - 4.05 um north, 17.28 um south
     - north: the path-0 input logic over lane 0 and the port buffers' two
       rows over lanes 1 to 3; south: the eight link registers, the capture taps, the
       configuration buses and the lane-clock tree
   * - Middle block
     - 148.87 um
     - macro columns from their LEF sizes (58.5 um in all), two sample
       regions of 14.7 um, and an engine region of 51.84 um holding the top's
       5,990 um2 of final cells at 60%
   * - Die
     - 470.0 x 115.83 um
     - four lanes, two 3 um link gaps, the middle block and 1.7 um edges;
       the lanes' row and both channels

The plan's strip was 432 x 108 um.
The top's logic came out at 4,504 um2 after synthesis, about 1.7 times the
planned 2,700 um2 (most of it the adaptation engine), while the lanes' row fixes
the height, so the middle block is wider and the strip is 4.06:1.

The plan's 10 um south channel overflowed 368 gcell edges in the first global
route, where the links, capture taps and configuration buses of lanes 0 and 1
enter the middle block, and placement had drawn middle-block logic into the
channels.
At 17.28 um, with no rows in the north channel over lanes 1 to 3 and the west
capture column lowered 4.32 um, the global route at placement leaves 74 edges
over capacity, all at the east capture column, and the routed top has no
overflowed channel (runs/top_route.rst).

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
Every gap between macros, partitions and the die edge that holds no cell region
of its own is under 12 um, and soft blockages in front of the macro pins keep
room for hold buffers.

Pins
----

- ``cfrN`` on the north edge above lane N, in path order (``cfr0_cfg`` with
  path 0), and ``dacN`` on the south edge below lane N, each straight above or
  below its lane pin.
- ``obs_data`` and ``obs_valid`` on the east edge, ``sts_*`` and ``rate_ack``
  on the west edge.
- Clocks, resets, ``rate_sel`` and ``mute`` at the south centre, test and scan
  pins on the south edge.

Lane pins follow the same rule: ``in_data`` north, ``out_data`` south, the
neighbour ports at the south centre and thirds, configuration and control
south.

Placement rules
---------------

- Each link register is fenced between the two lanes that it joins; the two
  links between lanes 0 and 3 sit at the centre.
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
The memories' clock pins are taken off before the tree is built.
Afterwards each gets a buffer of its own beside it, a copy of the leaf buffer
of the nearest register of its own clock, on that leaf buffer's input net, so
that each memory is clocked with the registers around it.
Joined to the leaf net itself, the memories were clocked up to 73 ps after the
lanes' latest register.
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
The top has three chains on the lane clock (about 750 flops each) and one on
``clk_adp`` (4,444 flops), every chain inside one clock tree and none ending on
a synchronizer's first stage.
The 20 registers of the clock mux and the reset synchronizers that run on
``clk_a`` and ``clk_b`` are not scanned.

Power
-----

The top's grid runs on M8 and M9, with a macro grid from M5 to M6 down to the
macros' M4 supply pins and the lanes' M6 supply pins joined from M7.
The M7 straps stand every 5.4 um, so that each 8.36 um memory column has one
of each net over it; at 10.8 um the east capture column had none, and its
memories dropped 12% of VDD in the first sign-off run.
The straps on M8 and M9 are 1.6 um wide with 1 um between them, as the
spacing table asks of wires over 1 um.
It is fed at points on M9 every 25 um over the middle block and every 50 um
elsewhere, standing for the chip's grid above.
The memories put about 35 mW into the middle block.
The IR-drop limit of 3% per rail is shared as 2.3% at the top and 0.6% in a
lane, and the two drops are added.
