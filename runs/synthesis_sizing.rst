Lane sizing at the first synthesis
==================================

The lane was synthesized at each accepted tap count before the outline was set
(slow corner, LVT and RVT, 904.2 ps with 30 ps of uncertainty, flops without a
scan twin excluded, registers kept with their polarity).

.. list-table::
   :header-rows: 1

   * - ``MEM_TAPS``
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack before repair
   * - 1
     - 13,002
     - 2,174
     - 1,837
     - -15 ps
   * - 2
     - 17,714
     - 3,184
     - 2,530
     - -26 ps
   * - 3
     - 22,575
     - 4,192
     - 3,226
     - -23 ps

The plan estimates 27,000 cells a lane, and three taps come nearest, so we set
``MEM_TAPS`` to 3.
The fit then has P = 11 coefficients a path, and the covariance memory holds 77
words (66 in the upper triangle and 11 weights).
The plan's figure of about 150 cycles for one covariance update was given at
P = 8; the count at P = 11 is printed by the adaptation run.

The limiting paths at the synthesis estimate are the 16 x 16 coupling products at
stage 10 and, at three taps, the table read into the tap products.
All three sizes met 904.2 ps after the synthesis's own repair, and two taps met
700 ps, so the lane clock has room at the slow corner before placement.
Top
---

The top's first synthesis (lanes and macros as black boxes) gave 40,997 cells
against the plan's estimate of 18,000, most of them in the adaptation engine
(about 29,000 cells, 4,700 registers).
The engine was then reworked without a change to its arithmetic: shift amounts
registered ahead of the shifters, rounding by one shift and an increment, the
18 x 18 products registered in two halves, and the weights held in the
covariance memory as the plan has them.
That took the top to 31,054 cells (4,504 um2, 6,714 registers) at commit
c979fef, and one covariance update from 256 to 246 cycles at three taps.
The sign-off size bar is 1.5 times the locked 36,000 cells.
