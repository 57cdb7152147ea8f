Clock mux over 60 seeds
=======================

The clock mux's unit bench ran for seeds 1 to 60 at commit 46edde8, from a
clean export of that commit::

   sh tests/clocking/mux_seeds.sh 60

Each seed gives its own random start state and its own clock offsets and
stretches, and makes 40 switches.
Every seed passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Seeds 1 to 60
   * - seeds passed
     - 60 of 60
   * - switches (each way)
     - 2,400 (1,200)
   * - ``mute`` falling during a switch, ``rst_n`` alone during a break
     - 600, 600
   * - starts with both gate enables high
     - 14
   * - lane-clock pulses judged whole, from 4.5 ``clk_b`` periods after the
       power-up reset asserts
     - 213,501
   * - ``clk_b`` edges through the B gate judged against ``enable_b``
     - 106,722
   * - shortest lane-clock high phase
     - 452.1 ps
   * - longest break in a switch
     - 4,983.5 ps (3.67 ``clk_b`` periods)

The summary lines of the script::

   switches 2400, mute drops 600, resets in a switch 600
   shortest lane-clock high 452.1 ps, longest break 4983.5 ps
   B gate edges judged 106722, whole pulses judged 213501, starts with both gates open 14
   seeds 1 to 60: 60 passed, 0 failed

The bench runs on the RTL with zero-delay cell models, so the widths are those
of the sources and the gates add no delay.
The routed netlist is not run over these seeds.
