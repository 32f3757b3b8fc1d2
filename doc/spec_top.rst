Top level: burst detection and control
======================================

The top finds the start of every ONU burst in the raw samples of the four lanes, replays the
burst through the delay line and tells the lanes and the tracker which words belong to it. The
correlator and the squelch look at the raw words as they arrive. Everything the lanes and the
tracker see happens 63 clocks later, when the same words leave the delay line. Because the delay is
fixed, every control event of a burst is a fixed number of clocks after its first word, and this
section states those numbers once.

Timestamp and word tags
-----------------------

The timestamp ``tstamp`` is a counter of core clocks, cleared by the core reset and advanced by
one every clock. Only its low 12 bits are kept, since the arrival field covers 4096 clocks, and
tags and cycle numbers below are compared modulo 4096. A raw word is tagged with the value of ``tstamp`` in the clock in which
it sits in the top's raw-data input register. All positions, windows and cycle numbers below use
these tags. Word ``g`` of a lane is on that lane's ``raw_data`` pins in cycle ``g - 1``, in the raw
input register in cycle ``g`` and on ``dly_data`` in cycle ``g + 63``, which is 64 clocks after
``raw_data``.

The delay line stores the 576 raw bits of a clock in nine 64x64 register files, macro ``m``
holding bits ``64m`` to ``64m + 63`` of lanes 3 to 0 concatenated. Each macro has its own write and
read registers. The write address is ``g mod 64`` and the read address leads the write address by
four, so a word spends 60 clocks in the array, and the raw input register, the write register,
the array read and the output register bring the total from ``raw_data`` to ``dly_data`` to 64
clocks.

A sample position is ``p = 24 g + k`` for sample ``k`` of word ``g``. The valid and reset flags of a
lane (``raw_valid`` and ``adc_in_reset``) are registered beside the raw data, so each raw word has a
lane mask bit. A word is masked when ``raw_valid`` was low or ``adc_in_reset`` was high with it.

Preamble
--------

Every burst begins with a preamble of 32 symbols on each lane. Lane ``l`` sends the bit sequence
``b_l[0..31]`` as symbol ``+1`` for bit 0 and ``-1`` for bit 1, so a bit equals the expected sign
bit of its sample. The payload follows the last preamble symbol directly. At 2 samples per symbol,
symbol ``i`` of a burst that starts at position ``P`` has its centre at sample ``P + 2i``, and the
preamble covers samples ``P`` to ``P + 63``, which is parts of three or four words.

Each sequence is the first 32 output bits of a 7-bit Fibonacci LFSR with the polynomial
``x^7 + x^6 + 1``. The output bit is ``s[6]``, the new bit is ``s[6] xor s[5]`` and the state
shifts left by one. The seeds were chosen for low autocorrelation sidelobes (at most 7 of 32) and low
cross-correlation between lanes (at most 12 of 32 at any shift).

.. list-table:: Preamble sequences
   :header-rows: 1

   * - lane
     - signal
     - seed
     - ``b[0]`` to ``b[31]``
     - as a word, bit ``i`` = ``b[i]``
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
----------

The correlator uses only the sign bit (bit 5) of each sample. For lane ``l`` and position ``p`` the
lane correlation counts the preamble bits that agree with every second sample::

    m_l(p) = sum over i = 0..31 of [ sign_l(p + 2i) == b_l[i] ]          (0 to 32)
    M(p)   = m_0(p) + m_1(p) + m_2(p) + m_3(p)                            (0 to 128)

``m_l(p)`` is forced to 0 when lane ``l`` is masked in any of the words ``g`` to ``g + 3``, where
``g`` is the word of ``p``. The correlator keeps the sign bits of the last three words (the history,
288 bits) beside the raw input register and evaluates all 24 positions of word ``g`` once word
``g + 3`` is in the raw input register. Its result for word ``g`` is ready eight clocks after word
``g`` was in the raw input register.

For each word, the correlator reduces the 24 positions to a word peak: the largest ``M`` and its
sample ``k``, the lowest ``k`` winning a tie. It does the same for each lane's ``m_l``.

Search window
-------------

A descriptor gives the ONU ID and the expected arrival ``A`` in units of 16 clocks. With the window
half-width ``H`` (register ``WIN_HALF``), the candidate start words are those with tags in
``[16A - H, 16A + H]``. The comparison is made on the low 12 bits of the tags as a signed
difference, so a descriptor may come at most 2048 clocks (128 arrival units) ahead of its burst and
must not be late by more than 2048 clocks.

The correlator and the raw path are clocked only while they are needed. They start in the clock
``C0`` in which ``tstamp`` reaches ``16A - H - 16``, or two clocks after the descriptor is taken if
that is later. Their history and pipeline then still hold an earlier window, so a start word is a
candidate only if its tag is at least ``C0 + 3``. The words it is correlated with and the two words
before it, which the lane peaks use, are then all new. In normal use the 16-clock lead covers this.

Peak selection
--------------

The first candidate word ``w1`` whose word peak reaches the threshold (``M >= CORR_THR``) arms the
detector. The burst start is the better of the word peaks of ``w1`` and ``w1 + 1``. Word ``w1 + 1``
wins only if its peak is strictly larger, so a tie keeps the earlier position. The result is the
start word ``wP``, the start sample ``kP`` and the start position ``P = 24 wP + kP``. Word ``w1 + 1``
is used even when it lies outside the window.

When the window's last candidate has passed without a peak, the descriptor is counted in
``MISS_COUNT`` and dropped. A descriptor taken after its window has passed is treated the same way.

The first output word of the burst is ``F = wP + 1``, the first whole word after the start. Its
first symbol sits ``kP mod 2`` samples into the word, so the seed phase passed to the tracker is::

    seed_phase = (kP mod 2) * 16384          (Q2.14, 0 or 1.0 sample)

Lane skew
---------

Each lane's own peak is taken over the word peaks of ``m_l`` in words ``wP - 2`` to ``wP + 2``. A
later word wins only with a strictly larger value. Its full position is ``Q_l = 24 w + k``. The
difference ``d = Q_l - P`` is rounded to whole words, and the skew is clamped to one word:

.. list-table:: Measured skew
   :header-rows: 1

   * - ``d``
     - ``lane_skew``
   * - ``d <= -12``
     - -1
   * - ``-11 <= d <= 11``
     - 0
   * - ``d >= 12``
     - +1

While a lane is a word off, its preamble adds only chance agreement (about 16) at the true start,
so with two lanes off the peak is near 96 instead of 128. The reset value of ``CORR_THR`` (88) is
chosen to detect that case, and lies about four standard deviations above the mean of random data
(64, standard deviation 5.7).

Because full positions are compared, a peak that moves across a word edge by one sample gives a
difference near 0 or near 24, never a false skew. A positive skew means the lane's words arrive one
word late, and the lane then reads one word further ahead.

Each lane has a state: stopped, unaligned or aligned.

.. list-table:: Lane states
   :header-rows: 1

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

A burst detected while any lane is unaligned is an alignment burst. It measures the skew of every
unaligned lane and is then not forwarded: there is no lookup, no ``burst_load`` and no gate, and the
mask of every lane stays 0 for all of its words. A lane whose peak stays below ``LANE_THR`` remains
unaligned, and the next burst is again an alignment burst. Aligned lanes keep their skew. The new
``lane_skew`` is driven from cycle ``F + 11``. The jump then falls into the alignment burst's own
payload, so no forwarded burst sees it. Stopped lanes do not block forwarding. After a core reset
all lanes are unaligned once started, so the first burst after reset is always an alignment burst
and is lost.

Squelch and burst end
---------------------

The squelch measures the mean sample magnitude. For each word it sums, over the unmasked lanes, the
ones' complement magnitude of the 24 samples (``s xor 5{s[5]}`` on bits 4 to 0, 0 to 31), giving
``V(g)``. The squelch sum is taken over a window of four words::

    S(g) = V(g) + V(g - 1) + V(g - 2) + V(g - 3)

The burst ends at the first word ``Z`` with ``Z >= F + MIN_LEN + 5`` and
``S(Z) < 32 * SQ_THR``. If no such word comes first, the maximum length ends it at
``Z = F + 16 * (MAX_LEN + 1) + 1``. The last word of the burst is ``L = Z - 2``, so a burst has at
least ``MIN_LEN + 4`` and at most ``16 * (MAX_LEN + 1)`` words. The squelch has a clock gate of its
own. It opens with the correlator and stays open until the burst has ended, while the correlator
stops once the lane peaks are measured.

The end is known in cycle ``L + 6``. The next descriptor is taken from cycle ``L + 10`` on, so a
search never overlaps a burst on the raw side, and for a forwarded burst also not before cycle
``F + 64``, when the burst's first word has reached the lanes. An alignment burst is ended in the
same way. After a miss the next descriptor is taken in cycle ``16A + H + 10``.

Minimum gap
-----------

The preamble of a burst must start at least 16 words after the last word of the previous burst
and at least 72 words after its first word (``wP >= L_prev + 16`` and ``wP >= F_prev + 72``). The
gap must contain four consecutive words whose squelch sum is below the threshold, or the previous
burst runs on. This holds for two bursts of one ONU as well. The tracker then sees the lookup of the
next burst 7 clocks or more after ``burst_close`` of the previous one, and a lookup of the ONU whose
burst was just closed is served from the tracker's final state. A shorter gap is not
supported, since the search for the next burst starts only after the squelch has ended the current
one.

Burst control timing
--------------------

Once ``wP`` is known, every event of a forwarded burst is fixed by ``F`` and ``L``. Cycle numbers are
values of ``tstamp``. Word ``g`` is in the delay line's output register (the top side of
``dly_data``) in cycle ``g + 63``, and ``trk_ctl`` and the tracker's broadcast for that word are on
the lane pins in the same cycle.

.. list-table:: Events of a forwarded burst
   :header-rows: 1

   * - cycle
     - event
   * - ``F + 54``
     - ``lookup_req`` pulse with ``lookup_onu``
   * - ``F + 59``
     - ``trk_ctl.gate`` rises on all four lanes (lead of 4 clocks)
   * - ``F + 61``
     - ``burst_load`` pulse with ``seed_phase``, ``burst_active`` rises (high up to ``L + 64``)
   * - ``F + 63``
     - word ``F`` on ``dly_data``, ``trk_ctl.valid`` and ``trk_ctl.first`` high, first broadcast word
   * - ``F + 64`` to ``L + 63``
     - ``trk_ctl.valid`` high, ``first`` low
   * - ``L + 64``
     - ``burst_close`` pulse, ``trk_ctl.valid`` low
   * - ``L + 80``
     - ``trk_ctl.gate`` falls (lag of 16 clocks after the last valid word)

``trk_ctl.err_en`` of lane ``l`` equals ``valid`` unless the lane is held (next section). The
lanes clear their masks while ``valid`` is low and ``gate`` is still open, so the mask is 0 before
any group is gated. The delay line reads from word ``F - 1`` (the window's previous sample) to word
``L + 1`` (the window's look-ahead), and its read side and output registers are clocked only then.
Outside that span ``dly_data`` holds its last value.

Converter reset and lane restart
--------------------------------

When ``adc_in_reset`` of a lane is high at the raw input register, the lane is stopped. Its words are
masked in the correlator and the squelch from that clock, since the mask bit travels with the word.
Its ``lane_skew`` returns to 0.

A stopped lane is started again once ``adc_in_reset`` has been low for 32 consecutive clocks: the top
sends a one-clock ``fifo_start`` pulse and the lane becomes unaligned. Its skew is measured by the
next burst, as above. After a core reset every lane starts this way.

A lane is held from the clock in which it is stopped until it is aligned again and no burst is in
replay (``trk_ctl.gate`` low). Its ``dly_valid`` and its ``trk_ctl.err_en`` are 0 from the second
clock after ``adc_in_reset`` is seen at the raw input register until the clock after the hold ends.
The hold covers every damaged word of the lane, which includes the words that were already in the
delay line and the lane's error pipeline when the reset was seen, and the words that reached the
delay line before the new skew was applied. A burst that is in progress when a converter reset
comes continues on the other lanes. The held lane shows a zero mask and adds no error partial until
the burst ends.

Descriptor queue
----------------

Descriptors enter a queue of four entries with a valid/ready handshake. A descriptor is taken in a
clock with ``desc_valid`` and ``desc_ready`` both high. ``desc_ready`` is low while the queue is full,
so the sender holds its descriptor until there is room. ``desc_ready`` is the AND of a registered
not-full flag and the output of the core reset synchronizer. The synchronizer output falls as soon as
``core_rst_n`` falls, so no descriptor is accepted in the clock in which a core reset starts, nor
during the reset. A core reset empties the queue. Burst control takes the oldest descriptor when it
has no descriptor and no burst on the raw side.

Registers
---------

The top's registers are node 0 on the register ring. They are 8 bits wide, reset by the core reset
and kept through a ring reset. A write to a read-only or unassigned address has no effect, and a read
of an unassigned address returns 0. The response to a write carries the register's value after the
write. Counters wrap at 256. A register change takes effect within two clocks, also in the middle
of a burst.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``CORR_THR``
     - rw
     - 0x58
     - detection threshold on ``M`` (0 to 128)
   * - 0x01
     - ``LANE_THR``
     - rw
     - 0x14
     - least lane peak ``m_l`` that aligns a lane (0 to 32)
   * - 0x02
     - ``WIN_HALF``
     - rw
     - 0x40
     - search window half-width ``H`` in core clocks
   * - 0x03
     - ``SQ_THR``
     - rw
     - 0x20
     - squelch threshold, ``S`` is compared with ``32 * SQ_THR``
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
     - maximum burst length, bits 15 to 8; a burst has at most ``16 * (MAX_LEN + 1)`` words
   * - 0x10
     - ``LANE_STATE``
     - r
     - 0x00
     - two bits per lane at ``[2l+1:2l]``: 0 stopped, 1 unaligned, 2 aligned
   * - 0x11
     - ``LANE_SKEW``
     - r
     - 0x00
     - ``lane_skew`` of each lane at ``[2l+1:2l]``
   * - 0x12
     - ``BURST_COUNT``
     - r
     - 0x00
     - forwarded bursts
   * - 0x13
     - ``ALIGN_COUNT``
     - r
     - 0x00
     - alignment bursts
   * - 0x14
     - ``MISS_COUNT``
     - r
     - 0x00
     - descriptors dropped without a detection
   * - 0x15
     - ``PEAK_VALUE``
     - r
     - 0x00
     - ``M`` at the last detected start
   * - 0x16
     - ``PEAK_SAMPLE``
     - r
     - 0x00
     - ``kP`` of the last detected start
   * - 0x17
     - ``DESC_LEVEL``
     - r
     - 0x00
     - descriptors in the queue (0 to 4)
   * - 0x40 to 0x5F
     - tracker
     -
     -
     - tracker settings and ONU table access, defined in the tracker section

The tracker block is held in the top's register file as well. Its table access registers
(``TBL_ADDR``, ``TBL_DATA`` and ``TBL_CMD``) drive the tracker's table request. A write to ``TBL_CMD``
while the busy bit is set is ignored. When the access ends, ``TBL_DATA`` takes the entry read, or the
written word for a write.
