Lane placement
==============

We placed the lane twice on its designed outline: first at two memory taps and
then at three, after the first synthesis set ``MEM_TAPS`` (synthesis_sizing).

The outline is derived in the lane's flow settings from the scan netlist plus
20% at 58% utilization.
At three taps the scan netlist holds 3,439 um2 of cells, which gives a core of
77.22 x 94.5 um in place of the two-tap 60.48 x 94.5 um.
The planned 78 x 94 um outline is thus met within a micron.

.. list-table::
   :header-rows: 1

   * - Taps
     - Commit
     - Outline (um)
     - Placed cell area (um2)
     - Utilization
     - WNS ``func_a`` (ps)
   * - 2
     - ae903b9
     - 60.48 x 94.5
     -
     -
     - -35
   * - 3
     - 5e3f0a9
     - 77.22 x 94.5
     - 3,596
     - 51%
     - -23.7

The worst path at three taps runs from ``u_coupling.active_right[16]`` into
``u_right_multiply.ii_product[30]``, 28 cells deep: the 16 x 16 partial
products of the stage-10 coupling multiply.
At -23.7 ps it is inside the 5% target (-45 ps), so the RTL stays as it is; the
clock tree's own repair and extraction decide it at the first full pass.
A trial clock tree with the constraints read again gave +16.9 ps of setup and
+5.1 ps of hold in the flow's estimate.
SLVT stays at about 11% of cells at placement and 13.2% after the trial tree.

The placed lane proves equal to its RTL (scan enable held at 0).
Not run: routing, extraction, the fast corner and sign-off timing.
