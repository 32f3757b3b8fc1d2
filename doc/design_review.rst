Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the hierarchy and the corners, the clock and power
plans, and the design's own hazards. Findings R1 to R17 come from the first review of the plan and
S1 to S6 from the second. Every fix below is part of the plan and the interface document. Bench
runs are those of the testbench document, and a test marked planned does not exist yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 12 8 27 27 21

   * - id
     - title
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - FIFO start overrun
     - serious
     - The start pulse passes three synchronizer stages, the lane's output register, the top's
       register and the lane's input register. The first read of slot 0 comes 7 to 8 converter
       clocks after word 0, when word 8 is already rewriting it. One more clock of spread overruns
       the 8 words for good, because the clocks are mesochronous.
     - On ``fifo_start`` each lane loads its read pointer from its own synchronized write pointer
       and then reads every clock. The offset is 1 word (corrected in S1).
     - Bench case ``phases`` (forwarded clocks near 0, 0.5 and 1 cycle, every symbol compared).
       Occupancy itself is not observed at the ports.
   * - R2
     - Lanes start a word apart
     - serious
     - Lanes released from converter reset together can start one word apart (phases 0 and 0.6 of
       a cycle with the release at 0.3). Reading all lanes in one core clock then keeps XI and XQ
       12 symbols apart.
     - The correlator measures each lane's preamble peak, and ``lane_skew`` (-1, 0, +1) moves that
       lane's read address once.
     - Bench case ``phases`` (one lane's stream one word late, every burst after the alignment
       burst aligned).
   * - R3
     - Phase drifts out of the window
     - serious
     - With a step of 2.00002 samples (10 ppm slow), 12 steps advance the phase by 0.00024 sample
       a clock and it never comes back. Symbol 11 leaves the window after about 420 clocks.
     - The accumulator advances by 11, 12 or 13 steps, keeps the phase in [0, step) and broadcasts
       ``trk_count``. The window has look-ahead into the next word.
     - Bench ``+test=ppm`` (ONUs at +100 and -100 ppm, words of 11 and 13 symbols).
   * - R4
     - Gated groups miss reset
     - serious
     - Under core reset ``trk_ctl`` is low, so gated groups get no clock edge and keep their
       power-up state. ``symN_mask`` is X after reset in a four-state run and 0x1FFF from an
       all-ones start.
     - Every clock gate ORs its domain's synchronized reset into its enable.
     - ``scripts/four_state.sh`` (no unknown control output after reset). Planned: gate-level runs
       from an all-ones start.
   * - R5
     - Single-domain reset corrupts a lane
     - serious
     - A converter reset or a core reset alone leaves the lane's write and read pointers at an
       arbitrary distance, replays stale words into the correlator and the error sum, and can put
       the read on the word being written.
     - The top sees ``adc_in_reset``, masks the lane's sign bits and holds its error partial, and
       restarts the lane with ``fifo_start`` and a new alignment.
     - Bench ``+test=reset_core``, ``+test=reset_adc``, ``+test=reset_ring`` and
       ``+test=reset_all`` (seeds 1 and 2), each reset at its minimum length.
   * - R6
     - Loop delay over-corrects
     - moderate
     - Every update uses an error from many clocks earlier. With K1 = 0.5 and a 0.4-sample start
       error, 1.6 samples of correction go out before the first corrected error returns, past the
       detector's linear range.
     - The innovation removes the corrections of the last 15 of the 17 updates within the loop delay
       (D = 18), and the Riccati recursion models the delay in its measurement term.
     - ``model/loop_convergence.py`` (start errors up to 0.5 sample, no slip). Every bench run
       compares each symbol with the model.
   * - R7
     - Stale mask through a gap
     - moderate
     - The gated output register keeps its last mask (0x0FFF) through a gap, so the equalizer
       takes about 12,500 stale symbols per lane in 1 us.
     - The mask is cleared while the gate is still open.
     - Every bench run (a nonzero mask between bursts fails the run).
   * - R8
     - Correlator fires on an old preamble
     - moderate
     - The correlator history freezes when its window closes. The next window's first outputs
       still hold the old preamble above threshold and declare a false start.
     - The correlator starts its history length plus pipeline depth before the window and ignores
       peaks until the history is flushed.
     - Bench ``+test=close_windows``.
   * - R9
     - Seed read before write-back
     - moderate
     - For a gap under about 16 clocks, the next burst of the same ONU is seeded before the last
       burst's write-back and gets an older drift or an invalid entry.
     - Bypass from the tracker's final state when the ONU IDs match, burst tags on errors, and a
       stated minimum gap.
     - Bench ``+test=back_to_back``.
   * - R10
     - Descriptor lost at reset
     - moderate
     - ``desc_ready`` comes from a flop with a synchronous reset, so it accepts a descriptor in the
       clock in which a core reset starts, and the descriptor is lost.
     - ``desc_ready`` is ANDed with the reset synchronizer's output, which asserts asynchronously.
     - Bench ``+test=reset_core`` (core reset in the clock a descriptor is first offered).
   * - R11
     - Lane outline too small
     - moderate
     - At 62 x 93 um the lane allows 0.139 um2 per cell, but 4,300 scan flops and 19,700 other
       cells need 63 to 65% before taps, clock tree and repair.
     - The core is sized from the first synthesis's cell area over 0.58, about 67 x 101 um.
     - Planned: utilization script on the placed lane.
   * - R12
     - Multiply stage too slow
     - moderate
     - A 10 x 8 multiply and the next coefficient need about 685 ps of a 759 ps stage at SS with a
       good adder, and over 800 ps with the stock adder map.
     - Each multiply spans two stages, and synthesis maps for delay.
     - Planned: placed timing at SS with scan flops, gates, OCV and uncertainty.
   * - R13
     - Riccati update too slow
     - moderate
     - One reciprocal and five 16-bit multiplies per gain update do not fit 8 clocks in the planned
       area.
     - The gains update every 16 clocks with a single multiplier, and the tracker estimate is
       5,000 cells.
     - ``model/loop_convergence.py`` (gain pair every 16 clocks, convergence). Every bench run
       compares the symbols with the model.
   * - R14
     - Macro clock lead shrinks at FF
     - minor
     - A 60 ps macro clock lead at SS shrinks to about 32 ps at FF against a flat 50 ps hold.
     - The lead is at least 60 ps at FF (about 110 ps at SS).
     - ``scripts/clock_tree.tcl`` (``sram_lead``) and hold at FF on the routed top: 69.3 ps at FF
       in run top_route_16.
   * - R15
     - North strip too low
     - minor
     - The ONU table (8.36 x 42 um) with 2 um halos does not fit a 45 um north strip.
     - The strip is at least 47 um tall.
     - Planned: floorplan check of the top (macros inside the die, no overlap).
   * - R16
     - Delay-line total ambiguous
     - minor
     - The write pointer at t and the read at t + 1 give 63 clocks in the array, so the total delay
       depended on which registers were counted.
     - The delay from ``raw_data`` to ``dly_data`` is exactly 64 clocks, and the start word and the
       ``trk_ctl`` lead derive from it.
     - Bench ``+test=replay`` (preambles at samples 0, 1, 22 and 23 of a word).
   * - R17
     - Ring read cannot answer in passing
     - minor
     - A read cannot be answered in the frame that passes the node, because the clock-domain
       handshake takes about 4 ring clocks.
     - The node answers with a response frame in the next idle ring clock.
     - Bench ``+test=ring``.
   * - S1
     - FIFO starts nearly full
     - serious
     - The synchronized write pointer is already about 3 clocks old when the read pointer is loaded
       with it less 4, so the FIFO starts 7 to 8 words full instead of 4, and a one-word skew
       overruns it.
     - The read pointer is loaded with the synchronized write pointer less 1. Occupancy is then 4
       or 5 words, and 3 to 6 with the lane skew.
     - Bench case ``phases``. Occupancy is not observed at the ports, so a start off by one word
       shows only when it loses or repeats a word.
   * - S2
     - Correction across a word boundary
     - serious
     - A negative phase correction near a word boundary either loses a symbol, when the count was
       chosen before the correction, or needs sample 26, which the window lacks.
     - The count is chosen after including the correction, the window reaches sample 26,
       interpolator 12 may use base index 24, and the correction is clamped to a quarter sample.
     - Bench ``+test=ppm`` (count changes at word boundaries) and ``model/loop_convergence.py``.
   * - S3
     - False skew at a word edge
     - serious
     - Comparing only the word numbers of the lane peaks turns a one-sample difference across a
       word edge into a one-word skew.
     - Full positions (24 word + sample) are recorded, and their difference is rounded to whole
       words.
     - Bench case ``phases`` (lane 1 realigned by a burst whose lane 1 peak is sample 23 of the
       word before the start word, ``LANE_SKEW`` read back, every later burst compared) and
       ``+test=replay``.
   * - S4
     - Skew correction too late for its burst
     - serious
     - The skew is measured from a burst's preamble, but that burst's head is already in the delay
       line, so the correction reaches the lane in the middle of the burst that measured it.
     - A burst detected while any lane is unaligned is an alignment burst. It sets the skew from
       its cycle F + 12, inside its own payload, and is not forwarded, so no forwarded burst sees
       the jump.
     - Bench case ``phases`` (the alignment burst is not forwarded, every later burst aligned).
   * - S5
     - Ring response meets a forwarded frame
     - moderate
     - A node's three-byte response can collide with a frame that it must forward.
     - Only one access is outstanding on the whole ring. Writes are answered too, and the master
       waits for each response.
     - Bench ``+test=ring`` and ``+test=workload`` (ring reads in traffic).
   * - S6
     - Converter-reset mask misses the replay
     - moderate
     - The delay line holds samples for 64 clocks, so a mask on the raw side blocks good errors
       during the reset and admits those from damaged samples after it.
     - The lane's error partial is masked from the reset until the last damaged word has passed,
       the full latency from ``raw_data`` to ``ted_err`` after the restart. The sign-bit mask of
       the correlator stays immediate.
     - Bench ``+test=reset_adc``. One converter reset per lane falls on a known clock of a burst's
       output. The held lane's words must stop at the model's last word, and the other lanes must
       finish the burst with the model's symbols, which change if a partial of the held lane
       reaches the tracker. ``ted_valid`` itself is not visible at the ports.

One point was examined and found not to be a fault. The output budgets count from the mean clock
arrival at the registers, so the 600 ps core insertion does not eat into the 385 ps symbol and
480 ps descriptor budgets. Also noted: the top's hold-buffer budget (8% of about 2,900 um2) is the
tightest of the levels, so scan shift and boundary hold at FF are watched there first.
