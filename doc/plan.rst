Amethyst-STR
============

Amethyst-STR recovers the symbol timing of one upstream port of a 50G coherent PON OLT. The four
converter lanes of a DP-QPSK signal (XI, XQ, YI and YQ) each deliver 24 six-bit samples per clock at
two samples per symbol. The block finds the start of every ONU burst, tracks the burst's timing with
a two-state Kalman loop and hands the MIMO equalizer up to 13 eight-bit symbols per lane and clock
with a valid mask, 12 on average. It is built in ASAP7 at 1.042 GHz (0.96 ns) as one top,
``amethyst_str``, with four copies of one hardened lane partition, ``str_lane`` (instances
``u_lane0`` to ``u_lane3``). The behaviour at the ports and in the registers is specified in the
interface document.

Data flow
---------

A burst travels through the block as follows.

1. Each lane captures its converter word on the forwarded clock in 144 flops at its south pins and
   writes it into a flop FIFO of 8 words. The FIFO crosses into the core clock with Gray pointers
   and three-stage synchronizers. After a start pulse the lane reads one word every core clock with
   no empty test and sends it to the top as ``raw_data``.
2. The top delays the 576 raw bits of the four lanes by exactly 64 clocks in nine 64 x 64 register
   files. While the words sit in the delay line, the sign-bit correlator looks for the preamble of
   the burst that a descriptor announced, and finds the burst's start word, start sample and each
   lane's word skew.
3. When the burst head leaves the delay line, burst control opens the lanes' datapath clock gates
   and marks the burst's words in ``trk_ctl``. The tracker, seeded from the correlator and the ONU
   table, broadcasts phase, step and symbol count for each word.
4. In each lane, 13 Farrow interpolators turn the delayed word into symbols, and a Mueller-Muller
   detector sums the error partials of the word's valid symbols into ``ted_err``. The top adds the
   four partials and updates the tracker every clock.
5. At the end of the burst the tracker writes the ONU's final drift and variance back to the ONU
   table, so that the ONU's next burst starts from them.

An 8-bit register ring runs through the top and the four lanes and carries every configuration and
status access.

Sizes
-----

The cell counts below are the estimates made before the first synthesis. The first synthesis
replaced them, and the planned sizes are now corrected to match it: a lane partition holds about
48,000 to 50,000 cells (49,058 logic cells in run lane_route_3), and the top about 72,000 of its
own (the correlator about 30,600, the tracker with its Riccati datapath about 35,500, the rest in
the delay-line registers and the burst and descriptor control). The specification's cell limits
are these corrected sizes, 48,000 for the lane and 72,000 for the top's own logic. The lane outline
is set from its cell area at RTL freeze: 58% utilization at 1 : 1.5 gives 88.1 x 131.2 um, and the
die area stays at most 11,600 um2.

.. list-table:: Cell estimates by unit
   :header-rows: 1
   :widths: 50 15 15

   * - unit
     - level
     - cells (estimate)
   * - capture, FIFO, raw output
     - lane
     - 3,500
   * - delayed-sample input, window, index and mu
     - lane
     - 2,500
   * - 13 Farrow interpolators, order 2
     - lane
     - 15,000
   * - error detector, output register, ring node, resets
     - lane
     - 3,000
   * - **lane total (estimate; about 48,000 to 50,000 after synthesis)**
     - lane
     - **24,000**
   * - delay-line registers and control
     - top
     - 3,000
   * - correlator and squelch
     - top
     - 8,500
   * - tracker, Riccati datapath, ONU table control
     - top
     - 5,000
   * - descriptor queue, ring node, burst control
     - top
     - 1,500
   * - **top total, own cells (estimate; about 72,000 after synthesis)**
     - top
     - **18,000**
   * - **design, 4 lanes and top**
     -
     - **114,000**

The design also holds ten SRAM macros at the top: nine ``fakeregfile_64x64`` (8.36 x 28 um) for
the delay line and one ``fakeram7_256x32`` (8.36 x 42 um) for the ONU table. The interpolator order
is the sizing parameter. Order 2 is planned and order 3 (cubic Lagrange) is accepted, and the first
synthesis picks whichever comes nearer 24,000 cells per lane.

Of the flops, a lane holds about 4,300: about 1,300 on the forwarded clock (144 capture flops, the
FIFO's 1,152 and its pointers), about 3,000 on the core clock and a few dozen on the ring clock.
The top holds about 3,000 core flops, so the core clock drives about 15,000 flops and the ten
macros in all.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane is a 1 : 1.5 rectangle (width to height) with signal and supply metal on M1 to M6. We size
its core from the cell area at a placed utilization of 0.58. The scan flop is ``SDFHx1`` at
0.365 um2. For the other cells we assume an average of 0.11 um2, which is an estimate for a mix
of adders, multiplexers and simple gates.

.. list-table:: Lane outline
   :header-rows: 1
   :widths: 40 35 25

   * - item
     - calculation
     - result
   * - scan flops
     - 4,300 x 0.365 um2
     - 1,570 um2
   * - other cells
     - 19,700 x 0.11 um2 (estimate)
     - 2,170 um2
   * - synthesized cell area
     -
     - 3,740 um2
   * - taps, clock buffers, timing and hold repair
     - about 5%
     - 3,930 um2
   * - core area at 0.58
     - 3,930 / 0.58
     - 6,770 um2
   * - outline at 1 : 1.5
     - sqrt(6,770 / 1.5) = 67.2, x 1.5 = 100.8
     - 67 x 101 um

The earlier outline of 62 x 93 um would have run at about 68% with the same cells, too dense for
the clock tree and repair that still have to be added.

Capture and FIFO fill the southern third of the lane, next to the converter pins. The
delayed-sample input register, the window and the 13 interpolators fill the northern two thirds,
with interpolator n at an x position proportional to n, so that symbol n leaves close to its pin.
The error adder tree and the output register sit against the north edge.

Lane pins
~~~~~~~~~

The converter pins are on the south edge and every other pin is on the north edge. North pins are
grouped by interface, in the order of their destinations at the top, and placed in two-track slots
on M5. At the M5 pitch of 48 nm a slot is 96 nm wide, so the 67 um edge offers about 698 slots.

.. list-table:: Lane pins per edge
   :header-rows: 1
   :widths: 55 10 10

   * - group
     - edge
     - pins
   * - ``adc_clk``, ``adc_rst_n``, ``adc_data``
     - south
     - 146
   * - ``raw_data``, ``raw_valid``
     - north
     - 145
   * - ``dly_data``, ``dly_valid``
     - north
     - 145
   * - ``trk_phase``, ``trk_step``, ``trk_count``, ``trk_ctl``
     - north
     - 38
   * - ``ted_err``, ``ted_valid``
     - north
     - 17
   * - ``sym_data``, ``sym_mask``
     - north
     - 117
   * - ``ring_in_*``, ``ring_out_*``, ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - north
     - 22
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 9
   * - ``lane_id``
     - north
     - 2
   * - ``fifo_start``, ``lane_skew``, ``adc_in_reset``
     - north
     - 4
   * - **north total**
     - north
     - **499**

The 499 north pins use about 71% of the 698 slots, which leaves room to keep each group in one
run. The 146 south pins fill about 21% of the same slots.

Top outline
~~~~~~~~~~~

The top has signal metal on M1 to M7. The four lanes sit in a south row in order 0 to 3 from west
to east, all unflipped, about 2 um above the south edge and with 10 um channels between them. A
10 um channel runs above the row, and the north strip above that holds the macros and the top's own
logic. The ONU table is 42 um tall and needs a 2 um halo above and below, so the strip must be at
least 46 um tall. We make it 47 um.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 25 50 25

   * - dimension
     - calculation
     - result
   * - width
     - 4 lanes x 67 + 3 channels x 10 = 298, plus about 11 at each side
     - 320 um
   * - height
     - 2 + 101 (lane) + 10 (channel) + 47 (strip), plus about 5 along the north edge
     - 165 um

::

      north edge: sym0..sym3 above their lanes, descriptors, core_clk (centre)
    +----------------------------------------------------------------------+
    | ring node   regfiles 0..8 in one row, ONU table, tracker, correlator |  47 um
    | desc queue  (macro m above lane bits 64m to 64m+63)                  |
    +----------------------------------------------------------------------+
    |                         10 um channel                                |
    |  +--------+       +--------+       +--------+       +--------+       |
    |  | lane 0 | 10 um | lane 1 | 10 um | lane 2 | 10 um | lane 3 |       |  101 um
    |  | 67 um  |       |        |       |        |       |        |       |
    |  +--------+       +--------+       +--------+       +--------+       |
    +----------------------------------------------------------------------+
      south edge: adc0..adc3 under their lanes          west edge: ring, scan

As built, the lane is 88.1 x 131.2 um, so the row is 384.4 um wide with the same 10 um
channels. The strip is sized for the top's own cells at 50% over the strip and the channel
above the lanes, with 15% added for scan, clock trees and repair, which gives 54 um and a top
of 386.6 x 197.4 um. The channels between the lanes carry soft placement blockages, so that
global placement keeps the top's logic in the strip; at 47 um the tracker spilled 50 to 90 um
down these channels. The three rows between the south edge and the lanes hold the converter
data's port buffers, straight under the lane pins.

The nine register files stand in one row, macro m above the lane bits it stores (bits 64m to
64m+63 of the four lanes' words concatenated as lane 3 down to lane 0). They are mirrored in pairs,
so each pair shares one pin channel, and each has its input and output registers at its pins. The
ONU table, the tracker and the correlator sit in the centre of the strip, and the ring node and the
descriptor queue at its west end. Top signals cross the lanes only on M7, and the symbols run
straight north over the strip to their pins.

.. list-table:: Top pins per edge
   :header-rows: 1
   :widths: 60 10 10

   * - ports
     - edge
     - pins
   * - ``sym0_*`` to ``sym3_*`` (4 x 117), ``desc_valid``, ``desc_data``, ``desc_ready``,
       ``core_clk``, ``core_rst_n``
     - north
     - 488
   * - ``adc0_*`` to ``adc3_*`` (4 x 146)
     - south
     - 584
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - west
     - 61

Clocks
------

.. list-table:: Clocks and their targets
   :header-rows: 1
   :widths: 12 18 25 45

   * - clock
     - sinks
     - target
     - structure
   * - ``core_clk``
     - about 15,000 flops and 10 macros
     - skew 100 ps, insertion 600 ps from the top pin
     - balanced trunk from the north-centre pin to each lane's ``core_clk`` pin and to the north
       strip
   * - ``adc_clk`` (``adc0_clk`` to ``adc3_clk`` at the top)
     - about 1,300 flops per lane
     - skew 80 ps, insertion 350 ps from the lane pin
     - short tree from the south-centre pin over the southern third of the lane
   * - ``ring_clk``
     - about 100 flops per level
     - none
     - small tree
   * - ``scan_clk`` (scan mode, 10 ns)
     - every flop
     - none
     - the functional trees, with the gates forced on by ``scan_en``

The core clock is timed flat across the hierarchy, so lane flops and top flops must see the same
arrival. The lane's own tree takes about 250 ps from its ``core_clk`` pin. The top's trunk therefore
reaches each lane pin early, at about 350 ps, and the top's own flops at about 600 ps, so both
levels arrive together within the 100 ps skew.

As built, the lanes and macros are taken off the register tree. Each gets a chain of BUFx12
repeaters of its own from the ``core_clk`` pin, 50 um apart, and then BUFx2 delay cells in
front of a BUFx8 at its pins until its arrival at SS reaches its target: the registers' mean
less the lane's own insertion for a lane, and 130 ps before the earliest register of its input
cone for a macro. Clock gates whose registers arrive more than 15 ps before the registers' mean
take delay buffers at their outputs.

The macros have a flat 50 ps hold at their pins. We clock each macro at least 60 ps ahead of its
input and output registers at FF, which covers the 50 ps hold and the 10 ps hold uncertainty without
buffers. Because the lead shrinks from SS to FF by about half, it is about 110 ps at SS. The write
paths into the macros keep over 600 ps of setup slack, so the lead costs nothing there.

Clock gates sit at the bottom of a common trunk, never at the root. One ICG (through the
``str_clock_gate`` wrapper, SE on ``scan_en``) drives one register group of 32 to 256 flops and is
placed at the group's centroid. Neighbouring gated and ungated flops then share the trunk, and OCV
lands only on the last two or three levels. Every clock gate ORs its domain's synchronized reset
into its enable, so a gated group takes its synchronous reset like every other flop.

Every flop is on a scan chain, the reset synchronizers too (``DFFASRHQNx1`` with a scan mux in
front). Chains are stitched by location within one clock domain and one gate group where possible,
with a ``DLLx1`` lockup latch at each change of clock domain. Each lane has four chains and the
top has four of its own, and each chain ends on an ordinary flop, never on a synchronizer's first
stage.

Each clock has its own reset, and each level synchronizes each reset in its own domain with three
stages. All other flops use a synchronous reset taken from their domain's synchronized reset,
because no ASAP7 scan flop has an asynchronous reset.

Tracking loop
-------------

The loop from a lane's error register to the first interpolator register that uses the new phase
crosses the hierarchy twice. It is fixed at 10 core clocks, and the specification allows 11.

.. list-table:: Tracking loop
   :header-rows: 1
   :widths: 10 60 15

   * - clock
     - stage
     - level
   * - 0
     - ``ted_err`` register
     - lane
   * - 1
     - error input register, one per lane
     - top
   * - 2
     - innovation: four-lane sum less the corrections in flight
     - top
   * - 3
     - partial products of the correction multiplies
     - top
   * - 4
     - product registers: phase correction, drift correction
     - top
   * - 5
     - phase and drift update, phase accumulator
     - top
   * - 6
     - broadcast register, one copy per lane
     - top
   * - 7
     - phase and step input register (lane edge E0)
     - lane
   * - 8
     - index and mu, stage 1 (phase + n step)
     - lane
   * - 9
     - index and mu, stage 2 (split and tap select)
     - lane
   * - 10
     - first interpolator register using the new mu
     - lane

The tracker has to know how old its error is. An update registered at edge t produces the phase
of a word that enters the lane at t + 2 (broadcast and E0). That word's error leaves the lane at
E11, 11 edges later, and reaches the next update after 5 more (error input, innovation, two product
stages and the update). The loop delay is therefore D = 2 + 11 + 5 = 18 clocks, and the error used
at an update was produced before the corrections of the 17 updates in between had any effect. The
innovation removes 15 of them, and the Riccati recursion models the delay in its measurement term
(both in the tracker section below).

Timing budgets
--------------

Setup is closed at SS 0.63 V 100 C and hold at SS, TT and FF, in both modes, with 5% OCV and an
uncertainty of 30 ps for setup and 10 ps for hold. The SRAMs have only a typical view, so they are
derated by 10% and every figure that depends on them is an estimate.

Partition crossings
~~~~~~~~~~~~~~~~~~~

Every core signal that crosses the lane edge is registered on both sides, so a crossing is one
register-to-register path split between the two levels.

.. list-table:: Core crossing budget (0.96 ns)
   :header-rows: 1
   :widths: 50 20 20

   * - part
     - share
     - ps
   * - inside the lane, between pin and register
     - 40%
     - 384
   * - top wire, between lane pin and top register
     - 20%
     - 192
   * - clock to output and setup of the two registers, uncertainty, skew, OCV
     - 40%
     - 384

The last row is spent roughly as follows (estimates from the SS library at moderate slew): about
90 ps clock to output, 60 ps setup, 30 ps uncertainty, up to 96 ps between the two registers
(sign-off holds port registers within 48 ps of their clock's mean arrival) and about 30 ps of
OCV, which leaves about 80 ps in hand. The top's I/O budgets (in the interface document) count
from the mean clock arrival at the registers, so the 600 ps core insertion does not eat into them.

Hold
~~~~

Hold buffers may take at most 8% of the cell area at each level. The converter inputs take a fixed
part of the lane's share. The capture flops get no early clock branch, because sign-off holds
port registers close to their clock's mean arrival, so the forwarded tree's insertion less the
60 ps minimum input delay is made up by delay cells on the data, about four ``HB4xp67`` per bit.

.. list-table:: Hold-buffer budget per level
   :header-rows: 1
   :widths: 12 22 18 18 30

   * - level
     - cell area (estimate)
     - 8%
     - in ``HB4xp67`` (0.102 um2)
     - known consumers
   * - lane
     - 3,930 um2
     - 314 um2
     - about 3,080
     - converter inputs, 144 x 4 cells (59 um2), scan shift between domains
   * - top
     - 2,900 um2
     - 232 um2
     - about 2,270
     - 1,396 lane-crossing registers, scan shift, macro pins (covered by the clock lead)

The top's budget is the tightest. If each of its 1,396 lane-crossing registers needed one
``HB4xp67`` at FF, that alone would take 142 um2, or 61% of the budget. Scan shift and boundary
hold at FF are therefore watched at the top first.

Power
-----

IR drop
~~~~~~~

The specification allows a static drop of 3% per rail, and the drops of the two levels add. The
grid follows the kit's straps on M1, M2, M5 and M6 in the lane, with M6 supply pins. The top adds
M7 straps that feed the lanes' M6 pins and the macros' M4 pins, and it is fed over those M7 straps.

.. list-table:: IR-drop budget (at 0.7 V)
   :header-rows: 1
   :widths: 15 15 15 55

   * - level
     - share
     - mV
     - macro power counted
   * - lane
     - 1%
     - 7
     - none
   * - top
     - 2%
     - 14
     - 3 mW per register file (27 mW for nine), 2 mW for the ONU table
   * - total
     - 3%
     - 21
     -

Idle power
~~~~~~~~~~

Between bursts only capture, the delay line and the correlator may toggle, and idle standard-cell
power (no burst, converters running) must stay at or below 20% of the full-load figure. The clock
gates follow the burst.

.. list-table:: Clocked groups by state
   :header-rows: 1
   :widths: 40 10 16 16 18

   * - group
     - level
     - no descriptor
     - search window
     - burst replay
   * - capture, FIFO (one gate per word), pointers, ``raw_data`` register
     - lane
     - on
     - on
     - on
   * - raw input register, delay line write side
     - top
     - gated
     - on
     - on
   * - correlator sign history
     - top
     - gated
     - on
     - on until the lane peaks are measured
   * - correlator popcounts and peak stages
     - top
     - gated
     - held until a word reaches the squelch level
     - on until the lane peaks are measured
   * - squelch
     - top
     - gated
     - on
     - on until the burst ends
   * - delay line read side and output registers
     - top
     - gated
     - gated
     - on, words F - 1 to L + 1
   * - delayed-sample registers, window, interpolators, error detector, output register
     - lane
     - gated
     - gated
     - on while ``trk_ctl.gate``
   * - tracker and broadcast registers
     - top
     - gated
     - gated
     - on

The ``trk_ctl`` input register of the lane, the ring nodes, the registers and the descriptor queue
are small and never gated. Idle is measured in the worst case between bursts, with the search
window open and no burst. In that state about a fifth of the cells are in clocked groups (about
14,000 for capture, FIFO and raw path, 1,500 for the delay line write side and 8,500 for the
correlator and squelch, of 114,000). Seven of the eight FIFO words hold in any clock, and the
Farrow datapaths that stay gated have the highest activity at full load, so we expect the ratio
to stay under 20%. This is an estimate until it is measured on the routed databases with the
testbench's sustained workload.

Run top_route_1 measured 38% (46.2 of 122.6 mW at TT), and the correlator alone drew 20.8 mW
of the idle, since it searched on converter noise for as long as a window was open. The
correlator therefore waits for signal energy (section Correlator below). The lanes (15.9 mW),
the delay line (3.5 mW), the raw input registers (2.1 mW) and the core clock trunk (1.8 mW)
already add up to 19.0% of the full load in that run, so the target is out of reach without a
change of the lane or of the raw path. The figures are in the run record of the idle power.
With the correlator held, run top_route_7 measured 24.3% (29.0 of 119.5 mW at TT); in the
breakdown of run top_route_5 the correlator drew 3.6 mW idle and the four lane FIFOs 12.6 mW.

Threshold voltage
~~~~~~~~~~~~~~~~~

The flow uses RVT first and allows LVT and SLVT where timing needs them. SLVT may take at most
28% of the cells at each level, about 6,700 in a lane and 5,000 at the top.

Unit specifications
-------------------

Lane datapath
~~~~~~~~~~~~~

The lane pipeline is fixed, because the tracker's loop delay depends on it. Edges are counted from
E0, the edge that loads the lane's input registers. The delayed word (``dly_data``, ``dly_valid``)
and the tracker's values for the same word (``trk_*``) are on the lane pins in the same clock and
are loaded at the same edge.

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 15 85

   * - edge
     - registers loaded
   * - E0
     - input registers, word k and its ``trk_*``
   * - E1
     - word k into the current-word register, word k + 1 into the input register, index stage 1
       (positions)
   * - E2
     - index stage 2: taps, mu and valid mask
   * - E3
     - first interpolator register (V1, V2, x_0, mu)
   * - E3 to E9
     - Farrow stages, symbol register at E9
   * - E10
     - output register, ``sym_data`` and ``sym_mask``
   * - E11
     - ``ted_err`` and ``ted_valid``

So ``sym_data`` for a word appears 10 clocks after E0 and ``ted_err`` 11 clocks after E0.

For symbol n = 0 to 12 of a word with phase P and step S (Q2.14 integers), the position, sample
index and fractional delay are::

    pos_n = P + n*S                      (19-bit unsigned)
    idx_n = pos_n >> 14
    mu_n  = (pos_n >> 6) & 255
    off_n = clamp(idx_n - 2n, lo_n, hi_n)
    lo_n  = -1, but 0 for n = 0
    hi_n  = 2, but 0 for n = 12

The window W holds 28 samples: W[-1] is the previous word's sample 23, W[0] to W[23] are the
current word and W[24] to W[26] are the next word's samples 0 to 2. Interpolator n takes the four
taps ``x_m1 = W[2n+off_n-1]``, ``x_0 = W[2n+off_n]``, ``x_1 = W[2n+off_n+1]`` and
``x_2 = W[2n+off_n+2]``. Interpolator n only needs samples near 2n, so its tap multiplexer is
narrow. Interpolator 12 may use base index 24, which is why the window reaches sample 26.

Each interpolator is a piecewise parabolic Farrow structure (order 2, alpha = 1/2, coefficients in
halves) in exact integer arithmetic::

    V2 = x_2 - x_1 - x_0 + x_m1
    V1 = -x_2 + 3*x_1 - x_0 - x_m1
    T  = V2 * mu
    U  = (V1 << 8) + T
    Y  = U * mu + (x_0 << 17)            (interpolant = Y / 2^17 samples)
    y  = sat8((Y + 2^14) >>> 15)         (arithmetic shift, clamped to -128 to 127)

Each multiply spans two pipeline stages, and synthesis maps the multipliers for delay. Symbol n
is valid when ``trk_ctl.valid`` is set, ``dly_valid`` was set for its word and
n < 11 + min(trk_count, 2). While ``trk_ctl.valid`` is 0 the output register carries a zero mask, and the lane clears the mask
while ``trk_ctl.gate`` is still open, so a gated output never shows stale valid symbols.

The Mueller-Muller partial of a valid symbol is ``e_n = y_n * d(y_(n-1)) - y_(n-1) * d(y_n)``, with
d(y) = +1 for y >= 0 and -1 for y < 0 on the 8-bit symbols. ``ted_err`` is the sum over the word's
valid symbols. The symbol before the first valid symbol of a word is the last valid symbol of the
previous word. On a word with ``trk_ctl.first`` set there is none, and that term is dropped.

Lane infrastructure
~~~~~~~~~~~~~~~~~~~

Each lane takes its converter's words on the forwarded clock, moves them into ``core_clk`` through
a flop FIFO and carries one node of the register ring.

Capture and FIFO
^^^^^^^^^^^^^^^^

The 144 converter pins feed a capture register on ``adc_clk``. Every ``adc_clk`` edge writes the
captured word into one of eight word registers of 144 bits. Each word register has its own clock
gate, open only in the clock in which the write pointer selects it, so a word register sees one
edge in eight. The write pointer is kept in binary and, in a register of its own, in Gray code, and
the Gray pointer crosses into ``core_clk`` through a three-stage synchronizer.

The read side has no empty or full test. A start sets the read pointer once, and from then on one
word is read in every core clock. Both clocks have the same frequency, so the distance between
writes and reads stays where the start put it. The read address is the read pointer plus the
sign-extended ``lane_skew``, and the word read goes through a core-domain output register to
``raw_data``, with ``raw_valid`` from the same register stage.

To see where a start leaves the FIFO, we count core edges from the edge m that samples
``fifo_start``. The pointer loaded at edge m + 1 is the write count that the synchronizer's first
stage sampled at edge m - 2. A count S means that words 0 to S - 1 have been written, the newest
within the core period before edge m - 2. The first read, at edge m + 2, takes word S - 1 (the
pointer less 1). If the converter edges lag the core edges by a fraction f of a period
(0 <= f < 1), that word was written 5 - f core periods before it is read, and words S to S + 3
were written in the meantime. Just after each read the FIFO therefore holds 4 words that are
written and not yet read, and the converter edge in the same core period brings this to 5. The
phase only sets how long each of the two states lasts. When a converter edge falls on a core edge,
the synchronizer may resolve either way, and the word read is then 4 or 5 periods old.

The pointer is moved back by a single word because it is already four core clocks old at the
first read. Moving it back by 4 words would read a word 8 - f periods old, from the slot that the
write side is about to overwrite. A lane skew of s words makes the word read 5 - f - s periods old,
and the occupancy lies between 4 - s and 5 - s words, or 3 to 6 over all skews. At every skew the
word read was written at least 3 core periods before the read edge and is overwritten no earlier
than 2 periods after it. The paths from the word registers to the ``raw_data`` register are
therefore constrained to one core period and still leave a full period of margin, and a drift of
the converter clock's phase by up to one core period after a start does not cost a word.

``adc_in_reset`` comes from a fourth reset synchronizer, which brings ``adc_rst_n`` into
``core_clk``. After the release it is held until a word written after the reset is visible through
the pointer synchronizer. A start taken earlier would load a pointer that the reset had held at
zero, and the reads would then run right behind the writes.

Resets in the lane
^^^^^^^^^^^^^^^^^^

The lane synchronizes each of its three resets in its own domain with ``str_reset_sync``
(asynchronous assertion, release on the third edge). The pointer and handshake synchronizers have
no reset, because their sources are reset and they flush within three clocks. The ring node's
request registers have no reset either, so that a ring reset can never change them while the core
side uses them. What each reset does at the ports is specified in the interface document (section
Resets).

Ring node
^^^^^^^^^

Every node of the ring, in the top and in each lane, is an ``str_ring_node``. Its ring side runs on
``ring_clk`` and its register side on ``core_clk`` beside the registers of the block that owns it.

A request that has been taken off the ring is carried into ``core_clk`` by a four-phase handshake.
The ring side raises its request flag when it takes the last byte, holds the write bit, address and
data in registers, and keeps the flag high until the acknowledge comes back. The register side
drops the acknowledge once it sees the request flag low. The node counts as busy until the
acknowledge has fallen again on its ring side, 3 ring clocks after the request flag falls, which is
the clock in which the response's last byte leaves. A new request therefore never meets the
acknowledge of an old one, even after a ring reset, and a master that waits for the response
cannot reach a busy node.

.. list-table:: Access timing on an idle ring, last request byte taken at ring edge r
   :header-rows: 1
   :widths: 55 45

   * - event
     - time
   * - last request byte taken, request flag raised
     - ring edge r
   * - ``reg_strobe`` high for one core clock
     - 3 to 4 core clocks after the request flag
   * - ``reg_rdata`` sampled, acknowledge raised
     - 2 core edges after the strobe rises
   * - acknowledge through the 3-stage synchronizer
     - ring edge r + 3
   * - response pending
     - ring edge r + 4
   * - response header on the node's output
     - ring edge r + 5 (r + 6 if the acknowledge misses edge r + 1)

The register side offers the owning block the interface below.

.. list-table:: Register side of str_ring_node
   :header-rows: 1
   :widths: 20 8 72

   * - signal
     - dir
     - meaning
   * - ``reg_strobe``
     - out
     - one core clock per access
   * - ``reg_write``
     - out
     - the access is a write
   * - ``reg_addr``
     - out
     - register address
   * - ``reg_wdata``
     - out
     - write data
   * - ``reg_rdata``
     - in
     - value of the register at ``reg_addr``, read by the node after the strobe
   * - ``reg_ready``
     - in
     - the owner's access is complete and ``reg_rdata`` may be sampled (tied high in a lane)

``reg_write``, ``reg_addr`` and ``reg_wdata`` come straight from the ring-side registers. They are
stable from at least three core clocks before ``reg_strobe`` until the response has left, so the
owner may use them in the strobe clock and later. The node samples ``reg_rdata`` in the first core
clock after the strobe in which ``reg_ready`` is high, so a write returns the value read back after
the write. An owner that needs more time holds ``reg_ready`` low from the clock after the strobe.
The paths from the request registers into the owner, and from the node's response register to its
ring output register, carry held data across clocks and are constrained to one core period.

While a response is leaving, a frame whose header reaches the node is dropped whole. Under the rule
of one open access on the ring this cannot happen, because no other frame is on the ring while an
access is open.

Top: burst detection and control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top finds the start of every burst in the raw words of the four lanes, replays the burst
through the delay line and tells the lanes and the tracker which words belong to it. The correlator
and the squelch look at the raw words as they arrive. The lanes and the tracker see the same words
63 clocks after they were in the top's raw input register, when they leave the delay line. Because
the delay is fixed, every control event of a burst is a fixed number of clocks after its first
word.

Timestamp and word tags
^^^^^^^^^^^^^^^^^^^^^^^

The timestamp ``tstamp`` is a count of core clocks. It is cleared by the core reset and advances
by one every clock. Only its low 12 bits are kept, since the arrival field covers 4096 clocks, and
tags and cycle numbers are compared modulo 4096. Each raw word is tagged with the value of
``tstamp`` in the clock in which it sits in the top's raw input register, and all positions,
windows and cycle numbers below use these tags. Word g of a lane is on that lane's ``raw_data``
pins in cycle g - 1, in the raw input register in cycle g and on ``dly_data`` in cycle g + 63,
which is 64 clocks after ``raw_data``.

The delay line stores the 576 raw bits of a clock in the nine register files, with the bit mapping
given under Top outline. Each macro has its own write and read registers. The write address is
g mod 64 and the read address runs four ahead of it, so a word spends 60 clocks in the array. The
raw input register, the write register, the array read and the output register bring the total
from ``raw_data`` to ``dly_data`` to 64 clocks.

A sample position is p = 24 g + k for sample k of word g. The lane's ``raw_valid`` and
``adc_in_reset`` are registered beside the raw data, so each raw word carries a lane mask bit. A
word is masked when ``raw_valid`` was low or ``adc_in_reset`` was high with it.

Preamble
^^^^^^^^

Every burst begins with a preamble of 32 symbols on each lane. Lane l sends the bit sequence
b_l[0] to b_l[31] as symbol +1 for a 0 bit and -1 for a 1 bit, so a bit equals the expected sign
bit of its sample. The payload follows the last preamble symbol directly. At two samples per symbol,
symbol i of a burst that starts at position P has its centre at sample P + 2i, and the preamble
covers samples P to P + 63, which spans three or four words.

Each sequence is the first 32 output bits of a 7-bit Fibonacci LFSR with the polynomial
x^7 + x^6 + 1. The output bit is s[6], the new bit is s[6] xor s[5], and the state shifts left by
one. The seeds give autocorrelation sidelobes of at most 7 of 32 and a cross-correlation between
lanes of at most 12 of 32 at any shift.

.. list-table:: Preamble sequences
   :header-rows: 1

   * - lane
     - signal
     - seed
     - b[0] to b[31]
     - as a word, bit i = b[i]
   * - 0
     - XI
     - 0x07
     - 00001110001001001101101011011110
     - 0x7B5B2470
   * - 1
     - XQ
     - 0x0D
     - 00011010010111011100110010101011
     - 0xD533BA58
   * - 2
     - YI
     - 0x2C
     - 01011001110101001111101000011100
     - 0x385F2B9A
   * - 3
     - YQ
     - 0x30
     - 01100001010001111001000101100111
     - 0xE689E286

Correlator
^^^^^^^^^^

The correlator uses only the sign bit (bit 5) of each sample. For lane l and position p, the lane
correlation counts the preamble bits that agree with every second sample::

    m_l(p) = sum over i = 0..31 of [ sign_l(p + 2i) == b_l[i] ]          (0 to 32)
    M(p)   = m_0(p) + m_1(p) + m_2(p) + m_3(p)                            (0 to 128)

``m_l(p)`` is forced to 0 when lane l is masked in any of the words g to g + 3, where g is the word
of p. The correlator keeps the sign bits of the last four words (the history, 384 bits) beside the
raw input register, and it evaluates all 24 positions of word g once word g + 4 is in the raw
input register. Its result for word g is ready nine clocks after word g was in the raw input
register.

During a search the history always runs, but the popcounts and the peak stages are held until
the squelch sees signal energy: a word whose magnitude sum V (section Squelch and burst end) reaches
8 ``SQ_THR``, the squelch threshold's share of one word. The first word after C0 that does so,
word e, is in the squelch's first stage in cycle e + 1, and the popcounts run from cycle e + 2
until the search ends. They then evaluate word e - 2 first. A held word has peaks of 0 at
sample 0 for the total and for every lane, and the stages drain to zeros for 10 clocks after each
search, so a held stage never keeps an old preamble.

The lead of two words covers every word that a burst at or above the squelch level needs. Such a
burst's first full word, wP + 1 at the latest, opens the correlator, which then starts on wP - 1
or earlier. That is early enough for an arming word wP - 1 and for the lane peak of a lane one
word early. A lane peak in word wP - 2 needs a start on sample 0 of wP, and then wP itself opens
the correlator. A signal that stays under the squelch level in every word is never correlated,
which matches the squelch, since it would end such a burst at its minimum length.

For each word, the correlator reduces the 24 positions to a word peak, the largest M with its
sample k, where the lowest k wins a tie. It does the same for each lane's ``m_l``.

Search window
^^^^^^^^^^^^^

A descriptor gives the ONU ID and the expected arrival A in units of 16 clocks. With the window
half-width H (register ``WIN_HALF``), the candidate start words are those with tags in
[16A - H, 16A + H]. How far ahead of its burst or after it a descriptor may come is given in
Amethyst-STR interfaces, Descriptors.

The correlator and the raw path are clocked only while they are needed. They start in the clock C0
in which ``tstamp`` reaches 16A - H - 16, or two clocks after burst control takes the descriptor
from the queue if that is later. Their history and pipeline then still hold an earlier window, so a start word is a
candidate only if its tag is at least C0 + 3. The words it is correlated with, and the two words
before it that the lane peaks use, are then all new. In normal use the 16-clock lead covers this.

Peak selection
^^^^^^^^^^^^^^

The first candidate word w1 whose word peak reaches the threshold (M >= ``CORR_THR``) arms the
detector. The burst start is the better of the word peaks of w1 and w1 + 1, and w1 + 1 wins only
with a strictly larger peak, so a tie keeps the earlier position. The result is the start word wP,
the start sample kP and the start position P = 24 wP + kP. Word w1 + 1 is used even when it lies
outside the window.

When the window's last candidate has passed without a peak, the descriptor is counted in
``MISS_COUNT`` and dropped. A descriptor taken after its window has passed is treated the same
way.

The first output word of the burst is F = wP + 1, the first whole word after the start. Its first
symbol sits kP mod 2 samples into the word, so the seed phase passed to the tracker is
``seed_phase = (kP mod 2) * 16384`` (Q2.14, 0 or 1.0 sample).

Lane skew
^^^^^^^^^

Each lane's own peak is taken over the word peaks of ``m_l`` in words wP - 2 to wP + 2, and a later
word wins only with a strictly larger value. Its full position is Q_l = 24 w + k. The difference
d = Q_l - P is rounded to whole words, and the skew is limited to one word.

.. list-table:: Measured skew
   :header-rows: 1
   :widths: 40 20

   * - d (samples)
     - ``lane_skew``
   * - d <= -12
     - -1
   * - -11 <= d <= 11
     - 0
   * - d >= 12
     - +1

Because full positions are compared, a peak that moves across a word edge by one sample gives a
difference near 0 or near 24, never a false skew. A positive skew means that the lane's words
arrive one word late, and the lane then reads one word further ahead.

While a lane is a word off, its preamble adds only chance agreement (about 16) at the true start,
so with two lanes off the peak is near 96 instead of 128. The reset value of ``CORR_THR`` (88) is
chosen to detect that case, and it lies about four standard deviations above the mean of random
data (64, with a standard deviation of 5.7).

Each lane is in one of three states.

.. list-table:: Lane states
   :header-rows: 1
   :widths: 15 55 30

   * - state
     - entered when
     - ``lane_skew``
   * - stopped
     - core reset, or ``adc_in_reset`` high at the raw input register
     - 0
   * - unaligned
     - ``fifo_start`` is sent to the lane
     - 0
   * - aligned
     - a measured lane peak reaches ``LANE_THR``
     - the measured value

A burst detected while any lane is unaligned is an alignment burst. The lane states of cycle
w1 + 10, in which the start is decided, class the burst. It measures the skew of every unaligned
lane and is not forwarded. It gets no lookup, no ``burst_load`` and no gate, and the mask
of every lane stays 0 for all its words. A lane whose peak stays below ``LANE_THR`` remains
unaligned, and the next burst is again an alignment burst. Aligned lanes keep their skew, and
stopped lanes do not block forwarding. The new ``lane_skew`` is driven from cycle F + 12, so the
read pointer jumps inside the alignment burst's own payload and no forwarded burst sees it. After a
core reset every lane is unaligned once started, so the first burst after a core reset is always
an alignment burst and is lost.

Squelch and burst end
^^^^^^^^^^^^^^^^^^^^^

The squelch measures the mean sample magnitude. For each word it sums, over the unmasked lanes,
the ones' complement magnitude of the 24 samples (s xor 5{s[5]} on bits 4 to 0, 0 to 31), giving
V(g). The squelch sum covers four words::

    S(g) = V(g) + V(g - 1) + V(g - 2) + V(g - 3)

The burst ends at the first word Z with Z >= F + ``MIN_LEN`` + 5 and S(Z) < 32 ``SQ_THR``. If no
such word comes first, the maximum length ends it at Z = F + 16 (``MAX_LEN`` + 1) + 1. The last
word of the burst is L = Z - 2, so a burst has at least ``MIN_LEN`` + 4 and at most
16 (``MAX_LEN`` + 1) words. A ``MAX_LEN`` lowered during a burst below the words it already has
ends the burst in the first clock in which the new value applies. The squelch has a clock gate of its own. It opens with the correlator
and stays open until the burst has ended, while the correlator stops once the lane peaks are
measured.

The end is known in cycle L + 6. The next descriptor is taken from cycle L + 10 on, so a search
never overlaps a burst on the raw side. After a forwarded burst it is also not taken before cycle
F + 64, when the burst's first word has reached the lanes. An alignment burst ends in the same way.
After a miss, the next descriptor is taken in cycle 16A + H + 11, or two clocks after the take,
when that cycle has passed.

Burst control timing
^^^^^^^^^^^^^^^^^^^^

Once wP is known, every event of a forwarded burst is fixed by F and L. Cycle numbers are values of
``tstamp``. Word g is in the delay line's output register (the top side of ``dly_data``) in cycle
g + 63, and ``trk_ctl`` and the tracker's broadcast for that word are on the lane pins in the same
cycle.

.. list-table:: Events of a forwarded burst
   :header-rows: 1
   :widths: 25 75

   * - cycle
     - event
   * - F + 54
     - ``lookup_req`` pulse with ``lookup_onu``
   * - F + 59
     - ``trk_ctl.gate`` rises on all four lanes, 4 clocks ahead of the first valid word
   * - F + 61
     - ``burst_load`` pulse with ``seed_phase``, ``burst_active`` rises and stays high up to
       L + 64
   * - F + 63
     - word F on ``dly_data``, ``trk_ctl.valid`` and ``trk_ctl.first`` high, first broadcast word
   * - F + 64 to L + 63
     - ``trk_ctl.valid`` high, ``trk_ctl.first`` low
   * - L + 64
     - ``burst_close`` pulse, ``trk_ctl.valid`` low
   * - L + 80
     - ``trk_ctl.gate`` falls, 16 clocks after ``trk_ctl.valid`` falls

``trk_ctl.err_en`` of lane l equals ``trk_ctl.valid`` unless the lane is held (next section). The
lanes clear their masks while ``trk_ctl.valid`` is low and ``trk_ctl.gate`` is still open, so the
mask is 0 before any group is gated. The delay line reads from word F - 1 (the window's previous
sample) to word L + 1 (the window's look-ahead), and its read side and output registers are
clocked only then. Outside that span ``dly_data`` holds its last value.

Converter reset and lane restart
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When ``adc_in_reset`` of a lane is high at the raw input register, the lane is stopped. Its words
are masked in the correlator and the squelch from that clock on, since the mask bit travels with
the word, and its ``lane_skew`` returns to 0.

A stopped lane is started again once ``adc_in_reset`` has been low for 32 consecutive clocks. The
top then sends a one-clock ``fifo_start`` pulse and the lane becomes unaligned, and the next burst
measures its skew. After a core reset every lane starts this way.

A lane is held from the clock in which it is stopped until it is aligned again and no burst is in
replay (``trk_ctl.gate`` low). Its ``dly_valid`` and its ``trk_ctl.err_en`` are 0 from the second
clock after ``adc_in_reset`` is seen at the raw input register until the clock after the hold ends.
The hold covers every damaged word of the lane: the words that were already in the delay line
and in the lane's error pipeline when the reset was seen, and the words that reached the delay line
before the new skew was applied. A burst in progress when a converter reset comes continues on the
other lanes, and the held lane shows a zero mask and adds no error partial until the burst ends.

Tracker
~~~~~~~

The tracker closes the timing loop of a burst. Every core clock it sums the four lanes' error
partials, removes the part of the error that corrections already in flight will cancel, and
updates a phase and a drift state with a gain pair. The phase accumulator turns the state into the
broadcast phase, step and symbol count of the next word. The gain pair comes from a Riccati
recursion of a two-state model, one iteration every 16 clocks. The ONU table supplies the drift and
its variance at the start of a burst and keeps them at the end. The Python model
``model/amethyst/tracker.py`` implements this section clock by clock and is the reference for every
bit given here.

All arithmetic is on integers. ``x >> n`` is an arithmetic shift (floor division by 2^n),
``sat(x, w)`` clamps to the signed w-bit range and ``clamp(x, lo, hi)`` to the given bounds.

State and broadcast
^^^^^^^^^^^^^^^^^^^

The phase P and the step S are kept in Q2.22 (24 bits, 2^22 is one sample). P is the position of
the first symbol of a word, measured from the word's sample 0, and stays in [0, S). The step has no
register of its own. It is formed from the drift register D (30 bits, signed, LSB 2^-36 sample per
symbol, clamped to [-2^29, 2^29 - 1]), because the drift needs a finer resolution than Q2.22 to
keep learning when its gain is small::

    S = 2^23 + (D >> 14)

The step therefore stays within 2 +- 2^-7 samples (about +-3900 ppm). The broadcast ports carry
P >> 8 and S >> 8 (Q2.14).

In each clock of a burst the update stage takes the phase correction ``delta`` and the drift
correction ``drift_product`` from the product registers and computes::

    psi     = P + 12 * (D >> 14) + delta          (12 * (D >> 14) is 12 * S - 24 samples)
    adjust  = +1 if psi < 0, -1 if psi >= S, else 0
    count   = 12 + adjust
    P_next  = psi + adjust * S
    D_next  = clamp(D + drift_product, -2^29, 2^29 - 1)

At the same edge the four broadcast register copies load ``trk_phase = P >> 8``,
``trk_step = S >> 8`` and ``trk_count = count - 11``, with P and S taken before the update. The
count of a word is therefore chosen after the correction that follows it, so the next word's phase
lands in [0, S). Because ``delta`` is at most a quarter sample, symbol 12 of a 13-symbol word lies
below sample 24.25, and its taps reach at most sample 26 of the window.

Error path and innovation
^^^^^^^^^^^^^^^^^^^^^^^^^

A word broadcast at edge b reaches the lane's input register at b + 1, and its error is on
``ted_err`` at b + 12. The tracker then uses it as follows.

.. list-table:: Tracker stages of one error
   :header-rows: 1
   :widths: 15 85

   * - edge
     - tracker register
   * - b + 13
     - error input registers (loop clock 1), one per lane, and the valid flag
   * - b + 14
     - innovation register (clock 2), the four-lane sum less the corrections in flight
   * - b + 15
     - product stage 1 (clock 3), partial products of the three multiplies
   * - b + 16
     - product registers (clock 4): correction, phase product, drift product
   * - b + 17
     - phase and drift update (clock 5). The broadcast registers carry the new phase from
       b + 18 (clock 6).

The error input register of lane l loads ``ted_err`` when ``ted_valid`` and the burst tag (below)
are both set, and 0 otherwise. The valid flag is set when any lane was taken.

The innovation ``nu`` is in error units (one LSB of ``ted_err``) and is 18 bits wide::

    nu = sat(e0 + e1 + e2 + e3 - R - C, 18)      when the valid flag is set, else 0

C is the correction register and R the running sum of the 14 corrections before it, so R + C holds
the corrections of the last 15 updates. The three products are::

    C_next             = (nu * gain_k1) >> 20                          (16 bits, error units)
    delta_next         = clamp((nu * gain_k1_ted) >> 8, -2^20, 2^20-1) (Q2.22, at most 0.25 sample)
    drift_product_next = (nu * gain_k2_ted) >> 9                       (29 bits, LSB of D)

R (20 bits) is kept with a 14-deep shift register of past C values, ``R_next = R + C - C_oldest``.

The error used by the update at edge u was produced by the phase of the update at u - 18 (the loop
delay D = 18), so the corrections of the 17 updates in between should be removed from it. The sum
covers the 15 whose products are registered when the innovation is formed. The last two cannot be
included, because each would need a multiply inside a one-clock loop. With a per-clock phase gain of
at most 1/4 they add a small lag that the loop tolerates. The correction is counted before the
0.25-sample clamp, so the running sum is exact only while the clamp is idle. At the largest gain
the clamp acts on innovations over one sample, which the detector reaches only at the edge of its
range early in a burst.

Drift corrections change the phase of later words too, but they are not in the running sum. The
gain recursion accounts for the drift over the delay in its measurement model, and the drift gain
is limited (next section).

Gain pair
^^^^^^^^^

The gain recursion works on blocks of 16 clocks. Its state is the covariance of the phase error in
samples and the drift error in units of 2^-13 sample per symbol (the step error times 8192)::

    [a b]      a, b, c: 32-bit signed, LSB 2^-28
    [b c]

The model of one block is::

    phase(k+1)  = phase(k) + f * drift(k) + phase noise,    f = 192 / 8192 = 3/128
    drift(k+1)  = drift(k) + drift noise
    measurement = phase - h * drift + noise,                h = 204 / 8192 = 51/2048

The term -h drift is how the recursion models the loop delay. The innovation compares the
detector's error with a phase that is 17 updates old, so we predict the current phase back over
those 17 words (204 symbols) with the drift estimate. ``r`` is the measurement variance of a block
(16 clocks of summed errors), and ``qp`` and ``qd`` are the process noise of a block.

An iteration runs the Kalman update of the block with a single 32 x 19 multiplier and an
iterative reciprocal. Step s (0 to 15) of iteration n is registered at edge L + 16 n + s + 1, where
L is the edge that samples ``burst_load``. A product is started at one step (partial products
registered) and taken at the next. Every multiply is exact, and the shifts below are on 32-bit
values, except ``m1 << k`` and ``m2 << k`` in step 3, which keep every bit.

.. list-table:: Steps of a gain iteration
   :header-rows: 1
   :widths: 8 92

   * - step
     - operation
   * - 0
     - ``a1 = clamp(a + (b>>5) + (b>>6) + (c>>11) + (c>>14) + qp, 0, 2^31-1)``,
       ``b1 = sat(b + (c>>6) + (c>>7), 32)``, ``c1 = clamp(c + qd, 0, 2^31-1)``. The gain pair of
       the previous iteration is loaded (not in iteration 0).
   * - 1
     - ``m1 = sat(a1 - (b1>>6) - (b1>>7) - (b1>>10) - (b1>>11), 32)``,
       ``m2 = sat(b1 - (c1>>6) - (c1>>7) - (c1>>10) - (c1>>11), 32)``
   * - 2
     - ``s = clamp(m1 - (m2>>6) - (m2>>7) - (m2>>10) - (m2>>11) + r, 1, 2^31-1)``
   * - 3
     - with ``k = 32 - bitlength(s)``: ``sn = (s << k) >> 16`` (16 bits, top bit set),
       ``m1n = clamp((m1 << k) >> 16, 0, 2^18-1)``, ``m2n = sat((m2 << k) >> 16, 20)``
   * - 4
     - ``x0 = round(65536 / (1 + (i + 0.5)/32))`` with ``i = (sn >> 10) & 31`` (32-entry table)
   * - 5
     - start ``sn * x0``
   * - 6
     - ``y = ~(product >> 16) & 0xFFFF``
   * - 7
     - start ``x0 * y``
   * - 8
     - ``inv = min(product >> 15, 0xFFFF)``
   * - 9
     - start ``m1n * inv``
   * - 10
     - ``K1 = min(product >> 15, 2^18-1)`` (U2.16), start ``m2n * inv``
   * - 11
     - ``K2 = sat(product >> 15, 19)`` (Q2.16, about +-4), start ``m1 * K1``
   * - 12
     - ``a = clamp(((a1 << 16) - product) >> 16, 0, 2^31-1)``, start ``m2 * K1``
   * - 13
     - ``b = sat(((b1 << 16) - product) >> 16, 32)``, start ``m2 * K2``
   * - 14
     - ``c = clamp(((c1 << 16) - product) >> 16, 0, 2^31-1)``, start ``K1 * ted_gain``
   * - 15
     - ``k1_ted = product >> 16``, start ``K2 * ted_gain``

Steps 5 to 8 are one Newton-Raphson step for the reciprocal of the normalized s from a 5-bit table
seed, good for about 12 bits. Because m1 and m2 are normalized with the same shift as s,
K1 = m1 / s and K2 = m2 / s come out of one multiply each with no shift afterwards.

At step 0 of the next iteration, edge L + 16 n + 17, the loop's gain registers load together::

    gain_k1     = K1                    (18 bits, for the correction in error units)
    gain_k1_ted = k1_ted                (18 bits)
    gain_k2_ted = product >> 14         (21 bits, signed, product = K2 * ted_gain)

Gain pair n therefore takes effect at edge L + 16 n + 17, and the first update that uses it is at
L + 16 n + 20. Until edge L + 17 the gains are 0. Per clock, the phase gain is K1 / 16 of the
block gain and the drift gain is K2 / 16.

K2 saturates at about +-4 on purpose. Early in a burst the optimal block drift gain reaches about
40, and applied over 16 clocks of a loop whose drift corrections are not delay-compensated it
drives the drift far off (0.8 sample of overshoot in the model). While K2 saturates, the
covariance update is no longer the optimal one, and the gain pair alternates between two values for
a few tens of iterations before both shrink to the steady state set by ``qp``, ``qd`` and ``r``.

The seeds at ``burst_load`` are ``a = start_var << 12``, ``b = 0`` and c decoded from the seed
variance code of the ONU table. The phase register takes ``seed_phase << 8`` and D takes the seed
drift ``<< 14``.

Bursts
^^^^^^

``burst_load`` is sampled at edge L. At L the state takes its seeds, the gain recursion restarts,
and every loop register (error inputs, innovation, products, running sum and its shift register,
burst tags, gains) is cleared. The broadcast registers carry the burst's first word from L + 1,
then one word per clock. ``burst_active`` must be high in every cycle after ``burst_load`` up to
and including the cycle of ``burst_close``. The tracker's register groups are clocked only while
``burst_load`` or ``burst_active`` is high, so between bursts the broadcast registers hold their
values.

Errors are tagged by burst. A 13-deep tag shift register is cleared at L and takes a 1 at each
later edge of the burst. Its last stage is aligned with the error of the word broadcast 13 edges
earlier, so errors of words broadcast before L (the previous burst's late errors) are dropped. The
first error used with a nonzero gain is that of the burst's third word.

The synchronized core reset clears every tracker register, including the valid bits of the ONU
table. The table macro keeps its contents, but they cannot be reached until they are written again.

The ONU table's entry format and its arbitration between write-back, lookup and ring access are
part of the interface document (sections ONU table and Where requests meet).

Tracker ports
^^^^^^^^^^^^^

.. list-table:: Ports of str_tracker
   :header-rows: 1
   :widths: 45 8 15 32

   * - port
     - dir
     - width
     - use
   * - ``core_clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronized core reset, scan enable
   * - ``ted_err0`` to ``ted_err3``, ``ted_valid0`` to ``ted_valid3``
     - in
     - 16, 1
     - lane error partials
   * - ``lookup_req``, ``lookup_onu``
     - in
     - 1, 8
     - table lookup for the next burst
   * - ``burst_load``, ``seed_phase``
     - in
     - 1, 16
     - burst start, first phase in Q2.14
   * - ``burst_active``, ``burst_close``
     - in
     - 1, 1
     - burst level, end of burst
   * - ``cfg_ted_gain``, ``cfg_meas_noise``
     - in
     - 16, 24
     - configuration registers
   * - ``cfg_phase_noise``, ``cfg_drift_noise``
     - in
     - 16, 16
     - configuration registers
   * - ``cfg_start_var``, ``cfg_default_var``, ``cfg_min_burst``
     - in
     - 16 each
     - configuration registers
   * - ``tbl_req``, ``tbl_write``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 1, 8, 32
     - ring access to the table
   * - ``tbl_done``, ``tbl_rdata``
     - out
     - 1, 32
     - end of the ring access, entry read
   * - ``trk_phase0`` to ``trk_phase3``, ``trk_step0`` to ``trk_step3``, ``trk_count0`` to
       ``trk_count3``
     - out
     - 16, 16, 2
     - broadcast, one register copy per lane

Closed-loop behaviour
^^^^^^^^^^^^^^^^^^^^^

``model/loop_convergence.py`` runs the model with an ideal detector (62 units per sample and symbol
per lane, noise of 33 units per lane) on 3,000-clock bursts with start errors up to 0.5 sample and
ONUs at -100, 0 and +100 ppm with the default seed. No run slips a symbol. The phase error settles
below 0.05 sample within about 700 clocks, the final step error is within 0.4 ppm, and the gain pair
changes every 16 clocks until it reaches its steady state (block K1 about 0.067).

RTL freeze
----------

The RTL is frozen at commit 678acb8, whose last changes (the one-hot operand select of the
Riccati datapath and the per-multiplier innovation registers) came from the top's first
placement. From here on an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason. Two such changes followed: the correlator waits
for signal energy before it correlates (a7e9ea6, for the idle power), and burst control takes a
descriptor's offset as a 12-bit difference against the take's own tag and ends a burst once its
count is at or past the length limit (74ab78c, each with a bench case that failed before it).
