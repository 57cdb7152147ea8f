Hawfinch-DPD specification
==========================

Hawfinch-DPD predistorts the four transmit paths of a 2x2 patch subarray.
Each path runs a memory polynomial held in gain tables and adds the waves
reflected from its two ring neighbours, each taken as that neighbour's own
tap-0 term and weighted by a complex coupling coefficient.
The block also captures its outputs and the observation receiver, and fits new
tables and coupling coefficients with a recursive least-squares (RLS) engine.

The design is built in ASAP7 as a top level ``hawfinch`` that holds four copies
of the hardened lane partition ``hawfinch_lane`` (``u_lane0`` to ``u_lane3``) and
eleven SRAM macros.
Ports, registers, packet and status formats are given in the interface
document (Hawfinch-DPD interface).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Packing
   * - Sample x, y, z
     - 2 x 16
     - signed Q1.15 (1.0 = 32768)
     - I in 31:16, Q in 15:0
   * - Table entry T
     - 2 x 12
     - signed Q2.10 (1.0 = 1024)
     - I in 23:12, Q in 11:0 (31:24 ignored on write)
   * - Coupling coefficient c
     - 2 x 16
     - signed Q1.15
     - I in 31:16, Q in 15:0
   * - Tap term T x
     - 2 x 29
     - signed Q3.25, exact product
     -
   * - Coupling term c z
     - 2 x 33
     - signed Q2.30, exact product
     -

Complex products are exact:
(a + jb)(c + jd) = (ac - bd) + j(ad + bc).
No intermediate result is rounded except where this document says so.

Lane datapath
-------------

For path i and sample n, with q(x) the table index,

.. code-block:: text

   z_i(n) = sat16(round(T_i,0[q(x_i(n))] * x_i(n), 10))
   s_i(n) = sum over m < MEM_TAPS of (T_i,m[q(x_i(n-m))] * x_i(n-m)) << 5
            + c_i,left * z_(i-1)(n) + c_i,right * z_(i+1)(n)
   y_i(n) = sat16(round(s_i(n), 15))

with the ring neighbours i-1 and i+1 taken modulo 4.
round(v, k) is (v + 2^(k-1)) >> k with an arithmetic shift, so ties go
towards plus infinity, and sat16 clamps each part to -32768..32767.
s is held in 36 bits per part (Q5.30), which cannot overflow.

Table index
~~~~~~~~~~~

.. code-block:: text

   p(x) = I*I + Q*Q          (unsigned, 32 bits, at most 2^31; 1.0 = 2^30)
   q(x) = 15                 if p >= 2^30
          p[29:26]           otherwise

The 16 bins split ``|x|^2`` from 0 to 1.0 into equal steps of 1/16, and every
sample at or above full-scale power falls in bin 15.
The bin centre used by the engine is r_k = (2k + 1) / 32.

Invalid samples
~~~~~~~~~~~~~~~

A cycle with ``in_valid`` low enters the pipeline as a zero sample.
It takes its place in the memory taps (x(n-1) = 0 for the next sample), gives
z = 0 to both neighbours and leaves as ``out_valid`` low with ``out_data`` zero.
``out_data`` is zero whenever ``out_valid`` is low.

Stage table
~~~~~~~~~~~

A sample presented on ``in_data`` in lane clock cycle n is registered at the
end of cycle n into stage 1, and is in stage k during cycle n + k.
It is on ``out_data`` during cycle n + 14, so input to output is 14 lane
clocks on every path, against the limit of 17.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Register content
   * - 1
     - lane
     - input sample and valid (zero when ``in_valid`` is low or in reset)
   * - 2
     - lane
     - I^2 and Q^2
   * - 3
     - lane
     - p(x) and q(x)
   * - 4
     - lane
     - table reads of the active bank, one per tap, with the delayed samples
   * - 5
     - lane
     - the four real products of each tap term
   * - 6
     - lane
     - tap terms T x (tap 0 is the unrounded z)
   * - 7
     - lane
     - ``nbr_data``: z rounded and saturated to 16 bits; sum of the tap terms
   * - 8
     - top
     - one link register in each of the eight links
   * - 9
     - lane
     - ``left_data`` and ``right_data`` input registers
   * - 10
     - lane
     - the four real products of each coupling term
   * - 11
     - lane
     - coupling terms c z
   * - 12
     - lane
     - s, the sum of the delayed tap terms and both coupling terms
   * - 13
     - lane
     - y, rounded and saturated
   * - 14
     - lane
     - ``out_data`` and ``out_valid``

Every link between lanes, adjacent or across the strip, has exactly one top
register, so the neighbour terms of sample n reach stage 9 of every lane in the
same cycle as that lane's own sample n.

Tables and coupling coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane holds ``MEM_TAPS`` tables of 16 complex entries and two coupling
coefficients (left and right), in flip-flops, each with an active and a shadow
copy.
Configuration writes go to the shadow copy only.
``cfg_apply_tables`` copies every table's shadow into its active copy at the
end of the cycle in which it is high, and ``cfg_apply_coupling`` does the same
for the two coefficients.
A group that was not written keeps its content.

Tables are read from stage 3 into stage 4 and coefficients from stage 9 into
stage 10, so an apply strobe in lane cycle a takes effect as follows.

.. list-table::
   :header-rows: 1

   * - Strobe
     - First sample to use the new copy
   * - ``cfg_apply_tables`` in cycle a
     - the sample presented on ``in_data`` in cycle a - 2
   * - ``cfg_apply_coupling`` in cycle a
     - the sample presented on ``in_data`` in cycle a - 8

All taps of one output sample are read in the same cycle, so y(n) always uses
one whole table set.
The top drives each strobe into all four lanes in the same cycle, so one sample
index sees one whole set on every path.
A write to a shadow entry in the same cycle as the strobe is written to the
shadow after the copy (the active copy gets the old shadow content).

The lane ``rst_n`` (synchronous) sets tap 0 of both copies to 1.0
(``0x400`` in I, 0 in Q), every other tap to zero and both coefficients to zero,
so a lane passes samples through unchanged after reset.
While ``rst_n`` is low the input register loads zero samples and
``out_valid`` is low, so 14 cycles of reset flush the pipeline.

Mute at the lane
~~~~~~~~~~~~~~~~

The lane's ``mute`` input is synchronous to the lane clock (the top
synchronizes the port).
A sample that reaches stage 14 while ``mute`` was high in the previous cycle
leaves with ``out_valid`` low and ``out_data`` zero.

Top level
---------

Ingress and the path-0 tap
~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfrN_data`` and ``cfrN_valid`` go straight to lane N's ``in_data`` and
``in_valid`` with no top register, so the top-level latency is also 14 lane
clocks.
A cycle with ``cfr0_valid`` and ``cfr0_cfg`` both high carries a configuration
word.
Lane 0 then sees ``in_valid`` low, so path 0 gives a bubble at the fixed latency
and its neighbours see z = 0 for that slot.
The word is registered and passed to the packet decoder.
``cfr0_cfg`` is ignored when ``cfr0_valid`` is low.

Packet decoder
~~~~~~~~~~~~~~

A packet is a header word followed by the number of payload words that the
header gives.
The formats and opcodes are in the interface document.
Payload words must follow within 64 lane clocks of the word before, or the
packet is truncated: it is reported, and the next configuration word is taken
as a new header.
A truncated packet has no effect, except that the words of a truncated
``WRITE_TABLE`` that had already arrived stay in the shadow table (the active
tables change only with an apply).
A header with an unknown opcode or a length that does not match its opcode is
malformed: it is reported when it arrives, and it and the words its length
gives are discarded (a gap of more than 64 lane clocks ends the discard
quietly).
The decoder acts on a packet in the cycle after its last word, which is called
the packet's end cycle e below (for a packet of one word, the cycle after the
header).

``WRITE_TABLE`` writes eight entries of one lane's shadow table, and
``APPLY_TABLES`` issues ``cfg_apply_tables`` to all lanes in cycle e + 3, so
the first sample to use the new tables is the one presented two cycles after
the packet's last word.
An ``APPLY_TABLES`` takes every ``WRITE_TABLE`` whose last word came before its
own header, and no word of a later packet.
Table words wait in a buffer of four words while coupling control holds a
lane's configuration bus, and every word of an earlier ``WRITE_TABLE`` has
reached its lane's shadow before the strobe.
``ADAPT`` and ``SET_PARAM`` are passed to the engine, and every packet is
reported on the status stream as accepted or as an error.

Coupling control
~~~~~~~~~~~~~~~~

A coupling set is eight coefficients, two per lane, held in two words of the
coupling memory (word 2s for lanes 0 and 1, word 2s + 1 for lanes 2 and 3).
``SELECT_SET`` reads both words of set s, writes each lane's shadow left and
right coefficients over its configuration bus, and issues
``cfg_apply_coupling`` to all lanes in cycle e + 7, where e is the packet's end
cycle.
The last word of the packet was presented in cycle e - 1, so with the lane's
delay of 8 the first sample to use the new set is the one presented in cycle
e - 1, the slot of the packet's last word, on every path.

The count of 7 holds in every case:

- Coupling control has priority on the lanes' configuration buses, so the
  loader waits while it writes.
- A pair of writes to the coupling memory (from ``WRITE_SET`` or from a fitted
  set) is never split by a set read.
  A pair that has begun ends within one cycle, and the set read then follows.
  The schedule allows two cycles for this.
- A ``SELECT_SET`` whose end cycle is less than 8 cycles after that of the
  last accepted one is rejected and reported as busy, so the earlier one's
  shadow is never overwritten before its apply.

A ``WRITE_SET`` to the set that a ``SELECT_SET`` is reading either completes
before the read (the read then sees the new set) or starts after it (the read
sees the old set); a set is never applied half old and half new.
A ``SELECT_SET`` whose header follows the last word of a ``WRITE_SET`` reads the
set as that ``WRITE_SET`` wrote it.

Neighbour exchange
~~~~~~~~~~~~~~~~~~

Eight link registers carry each lane's ``nbr_data`` and ``nbr_valid`` to the
``right_data`` input of lane i - 1 and the ``left_data`` input of lane i + 1
(modulo 4).
Each is placed between the two lanes that it joins; the two links between
lanes 0 and 3 sit at the centre of the strip.
The link registers are not reset.
A lane in reset loads zero samples, so the links carry zeros from about eight
lane clocks after the reset starts, well inside the 32-clock reset hold.

Capture
~~~~~~~

A ``CAPTURE`` packet names the path p to be fitted and the loop delay D in
lane clocks (0 to 255) from the DAC output to the observation receiver.
The capture writes 256 samples into five two-clock memories, two samples a word
(even sample in bits 31:0):

.. list-table::
   :header-rows: 1

   * - Memory
     - Content at address k (samples 2k and 2k + 1)
   * - capture 0 to 3, memory p
     - y_p(n0 + j), the output of path p
   * - memory p - 1 and p + 1 (modulo 4)
     - z_(p-1)(n0 + j) and z_(p+1)(n0 + j), taken from the link registers and
       aligned with y_p
   * - memory p + 2 (modulo 4)
     - y_(p+2)(n0 + j)
   * - capture 4
     - the ``obs_data`` sample of the lane cycle D after the one in which
       y_p(n0 + j) is on the ``dacN_data`` port of path p (the same cycle for
       D = 0)

Each address so holds an output, the neighbour terms that went into it, and the
response to that same output.
n0 is the sample whose neighbour terms are in the link registers in the first
cycle of the capture, so y_p(n0) leaves the DAC port six lane clocks later and
no delay line is needed for the neighbour terms.
With nothing holding it, the capture's first cycle is e + 2, where e is the
``CAPTURE`` packet's end cycle, so n0 is the sample presented in cycle e - 6.

A capture starts only when the buffers are free, ``mute`` is low and at least
64 lane clocks have passed since the lane clock last changed source.
A request that cannot start waits; a second request while one waits replaces it.
The first cycle of a request that waited is the lane cycle after the edge at
which the last condition holding it clears: the 2nd lane-clock edge after
``mute`` falls, the 65th lane-clock edge from the new source after a switch,
or the 3rd lane-clock edge after the engine's ``capture_release`` falls.
A mute or a change of source while the capture writes aborts it.
The engine fits a capture only when an ``ADAPT`` waits for it, so a host sends
``ADAPT`` before ``CAPTURE``; a capture handed over with no ``ADAPT`` waiting is
reported and released at once.
Completed or aborted, the capture hands the buffers to the engine with a status
(complete or aborted, reason, path, loop delay and the rate in use, A or B).
The buffers stay owned by the engine until it releases them.
Ownership is a level that either reset returns to free.

RLS engine
~~~~~~~~~~

The engine runs on ``clk_adp``.
It fits, for one path at a time, P = 3 ``MEM_TAPS`` + 2 complex coefficients
by indirect learning: orders 1, 3 and 5 for each tap of the observation, and
the two coupling coefficients on the neighbour terms.
Its arithmetic, its update schedule cycle by cycle and the table images are
given in the section "RLS engine arithmetic and schedule" below.

Loader and update FIFO
~~~~~~~~~~~~~~~~~~~~~~

When a fit ends, the loader reads the table memory and sends one frame through
the update FIFO: a header word with the coupling set, the rate tag (the rate
in use when the fit's capture was taken, bit 4 of its ``0x4`` word) and the
word count, then the table words of all four lanes (lane, tap, entry order)
and the eight coefficients of the set.
On the lane clock side the receiver:

- writes each table word into its lane's shadow table when coupling control
  leaves the lane's configuration bus free, if the tag matched at the header;
- holds the eight coefficients in registers until the frame is complete;
- on a complete frame that began after the receiver's last clear, and whose
  tag matched at the header and at the last coefficient, waits until coupling
  control takes the pair, then writes the set into the coupling memory as one
  pair and issues ``cfg_apply_tables`` to all lanes;
- discards the frame (no pair, no apply) when the tag differs from the rate
  in use at the header, at the last coefficient or in any cycle of the wait
  for the pair write, and reports it as frame discarded, at the last
  coefficient for the first two and otherwise in the first cycle of the wait
  that sees the new rate;
- takes a first mark in the middle of a frame as the start of a new frame,
  dropping the old one without a report.

A discarded frame leaves the active tables and the coupling memory as they
were, but not always the shadow tables.
A frame whose tag differed at its header writes no table word.
A frame that matched at its header and is discarded later, because the rate
changed while its words arrived or while its pair waited, has already written
all of its table words into the shadow tables, and they stay there.
They go live with the next apply, so an ``APPLY_TABLES`` would then put the fit
of the old rate into use.
A host that receives a frame-discarded word should therefore load every table
for the rate in use with ``WRITE_TABLE`` before its next ``APPLY_TABLES``, or
fit again, since an applied frame rewrites every shadow entry before its apply.

The frame stays open in the loader until the receiver answers it, in a
four-phase handshake of two levels that cross through two-stage
synchronizers:

1. The loader raises its request and sends the frame.
2. The receiver raises its answer once it has written the pair and issued
   ``cfg_apply_tables``, or has discarded the frame for its rate, at the last
   coefficient or during the wait for the pair write. It gives no answer for
   a frame that a clear cuts or a misplaced mark drops.
3. The loader lowers its request and is free.
4. The receiver lowers its answer.

The loader raises a request only while the answer is low, so an answer is
never taken for another frame.

A fitted pair waits while a ``WRITE_SET`` is being received, so the packet's
own pair is never held off.
One ``WRITE_SET`` whose words come at the largest gap holds the pair for about
512 lane clocks (eight words, 64 clocks apart), and a run of ``WRITE_SET``
packets holds it, and so stalls the update FIFO, for as long as the run lasts.
A mute and a whole rate switch fit inside such a wait, which is why the tag is
checked again until the pair is written.

A fitted coupling set goes live only with the next ``SELECT_SET`` of that set.

Command FIFO
~~~~~~~~~~~~

Engine commands (``ADAPT``, ``SET_PARAM``) and lane-side reports (packet
errors, frame results) cross into ``clk_adp`` through an asynchronous FIFO of
8 entries.
When it is full a new entry is dropped and counted, and the count is reported
on the status stream once space frees.
The count takes every dropped entry, so an ``ADAPT`` or ``SET_PARAM`` whose
command and report are both lost counts twice, and it restarts from zero with
each word that reports it.

Status
~~~~~~

A valid/ready stream on ``clk_adp`` out of the west edge, with a queue behind
a skid buffer and the port register.
While ``sts_ready`` is low words are held. When the queue is full a new word
is dropped and counted, and the count is sent as a words-dropped word once the
queue has space.
The number of words held, the order of words offered in one cycle and the
stream's handshake are given in the interface document (Hawfinch-DPD
interface, Status stream).

The status unit reports a change of the rate in use by comparing ``rate_ack``
with the rate that it last reported.
It keeps that rate through ``adp_rst_n`` alone, because the mux and
``rate_ack`` are not reset then, so a switch that completes during the reset
is reported once the reset ends.
The power-up reset sets it with ``rate_ack``, so no such word follows
power-up.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_a``
     - 0.9042 ns
     - the lane clock in mode A
   * - ``clk_b``
     - 1.3563 ns
     - the lane clock in mode B
   * - ``clk_adp``
     - 1.25 ns
     - the adaptation domain
   * - ``scan_clk``
     - 10 ns
     - every register in scan mode

The four clocks are asynchronous to each other.

Glitch-free clock mux
~~~~~~~~~~~~~~~~~~~~~

The lane clock is the OR of two clock gates, one on ``clk_a`` and one on
``clk_b``, and drives the four lanes, the top's sample logic and the write ports
of the capture memories.
A test mux after the OR selects ``scan_clk`` when ``test_mode`` is high, and a
second one does the same at the root of the ``clk_adp`` tree.

The switch is break before make:

1. The target source is a register on ``clk_adp``.
   It takes the synchronized ``rate_sel`` only while the synchronized ``mute``
   is high and the mux is settled (exactly one gate open, the target's).
2. Each gate's enable is a register on its own source clock.
   It opens when the synchronized target names its source and the other
   gate's synchronized enable is low; it closes when the target names the
   other source.
3. Each enable is synchronized into the other source's domain and into
   ``clk_adp``.

A switch that has started finishes whatever ``mute`` or ``rst_n`` do.
``rate_ack`` (on ``clk_adp``) gives the source in use (0 for A, 1 for B) and
changes once the new gate is open.
Every lane-clock pulse is a whole pulse of one source, so no pulse is shorter
than half a ``clk_a`` period (452.1 ps).

This holds from any start state once the power-up reset has closed the B
gate, which is at most 4.5 ``clk_b`` periods (6.1 ns) after both resets are
asserted with the clocks running.
Before that, the gate enables and their synchronizers can start with both
gates open and give short pulses, while the whole design is in reset.
The enables are registers on their own source clocks and reach the gates
only through the gates' latches, and the power-up reset reaches them only
through the reset synchronizers (two stages and one register), so the B gate
closes at the fourth ``clk_b`` edge and its last pulse ends half a period
later.
We keep this window rather than close the gates straight from the reset
pins, because an unsynchronized signal on a gate's latch can cut short the
pulse under way in normal operation.
Closing the A gate on the power-up reset as well does not shorten the window,
since its reopening then races the B gate's enable until the B side's reset
has arrived.
After the B gate has closed, the A gate opens once it sees B closed, while the
reset is still held, so the sample domain is clocked through its reset.

The registers of the mux and of the reset synchronizers that run on ``clk_a``
and ``clk_b`` stay on those clocks in scan mode and are not scanned.

Pulse width at the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 452.1 ps limit applies to the lane clock as the mux gives it.
The tree after the mux delays rising and falling edges by different amounts,
so at any clock pin every pulse of a source is wider or narrower than at the
mux by a fixed amount, the tree's distortion of that phase at that pin.
We read the limit at a pin as follows:

- A phase that the tree narrows at the pin is held to the pin's own steady
  ``clk_a`` pulse of that phase, which is 452.1 ps less the distortion.
- A phase that the tree widens is held to 452.1 ps, so no pin takes credit
  for a widening.
- The steady pulses are those between the end of the power-up reset and the
  first switch, when only ``clk_a`` has run.

A pulse therefore passes at a pin when it left the mux no shorter than
452.1 ps.
The distortion itself does not depend on the switch, and sign-off's
pulse-width items hold every clock pin to its library minimum with it.

The rate-switch test judges every high and low pulse on a 1 fs grid, from
the end of the power-up reset to the end of the run, at these pins:

.. list-table::
   :header-rows: 1

   * - Pin
     - Why
   * - ``u_lane_clock_select.u_select/Y``
     - the root of the tree, where any pulse that the mux makes appears
   * - ``clk`` of ``u_lane0`` to ``u_lane3``
     - the end of the trunk at each lane, where the lane's own tree starts
   * - ``u_exchange.link_03_valid/CLK``
     - a top lane-clock register, on the branch built to the lanes'
       insertion
   * - ``wclk`` of ``u_capture.buffer[0].u_memory``
     - a capture memory's write clock, on the same branch

Behind the root the tree holds only buffers and inverters, and the test
select at the root is static in these modes, so a short pulse can only start
at the mux and reaches every sink along one of these paths.
The root is watched as well as the ends of the three kinds of branch,
because the buffers may swallow a short pulse before the ends while a
register nearer the mux still takes it.
The same limit holds in the netlist simulation with routed delays at SS and
FF, where the simulator's own width checks judge every register and memory
clock pin against the library.

Rate in the lane domain
~~~~~~~~~~~~~~~~~~~~~~~

The capture and the update receiver take the rate in use from ``rate_lane``,
a register on the falling edge of ``clk_b`` that takes ``enable_b``.
The B gate's latch takes ``enable_b`` in the same low phase, so at every
lane-clock edge ``rate_lane`` names the gate that passed that edge, from the
first edge of a new source on.
It reaches the lane-clock registers with no synchronizer, because it is
steady around every lane-clock edge.
Let ``enable_b`` change at rising edge k of ``clk_b``.

- When it rises, edge k is held off by the B gate, ``rate_lane`` rises half
  a period later, and edge k + 1 is the first lane-clock edge from ``clk_b``.
  The A gate has closed before, since ``enable_b`` rises only once the B side
  has seen the A gate's enable low through its synchronizer.
- When it falls, edge k is the last lane-clock edge from ``clk_b``, and
  ``rate_lane`` falls half a period later.
  The A gate opens only once the A side has seen ``enable_b`` low through its
  two-stage synchronizer, so its first edge comes at least three ``clk_a``
  periods (2.7 ns) after edge k.
- The power-up reset closes the B gate through ``enable_b`` as well, so the
  same holds from the first falling edge of ``clk_b`` after the B gate has
  closed, while the whole design is still in reset.

A frame or a capture is therefore judged against the new rate from the first
lane cycle of the new source.
``rate_lane`` moves at the falling edge at which the B gate's latch turns
transparent, so the flag asks no more of ``clk_b`` than the gate does.

In ``func_b`` the path lies inside ``clk_b`` and is timed as it stands.
The flag changes half a period (678 ps) after a rising edge, and its branch of
the ``clk_b`` tree is balanced with the lane clock behind the B gate, so hold
is met by that half period and setup has the other half.
In ``func_a`` it crosses into ``clk_a``, with no hold check and a 450 ps bound
on the flag's own delay.
The layout is built in ``func_a``, so that bound stands in for the half period
of ``func_b``, less the uncertainty, a memory's setup time and up to 150 ps of
skew between the flag's clock and the capture's.
In scan mode the lane clock is ``scan_clk`` and the flag stays on ``clk_b``,
like the other registers of the mux, and its paths to ``scan_clk`` are
bounded like the other crossings.
The clock mux's unit bench asserts at every lane-clock edge that
``rate_lane`` is 1 exactly when the edge came through the B gate, and that it
does not change within 600 ps either side of the edge.
The closest change comes half a ``clk_b`` period from an edge from ``clk_b``.

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

Each clocked port's budget counts from one reference latency of its clock in
each mode and corner.
It is the mean arrival of the clock's rising edge at the top's own registers
on that clock, with the lanes' registers, the memories' clock pins and any
register that drives a clock left out.
The mode constraints refer the budgets to the top-level register nearest that
mean, and the integration notes publish its latency for the neighbours.
Sign-off times the lanes as views, so its helper sees the top's registers
alone.
Flat timing links the lanes as modules and names the same register through a
hook in the mode constraints, and it fails where that register's latency is
more than 1 ps from the published figure.
The plain hand-off constraints carry the register's early and late arrival on
virtual clocks.

We chose the top's registers over the mean of every register on the clock for
these reasons:

- The top's lane-clock branch is built to the lanes' insertion, so the top's
  registers already stand at the tree's latency, and the figure follows from
  the top's layout and its sign-off extraction alone.
- Sign-off cannot see the lanes' registers through their views. A mean that
  took in the 16,784 lane registers would move with the way the lanes are
  linked (12.8 ps earlier at SS and 11.0 ps earlier at FF in mode A, run
  fin2), and the block would carry two latencies for one contract.
- The top was laid out and repaired against the same constraints, so the
  reference that the flow closed is the one that every timer judges.

The port registers behind ``cfrN`` and ``dacN`` sit in the lanes, a few ps
before the reference, and every port check times that offset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
   * - ``rst_n`` alone
     - the sample domain (lanes, decoder, coupling control, links, capture
       write side, update receiver, lane-side FIFO pointers)
     - 16 ``clk_b`` periods (21.7 ns)
   * - ``adp_rst_n`` alone
     - the adaptation domain (engine, loader, status, adaptation-side FIFO
       pointers, capture read side)
     - 16 ``clk_b`` periods (21.7 ns)
   * - both together
     - all of the above and the clock mux (target A, the B gate closed, then
       the A gate open)
     - 16 ``clk_b`` periods (21.7 ns)

Both resets are asynchronous inputs, active low, each with its own
synchronizers in every domain that it resets.
The output values during and after each reset, with their cycle counts, are
given in the interface document (Hawfinch-DPD interface, Resets at the ports).
Lane-clock pulses are whole from 4.5 ``clk_b`` periods after both resets are
asserted with the clocks running (Clocking, Glitch-free clock mux), well
inside the minimum length.
``rst_n`` alone leaves the running gate open, so the lane clock runs through
the reset and the sample domain's synchronous resets act.
The sample domain is held in reset until 32 lane clocks have run after the
synchronized ``rst_n`` rises, and ``dacN_valid`` is low throughout.

The minimum length covers the longest break of a rate switch (the lane clock
may stop for up to 8 ``clk_b`` periods), the other side's two-stage
synchronizer and the flush of each transfer between the domains:

- Each side of a FIFO or handshake clears its pointers or levels on its own
  reset and on the synchronized reset of the other side, so a one-sided reset
  aborts a transfer on both sides.
  A side's clear stays raised after its own cause ends until it has seen the
  other side in clear too (at most 16 of its own clocks), and a FIFO side
  stops while either clear is raised, so neither side reads an entry that the
  other has already dropped.
- While ``adp_rst_n`` alone holds the adaptation side in clear, the lane side
  of the command FIFO and the capture unit are held as well (for a few tens of
  nanoseconds).
  Entries for the command FIFO are then dropped and counted, and a
  ``CAPTURE`` is dropped; the reset has already discarded any ``ADAPT`` that
  the capture would have served.
- A frame transfer ends as the table below gives.
- The capture buffers return to free on either reset.
  An engine that sees the capture's hand-over fall while it reads abandons the
  fit and reports it.

.. list-table::
   :header-rows: 1

   * - Reset during a frame transfer
     - Outcome
   * - ``rst_n`` alone, before the receiver's answer reaches the loader
     - The receiver drops the words that it had and lowers its answer. The
       loader sends the whole frame again from its header once the clears
       end, and the receiver applies and reports it after the sample domain
       leaves reset.
   * - ``rst_n`` alone, after the answer reaches the loader
     - The frame was applied, and the lanes' reset returns their tables to the
       reset image as after any ``rst_n``. The fitted set stays in the
       coupling memory. A report still in the command FIFO is lost with it.
   * - ``adp_rst_n`` alone
     - The loader is reset with the engine, so the fit is lost. The receiver
       drops a partial frame and nothing is applied. A frame that the receiver
       applied before the clear reached it stays in use.
   * - both together
     - The fit is lost, and the lanes return to the reset image.

When ``rst_n`` falls between the receiver's apply and the arrival of its
answer at the loader, the frame is applied twice and can be reported twice.
The window is five lane clocks wide in mode A (``make reset-sweep-frame`` at
a62d9ec).
Both applies write the same tables and the same set, because the table memory
does not change while the frame is open, so the second apply only restores
the tables that the reset took back.

RLS engine arithmetic and schedule
----------------------------------

Fit
~~~

A fit of path p runs over one capture.
Sample n of the capture gives the observation o(n) (memory 4), the desired
signal d(n) = y_p(n) (memory p) and the neighbour terms z_(p-1)(n) and
z_(p+1)(n) (memories p - 1 and p + 1).
The regressor u(n) has P = 3 ``MEM_TAPS`` + 2 complex entries:

.. list-table::
   :header-rows: 1

   * - Index
     - Entry
   * - 3m, 3m + 1, 3m + 2 (m < ``MEM_TAPS``)
     - o(n-m), o3(n-m), o5(n-m)
   * - 3 ``MEM_TAPS``
     - z_(p-1)(n), weighted by the left coefficient
   * - 3 ``MEM_TAPS`` + 1
     - z_(p+1)(n), weighted by the right coefficient

The engine estimates d(n) as the sum of w_i u_i(n), with no conjugate on the
weights.
With v = conj(u), each sample is one exponentially weighted RLS step:

.. code-block:: text

   g     = P v
   alpha = Re(sum of u_i g_i)
   k     = g / (lambda + alpha)
   e     = d - sum of w_i u_i
   w     = w + k e
   P     = (P - k g^H) / lambda

P is Hermitian, so only its upper triangle is held.
The samples n = ``MEM_TAPS`` - 1 to 255 are fitted, 257 - ``MEM_TAPS`` steps
in all, so every tap of every step has a real sample.

The observation is used as captured.
The observation receiver must therefore be scaled to unit small-signal gain
of the amplifier ahead of the block, or the fitted gains absorb the error.

Operators
~~~~~~~~~

Every quantity is an integer with the scale given in the format table below.
The operators are those of the lane datapath, with these additions:

- rnd(v, s) is v for s = 0 and (v + 2^(s-1)) >> s for s > 0.
- scl(v, s) is v << s for s >= 0 and rnd(v, -s) for s < 0.
- satN(v) clamps to -2^(N-1) .. 2^(N-1) - 1, except sat18, which clamps
  symmetrically to -131071 .. 131071 so that a conjugate never overflows.
- opd(v, s) is sat18(rnd(v, s)), the 18-bit operand of a wider value,
  applied to each part of a complex value.
- top(v) is the index of the highest bit set in v (v > 0).
- The block exponent of a group of values is max(0, top(OR of m(x)) - 16)
  for values that are turned into 18-bit operands, where m(x) is x for x >= 0
  and -x - 1 otherwise.

Complex products are exact and are formed on the multiply-accumulator from
four 18 x 18 products.
Sums are exact: every accumulator is wide enough for its longest sum, so the
order of the terms does not change a result.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Held as
     - Value of one LSB
   * - o, z, d (captured)
     - 2 x 16 bits
     - 2^-15
   * - u entries, 18-bit operands
     - 2 x 18 bits
     - 2^-15
   * - P, stored
     - 2 x 32 bits
     - 2^-16
   * - w, stored
     - 2 x 32 bits
     - 2^-24
   * - P operand Po, weight operand wo
     - 2 x 18 bits
     - 2^(sp - 16), 2^-12
   * - g accumulators
     - 2 x 40 bits
     - 2^(sp - 31)
   * - g operand go, gain operand ko
     - 2 x 18 bits
     - 2^(x - 31), 2^(x - 11 - b)
   * - alpha accumulator
     - 42 bits
     - 2^(x - 46)
   * - lambda + alpha (D)
     - 48 bits, unsigned
     - 2^-20
   * - reciprocal r
     - 18 bits, unsigned
     - 2^(3 - b)
   * - error accumulator, error operand eo
     - 2 x 42 bits, 2 x 18 bits
     - 2^-27, 2^-15

sp is the covariance exponent of the path, sg the block exponent of g,
x = sp + sg with the sp that the g accumulators were formed with, and b =
top(D).

Observation terms
~~~~~~~~~~~~~~~~~

For each new observation sample o:

.. code-block:: text

   a  = rnd(oI^2 + oQ^2, 15)          (at most 2^16)
   o3 = opd(o a, 15)
   o5 = opd(o3 a, 15)

o enters the regressor exactly, sign-extended to 18 bits, and so do z_(p-1)
and z_(p+1).

One step
~~~~~~~~

The step for sample n starts with the g accumulators holding P v(n), formed by
the previous pass with the covariance exponent sp_old.

1. sg is the block exponent of the 2P parts of g, and go_i = opd(g_i, sg).
2. The alpha accumulator sums Re(u_i go_i).
   With x = sp_old + sg, A = max(0, sat48(scl(alpha, x - 26))), and
   D = lambda_20 + A, where lambda_20 = 2^20 - 2^(20-L) (2^20 for L = 0).
3. b = top(D), m = D >> (b - 17), so 2^17 <= m < 2^18, and
   r = floor((2^34 - 1) / m), at most 131071.
4. The weights take the previous step's gain and error:
   w_i = sat32(w_i + sat34(scl(ko_i eo, s_w))), with the s_w of the previous
   step, and wo_i = opd(w_i, 12).
5. The error accumulator starts at d(n) << 12 and subtracts wo_i u_i(n);
   eo = opd(error, 12).
6. The observation terms of o(n+1) are formed, and u, d, z move on to sample
   n + 1 (for n = 255 the engine reads sample 0, and the result is unused).
7. ko_i = opd(go_i r, 17), and the step's shifts are s_w = x - 2 - b and
   s_u = 2x - 26 - b.
8. The covariance pass takes every element of the triangle in row order,
   (0,0), (0,1) ... (0,P-1), (1,1) ... (P-1,P-1):

   .. code-block:: text

      c      = ko_i conj(go_j)                (for i = j the real part alone)
      q      = P_ij - sat34(scl(c, s_u))
      P_ij   = sat32(q + (q >> L))            (sat32(q) when forgetting is off)
      Po_ij  = opd(P_ij, sp)
      g_i   += Po_ij conj(u_j(n+1))
      g_j   += conj(Po_ij) conj(u_i(n+1))     (for i != j)

   The diagonal's imaginary part is held at zero.
   The new sp is max(0, top(OR of m(x) over every part written) - 15), and it
   takes effect at the next pass.

Step 4 applies the gain of the previous step because w, k and e are all ready
only once the reciprocal has been formed.
The engine therefore performs step 4 of each step during the covariance pass of
the step before, where the gain, the error and s_w of that step are final, and
uses the reciprocal's latency for the error and the next regressor.
Scaling by 1 + 2^-L stands for the division by lambda = 1 - 2^-L, and is within
2^-2L of it.

Forgetting is off for a pass when L = 0 and also whenever the sp that the pass
uses for Po is above E + 1, with the E of the fit.
This stops the covariance from winding up in directions that the signal does
not excite (the higher orders of a quiet signal), which would otherwise grow
without bound over many fits and saturate.

Start and end of a fit
~~~~~~~~~~~~~~~~~~~~~~

- L and E are taken from the last ``SET_PARAM`` when the fit starts.
  They are 6 and 8 after ``adp_rst_n``.
  A larger value of either is taken as 6 or 8.
  With a longer memory the small elements of P fall to a few hundred LSBs,
  where rounding makes P indefinite, and with a larger initial P they keep too
  few operand bits.
  In the model both made the fit diverge within four captures at
  ``MEM_TAPS`` = 3.
- With bit 9 of the ``ADAPT`` set, P of the path is first set to 2^E I
  (sat32(2^(E+16)) on the diagonal), the weights to 1.0 on tap 0 order 1 and
  0 elsewhere, and sp to max(0, top(diagonal) - 15), which is E + 1.
- The gain ko and error eo are cleared, and the observation terms of samples 0 to ``MEM_TAPS`` - 1 fill the regressor.
- A priming pass forms g = P v of the first step.
  It follows the pass of step 8 with c = 0, forgetting off and no weight
  updates, so it leaves P and w unchanged, and it sets sp.
- The pass of the last step applies the last gain and error to the weights,
  which is the one more weight update (step 4) that the fit ends with.

Covariance memory
~~~~~~~~~~~~~~~~~

Each path has its own 128 x 64 memory.
Address a < T = P(P+1)/2 holds the a-th triangle element in the row order of
the pass, and address T + i holds w_i.
The weights stay in the memory during a fit and are updated there in place.
At ``MEM_TAPS`` = 1, 2 and 3 this is 20, 44 and 77 words.
A word holds the real part in bits 63:32 and the imaginary part in 31:0.
The covariance exponent sp of each path is a register.

Schedule
~~~~~~~~

The multiply-accumulator starts one complex product a cycle.
A product started in cycle t is registered as operands at the end of t, as
eight 18 x 9 half products at the end of t + 1 and as a complex sum at the end
of t + 2.
In cycle t + 3 it is added into its accumulator, rounded into an operand
register, or shifted for an update.
A covariance update reads the memory in cycle t + 3, forms q in t + 4, writes
the new element in t + 5, and has its operand Po in a register at the end of
t + 6.
A weight update reads w_i in cycle t + 2, forms the new w_i in t + 4 and
writes it in t + 5.
An error or table product takes wo_i = opd(w_i, 12) from a read of the memory
in cycle t - 1.

Cycle 0 of a step is the first cycle in which the g accumulators are final.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Multiply-accumulator
     - Other work
   * - 0
     -
     - sg; capture read of sample n + 1
   * - 1 to P
     -
     - go_(c-1)
   * - 2 to P + 1
     - alpha products, i = c - 2
     -
   * - P + 2 to P + 2 + B
     - the observation terms and the error products (below)
     - D in P + 6, m in P + 7, r in P + 8 to P + 16
   * - G to G + P - 1
     - gain products, i = c - G
     - u, d and z move on at the end of G; s_w and s_u are taken
   * - G + P to G + P + 3T + 5
     - the pass, in frames of three cycles
     - element read in slot 0, written in slot 2; weights in slot 1

B = max(8, P + 2) and G = max(P + 17, 2P + 5).
The block takes positions 0 to B: the square a in position 0, o3 in 4, o5 in
8, and the P error products in the other positions in order.
The divider forms two quotient bits a cycle.

Frame f of the pass (f = 0 to T + 1) starts in cycle G + P + 3f.
Slot 0 starts the update of element f (f < T), and slots 1 and 2 start the two
accumulations of element f - 2 (f >= 2).
When element f - 2 is the diagonal (i, i), slot 2 starts the weight update of
row i instead (not in the priming pass).
Element f is read in slot 0 of frame f + 1 and written in slot 2 of frame
f + 1.
The weight update started in frame f reads w_i in slot 1 of frame f + 1 and
writes it in slot 1 of frame f + 2.
Two diagonal elements are at least two frames apart, so the one port of the
memory is never asked for two accesses in a cycle.
The last accumulation ends 4 cycles after the pass, so one step takes

.. code-block:: text

   cycles = G + P + 3T + 9

.. list-table::
   :header-rows: 1

   * - ``MEM_TAPS``
     - P
     - T
     - G
     - Cycles a step
   * - 1
     - 5
     - 15
     - 22
     - 81
   * - 2
     - 8
     - 36
     - 25
     - 150
   * - 3
     - 11
     - 66
     - 28
     - 246

At ``MEM_TAPS`` = 3 a fit of 254 steps takes about 62,500 ``clk_adp`` cycles
(78 us).
The count in the fit-done status word is the length of the last step, which
every step shares.
The weight update of the last row is written in cycle 1 of the next step,
before any read of it.

Table images
~~~~~~~~~~~~

After a fit of path p, each tap m gives a table of 16 entries, with
r_k = (2k + 1) / 32 the bin centre of entry k:

.. code-block:: text

   T_p,m[k] = sat12(rnd(wo_3m 1024 + wo_(3m+1) (2k+1) 32 + wo_(3m+2) (2k+1)^2, 12))

in Q2.10 for each part, formed on the multiply-accumulator from the final
weight operands.
The coupling coefficients are sat16(rnd(w_i, 9)) in Q1.15, left from
i = 3 ``MEM_TAPS`` and right from i = 3 ``MEM_TAPS`` + 1.

The table memory holds a 32-bit word at address {lane, tap, entry}
(bits 7:6, 5:4, 3:0): table entries with I in 23:12 and Q in 11:0, and the
coefficients of lane p at tap 3, entry 0 (left) and entry 1 (right), with I in
31:16 and Q in 15:0.
A fit writes only lane p's part, so the image keeps the other lanes' last
fits.

Commands and hand-over
~~~~~~~~~~~~~~~~~~~~~~

The engine takes every command.
``ADAPT`` arms the engine for the next capture of its path p, and a later
``ADAPT`` replaces one that waits.
``SET_PARAM`` sets L and E for the fits that start after it.

Every hand-over is reported first, with capture complete (``0x4``) or capture
aborted (``0x3``), in the engine's first cycle with the buffers.
Then:

.. list-table::
   :header-rows: 1

   * - Hand-over
     - Engine
   * - complete, an ``ADAPT`` of the capture's path waits
     - fits, writes the images, starts the loader, reports fit done (``0x5``)
   * - complete, no such ``ADAPT``
     - releases the buffers
   * - aborted, an ``ADAPT`` of the capture's path waits
     - reports fit skipped (``0x6``, reason 1), drops the ``ADAPT`` and
       releases the buffers
   * - aborted, no such ``ADAPT``
     - releases the buffers

The buffers are released once the last sample has been read, before the
images are written.
``capture_release`` then stays high until ``capture_owned`` falls.
If ``capture_owned`` falls during a fit, the engine stops at the end of the
step in which it fell, reports fit skipped with reason 2 and writes no image.
P, the weights and sp then keep the steps that completed, so the next fit of
that path should restart it.
As at the end of a fit, the pass of the last of these steps has applied its
gain and error to the weights.

The loader starts only on a fit's images, and only while it is free.
The engine waits until the loader is free before it writes the table memory,
so the memory holds the open frame's image, and a frame that is sent again
carries the same words.

After ``adp_rst_n``
~~~~~~~~~~~~~~~~~~~

The engine writes the reset image into all 256 words of the table memory
(tap 0 entries at ``0x400000``, every other word zero) and sets P, w and sp of
every path as for a restart with E = 8.
This takes 256 cycles, during which commands are taken and a hand-over waits.
The loader sends nothing after a reset.
After both resets the lanes hold the same image, and after ``adp_rst_n`` alone
they keep the tables in use.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Write clock
     - Read clock
     - Map
   * - Coupling sets
     - ``fakeram_256x128``
     - 1
     - lane
     - lane
     - word 2s: L0 in 31:0, R0 in 63:32, L1 in 95:64, R1 in 127:96;
       word 2s + 1: lanes 2 and 3 alike
   * - Covariance and weights, one per path
     - ``fakeram7_128x64``
     - 4
     - ``clk_adp``
     - ``clk_adp``
     - see the engine section
   * - Table images and fitted coefficients
     - ``fakeram7_256x32``
     - 1
     - ``clk_adp``
     - ``clk_adp``
     - address {lane, tap, entry}; tap 3 entries 0 and 1 hold the lane's
       fitted left and right coefficients
   * - Capture
     - ``fakeregfile_128x64``
     - 5
     - lane
     - ``clk_adp``
     - address k holds samples 2k (31:0) and 2k + 1 (63:32)

Every macro sits behind a wrapper with its own behavioural model.
The coupling and table memories hold random data after power-up.
The engine fills the table memory with the reset image (tap 0 at 1.0, the rest
zero) after ``adp_rst_n``; coupling sets are undefined until written.

RTL freeze
----------

The RTL is frozen at commit a62d9ec: every file under ``rtl/``, the package
and the memory wrappers.
The freeze was first declared at commit 929f048, after the first full pass of
both levels to GDS, whose runs called for no RTL change.
A later change to the RTL needs a reason from a report, a review or a failing
test, named in its commit.

A later review reopened the RTL.
Its failing case was a switch of the rate in use that completed during
``adp_rst_n`` alone: the status unit followed ``rate_ack`` through the reset,
so the change was never reported and never counted as dropped.
Commit ca03160 keeps the reported rate through that reset (Status).
The top's scan ports were widened to 23 bits in the same period (commit
71142ca), so that no scan chain is much longer than the lanes' own.
A start with both clock gates open is settled by the window stated under
Clocking, with no RTL change.
The timed rate-switch run reopened it once more: ``engine_cmd`` took the
command FIFO's read word on every ``clk_adp`` edge, and with the FIFO empty
that slot can be written from the lane side at any time, so the register's
setup and hold checks failed (1 miss at SS, 10 at FF, run fp).
Commit ef79334 loads it only while the FIFO offers a word (Status).
The reset sweep of a frame transfer (``make reset-sweep-frame``) reopened it
after release 1.0: ``rst_n`` alone that fell 4.8 ns before the loader's last
word entered the update FIFO (point 827) lost the fitted frame with no report,
because the loader counted the frame as sent there while the receiver dropped
the words in flight.
Commit a62d9ec keeps the frame open until the receiver answers it and sends it
again when a clear comes first (Loader and update FIFO, Resets).
The first ECO (release 1.1) reopened it for a review's failing case.
In mode A a fitted frame whose pair waited for coupling control during a
``WRITE_SET`` was still written and applied in mode B when a mute and a switch
completed inside the wait.
The receiver now checks the tag until the pair is written (Loader and update
FIFO).
The same ECO sets the packet word gap to 64 lane clocks (Packet decoder),
which lengthens that wait from about 128 lane clocks to about 512.

The lane's outline is sized at freeze from the routed lane, since the 58%
target is for the routed lane: its 3,669 um2 of cells and taps (first full
pass) need a core of 3,669 / 0.58 = 6,326 um2, 67.7 um wide at the core
height of 93.42 um.
Sizing from the placed area (3,475 um2, 64.1 um) would end near 61% once the
tree, repair and hold cells are in.
The core is 65.88 um wide (66.96 x 94.5 um outline, 6,328 um2), which gives
59.6% on the first pass's cells and keeps the lane at 58% or more if routing
comes out up to 2.7% smaller.
