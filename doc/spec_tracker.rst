Tracker
=======

The tracker closes the timing loop of a burst. Every core clock it sums the four lanes' error partials,
removes the part of the error that corrections already in flight will cancel, and updates a phase and a
drift state with a gain pair. The phase accumulator turns the state into the broadcast phase, step and
symbol count of the next word. The gain pair comes from a Riccati recursion of a two-state model, one
iteration every 16 clocks. An ONU table supplies the drift and its variance at the start of a burst and
keeps them at the end. The Python model ``model/amethyst/tracker.py`` implements this section clock by
clock and is the reference for every bit given here.

All arithmetic below is on integers. ``x >> n`` is an arithmetic shift (floor division by 2^n),
``sat(x, w)`` clamps to the signed w-bit range and ``clamp(x, lo, hi)`` to the given bounds.

State and broadcast
-------------------

The phase ``P`` and the step ``S`` are kept in Q2.22 (24 bits, 2^22 is one sample). ``P`` is the position of
the first symbol of a word, measured from the word's sample 0, and stays in [0, S). The step is not a
register of its own. It is formed from the drift register ``D`` (30 bits, signed, LSB 2^-36 sample per symbol,
clamped to [-2^29, 2^29 - 1]), because the drift needs finer resolution than Q2.22 to keep learning when
its gain is small::

    S = 2^23 + (D >> 14)

so the step stays within 2 +- 2^-7 samples (about +-3900 ppm). The broadcast ports carry ``P >> 8`` and
``S >> 8`` (Q2.14).

Each clock of a burst the update stage takes the phase correction ``delta`` and the drift correction
``drift_product`` from the product registers and computes::

    psi     = P + 12 * (D >> 14) + delta                 (12 * (S - 2) is 12 * (D >> 14))
    adjust  = +1 if psi < 0, -1 if psi >= S, else 0
    count   = 12 + adjust
    P_next  = psi + adjust * S
    D_next  = clamp(D + drift_product, -2^29, 2^29 - 1)

At the same edge the four broadcast register copies load ``trk_phase = P >> 8``, ``trk_step = S >> 8`` and
``trk_count = count - 11``, with ``P`` and ``S`` taken before the update. The count of a word is therefore
chosen after the correction that follows it, so the next word's phase lands in [0, S).

Error path and innovation
-------------------------

The loop stages follow the tracking-loop table of the plan. A word broadcast at edge ``b`` reaches the lane's
input register at ``b + 1`` and its error is on ``ted_err`` at ``b + 12``. The tracker then uses it as follows.

========  ==========================================================================
edge      tracker register
========  ==========================================================================
b + 13    error input registers (clock 1), one per lane, and the valid flag
b + 14    innovation register (clock 2): four-lane sum less the corrections in flight
b + 15    product stage 1 (clock 3): partial products of the three multiplies
b + 16    product registers (clock 4): correction, phase product, drift product
b + 17    phase and drift update, broadcast registers (clocks 5 and 6)
========  ==========================================================================

The error input register of lane l loads ``ted_err`` when ``ted_valid`` and the burst tag (below) are both set,
and zero otherwise. The valid flag is set when any lane was taken.

The innovation ``nu`` is in error units (one LSB of ``ted_err``) and is 18 bits wide::

    nu = sat(e0 + e1 + e2 + e3 - R - C, 18)   when the valid flag is set, else 0

``C`` is the correction register and ``R`` the running sum of the 14 corrections before it, so ``R + C``
holds the corrections of the last 15 updates. The three products are::

    C_next             = (nu * gain_k1) >> 20                        (16 bits, the correction in error units)
    delta_next         = clamp((nu * gain_k1_ted) >> 8, -2^20, 2^20-1) (Q2.22, at most 0.25 sample)
    drift_product_next = (nu * gain_k2_ted) >> 9                     (29 bits, LSB of D)

``R`` (20 bits) is kept by a 14-deep shift register of past ``C`` values: ``R_next = R + C - C_oldest``.

The error used by the update at edge ``u`` was produced by the phase of the update at ``u - 18`` (loop delay
D = 18). The corrections of the 17 updates between them should be removed from it. The sum covers the 15 whose
products are registered when the innovation is formed. The corrections of the last two updates cannot be
included, because each would need a multiply inside a one-clock loop. With a per-clock phase gain of at most
1/4 they add a small lag that the loop tolerates. The correction is counted before the 0.25-sample clamp, so
the running sum is exact only while the clamp is idle. At the largest gain the clamp acts on innovations over
one sample, which the detector reaches only at the edge of its range early in a burst.

Drift corrections change the phase of later words too. They are not in the running sum. The gain recursion
accounts for the drift over the delay by its measurement model, and its drift gain is limited (see below).

Gain pair
---------

The gain recursion works on blocks of 16 clocks. Its state is the covariance of (phase error in samples,
drift error in units of 2^-13 sample per symbol, that is the step error times 8192)::

    [a b]      a, b, c: 32-bit signed, LSB 2^-28
    [b c]

The model of one block is::

    phase(k+1) = phase(k) + f * drift(k) + phase noise,   f = 192 / 8192 = 3/128
    drift(k+1) = drift(k) + drift noise
    measurement = phase - h * drift + noise,              h = 204 / 8192 = 51/2048

The measurement term ``-h * drift`` is how the recursion models the loop delay. The innovation compares the
detector's error with a phase that is 17 updates old, so we predict the current phase back over those
17 words (204 symbols) with the drift estimate. ``r`` is the measurement variance of a block (16 clocks of
summed errors), ``qp`` and ``qd`` the process noise of a block.

An iteration runs the Kalman update of the block with a shared 32 x 19 multiplier and an iterative
reciprocal. Step ``s`` (0 to 15) of iteration ``n`` is registered at edge ``L + 16 n + s + 1``, where ``L`` is the
edge that samples ``burst_load``. A product is issued at one step (partial products registered) and taken at
the next step. Every multiply is exact, and ``s >> k`` below is on 32-bit values.

====  =======================================================================================================
step  operation
====  =======================================================================================================
0     ``a1 = clamp(a + (b>>5) + (b>>6) + (c>>11) + (c>>14) + qp, 0, 2^31-1)``,
      ``b1 = sat(b + (c>>6) + (c>>7), 32)``, ``c1 = clamp(c + qd, 0, 2^31-1)``;
      the gain pair of the previous iteration is loaded (not in iteration 0)
1     ``m1 = sat(a1 - (b1>>6) - (b1>>7) - (b1>>10) - (b1>>11), 32)``,
      ``m2 = sat(b1 - (c1>>6) - (c1>>7) - (c1>>10) - (c1>>11), 32)``
2     ``s = clamp(m1 - (m2>>6) - (m2>>7) - (m2>>10) - (m2>>11) + r, 1, 2^31-1)``
3     with ``k = 32 - bitlength(s)``: ``sn = (s << k) >> 16`` (16 bits, top bit set),
      ``m1n = clamp((m1 << k) >> 16, 0, 2^18-1)``, ``m2n = sat((m2 << k) >> 16, 20)``
4     ``x0 = round(65536 / (1 + (i + 0.5)/32))`` with ``i = (sn >> 10) & 31`` (32-entry table)
5     issue ``sn * x0``
6     ``y = ~(product >> 16) & 0xFFFF``
7     issue ``x0 * y``
8     ``inv = min(product >> 15, 0xFFFF)``
9     issue ``m1n * inv``
10    ``K1 = min(product >> 15, 2^18-1)`` (U2.16); issue ``m2n * inv``
11    ``K2 = sat(product >> 15, 19)`` (Q2.16, about +-4); issue ``m1 * K1``
12    ``a = clamp(((a1 << 16) - product) >> 16, 0, 2^31-1)``; issue ``m2 * K1``
13    ``b = sat(((b1 << 16) - product) >> 16, 32)``; issue ``m2 * K2``
14    ``c = clamp(((c1 << 16) - product) >> 16, 0, 2^31-1)``; issue ``K1 * ted_gain``
15    ``k1_ted = product >> 16``; issue ``K2 * ted_gain``
====  =======================================================================================================

Steps 5 to 8 are one Newton-Raphson step of the reciprocal of the normalized ``s`` from a 5-bit table seed
(about 12 correct bits). Because ``m1`` and ``m2`` are normalized with the same shift as ``s``, ``K1 = m1 / s`` and
``K2 = m2 / s`` come out of one multiply each with no shift afterwards.

At step 0 of the next iteration, edge ``L + 16 n + 17``, the loop's gain registers load together::

    gain_k1     = K1                                (18 bits, for the correction in error units)
    gain_k1_ted = k1_ted                            (18 bits)
    gain_k2_ted = product >> 14                     (21 bits, signed; product = K2 * ted_gain)

so gain pair ``n`` takes effect at edge ``L + 16 n + 17``, and the first update that uses it is at
``L + 16 n + 19``. Until edge ``L + 17`` the gains are zero. Per clock the phase gain is ``K1 / 16`` of the
block gain and the drift gain ``K2 / 16``.

The saturation of ``K2`` at about +-4 is deliberate. Early in a burst the optimal block drift gain reaches
about 40, and applied over 16 clocks of a loop whose drift corrections are not delay-compensated it drives
the drift far off (one model run overshot by 0.8 sample). While ``K2`` saturates, the covariance update is
no longer the optimal one, and the gain pair alternates between two values for a few tens of iterations
before both shrink to the steady state set by ``qp``, ``qd`` and ``r``.

Seeds at ``burst_load``: ``a = start_var << 12``, ``b = 0``, ``c`` decoded from the seed variance code (below).
The phase register takes ``seed_phase << 8`` and ``D`` takes the seed drift ``<< 14``.

Bursts
------

``burst_load`` is sampled at edge ``L``. At ``L`` the state takes its seeds, the gain recursion restarts, and every
loop register (error inputs, innovation, products, running sum and its shift register, burst tags, gains) is
cleared. The broadcast registers carry the burst's first word from ``L + 1``, then one word per clock.
``burst_active`` must be high in every cycle after ``burst_load`` up to and including the cycle of
``burst_close``. The tracker's register groups are clocked only while ``burst_load`` or ``burst_active`` is high,
so between bursts the broadcast registers hold their values.

The synchronized core reset clears every tracker register, including the valid bits of the ONU table. The
table's macro keeps its contents, but they are unreachable until written again.

Errors are tagged by burst. A 13-deep tag shift register takes 1 at each edge of a burst after ``L`` and is
cleared at ``L``. Its last stage is aligned with the error of the word broadcast 13 edges earlier, so errors
of words broadcast before ``L`` (the previous burst's late errors) are dropped. The first error used with a
nonzero gain is that of the burst's third word.

ONU table
---------

The table is a ``fakeram7_256x32`` macro behind ``str_table_256x32``, one entry per ONU ID. A valid bit per ONU
is kept in flops, cleared by core reset and set by every write of the entry.

=========  ======  ==========================================================================
bits       field   meaning
=========  ======  ==========================================================================
[31:16]    drift   ``D >> 14``, signed, LSB 2^-22 sample per symbol (step minus 2)
[15:0]     var     drift variance code: [15:11] exponent e, [10:0] mantissa m
=========  ======  ==========================================================================

The variance code decodes to ``c = min(((2048 + m) << 20) >> e, 2^31 - 1)`` in the units of the recursion.
Encoding takes ``c`` (at least 1, zero is written as e = 31, m = 0), sets ``e = 31 - floor(log2 c)`` and takes
``m`` as the 11 bits below the leading one.

The port serves one access per clock. Requests are first registered and then served in this order:
write-back, lookup, ring access. A request that waits is served later and is never dropped.

* ``lookup_req`` (with ``lookup_onu``) sampled at edge ``Q`` is served at ``Q + 1``, or at ``Q + 2`` when a
  write-back takes ``Q + 1``. The seed registers load one edge after the macro read. An entry whose valid bit
  is clear gives drift 0 and the variance code ``default_var``. ``burst_load`` must come at least 4 clocks
  after ``lookup_req``, and each burst uses the latest lookup.
* ``burst_close`` sampled at edge ``C`` captures ``D >> 14``, the encoded ``c`` and the burst's ONU, when the
  number of clocks with ``burst_active`` between ``burst_load`` and the close cycle is at least ``min_burst``.
  The write happens at ``C + 1``, ahead of any other request.
* When the write-back is served and its ONU equals the ONU of the latest lookup, the seed registers take the
  written drift and variance at the same edge, ahead of a lookup read that returns at that edge. A lookup for
  the closing ONU thus gets the final state whether it came before or after the close.
* A ring access (``tbl_req`` with ``tbl_write``, ``tbl_addr``, ``tbl_wdata`` held until ``tbl_done``) gives a
  one-clock ``tbl_done`` one edge after it is served. ``tbl_rdata`` is the entry read, zero if its valid bit is
  clear, or for a write the written word.

The minimum gap between bursts is one idle clock: ``burst_load`` may be sampled at ``C + 2`` at the earliest,
when the seeds already hold the write-back of a burst closed at ``C``. The previous burst's errors still
in flight are dropped by the tags.

Registers
---------

The tracker's registers sit in the top node at ring addresses 0x40 to 0x55. Multi-byte registers are little
endian (low byte at the lower address). All are reset by the core reset.

=======  =============  =====  ========  ===============================================================
address  name           width  reset     meaning and unit
=======  =============  =====  ========  ===============================================================
0x40     TED_GAIN       16     0x5800    samples per error unit, times 2^26
0x42     MEAS_NOISE     24     0x002000  block measurement variance r, samples^2 times 2^28
0x45     PHASE_NOISE    16     0x0004    block phase process noise qp, samples^2 times 2^28
0x47     DRIFT_NOISE    16     0x0040    block drift process noise qd, (2^-13 sample per symbol)^2 times 2^28
0x49     START_VAR      16     0x1555    start-phase variance of the correlator, samples^2 times 2^16
0x4B     DEFAULT_VAR    16     0x129C    variance code for an ONU never written (about +-100 ppm)
0x4D     MIN_BURST      16     0x0100    minimum burst length for write-back, core clocks
0x50     TBL_ADDR       8      0x00      table entry (ONU ID) for a ring access
0x51     TBL_DATA       32     0         write data, and after a read the entry read
0x55     TBL_CMD        8      0x00      writing bit 0 = 1 starts a write, 0 a read; bit 7 reads as busy
=======  =============  =====  ========  ===============================================================

The default TED gain fits a detector sum of about 2,980 units per sample (for example 62 units per sample
and symbol in each of 48 symbols).

Tracker ports
-------------

=============================================  ===  ===========  ===========================================
port                                           dir  width        use
=============================================  ===  ===========  ===========================================
core_clk, rst_n, scan_en                       in   1            clock, synchronized core reset, scan enable
ted_err0..3, ted_valid0..3                     in   16, 1        lane error partials
lookup_req, lookup_onu                         in   1, 8         table lookup for the next burst
burst_load, seed_phase                         in   1, 16        burst start, first phase in Q2.14
burst_active, burst_close                      in   1, 1         burst level, end of burst
cfg_ted_gain, cfg_meas_noise                   in   16, 24       registers above
cfg_phase_noise, cfg_drift_noise               in   16, 16       registers above
cfg_start_var, cfg_default_var, cfg_min_burst  in   16 each      registers above
tbl_req, tbl_write, tbl_addr, tbl_wdata        in   1, 1, 8, 32  ring access to the table
tbl_done, tbl_rdata                            out  1, 32        end and result of a ring access
trk_phase0..3, trk_step0..3, trk_count0..3     out  16, 16, 2    broadcast, one register copy per lane
=============================================  ===  ===========  ===========================================

Closed-loop behaviour
---------------------

``model/loop_convergence.py`` runs the model with an ideal detector (62 units per sample and symbol per lane,
noise of 33 units per lane) on 3,000-clock bursts with start errors up to 0.5 sample and ONUs at -100, 0 and
+100 ppm with the default seed. No run slips a symbol. The phase error settles below 0.05 sample within
about 700 clocks, the final step error is within 0.4 ppm, and the gain pair changes every 16 clocks until
it reaches its steady state (block K1 about 0.067).
