Top IR drop
===========

We ran the sign-off command's IR item alone on the routed top of run fp, at
the 449.28 x 112.32 um outline, with the lanes' own sign-off run beside it
(``signoff run signoff/hawfinch.toml -D build=build/fp --only ir``).

Lane current
------------

The top's IR analysis draws the lanes' current through the top's grid.
Each lane instance is given the power of the lane's own sign-off run,
14.85 mW (21.2 mA at 0.7 V), and the four lanes make 59.4 mW of the 151 mW
that the top's analysis spreads over its grid.
The lane's abstract has its supply pins on M6, and the top's M7 straps reach
them through V6 vias.
Inside each lane's outline those vias carry 21.6 to 22.6 mA on either rail,
which is the lane's current with a little of the top's own.
The lanes are also where the drop is largest: the worst VDD node of the top
is ``u_lane3``, and on VSS ``u_lane3`` comes second only to capture memory 3.

.. code-block:: text

   u_lane3,VDD,M1,413.6400,58.1160,0.687632
   u_lane3,VSS,M1,413.6400,57.7000,0.010283
   Worstcase IR drop: 1.24e-02 V     (VDD)
   Worstcase IR drop: 1.03e-02 V     (VSS)

Drop
----

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (limit 2.3%)
     - Lane (limit 0.6%)
     - Sum (limit 3%)
   * - VDD
     - 1.77% (12.4 mV), estimate, see below
     - 0.28%
     - 2.05%
   * - VSS
     - 1.47% (10.3 mV)
     - 0.24%
     - 1.71%

The sums come from ``make ir-sum-check`` on these reports, which passes.

VDD feed points
---------------

With the project's configuration the VDD item does not run:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 266 s
           error drop/VDD: power.sources: ['M9', 143.1, 110] lies on no wire of VDD

In run fp the VDD straps on M9 run from y 4.8 to 103.6 um and the VSS straps
from 2.2 to 111.8 um, so the seven VDD feed points at y 110 um over the
middle block lie past the end of their straps.
The comment above the feed points still gives both nets' straps as
4.8 to 111.8 um.
We ran the item again from a scratch copy of the configuration with those
seven points moved to y 100 um, and the VDD figure above comes from that run.
Either the feed points or the VDD straps must change before the next top
sign-off, so the VDD figure stands as an estimate until the project's own
configuration reads it.

Commit 6991175 moved the top row of both nets' feed points to y 100 um.
With it the top's sign-off of run f1 (runs/outline_signoff.rst) measured
VDD 1.79% (12.5 mV) and VSS 1.48% (10.4 mV), both worst at ``u_lane3``,
so the figure no longer rests on the scratch copy.
