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

   y=109 +-------------------- north channel, 4 um: path-0 tap, status wires -----------------------+
         | lane 0   | | lane 1   | cap | sample | cpl | cov | engine | cap | sample | tbl | lane 2   | | lane 3   |
         | 77 x 94  | | 77 x 94  |  x2 | west   |     | x4  | 52 um  |  x3 | east   |     | 77 x 94  | | 77 x 94  |
   sts   |          | |          |                  middle block 149 um                 |          | |          | obs
         +-------------------- south channel, 11 um: links, capture taps, clock trunk ------------------+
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
     - 4 um north, 10.8 um south
     - north: input buffers and the path-0 tap; south: the eight link
       registers, the capture taps and the lane-clock trunk
   * - Middle block
     - 148.87 um
     - macro columns from their LEF sizes (58.5 um in all), two sample
       regions of 14.7 um, and an engine region of 51.84 um holding the top's
       5,990 um2 of final cells at 60%
   * - Die
     - 470.0 x 109.35 um
     - four lanes, two 3 um link gaps, the middle block and 1.7 um edges

The plan's strip was 432 x 108 um.
The top's logic came out at 4,504 um2 after synthesis, about 1.7 times the
planned 2,700 um2 (most of it the adaptation engine), while the lanes' row fixes
the height, so the middle block is wider and the strip is 4.3:1.

Macros
------

All eleven macros stand in full-height columns hanging from the north edge,
unrotated (R0 or MY), with their pins (all on one edge, M4) facing a logic
region:

- two capture register files facing the west sample region, and three facing
  the east sample region;
- the coupling memory facing the west sample region, the table memory facing
  the east one;
- the four covariance memories, stacked to 86.4 um, facing the engine region.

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

Clock trees
-----------

The lane clock leaves the glitch-free mux at the south centre of the middle
block and runs in a balanced trunk along the south channel, to a branch point
between lanes 0 and 1 and another between lanes 2 and 3, and from each to the
lanes' ``clk`` pins.
The top's lane-clock registers and the clock pins of the coupling and capture
memories get a branch of their own from the mux, built to the lanes' insertion
from their timing views.
``clk_adp`` has its own tree in the middle block, status registers included.
``scan_clk`` enters both trees at their roots through the test muxes.

Budget through the mux at the slow corner: port to mux 40 ps, mux 40 ps, trunk
200 ps, lane tree 220 ps, about 500 ps against the limit of 595 ps, with skew
under 100 ps over all lane-clock registers and memory clock pins in both modes.
The trees are not built yet.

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
It is fed at points on M9 every 25 um over the middle block and every 50 um
elsewhere, standing for the chip's grid above.
The memories put about 35 mW into the middle block.
The IR-drop limit of 3% per rail is shared as 2.3% at the top and 0.6% in a
lane, and the two drops are added.
