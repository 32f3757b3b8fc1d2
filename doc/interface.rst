Amethyst-STR interfaces
=======================

Amethyst-STR sits between the four converter lanes of one OLT port and the MIMO equalizer. Each lane
delivers a 144-bit word per clock on its own forwarded clock, and the block returns up to 13 symbols
per lane and core clock with a valid mask, without backpressure. The MAC announces every burst with
a 16-bit descriptor, and a control processor reads and writes the registers of the top and of each
lane over an 8-bit register ring. What the ports of the top (``amethyst_str``) and of the lane
partition (``str_lane``) and the registers show is given here to the level that a testbench needs.

Data formats
------------

Samples and words
~~~~~~~~~~~~~~~~~

A sample is 6-bit two's complement. A lane word holds 24 samples in 144 bits, with sample k at
``data[6k+5:6k]`` and k = 0 the oldest. This holds for ``adcN_data``, ``adc_data``, ``raw_data``
and ``dly_data``.

Symbols
~~~~~~~

A symbol is 8-bit two's complement. Symbol n is ``sym_data[8n+7:8n]`` (``symN_data`` at the top),
n = 0 is the earliest, and it is valid when ``sym_mask[n]`` is set. Its value is the interpolant in
samples times 4, rounded half up and saturated to -128 to 127. A word carries 11, 12 or 13 valid
symbols inside a burst and a zero mask outside. The mask is 0 in every clock between bursts.

Tracker broadcast
~~~~~~~~~~~~~~~~~

.. list-table:: Lane inputs from the tracker and burst control
   :header-rows: 1
   :widths: 20 80

   * - signal
     - format
   * - ``trk_phase``
     - position of the word's first symbol in samples, unsigned Q2.14 (value / 16384), in
       [0, ``trk_step``). The tracker keeps phase and step in Q2.22 and the port carries the top
       16 bits (truncation).
   * - ``trk_step``
     - samples per symbol, unsigned Q2.14, nominal 32768 (2.0 samples)
   * - ``trk_count``
     - symbols in this word minus 11 (0 for 11, 1 for 12, 2 for 13). 3 is never sent, and the lane
       treats it as 13.
   * - ``trk_ctl[0]``, gate
     - opens the lane's burst-path clock gates
   * - ``trk_ctl[1]``, valid
     - this word's symbols belong to a burst
   * - ``trk_ctl[2]``, first
     - first word of a burst, the error detector forgets the previous symbol
   * - ``trk_ctl[3]``, err_en
     - this lane's error partial is used. The top clears it for a damaged lane.

Error partial
~~~~~~~~~~~~~

``ted_err`` is 16-bit two's complement, the sum over the word's valid symbols of the Mueller-Muller
partial defined in the plan (section Lane datapath). ``ted_valid`` is high in the clock whose word
came with ``dly_valid`` high and carried both ``trk_ctl.valid`` and ``trk_ctl.err_en``.

Descriptors
~~~~~~~~~~~

.. list-table:: Descriptor fields
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``desc_data[15:8]``
     - ONU ID, 0 to 255, the index of the ONU table
   * - ``desc_data[7:0]``
     - expected arrival A of the burst's start word, in units of 16 core clocks of the timestamp

The timestamp ``tstamp`` is a free-running count of core clocks, cleared by the core reset, of
which the low 12 bits are kept. It reads 0 in the clock after the 3rd core edge after
``core_rst_n`` rises and advances from the 4th. A raw word is tagged with the value of ``tstamp`` in the clock in
which it is in the top's raw input register, one clock after it was on the lane's ``raw_data``
pins. The burst is searched for in the
words with tags from 16A - H to 16A + H, where H is ``WIN_HALF``. Burst control takes 16A less
``tstamp`` as a 12-bit signed difference in the clock in which it takes the descriptor from the
queue, the clock after the handshake when the queue was empty. A descriptor may therefore come at
most 2048 clocks ahead of its burst and at most 2047 clocks after it.

Top ports
---------

Budgets are in the functional mode and count from the clock's arrival at the port reference
register, the top register nearest the mean arrival over the top's own registers (Integration
notes, I/O timing). In
scan mode every port is timed against ``scan_clk`` (10 ns) with 3.0 ns maximum and 0 minimum. All
ports are driven by a ``BUFx2`` and loaded with 10 fF, and clock ports are driven by a ``BUFx4``.
Asynchronous inputs and clock-domain crossings have a maximum delay of one core period (0.96 ns).

.. list-table:: Ports of amethyst_str
   :header-rows: 1
   :widths: 20 6 7 12 20 35

   * - name
     - dir
     - width
     - clock
     - timing budget
     - meaning
   * - ``adc0_clk`` to ``adc3_clk``
     - in
     - 1
     -
     - 0.96 ns period
     - forwarded converter clock of lane N, mesochronous, timed as asynchronous
   * - ``adc0_rst_n`` to ``adc3_rst_n``
     - in
     - 1
     - asynchronous
     - 0.96 ns max delay
     - converter reset of lane N, active low
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 144
     - ``adcN_clk``
     - 430 ps max, 60 ps min after the clock at the pin
     - converter word of lane N
   * - ``sym0_data`` to ``sym3_data``
     - out
     - 104
     - ``core_clk``
     - 385 ps max, 0 min
     - 13 symbols of lane N
   * - ``sym0_mask`` to ``sym3_mask``
     - out
     - 13
     - ``core_clk``
     - 385 ps max, 0 min
     - valid mask of lane N
   * - ``desc_valid``
     - in
     - 1
     - ``core_clk``
     - 480 ps
     - descriptor offered
   * - ``desc_data``
     - in
     - 16
     - ``core_clk``
     - 480 ps
     - descriptor, ONU ID and arrival
   * - ``desc_ready``
     - out
     - 1
     - ``core_clk``
     - 480 ps
     - descriptor taken when high with ``desc_valid``
   * - ``core_clk``
     - in
     - 1
     -
     - 0.96 ns period
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - 0.96 ns max delay
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - 10 ns period
     - register ring clock, asynchronous to the core
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - 0.96 ns max delay
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - 5.0 ns
     - ring bytes from the master
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - 5.0 ns
     - ring bytes back to the master, from a top output register
   * - ``scan_en``
     - in
     - 1
     -
     - held 0 in the functional mode
     - scan shift enable, forces every clock gate on
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``scan_clk`` in scan mode
     - 3.0 ns max, 0 min
     - scan chains. Bits 4l+3 to 4l go to lane l, bits 19 to 16 are the top's four chains.

Lane ports
----------

Every core signal that crosses the lane edge is registered on both sides. Lane outputs come
straight from flops and lane inputs go straight into flops. The lane's share of a crossing is 40% of
the period between pin and register, and the top's wire gets 20% (the split is derived in the plan,
section Timing budgets). The symbol outputs have no top register, and the top's wire to the north
pins takes what the top's 385 ps output budget leaves.

.. list-table:: Ports of str_lane
   :header-rows: 1
   :widths: 18 6 7 12 20 37

   * - name
     - dir
     - width
     - clock
     - timing budget
     - meaning
   * - ``adc_clk``
     - in
     - 1
     -
     - 0.96 ns period
     - forwarded converter clock, south edge
   * - ``adc_rst_n``
     - in
     - 1
     - asynchronous
     - 0.96 ns max delay
     - converter reset, south edge
   * - ``adc_data``
     - in
     - 144
     - ``adc_clk``
     - 430 ps max, 60 ps min after the clock at the pin
     - converter word, captured at the pins, south edge
   * - ``core_clk``
     - in
     - 1
     -
     - 0.96 ns period
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - 0.96 ns max delay
     - core reset
   * - ``ring_clk``
     - in
     - 1
     -
     - 10 ns period
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - 0.96 ns max delay
     - ring reset
   * - ``raw_data``, ``raw_valid``
     - out
     - 144, 1
     - ``core_clk``
     - 384 ps inside
     - FIFO word through a core output register, and its valid
   * - ``dly_data``, ``dly_valid``
     - in
     - 144, 1
     - ``core_clk``
     - 384 ps inside
     - delayed word from the delay line, and its valid
   * - ``trk_phase``, ``trk_step``
     - in
     - 16, 16
     - ``core_clk``
     - 384 ps inside
     - broadcast phase and step of the word on ``dly_data``
   * - ``trk_count``, ``trk_ctl``
     - in
     - 2, 4
     - ``core_clk``
     - 384 ps inside
     - symbol count and burst controls of that word
   * - ``ted_err``, ``ted_valid``
     - out
     - 16, 1
     - ``core_clk``
     - 384 ps inside
     - error partial, 11 clocks after its word was loaded
   * - ``sym_data``, ``sym_mask``
     - out
     - 104, 13
     - ``core_clk``
     - 384 ps inside
     - symbols and mask, 10 clocks after their word was loaded
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - 4.0 ns inside
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - 4.0 ns inside
     - ring bytes to the next node, from flops
   * - ``scan_en``
     - in
     - 1
     -
     - held 0 in the functional mode
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``scan_clk`` in scan mode
     - 4.0 ns inside
     - the lane's four scan chains
   * - ``lane_id``
     - in
     - 2
     -
     - constant
     - lane number, tied at the top. The ring node ID is ``lane_id`` + 1.
   * - ``fifo_start``
     - in
     - 1
     - ``core_clk``
     - 384 ps inside
     - one-clock pulse that starts the FIFO read side
   * - ``lane_skew``
     - in
     - 2
     - ``core_clk``
     - 384 ps inside
     - word offset of the FIFO read address, two's complement -1, 0 or +1
   * - ``adc_in_reset``
     - out
     - 1
     - ``core_clk``
     - 384 ps inside
     - the converter reset as seen in the core domain

The delayed word and the tracker values of the same word (``dly_data``, ``dly_valid`` and ``trk_*``)
are on the lane pins in the same clock. The top raises ``trk_ctl.gate`` at least 2 clocks before the
first valid word and drops it no earlier than 14 clocks after the last valid word. The lane's
``trk_ctl`` input register is never gated.

FIFO start and converter reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane has no empty or full test on its FIFO. ``fifo_start`` is a one-clock pulse taken into the
lane's input register. In the next clock the read pointer loads the synchronized write pointer less
1 word, and the first word and ``raw_valid`` appear at the second core edge after the edge that
samples ``fifo_start``. From then on one word is read in every core clock. The read address is the
read pointer plus the sign-extended ``lane_skew``.

.. list-table:: FIFO occupancy after a start
   :header-rows: 1
   :widths: 20 30 50

   * - ``lane_skew``
     - age of the word at its read
     - unread words just after a read, and before the next one
   * - 2'b11 (-1)
     - 5 to 6 core periods
     - 5 and 6
   * - 2'b00 (0)
     - 4 to 5 core periods
     - 4 and 5
   * - 2'b01 (+1)
     - 3 to 4 core periods
     - 3 and 4

The value 2'b10 is not used. Changing ``lane_skew`` from 0 to +1 skips one word, and changing it
from 0 to -1 repeats one word. The plan (section Lane infrastructure) derives the table.

``adc_in_reset`` is the lane's converter reset as the core domain sees it. It rises at the first
core edge after ``adc_rst_n`` falls, and ``raw_valid`` falls at the same edge. After the release it
stays high until a word written after the reset is visible through the pointer synchronizer, so it
falls at the 8th to 10th core edge after ``adc_rst_n`` rises. It is also high during a core reset
and falls at the 5th or 6th core edge after ``core_rst_n`` rises. While ``adc_in_reset`` is high,
``raw_valid`` is low and ``fifo_start`` is ignored. The lane never starts by itself.

A converter reset clears every word register, so no word written before it reaches ``raw_data``
afterwards. A start that follows the fall of ``adc_in_reset`` within a few clocks may read up to two
cleared words (all zeros) before the first converter word. The top waits 32 clocks.

Register ring
-------------

The ring is an 8-bit bus with a valid bit on ``ring_clk``. It runs from ``ring_in`` through the
top's node, then lanes 0 to 3, and back to ``ring_out`` through a top output register. Every node
samples its input on ``ring_clk`` and drives its output from flops.

A frame is three bytes in three consecutive ring clocks with valid high. Frames may follow each
other without a gap, and a node finds frame boundaries by counting bytes from the first valid clock
after an idle one.

.. list-table:: Ring frame
   :header-rows: 1
   :widths: 10 10 80

   * - byte
     - bits
     - content
   * - 0
     - 7
     - ``resp``, 1 in a response and 0 in a request
   * - 0
     - 6
     - ``write``, 1 for a write and 0 for a read. A response repeats the request's value.
   * - 0
     - 5:3
     - zero
   * - 0
     - 2:0
     - node, 0 for the top and ``lane_id`` + 1 for a lane
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data in a request (ignored in a read), register value in a response

A node forwards every frame that is not a request for itself, responses included whatever their
node field, to its output register one ring clock later and unchanged. A request for the node is
taken off the ring. A request for node 5, 6 or 7 passes every node and leaves on ``ring_out``
unchanged, which tells the master that no node answered.

The node carries the access into ``core_clk`` with a four-phase handshake, performs it and sends a
response with ``resp`` set, the request's ``write`` bit, its own node number, the address and the
register value. A read returns the register's value and a write returns the value read back after
the write, so writes are answered as reads are. The response goes out in the first ring clock after
the acknowledge in which the node has no frame byte to forward, and its three bytes leave in
consecutive clocks. On an idle ring a node sends its response header 7 ring clocks after the
request's header entered it (8 when the acknowledge misses a ring edge, and a ``TBL_CMD`` write
waits for its table access).

Only one access may be open on the whole ring. The master sends its next request only after the
response to the previous one has come back on ``ring_out``, or after its own timeout.

Registers
---------

All registers are 8 bits wide, live in the core domain, are reset by the core reset and keep their
values through a ring reset. A register change takes effect within two core clocks, also in the
middle of a burst.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

A write to a read-only or unassigned address has no effect, and a read of an unassigned address
returns 0. Counters wrap at 256.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 12 18 8 8 54

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``CORR_THR``
     - rw
     - 0x58
     - detection threshold on the four-lane correlation M (0 to 128)
   * - 0x01
     - ``LANE_THR``
     - rw
     - 0x14
     - least lane peak ``m_l`` that aligns a lane (0 to 32)
   * - 0x02
     - ``WIN_HALF``
     - rw
     - 0x40
     - search window half-width H in core clocks
   * - 0x03
     - ``SQ_THR``
     - rw
     - 0x20
     - squelch threshold, the squelch sum is compared with 32 ``SQ_THR``. A word whose magnitude
       sum reaches 8 ``SQ_THR`` starts the correlator in a search.
   * - 0x04
     - ``MIN_LEN``
     - rw
     - 0x08
     - words before the squelch may end a burst
   * - 0x05
     - ``MAX_LEN_LO``
     - rw
     - 0xFF
     - maximum burst length, bits 7 to 0
   * - 0x06
     - ``MAX_LEN_HI``
     - rw
     - 0x0F
     - maximum burst length, bits 15 to 8. A burst has at most 16 (``MAX_LEN`` + 1) words.
   * - 0x10
     - ``LANE_STATE``
     - r
     - 0x00
     - two bits per lane at [2l+1:2l]: 0 stopped, 1 unaligned, 2 aligned
   * - 0x11
     - ``LANE_SKEW``
     - r
     - 0x00
     - ``lane_skew`` of each lane at [2l+1:2l]
   * - 0x12
     - ``BURST_COUNT``
     - r
     - 0x00
     - forwarded bursts, showing the new count from cycle w1 + 12 of the burst
   * - 0x13
     - ``ALIGN_COUNT``
     - r
     - 0x00
     - alignment bursts, showing the new count from cycle w1 + 12 of the burst
   * - 0x14
     - ``MISS_COUNT``
     - r
     - 0x00
     - descriptors dropped without a detection
   * - 0x15
     - ``PEAK_VALUE``
     - r
     - 0x00
     - M at the last detected start
   * - 0x16
     - ``PEAK_SAMPLE``
     - r
     - 0x00
     - kP, the start sample of the last detected start
   * - 0x17
     - ``DESC_LEVEL``
     - r
     - 0x00
     - descriptors in the queue (0 to 4)
   * - 0x40 to 0x5F
     - tracker
     -
     -
     - tracker settings and ONU table access, listed under Tracker registers

Tracker registers (node 0, 0x40 to 0x5F)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker's registers (0x40 to 0x55) are held in the top's register file. A register wider than
8 bits takes consecutive addresses with the low byte first. Each byte takes effect on its own, so
the value changes byte by byte.

.. list-table:: Tracker settings
   :header-rows: 1
   :widths: 10 16 8 8 12 46

   * - address
     - name
     - access
     - width
     - reset
     - meaning and unit
   * - 0x40
     - ``TED_GAIN``
     - rw
     - 16
     - 0x5800
     - samples per error unit, times 2^26
   * - 0x42
     - ``MEAS_NOISE``
     - rw
     - 24
     - 0x002000
     - block measurement variance r, samples^2 times 2^28
   * - 0x45
     - ``PHASE_NOISE``
     - rw
     - 16
     - 0x0004
     - block phase process noise qp, samples^2 times 2^28
   * - 0x47
     - ``DRIFT_NOISE``
     - rw
     - 16
     - 0x0040
     - block drift process noise qd, (2^-13 sample per symbol)^2 times 2^28
   * - 0x49
     - ``START_VAR``
     - rw
     - 16
     - 0x1555
     - start-phase variance of the correlator, samples^2 times 2^16
   * - 0x4B
     - ``DEFAULT_VAR``
     - rw
     - 16
     - 0x129C
     - variance code for an ONU never written (about +-100 ppm)
   * - 0x4D
     - ``MIN_BURST``
     - rw
     - 16
     - 0x0100
     - minimum burst length for write-back, in core clocks
   * - 0x50
     - ``TBL_ADDR``
     - rw
     - 8
     - 0x00
     - table entry (ONU ID) for a ring access
   * - 0x51
     - ``TBL_DATA``
     - rw
     - 32
     - 0
     - write data, and after a read the entry read
   * - 0x55
     - ``TBL_CMD``
     - rw
     - 8
     - 0x00
     - writing bit 0 = 1 starts a write and 0 a read. Bit 7 reads as busy.

The default TED gain fits a detector sum of about 2,980 units per sample, for example 62 units per
sample and symbol in each of 48 symbols.

ONU table access
~~~~~~~~~~~~~~~~

The ring reaches the ONU table through ``TBL_ADDR``, ``TBL_DATA`` and ``TBL_CMD``, which drive the
tracker's table request. A write to ``TBL_CMD`` starts an access, and bit 7 of ``TBL_CMD`` reads as
busy while it is in progress. A write to ``TBL_CMD`` while the busy bit is set is ignored. When the
access ends, ``TBL_DATA`` takes the entry read, or the written word for a write. A read of an entry
whose valid bit is clear returns 0. The ring response to a ``TBL_CMD`` write is sent only when the
access has ended, so it reads 0x00 and a following read of ``TBL_DATA`` finds the result. Bit 0 of the
written value selects a write (1) or a read (0), and the other bits are ignored.

ONU table
~~~~~~~~~

The table holds one 32-bit entry per ONU ID. A valid bit per ONU, in flops, is cleared by the core
reset and set by every write of the entry. The macro keeps its contents through a core reset, but
they cannot be reached until they are written again.

.. list-table:: ONU table entry
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [31:16]
     - drift
     - D >> 14, signed, LSB 2^-22 sample per symbol (the step minus 2)
   * - [15:0]
     - var
     - drift variance code, exponent e in [15:11] and mantissa m in [10:0]

The variance code decodes to ``c = min(((2048 + m) << 20) >> e, 2^31 - 1)`` in the units of the
gain recursion. To encode, c is taken as at least 1, ``e = 31 - floor(log2 c)`` and m is the 11
bits below the leading one. A c of 0 is written as e = 31, m = 0.

Lane registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits not listed read as 0. Other addresses read as 0 and ignore writes. A write to a read-only
register changes nothing and is answered with the register's current value.

.. list-table:: Lane registers
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``LANE_ID``
     - r
     - ``lane_id``
     - [1:0] ``lane_id``
   * - 0x01
     - ``STATUS``
     - r
     - live
     - [0] running (the read side has started), [2:1] lane skew in use (two's complement),
       [3] ``adc_in_reset``
   * - 0x02
     - ``START_COUNT``
     - r
     - 0x00
     - starts taken since the last core reset, modulo 256
   * - 0x03
     - ``SCRATCH``
     - rw
     - 0x00
     - free for software

Resets
------

Each clock has its own reset, active low with an asynchronous assert. Each level synchronizes each
reset into its own domain with three stages, so a synchronized reset is released 3 clocks of its
domain after the pin rises. Every other flop takes a synchronous reset from that output, except the
pointer and handshake synchronizers (their sources are reset and they flush within three clocks)
and the ring node's request registers (so that a ring reset can never change them while the core
side uses them). Every clock gate is held open while its domain is in reset, so gated groups are
reset too. A transfer that arrives before the synchronized release is not accepted. A start is
ignored, a descriptor is not taken and a ring frame is dropped.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 30 54

   * - reset
     - minimum length
     - what it must cover
   * - ``core_rst_n``
     - 16 core clocks
     - one core edge clears every core flop, gated groups included
   * - ``adcN_rst_n`` (``adc_rst_n``)
     - 16 clocks of that lane's ``adc_clk``, with the clock running
     - one converter edge to clear the write side, and three core clocks for the cleared pointer to
       pass the synchronizer before the core-side release
   * - ``ring_rst_n``
     - 4 ring clocks, which is more than 16 core clocks
     - one ring edge, since the ring side waits for the acknowledge to fall before it raises a new
       request

What the lane needs is well inside each minimum length.

Core reset alone
~~~~~~~~~~~~~~~~

Every core-domain flop of both levels is reset: the lane's FIFO read side and ``raw_data``
register, the lane input registers, the interpolator bank, the registers of every node, the core
side of every ring handshake, and in the top the timestamp (cleared), the descriptor queue
(emptied), burst control and the tracker. Every lane is stopped with ``lane_skew`` at 0,
``raw_valid`` is low and ``sym_mask`` is 0. The converter side goes on capturing and writing the
FIFO, and the ring side goes on forwarding frames.

``desc_ready`` is low from the clock in which ``core_rst_n`` falls until the synchronizer releases
(see Descriptor during a reset).

A ring access that reaches a node during a core reset waits at the node and is carried out after
the release. If the reset falls between the strobe and the acknowledge, the access is carried out
again after the release. No register has a read side effect, so only the response time changes. A
response that is already leaving when a core reset starts may carry 0 as its data byte.

``adc_in_reset`` falls at the 5th or 6th core edge after ``core_rst_n`` rises. Once it has been low
for 32 consecutive clocks the top sends ``fifo_start`` to the lane and the lane becomes unaligned.
The first burst after a core reset is therefore an alignment burst, and its symbols are not
forwarded.

Converter reset of one lane alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's capture register, word registers and write pointers are reset. ``adc_in_reset`` rises
and ``raw_valid`` falls at the first core edge, and the read side stops. The core-domain logic, the
ring node and the lane registers keep running.

When the top sees ``adc_in_reset`` in its raw input register, it stops the lane, sets its
``lane_skew`` to 0 and masks its words in the correlator and the squelch. The lane is held from
then until it is aligned again and no burst is in replay. Its ``dly_valid`` and
``trk_ctl.err_en`` are 0 from the second clock after ``adc_in_reset`` is seen at the raw input
register until the clock after the hold ends, so it shows a zero mask and adds no error partial.
The hold covers every damaged word: those already in the delay line and the lane's error pipeline
when the reset was seen, and those that reached the delay line before the new skew was applied. A
burst in progress continues on the other three lanes.

The top restarts the lane with ``fifo_start`` once ``adc_in_reset`` has been low for 32 consecutive
clocks. The next detected burst is an alignment burst, which measures the lane's skew and is not
forwarded.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring side of every node is reset (frame position, request and response state, output
register). The registers keep their values, and the FIFO, the interpolators and the rest of the
core logic keep running. A ring reset cuts any frame that a node is forwarding or sending at that
moment, and the master discards frames shorter than three bytes. An access whose request flag was
already raised may still be carried out by the register side, but its response is lost, so the
register holds either its old or its new value and never a mixture.

After the release the node takes the first frame that begins after an idle ring clock. A header in
the first ring clock after the synchronized release is taken when the input was idle before it,
and the bytes of a frame that the release cut are dropped.

Where requests meet
-------------------

ONU table: write-back, lookup and ring access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table has one port and serves one access per clock. Requests are first registered and then
served in a fixed order: write-back, lookup, ring access. A request that has to wait is served
later and is never dropped, and a waiting ring access only ends later.

.. list-table:: Table requests
   :header-rows: 1
   :widths: 20 80

   * - request
     - outcome
   * - write-back
     - ``burst_close`` sampled at edge C captures D >> 14, the encoded c and the burst's ONU, when the
       burst had ``burst_active`` high for at least ``MIN_BURST`` clocks after the ``burst_load``
       clock and before the close clock (L - F + 2 clocks for words F to L), so a false detection
       writes nothing. The write happens at C + 1, ahead of any
       other request.
   * - lookup
     - ``lookup_req`` with ``lookup_onu`` sampled at edge Q is served at Q + 1, or at Q + 2 when a
       write-back takes Q + 1. The seed registers load one edge after the macro read. An entry whose
       valid bit is clear gives drift 0 and the variance code ``DEFAULT_VAR``. ``burst_load`` must
       come at least 4 clocks after ``lookup_req``, and each burst uses the latest lookup.
   * - ring access
     - ``tbl_req`` with ``tbl_write``, ``tbl_addr`` and ``tbl_wdata`` held until ``tbl_done``, which
       is a one-clock pulse one edge after the access is served. ``tbl_rdata`` is the entry read (0
       when its valid bit is clear), or for a write the written word.

When the write-back is served and its ONU equals the ONU of the latest lookup, the seed registers
take the written drift and variance at the same edge, ahead of a lookup read that returns at that
edge. A lookup of the closing ONU therefore gets the final state whether it came before or after
the close. Errors are tagged by burst, so the late errors of the closed burst are dropped.

Full descriptor queue
~~~~~~~~~~~~~~~~~~~~~

The queue holds four descriptors. A descriptor is taken in a clock in which ``desc_valid`` and
``desc_ready`` are both high. ``desc_ready`` is low while the queue is full, and the sender holds
its descriptor until there is room. Burst control takes the oldest descriptor when it has no
descriptor and no burst on the raw side. A descriptor that burst control takes in cycle X leaves
the queue at the edge that ends X, so a full queue raises ``desc_ready`` in X + 1.

Descriptor during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``desc_ready`` is the AND of a registered not-full flag and the output of the core reset
synchronizer, which falls as soon as ``core_rst_n`` falls. The flag leaves its reset value one
clock after the release, so ``desc_ready`` first rises at the 4th core edge after ``core_rst_n``
rises. A descriptor offered in the clock in which a core reset starts, during the reset, or before
the synchronizer has released, three core clocks after ``core_rst_n`` rises, is not taken. The queue is empty after the reset, and the sender
must offer the descriptor again. A descriptor taken while a lane is stopped or unaligned is served
normally. The detected burst is an alignment burst while any lane is unaligned, and stopped lanes do
not block forwarding.

FIFO start and lane skew
~~~~~~~~~~~~~~~~~~~~~~~~

The top sends ``fifo_start`` only to a stopped lane, 32 clocks after its ``adc_in_reset`` has
fallen. It changes ``lane_skew`` of a lane only in two cases: to the measured value from cycle
F + 12 of an alignment burst, which is never forwarded, and back to 0 when the lane is stopped, when
the lane is held. No forwarded burst therefore sees a read-pointer jump.

Back-to-back bursts and the minimum gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The preamble of a burst must start at least 16 words after the last word of the previous burst and
at least 72 words after its first word (wP >= L_prev + 16 and wP >= F_prev + 72). The gap must
contain four consecutive words whose squelch sum is below the threshold, or the previous burst runs
on. This holds for two bursts of one ONU as well. A shorter gap is not supported, because the search
for the next burst starts only after the squelch has ended the current one. At the minimum gap the
next burst's lookup comes 7 clocks after ``burst_close`` of the previous one (F + 54 against
L_prev + 64 with F = wP + 1), and a lookup of the ONU whose burst was just closed is served from the
tracker's final state. The tracker alone would accept ``burst_load`` as early as C + 2 after a
``burst_close`` sampled at C, one idle clock, so the gap that burst control needs is the binding one.

Register ring
~~~~~~~~~~~~~

With one access open on the whole ring, a node's response never meets another frame, and two
accesses to one register take effect in the order the master sent them. If a master breaks the
rule, frames are lost but never cut or merged:

* a request for a node that is still busy, from taking the previous request until that access's
  acknowledge has fallen after its response, is taken off the ring and dropped without a response,
* a frame whose header reaches a node while that node sends a response is dropped whole.

A register never sees a partial access, and the master finds the loss by its timeout.
