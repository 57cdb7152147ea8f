Lane route
==========

We took the placed lane (three taps, 77.22 x 94.5 um) through the clock tree,
global and detailed routing, filler cells, the final report and the GDS with
``make lane-route`` at commit 4cab1dd, six threads, and then ran the whole
sign-off on the result.
The stages after placement take about 40 s on six threads.

.. figure:: lane_route.png
   :width: 300

   The routed lane from ``make lane-picture`` at commit 2bffa46, supplies
   hidden.

Clock tree
----------

The tree has 151 buffers in three levels on the 4,196 flops, with 37.8 ps of
slew at the registers in the flow's estimate.
At sign-off the mean clock arrival is 171 ps at SS, 119 ps at TT and 91 ps at
FF, against about 220 ps that the insertion budget leaves the lane tree at SS.
Skew between registers joined by a path is 10 ps, and the clock slew at TT is
26 ps (limit 60 ps).

The constraints are read again after the tree, so the port budgets count from
the mean arrival before repair.
The clock wire estimate is set to M5, but the flow prices clock trunks by the
layers that they will be routed on, so that setting changed nothing in this
run.
Hold is repaired with 5 ps in hand, since the lane's hold paths read 4 to 6 ps
worse in flat timing at the top than in the lane alone.

Global route
------------

The first routes overflowed 187 tracks on 131 gcell edges, which the extra
iterations cleared.

.. code-block:: text

   Overflow of the first routes: 187 tracks on 131 gcell edges, 4 edges short of tracks.
   Total           870535        202751           23.29%             0 /  0 /  0
   Tightest area (57.0, 17.1) (59.3, 19.4) um: 83% of what detailed routing can fill
   Clock clk slack 10.587

With no overflow and positive slack at global route, we routed in detail.
The router's violations fell from 1,858 after its first pass to none after
the sixth.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS ``func_a`` (ps)
     - Hold (ps)
     - Source
   * - detailed placement, ideal clock
     - -23.7
     -
     - flow
   * - clock tree, constraints read again, repaired
     - +16.9
     - +5.1
     - flow
   * - global route, repaired
     - +10.6
     - +6.4
     - flow, global-route parasitics
   * - final report
     - +16.8
     - +6.6 (FF)
     - flow, extracted
   * - sign-off
     - +24.3
     - +6.4 (FF)
     - sign-off, extracted

The worst setup path at sign-off runs from ``tap_sample[1][17]`` into
``g_tap[1].u_multiply.qi_product[18]``, the stage-5 partial products.
``func_b`` has 290 ps of setup slack at SS.
The worst hold path at FF is a scan shift from ``right_sample[21]`` into
``right_sample[23]``, the same in every mode.
SLVT holds 3,137 of the 23,650 placed cells (13.3%, taps and fill left out).

Sign-off
--------

Every check of the lane passes except ``record``.
The lines of the first whole run:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 311 s
           fail pending/*: nothing fails under the pending row hawfinch_lane:slack: remove the row
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hawfinch_lane: run once with --record, and commit it
   figures: ... cell_area_um2=3633.7 wire_length_um=1.1733e+05 power_mw=14.785 period_ns=0.9042
            setup_slack_ns=0.02427 hold_slack_ns=0.006364 ...

Each failure of that run was a pending row under which nothing failed any more,
so all the lane's rows but ``record`` are removed.
The run after that ends:

.. code-block:: text

   SIGNOFF OPEN hawfinch_lane (not signed off): 26 passed; open: record; not applicable: frozen,
   macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Limit
   * - Cell area, utilization
     - 3,634 um2, 51.6%
     - 58% planned
   * - Static IR drop, VSS and VDD
     - 0.21%, 0.20%
     - 0.6% (lane share)
   * - Power, workload at TT
     - 14.8 mW
     -
   * - Router violations, DRC markers
     - 0, 0
     - 0
   * - Wire length
     - 117,331 um
     -

The lane ends at 51.6% utilization against the planned 58%, because the cell
area grew 5.7% from the scan netlist (3,439 um2) instead of the 20% allowed.

Not checked
-----------

- The DRC deck runs on 36 of the die's 80 windows at a time.
  Three draws (the whole run, then ``--only drc`` with seeds 2 and 3) found no
  marker, but we did not check that together they cover every window.
  The 16,000 to 17,000 markers in rules that stock blocks also break are not
  judged.
- Sign-off's own comparison of the routed netlist with the RTL leaves 559 of
  12,654 compare points (the product registers of every multiplier and the
  index squares) to 20,000 random cycles.
  ``make lane-route-equivalence`` proves the whole routed netlist equal to the
  RTL, so they are covered there.
  Both compare with ``scan_en`` at 0 only.
- Power is taken from a run without cell delays, so glitch power is left out.
- No metal density fill is added, only filler and decap cells.
- The timing views still come from the placed database, with an ideal clock.

Whole run after the record
--------------------------

With the lane's figures in runs/signoff.csv and its last pending row removed,
the whole run at commit bbb265c gave ``SIGNOFF PASS hawfinch_lane`` (27 checks
passed; frozen, macros, antenna, rebuilt, levels, goals and faults do not
apply). The verdict lines are in runs/lane_signoff.txt.
