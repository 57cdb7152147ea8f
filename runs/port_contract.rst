Port contract
=============

We timed every port path of the routed top on run fp, with both levels laid
out at the 449.28 x 112.32 um outline and the constraints of commit 0970d9c.
Those constraints give the sample, observation and status ports the
neighbours' 25 ps tolerance both ways: every maximum port delay is 25 ps
longer than the budget and every minimum delay is -25 ps.
The scan ports carry no tolerance.
Two timers read the same constraints:

- flat timing (``make flat-timing`` with ``FLAT_CORNERS="SS TT FF"``) links
  both levels from their netlists and reads the lane's parasitics once for
  each lane;
- the sign-off command's slack check (``--only slack``) times the top with the
  lanes as their timing views, on the top's ``6_final.def`` of run fp.

The top's netlist and parasitics for flat timing are the ones that this
sign-off run exported, so both timers see the same layout.

Reference registers
-------------------

Every port delay counts from the register nearest to the mean lane-clock
arrival, which the sign-off command's SDC helper finds once the tree is
built.
In sign-off the lanes are views, so the mean covers the top's registers
alone (412.2 ps at SS in ``func_a``, reference
``u_command_fifo.storage[3][26]``).
Flat timing also counts the 16,784 lane registers, so its mean at SS is
403.7 ps and its reference a lane register
(``u_lane2/u_tables.g_tap[1].g_entry[4].shadow[17]``).
The ``cfr`` and ``dac`` port registers sit in the lanes at 398.1 to 406.7 ps
at SS, so the flat reference lies among them, while sign-off's lies 5.5 to
14.1 ps after them.
At FF the two means are 228.8 ps (flat) and 226.6 ps (sign-off).
In ``scan`` sign-off's reference is ``u_engine.kalman_real[4][4]`` at
359.2 ps at SS, and the registers of both of the top's trees lie between
348.7 and 380.5 ps, so the two trees that the scan ports' mean covers are no
longer far apart.

Slack by port group
-------------------

Each cell gives the worst slack in ps, flat timing first and sign-off second,
over the paths from each input group or to each output group.
The number of failing endpoints follows a negative sign-off figure.

``func_a``:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``cfr*``
     - 93.9 / 103.1
     - -3.6 / 6.2
     - 204.4 / 214.5
     - -8.5 / -3.0 (1)
     - 261.5 / 268.5
     - -20.9 / -15.2 (142)
   * - ``obs_*``
     - 56.9 / 49.5
     - 7.2 / 16.5
     - 158.3 / 157.1
     - -4.6 / -2.9 (3)
     - 210.0 / 213.1
     - -14.3 / -15.5 (31)
   * - ``sts_ready``
     - 148.2 / 155.1
     - 86.0 / 86.2
     - 275.9 / 279.8
     - 55.7 / 55.3
     - 344.8 / 344.9
     - 34.2 / 34.1
   * - ``scan_in``
     - 189.5 / 182.2
     - 18.5 / 27.8
     - 272.4 / 271.3
     - 11.4 / 13.2
     - 318.0 / 321.1
     - 5.4 / 4.1
   * - ``dac*``
     - 163.4 / 202.9
     - 118.6 / 156.7
     - 273.4 / 299.7
     - 69.1 / 100.3
     - 334.1 / 352.5
     - 38.4 / 65.9
   * - ``sts_data``, ``sts_valid``
     - 111.2 / 137.5
     - 182.6 / 209.1
     - 256.2 / 275.0
     - 120.0 / 138.9
     - 336.5 / 350.7
     - 83.7 / 97.9
   * - ``rate_ack``
     - 164.2 / 190.5
     - 367.1 / 393.6
     - 331.6 / 350.3
     - 240.5 / 259.4
     - 423.4 / 437.5
     - 167.1 / 181.3
   * - ``scan_out``
     - 145.8 / 189.6
     - 118.8 / 145.2
     - 251.1 / 277.3
     - 78.6 / 97.3
     - 307.3 / 328.8
     - 55.0 / 69.2

``func_b``:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``cfr*``
     - 344.6 / 353.9
     - -1.6 / 8.5
     - 453.9 / 464.5
     - -7.6 / -1.5 (1)
     - 511.4 / 518.2
     - -19.6 / -14.0 (138)
   * - ``obs_*``
     - 262.4 / 255.2
     - 9.2 / 18.8
     - 362.7 / 362.0
     - -3.7 / -1.3 (2)
     - 414.8 / 417.8
     - -13.0 / -14.3 (30)
   * - ``sts_ready``
     - 148.2 / 155.1
     - 86.0 / 86.2
     - 275.9 / 279.8
     - 55.7 / 55.3
     - 344.8 / 344.9
     - 34.2 / 34.1
   * - ``scan_in``
     - 343.4 / 343.4
     - 20.5 / 30.1
     - 443.7 / 443.2
     - 12.4 / 14.7
     - 499.7 / 499.5
     - 6.7 / 5.3
   * - ``dac*``
     - 434.4 / 474.1
     - 118.4 / 156.6
     - 542.9 / 570.9
     - 70.3 / 100.2
     - 605.4 / 623.8
     - 38.4 / 65.9
   * - ``sts_data``, ``sts_valid``
     - 111.2 / 137.5
     - 182.6 / 209.1
     - 256.2 / 275.0
     - 120.0 / 138.9
     - 336.5 / 350.7
     - 83.7 / 97.9
   * - ``rate_ack``
     - 164.2 / 190.5
     - 367.1 / 393.6
     - 331.6 / 350.3
     - 240.5 / 259.4
     - 423.4 / 437.5
     - 167.1 / 181.3
   * - ``scan_out``
     - 416.8 / 460.3
     - 118.8 / 145.2
     - 516.3 / 545.2
     - 78.6 / 97.3
     - 578.2 / 592.4
     - 55.0 / 69.2

``scan`` (every port on ``scan_clk``, 4,000 ps budgets):

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``cfr*``
     - 5462.2 / 5475.4
     - 33.2 / 39.1
     - 5569.7 / 5584.5
     - 22.2 / 25.8
     - 5627.1 / 5638.1
     - 7.9 / 10.2
   * - ``obs_*``
     - 5515.6 / 5512.4
     - 43.9 / 49.3
     - 5614.2 / 5617.6
     - 26.1 / 25.9
     - 5666.1 / 5673.2
     - 14.5 / 9.9
   * - ``sts_ready``
     - 5375.5 / 5379.1
     - 93.2 / 98.7
     - 5500.3 / 5508.3
     - 73.4 / 73.2
     - 5567.5 / 5575.0
     - 59.6 / 55.0
   * - ``scan_in``
     - 5483.2 / 5480.0
     - 29.3 / 34.7
     - 5580.6 / 5584.2
     - 17.1 / 17.0
     - 5634.8 / 5642.0
     - 9.2 / 4.6
   * - ``dac*``
     - 5471.6 / 5511.8
     - 150.4 / 184.9
     - 5583.1 / 5607.2
     - 96.2 / 128.9
     - 5645.2 / 5658.4
     - 66.1 / 95.7
   * - ``sts_data``, ``sts_valid``
     - 5321.3 / 5379.9
     - 182.8 / 233.0
     - 5480.5 / 5517.0
     - 121.0 / 161.5
     - 5570.7 / 5593.4
     - 85.2 / 119.8
   * - ``rate_ack``
     - 5249.3 / 5307.8
     - 367.3 / 417.5
     - 5430.9 / 5467.3
     - 241.5 / 282.0
     - 5532.5 / 5555.3
     - 168.6 / 203.2
   * - ``scan_out``
     - 5426.9 / 5473.5
     - 93.9 / 144.1
     - 5531.6 / 5559.8
     - 54.6 / 94.9
     - 5593.4 / 5609.7
     - 31.5 / 66.1

Every setup path meets its budget with the tolerance added.
The tightest is the observation stream at SS, with 56.9 ps flat and 49.5 ps
in sign-off.

Hold misses
-----------

Hold fails on the ``cfr*`` and ``obs_*`` inputs at TT and FF in both modes,
and flat timing also misses it at SS on one path into the decoder.
No other path fails: flat timing counts 175 failing endpoints at FF in
``func_a``, all of them port paths, and sign-off's 173 are the 142 ``cfr``
and 31 ``obs`` endpoints above.

.. list-table::
   :header-rows: 1

   * - Path (``func_a``)
     - Timer, corner
     - Slack (ps)
   * - ``cfr0_data[5]`` to ``u_lane0/sample[1][5]`` (lane stage 1)
     - flat, FF
     - -20.9
   * - ``obs_data[7]`` to ``u_capture.obs_sample[7]``
     - sign-off, FF
     - -15.5
   * - ``cfr0_data[12]`` to ``config_word[12]`` (packet decoder)
     - flat, SS
     - -3.6
   * - ``cfr0_data[12]`` to ``config_word[12]``
     - sign-off, TT
     - -3.0

The layout was repaired before the tolerance was in the constraints.
The constraints that the flow wrote beside the routed top still hold the
minimum input delay at 0:

.. code-block:: text

   set_input_delay 0.0000 -clock [get_clocks {clk_a}] -min -add_delay
     -reference_pin [get_pins {u_reset_control.u_lane_sync.stage[0][3]$_DFF_P_/CLK}]
     [get_ports {cfr0_data[0]}]

With the constraints of the commit before 0970d9c, on the same layout, flat
timing passes every mode and corner, and every port group gains exactly the
25 ps of the tolerance:

.. list-table::
   :header-rows: 1

   * - Flat, ``func_a``
     - Without tolerance (ps)
     - With tolerance (ps)
   * - ``cfr*`` hold, FF
     - +4.1
     - -20.9
   * - ``obs_*`` hold, FF
     - +10.7
     - -14.3
   * - ``cfr*`` hold, TT
     - +16.5
     - -8.5
   * - ``cfr*`` hold, SS
     - +21.4
     - -3.6
   * - ``obs_*`` setup, SS
     - +81.9
     - +56.9

The misses must be closed in the layout, not in the budgets.
The top's hold repair must see the -25 ps minimum delays, which it will when
the top is laid out again from the current constraints.
It then needs about 21 ps more delay at FF ahead of each lane's ``in_data``
and ``in_valid`` pins and about 16 ps on the ``obs_data`` inputs.
The ``cfr`` paths end in the lanes, whose own constraints hold the minimum
input delay at 0 against the lane's mean arrival, so the lane's repair does
not cover the tolerance.
The top's repair sees those paths through the lane's view, and sign-off reads
the ``cfr`` hold 5.7 ps better through the view than flat timing does at FF,
so the repair must leave at least that margin.

Open points
-----------

- The hand-off constraints and models were not written from this layout.
- Flat timing and sign-off reference different registers, so the latency
  that the neighbours are given must name one of them: 412.2 ps at SS in
  ``func_a`` for sign-off's reference against 403.7 ps for the flat mean.
- Sign-off judges hold at TT as well, so the TT misses count with the
  others.

Run fin2, one reference
-----------------------

Run fin2 (layout of 2eb94ca) was repaired with the tolerance in its
constraints, and sign-off passed every port in every mode at SS, TT and FF.
Flat timing still missed hold at FF by up to 7.0 ps, because it referred the
budgets to the mean over the lanes' and the top's registers, 12.8 ps earlier
than sign-off's reference at SS and 11.0 ps earlier at FF in ``func_a``.
The hand-off constraints carried a third figure, 4.7 to 6.3 ps before
sign-off's, taken from the flow's own extraction (runs/handoff.rst).

We kept sign-off's reference, the top-level register nearest the mean over the
top's own registers (specification, Port timing reference).
Flat timing now names that register through a hook in the mode constraints
and fails when its latency is more than 1 ps from the figure that the
integration notes publish, and the hand-off takes the top's latencies from
its sign-off extraction.
All three then count from one latency a mode and corner, 409.1 ps for
``clk_a`` at SS (sign-off's timer 409.3 ps).

Each cell gives the worst slack in ps in ``func_a`` on run fin2: flat timing
with the old reference, flat timing with the top's reference (``make
flat-timing`` at 9734368), and the top with the lanes as views under the
project's constraints, from the hand-off check's own session (335a0e3).

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``cfr*``
     - 45.6 / 32.3 / 35.8
     - 37.3 / 49.6 / 49.6
     - 237.2 / 226.3 / 228.9
     - -7.0 / 4.2 / 4.2
   * - ``obs_*``
     - 35.2 / 22.0 / 22.0
     - 68.8 / 81.1 / 81.1
     - 194.4 / 183.5 / 183.4
     - 6.2 / 17.4 / 17.4
   * - ``sts_ready``
     - 149.8 / 149.8 / 149.8
     - 104.2 / 104.2 / 104.2
     - 336.6 / 336.7 / 336.6
     - 43.0 / 43.2 / 43.0
   * - ``scan_in``
     - 204.9 / 191.6 / 186.6
     - 39.6 / 52.0 / 51.2
     - 325.5 / 314.5 / 312.9
     - 5.5 / 16.6 / 16.6
   * - ``dac*``
     - 43.0 / 55.4 / 47.9
     - 213.6 / 200.3 / 206.2
     - 285.4 / 296.6 / 292.0
     - 80.1 / 66.1 / 70.2
   * - ``sts_data``, ``sts_valid``
     - 133.1 / 133.1 / 133.1
     - 155.1 / 155.1 / 155.1
     - 350.1 / 350.3 / 350.1
     - 71.4 / 71.5 / 71.4
   * - ``rate_ack``
     - 199.9 / 199.9 / 199.9
     - 341.4 / 341.4 / 341.4
     - 446.3 / 446.5 / 446.3
     - 150.3 / 150.5 / 150.3
   * - ``scan_out``
     - 141.8 / 154.1 / 146.0
     - 115.0 / 115.0 / 115.0
     - 338.4 / 349.6 / 345.4
     - 42.1 / 45.9 / 42.1

The top's own port paths (``obs``, ``sts``, ``rate_ack`` and ``cfr0_data``
into the packet decoder) now read the same in both timers to 0.2 ps.
Paths through the lanes (the other ``cfr`` paths, ``dac`` and ``scan``)
differ by up to 7.5 ps, since flat timing reads the lane's sign-off
parasitics and the views rest on the flow's extraction of the lane.
``func_b`` gives the same picture, with hold at FF 5.4 ps on ``cfr0_data`` in
both.
Hold at FF is met against the reference with the 25 ps tolerance and 4.2 ps
to spare in ``func_a``, so the layout needed no change.
TT was timed flat once as well (``FLAT_CORNERS=TT``), with worst hold 11.1 ps
and setup 128.7 ps in ``func_a``.
