Integration notes
=================

Hawfinch-DPD is one hard block per 2x2 patch subarray, placed as a 4:1 strip
between the crest-factor block (north) and the DAC interface (south).
These notes give what the chip around it must provide and may expect.
Ports and formats are in the interface document, behaviour in the
specification.

Clocks
------

We take four clocks, all asynchronous to each other, with no phase
relation assumed.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Needed in
   * - ``clk_a``
     - 1,105.92 MHz
     - converter PLL
     - mode A, and for the switch into or out of it
   * - ``clk_b``
     - 737.28 MHz
     - second PLL
     - mode B, and for the switch into or out of it
   * - ``clk_adp``
     - 800 MHz
     - system PLL
     - always (it hosts the switch's target register)
   * - ``scan_clk``
     - 100 MHz
     - tester
     - scan

Both converter clocks must run during a switch between them.
Outside a switch, the deselected one may stop.

Rate switching
--------------

1. Raise ``mute``. The lanes stop sending valid samples to the DAC from the
   next sample that reaches their output register.
2. Set ``rate_sel`` (0 for A, 1 for B).
3. Wait until ``rate_ack`` equals ``rate_sel``.
4. Lower ``mute``.

A switch that has started always completes, even if ``mute`` falls or
``rst_n`` is asserted during it.
The lane clock may stop for up to 8 ``clk_b`` periods during the break, and
no lane-clock pulse is shorter than half a ``clk_a`` period.
A capture is held off for 64 lane clocks after each switch.

Resets
------

``rst_n`` and ``adp_rst_n`` are asynchronous, active low, and each must be held
for at least 16 ``clk_b`` periods (21.7 ns).
At power-up both are asserted together, which also resets the clock mux to
``clk_a``.
``rst_n`` alone resets the sample domain and leaves the lane clock running, and
``dacN_valid`` stays low for 32 lane clocks after its synchronized release.
``adp_rst_n`` alone resets the adaptation side; fits in progress are dropped.
No port takes a transfer while the logic behind it is in reset, and each
one-sided reset aborts the transfers between the domains on both sides.

Port timing
-----------

The sample ports are timed from the mean arrival of the lane clock at the port
registers, not from the clock pins.
Input delay is 45% of the lane period (407 ps in mode A, 610 ps in mode B),
55% on ``obs_data`` (497 and 746 ps), output delay 40% (362 and 543 ps), and
625 ps on ``clk_adp`` for the status stream.

Note that the block's lane-clock tree runs through the glitch-free mux, so its
port registers are clocked well after the ``clk_a`` or ``clk_b`` pin.
The crest-factor block and the DAC interface must clock their own port
registers with the same insertion from the common clock source, at each corner,
within the port skew that the budgets leave (25 ps in the routed block).
The status stream's neighbour must do the same on ``clk_adp``.
The mean arrivals at the block's registers, from the routed top's sign-off
run (runs/top_route.rst), are these.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_a``, mode A
     - 418.9
     - 306.3
     - 241.6
   * - ``clk_b``, mode B
     - 421.3
     - 307.9
     - 242.9
   * - ``clk_adp``, both modes
     - 244.0
     - 175.2
     - 135.7
   * - ``scan_clk``, scan
     - 366.7
     - 263.5
     - 204.2

Configuration
-------------

The host configures the block through packets on path 0 (``cfr0_cfg``).
Each configuration word costs path 0 one sample slot, which leaves as a bubble
at the fixed latency.

- Initial tables are loaded with ``WRITE_TABLE`` and made live with
  ``APPLY_TABLES``.
- Coupling sets are written with ``WRITE_SET`` and made live on all paths at
  once with ``SELECT_SET``, from the slot of the packet's last word.
- To adapt a path, send ``ADAPT`` and then ``CAPTURE`` with the loop delay from
  the DAC port to the observation receiver in lane clocks, measured for the
  rate in use.
  The observation receiver must be scaled to unit small-signal gain of the
  amplifier.
- Every packet and every adaptation event is reported on the status stream.

Scan
----

There are 23 chains, four in each lane (``scan_in[4i+3:4i]``) and seven at the
top, with bits 18:16 on the lane-clock tree and bits 22:19 on the ``clk_adp``
tree.
No chain is longer than 1.1 times a lane's longest, so a pattern shifts in
about as many ``scan_clk`` cycles as a lane alone needs.
``test_mode`` selects ``scan_clk`` at the root of both trees and must be static
during a test; ``scan_en`` selects shift.
The registers of the clock mux and its synchronizers on ``clk_a`` and ``clk_b``
are not scanned.

Power
-----

The top's grid is on M8 and M9, fed from the chip's grid above at points on M9,
every 25 um over the middle block and every 50 um elsewhere.
The lanes route signals up to M6 and the top up to M7.
