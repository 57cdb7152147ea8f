Top route
=========

We took the placed top through its clock trees, global and detailed routing,
fill, the final report and the GDS with ``make top-route``, with the lanes as
hardened blocks on their routed views, and ran the whole sign-off of both
levels with ``make signoff``.
The stages after placement take about four minutes on eight threads.

.. figure:: top_route.png
   :width: 100%

   The routed top from ``make top-picture`` at commit dee1b69, supplies
   hidden.

Channels
--------

At the first placement the global route overflowed 368 gcell edges, most in
the 4 um north channel over lane 1 and some in the 10.8 um south channel where
lanes 0 and 1 enter the middle block.
Placement had drawn the command FIFO, the report mux and the decoder into the
channels, and the path-0 configuration and status wires crossed the west
capture column on M6 alone.
Each trial below is one placement with the report's global route (adjustment
0.25 on M2 to M7).

.. list-table::
   :header-rows: 1

   * - Trial
     - Die height (um)
     - Overflow (H / V edges)
     - Lane clock at placement (ps)
   * - as placed before
     - 109.35
     - 368 / 8
     - +91.4
   * - no rows in either channel over the lanes, no input port buffers
     - 109.35
     - 888 / 12
     - -407.2 (``out_data`` to ``dac3_data`` with no buffer near)
   * - top logic held in the middle block by an inclusive region
     - 109.35
     - 2,596 / 21
     - -43.4
   * - south channel 15.12 um
     - 113.67
     - 124 / 1
     - +74.7
   * - south channel 17.28 um
     - 115.83
     - 75 / 4
     - +73.6
   * - south 17.28 um, north 6.16 um
     - 117.99
     - 152 / 47
     - +101.6
   * - south 17.28 um, west capture column 4.32 um down
     - 115.83
     - 22 / 0
     - +45.3

The wider south channel and the lowered west capture column stand.
In the first route the north channel over lane 1 still filled with status and
engine logic (768 edges of the final global route there), so the north channel
now keeps only its two top rows over lanes 1 to 3, for the input port buffers.

Clock trees
-----------

The tree builder balances the lanes' ``clk`` pins against the top's
lane-clock registers with the clock-tree path of the lanes' routed views
(138.7 ps at SS, 79.5 ps at FF).
Four rounds decided how the memories and ``scan_clk`` join the trees.

.. list-table::
   :header-rows: 1

   * - Round
     - Memory clock pins
     - Hold buffers
     - Result
   * - 1
     - joined to the leaf net whose driver was nearest, the root's net among
       them
     - 2,821
     - capture memories clocked 1.0 to 1.6 ns late; stopped in detailed route
   * - 2
     - joined to the leaf net of the nearest register
     - 2,712
     - lane-clock skew 144 ps at SS (memories up to 530 ps against lanes from
       386 ps); in shift the lane tree started 300 ps after the ``clk_adp``
       tree, hold -214 ps at the lanes' scan inputs
   * - 3
     - a copy of the nearest register's leaf buffer beside each pin;
       ``scan_clk`` a clock in the layout's constraints
     - 1,275
     - skew 58.4 ps at SS and 33.8 ps at FF; VDD drop 12.0% at the east
       capture column
   * - 4
     - as round 3; M7 straps every 5.4 um, covariance memories spaced
     - 1,487
     - see Sign-off

Routing
-------

The first detailed route left 61 markers: the M8 and M9 straps at 0.8 um
spacing where the spacing table asks 1 um of wires over 1 um wide, the west
edge's M4 status pins against the via stacks of an M5 strap 0.3 um inside the
edge, and three M4 spacing markers where each upper covariance memory's
``rd_out[0]`` wire met the obstruction of the abutted memory below.
With the straps spaced, the first M5 strap 1.3 um in and the covariance
memories a row pitch apart, the final global route leaves 10 gcell edges over
capacity and the detailed route ends with no marker.

.. code-block:: text

   Total          3431791        702080           20.46%             3 /  0 / 10
   Inserted 531 hold buffers.    (after the tree)
   Inserted 956 hold buffers.    (after the global route)

Sign-off
--------

The whole sign-off ran on both levels at commit dee1b69 (``make signoff``,
eight threads, build folder ``build/w4``).
The lane passes, and the top fails on its record alone, since
runs/signoff.csv had no row for it.
``make signoff THREADS=8 RECORD=1`` in a clean checkout of commit 48dd8cc
then rebuilt both levels to the same layout, with the same figures, and gave
SIGNOFF PASS at both levels, the top's run writing its row of
runs/signoff.csv.
The same in a clean checkout of commit a151f7c, without ``RECORD``, gave
SIGNOFF PASS at both levels with the record check passing
(runs/top_signoff.txt).

.. code-block:: text

   SIGNOFF PASS hawfinch_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL hawfinch (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           error run: runs/signoff.csv has no row for hawfinch: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - SS
     - TT
     - FF
   * - Worst setup slack, ``func_a`` / ``func_b`` / ``scan`` (ps)
     - +20.3 / +46.3 / +263.9
     - +139.9 / +248.8 / +458.5
     - +202.4 / +326.0 / +573.0
   * - Hold slack, every mode (ps)
     - +20.8
     - +13.1
     - +6.4
   * - Mean ``clk_a`` arrival at the top's lane-clock registers, ``func_a`` (ps)
     - 418.9
     - 306.3
     - 241.6
   * - Mean ``clk_b`` arrival, ``func_b`` (ps)
     - 421.3
     - 307.9
     - 242.9
   * - Mean ``clk_adp`` arrival (ps)
     - 244.0
     - 175.2
     - 135.7

At SS the worst setup path of each clock gives ``clk_a`` +20.3 ps in
``func_a``, ``clk_b`` +225.7 ps in ``func_b`` and ``clk_adp`` +46.3 ps in both.

The top has 48,028 placed cells (31,497 from synthesis, 1,487 hold buffers
and 333 clock buffers among the rest), 6,513 um2 of cells at 74.2% of the core
with the macros, 151.5 mW at TT of which the macros take 134.9 mW (the memories 40.8 mW and
the four lanes 94.1 mW, from the power report's instance table), a VDD drop
of 1.82% (12.7 mV) from the M9 feed points, and no router or deck marker.

The project's own checks ran on the sign-off outputs of both levels and all
pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both netlists and parasitics, every mode at SS and FF
     - setup +22.6 ps (``func_a``, SS), hold +6.4 ps (FF)
   * - Lane-clock skew and insertion, flat, ``func_a`` and ``func_b``
     - skew 64.9 ps at SS and 43.9 ps at FF, insertion 457.7 ps at SS
       (lanes 392.8 to 404.0 ps, top registers 406.2 to 435.4 ps, memories
       432.7 to 457.7 ps)
   * - SLVT share
     - lane 13.3%, top 8.0%, overall 11.5%
   * - Lane utilization
     - 51.6%
   * - Channels
     - widest gap without rows 4.00 um
   * - IR-drop sum
     - VDD 2.01% (lane 0.20%, top 1.81%), VSS 1.77%
   * - Scan shift
     - four lane chains of 1,049 flops, 20 top chains, no mismatch
   * - Four-state reset
     - all six control outputs known 11.4 ns after time 0 and after reset
   * - Rate-switch test on the netlist
     - 40 switches, shortest pulse 452.0 ps, relock within 8 lane clocks

Not run or left open
--------------------

- The lane keeps its 77.22 x 94.5 um outline at 51.6% utilization; the
  placed area would fit 58% in a 64.1 um wide core (specification, RTL
  freeze).
- The lane clock has no hand-drawn trunk; the tree builder balances the
  lanes against the top's registers by the lanes' clock-tree path.
- The simulations of the netlists run with zero delay, so the netlist's
  lane-clock pulses are logical widths only.
- The hold check dropped into the lane-clock rate synchronizer in ``func_b``
  is shown safe in the specification; the clock mux's unit bench asserts the
  gate behaviour that the case rests on.
