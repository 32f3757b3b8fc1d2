"""Bit-exact model of the top's preamble correlator, squelch and burst search."""

from dataclasses import dataclass, field

import numpy as np

LANES = 4
WORD_SAMPLES = 24
PREAMBLE_SYMBOLS = 32
PREAMBLE_SEEDS = (0x07, 0x0D, 0x2C, 0x30)

# correlator and control timing, in clocks of the word tags
RESULT_LATENCY = 9
START_LEAD = 16
FIRST_CANDIDATE = 3
TAKE_AFTER_END = 10
TAKE_AFTER_HEAD = 64
TAKE_AFTER_MISS = 11
SKEW_APPLIED = 12

# Burst control compares the word count and the squelch sum of word z in cycle z + 4, where the
# end at Z = L + 2 is known.
END_DECIDED = 4

# The correlator of a search runs from the second word before the first one whose magnitude sum
# reaches 8 SQ_THR, the squelch threshold's share of one word, and a word before that has no peak.
ENERGY_PER_THRESHOLD = 8
RUN_LEAD = 2


def lfsr_bits(seed, count=PREAMBLE_SYMBOLS):
    """Output bits of the 7-bit Fibonacci LFSR x^7 + x^6 + 1."""
    state = seed & 0x7F
    bits = []
    for _ in range(count):
        bits.append((state >> 6) & 1)
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | feedback) & 0x7F
    return bits


PREAMBLE_BITS = tuple(tuple(lfsr_bits(seed)) for seed in PREAMBLE_SEEDS)


def preamble_symbols():
    """Preamble of each lane as +1/-1 symbols (bit 0 is +1)."""
    return np.array([[1 - 2 * bit for bit in bits] for bits in PREAMBLE_BITS], dtype=np.int8)


def preamble_word(lane):
    """Preamble bits of a lane packed with bit i = b[i]."""
    return sum(bit << i for i, bit in enumerate(PREAMBLE_BITS[lane]))


@dataclass
class Registers:
    corr_thr: int = 0x58
    lane_thr: int = 0x14
    win_half: int = 0x40
    sq_thr: int = 0x20
    min_len: int = 0x08
    max_len: int = 0x0FFF
    # MAX_LEN written during a run, as (cycle, value) with the cycle from which burst control uses it
    max_len_writes: tuple = ()

    def max_len_at(self, cycle):
        value = self.max_len
        for when, written in sorted(self.max_len_writes, key=lambda write: write[0]):
            if when <= cycle:
                value = written
        return value


def unpack_words(words):
    """Signed samples of a list of 144-bit words, shape (words, 24)."""
    out = np.zeros((len(words), WORD_SAMPLES), dtype=np.int16)
    for g, word in enumerate(words):
        for k in range(WORD_SAMPLES):
            value = (int(word) >> (6 * k)) & 0x3F
            out[g, k] = value - 64 if value >= 32 else value
    return out


@dataclass
class RawStream:
    """Raw words of the four lanes as tagged at the top's raw input register.

    samples[l, g, k] is sample k of the word with tag g, masked[l, g] is the lane mask bit.
    """
    samples: np.ndarray
    masked: np.ndarray

    @classmethod
    def from_words(cls, lane_words, masked=None):
        samples = np.stack([unpack_words(words) for words in lane_words])
        if masked is None:
            masked = np.zeros(samples.shape[:2], dtype=bool)
        return cls(samples, np.asarray(masked, dtype=bool))

    @property
    def words(self):
        return self.samples.shape[1]


@dataclass
class WordPeaks:
    value: np.ndarray
    sample: np.ndarray
    lane_value: np.ndarray
    lane_sample: np.ndarray


def lane_correlation(stream):
    """m_l(p) for every lane and position, shape (lanes, words, 24)."""
    words = stream.words
    signs = (stream.samples < 0).astype(np.int8).reshape(LANES, -1)
    padded = np.zeros((LANES, (words + 4) * WORD_SAMPLES), dtype=np.int8)
    padded[:, :signs.shape[1]] = signs
    positions = words * WORD_SAMPLES
    m = np.zeros((LANES, positions), dtype=np.int16)
    for lane in range(LANES):
        for i, bit in enumerate(PREAMBLE_BITS[lane]):
            m[lane] += padded[lane, 2 * i:2 * i + positions] == bit
    m = m.reshape(LANES, words, WORD_SAMPLES)

    # a lane masked in any of words g..g+3 gives 0
    masked = np.zeros((LANES, words + 3), dtype=bool)
    masked[:, :words] = stream.masked
    span = masked[:, 0:words] | masked[:, 1:words + 1] | masked[:, 2:words + 2] | masked[:, 3:words + 3]
    m[span] = 0
    return m


def word_peaks(stream):
    """Word peaks of M and of each lane's m_l, the lowest sample winning a tie."""
    m = lane_correlation(stream)
    total = m.sum(axis=0)
    return WordPeaks(
        value=total.max(axis=1),
        sample=total.argmax(axis=1),
        lane_value=m.max(axis=2),
        lane_sample=m.argmax(axis=2),
    )


def held(peaks, first_run):
    """Word peaks with every word before first_run held at zero, as the correlator gives them."""
    cut = max(0, min(first_run, len(peaks.value)))
    out = WordPeaks(peaks.value.copy(), peaks.sample.copy(), peaks.lane_value.copy(), peaks.lane_sample.copy())
    out.value[:cut] = 0
    out.sample[:cut] = 0
    out.lane_value[:, :cut] = 0
    out.lane_sample[:, :cut] = 0
    return out


def first_run_word(squelch, start_clock, regs):
    """First word that the correlator evaluates in a search starting at start_clock.

    The squelch parts hold words of the search from start_clock + 1, since the raw input register
    starts with the search.
    """
    v, _ = squelch
    level = ENERGY_PER_THRESHOLD * regs.sq_thr
    for w in range(max(start_clock + 1, 0), len(v)):
        if v[w] >= level:
            return w - RUN_LEAD
    return len(v)


def squelch_sums(stream):
    """V(g) and S(g) of the squelch; S of the first three words uses zeros before the stream."""
    samples = stream.samples
    magnitude = np.where(samples < 0, -samples - 1, samples)
    magnitude = np.where(stream.masked[:, :, None], 0, magnitude)
    v = magnitude.sum(axis=(0, 2)).astype(np.int64)
    padded = np.concatenate([np.zeros(3, dtype=np.int64), v])
    s = padded[3:] + padded[2:-1] + padded[1:-2] + padded[:-3]
    return v, s


def window_offset(tag, centre):
    """Signed 12-bit difference of a tag and a window centre, as the hardware compares them."""
    difference = (tag - centre) & 0xFFF
    return difference - 0x1000 if difference >= 0x800 else difference


@dataclass
class Detection:
    onu: int
    centre: int
    start_clock: int
    w1: int
    start_word: int
    start_sample: int
    value: int
    alignment: bool
    lane_peaks: list = field(default_factory=list)
    skew: list = field(default_factory=list)
    applied: list = field(default_factory=list)
    end_word: int = None
    last_word: int = None

    @property
    def position(self):
        return WORD_SAMPLES * self.start_word + self.start_sample

    @property
    def first_word(self):
        return self.start_word + 1

    @property
    def seed_phase(self):
        return (self.start_sample & 1) << 14


def find_start(peaks, centre, win_half, corr_thr, start_clock):
    """First armed word and the chosen start, or None when the window passes without a peak."""
    first = start_clock + FIRST_CANDIDATE
    last_word = len(peaks.value) - 2
    for w in range(max(first, 0), last_word + 1):
        offset = window_offset(w, centre)
        if offset > win_half:
            return None
        if offset < -win_half:
            continue
        if peaks.value[w] >= corr_thr:
            if peaks.value[w + 1] > peaks.value[w]:
                return w, w + 1, int(peaks.sample[w + 1]), int(peaks.value[w + 1])
            return w, w, int(peaks.sample[w]), int(peaks.value[w])
    return None


def lane_peak(peaks, lane, start_word):
    """Lane peak over words wP-2..wP+2: (value, position); a later word wins only when larger."""
    best_value = -1
    best_position = 0
    for w in range(start_word - 2, start_word + 3):
        value = int(peaks.lane_value[lane, w])
        if value > best_value:
            best_value = value
            best_position = WORD_SAMPLES * w + int(peaks.lane_sample[lane, w])
    return best_value, best_position


def measured_skew(difference):
    if difference >= 12:
        return 1
    if difference <= -12:
        return -1
    return 0


def burst_end(squelch, first_word, regs):
    """End word Z and last word L of a burst that starts with word F.

    The length limit of each word is the one that burst control uses when it decides on that word,
    so a MAX_LEN lowered below the words already run ends the burst at once.
    """
    _, s = squelch
    earliest = first_word + regs.min_len + 5
    threshold = 32 * regs.sq_thr
    for z in range(first_word + 6, len(s)):
        limit = first_word + 16 * (regs.max_len_at(z + END_DECIDED) + 1) + 1
        if z >= limit or z >= earliest and s[z] < threshold:
            return z, z - 2
    return None


def replay_events(first_word, last_word):
    """Cycles (tstamp values) of the control events of a forwarded burst."""
    return {
        "lookup_req": first_word + 54,
        "gate_rise": first_word + 59,
        "burst_load": first_word + 61,
        "first_valid": first_word + 63,
        "last_valid": last_word + 63,
        "burst_close": last_word + 64,
        "gate_fall": last_word + 80,
    }


def search(stream, descriptors, regs=None, lane_states=None, lane_events=(), takes=None):
    """Run the burst search over a fixed raw stream.

    descriptors: list of (onu, centre, ready) where centre is the unwrapped tag 16 * A and ready is
    the first cycle in which the descriptor is in the queue. lane_states: 'stopped', 'unaligned' or
    'aligned' per lane, updated in place by alignment bursts. lane_events: (clock, lane, state)
    changes of the lane states from outside, such as a converter reset or a lane start, applied
    before a decision made in a later clock. takes, when given, receives the cycle in which each
    descriptor is taken. Returns a list of Detection, or None entries for descriptors that were
    dropped.
    """
    regs = regs or Registers()
    lane_states = lane_states if lane_states is not None else ["aligned"] * LANES
    peaks = word_peaks(stream)
    squelch = squelch_sums(stream)
    pending = sorted(lane_events)
    results = []
    free = 0
    for onu, centre, ready in descriptors:
        take = max(free, ready)
        if takes is not None:
            takes.append(take)
        # 16A less the take's tstamp as a 12-bit signed difference, latency applied after it
        centre = take + window_offset(centre, take)
        if take + 1 - RESULT_LATENCY - centre > regs.win_half:
            results.append(None)
            free = take + 2
            continue
        start_clock = max(take + 2, centre - regs.win_half - START_LEAD)
        searched = held(peaks, first_run_word(squelch, start_clock, regs))
        found = find_start(searched, centre, regs.win_half, regs.corr_thr, start_clock)
        if found is None:
            results.append(None)
            free = centre + regs.win_half + TAKE_AFTER_MISS
            continue
        w1, start_word, start_sample, value = found
        decision = w1 + RESULT_LATENCY + 1
        while pending and pending[0][0] < decision:
            _, lane, state = pending.pop(0)
            lane_states[lane] = state
        alignment = "unaligned" in lane_states
        detection = Detection(onu, centre, start_clock, w1, start_word, start_sample, value, alignment)
        for lane in range(LANES):
            peak_value, peak_position = lane_peak(searched, lane, start_word)
            skew = measured_skew(peak_position - detection.position)
            detection.lane_peaks.append((peak_value, peak_position))
            detection.skew.append(skew)
            if alignment and lane_states[lane] == "unaligned" and peak_value >= regs.lane_thr:
                lane_states[lane] = "aligned"
                detection.applied.append(skew)
            else:
                detection.applied.append(None)
        end = burst_end(squelch, detection.first_word, regs)
        if end is None:
            results.append(detection)
            break
        detection.end_word, detection.last_word = end
        results.append(detection)
        free = detection.last_word + TAKE_AFTER_END
        if not alignment:
            free = max(free, detection.first_word + TAKE_AFTER_HEAD)
    return results
