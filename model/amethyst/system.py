"""Clock-by-clock model of the core domain, from the raw-data input register to the symbol outputs."""

from dataclasses import dataclass, field

import numpy as np

from . import correlator as corr
from . import lane as lane_model
from . import tracker as trk

LANES = 4
WORD_SAMPLES = 24
DELAY_CLOCKS = 64
RAW_TO_DLY = DELAY_CLOCKS - 1
LANE_SYM_LATENCY = 10
LANE_TED_LATENCY = 11

# lane start and skew, in clocks of the word tags
START_QUIET = 32
START_TO_RAW = 4
SKEW_TO_RAW = 3

# burst events after the first word F or the last word L
LOOKUP_AFTER_F = 54
GATE_AFTER_F = 59

# The tracker broadcasts a burst's first word one edge after it samples burst_load, so the load
# comes 61 clocks after F to put that word on the lane pins with word F of the delay line.
LOAD_AFTER_F = 61
VALID_AFTER_F = 63
CLOSE_AFTER_L = 64
GATE_FALL_AFTER_L = 80

CTL_GATE = 1
CTL_VALID = 2
CTL_FIRST = 4
CTL_ERR_EN = 8


@dataclass
class LanePlan:
    """Tag of the lane's converter word 0, and the tag spans with adc_in_reset high at the raw input register."""
    offset: int
    resets: list = field(default_factory=list)


@dataclass
class Descriptor:
    onu: int
    centre: int
    ready: int


@dataclass
class OutputWord:
    cycle: int
    tag: int
    mask: int
    data: int
    symbols: list
    phase: int
    step: int


@dataclass
class Burst:
    index: int
    onu: int
    detection: object = None
    forwarded: bool = False
    first: int = None
    last: int = None
    words: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    gains: list = field(default_factory=list)
    broadcast: list = field(default_factory=list)


class LanePipe:
    """Interpolator bank of one lane, from the E0 input registers to the E10 and E11 output registers."""

    def __init__(self):
        self.loaded = None
        self.before_sample = 0
        self.previous_symbol = None
        self.outputs = {}
        self.errors = {}

    def clock(self, edge, word, dly_valid, phase, step, count, ctl, tag):
        # The word loaded at the previous edge is interpolated now, because its window
        # reaches into the word that this edge loads.
        if self.loaded is not None:
            self._interpolate(edge - 1, self.loaded, word)
            self.before_sample = self.loaded[0][WORD_SAMPLES - 1]
        self.loaded = (word, dly_valid, phase, step, count, ctl, tag)

    def _interpolate(self, edge, record, next_word):
        word, dly_valid, phase, step, count, ctl, tag = record
        symbols, mask = lane_model.word(phase, step, count, ctl, self.before_sample, word, next_word, dly_valid)
        first = bool(ctl & CTL_FIRST)
        ted, self.previous_symbol = lane_model.mm_partial(symbols, mask, self.previous_symbol, first)
        ted_valid = int(bool(ctl & CTL_VALID) and bool(ctl & CTL_ERR_EN) and dly_valid)
        self.outputs[edge + LANE_SYM_LATENCY] = (mask, lane_model.pack_symbols(symbols), symbols, tag, phase, step)
        self.errors[edge + LANE_TED_LATENCY] = (ted & 0xFFFF, ted_valid)

    def pins(self, cycle):
        """sym and ted pins in a cycle, from the registers loaded at the edge before it."""
        output = self.outputs.pop(cycle - 1, (0, 0, None, None, 0, 0))
        ted, ted_valid = self.errors.pop(cycle - 1, (0, 0))
        return output, ted, ted_valid


class System:
    def __init__(self, lane_words, plans, descriptors, cycles, regs=None, config=None, table_writes=()):
        self.table_writes = dict((cycle, (onu, value)) for cycle, onu, value in table_writes)
        self.lane_words = [[[int(x) for x in word] for word in words] for words in lane_words]
        self.plans = plans
        self.descriptors = descriptors
        self.cycles = cycles
        self.regs = regs or corr.Registers()
        self.config = config or trk.Config()
        self.span = cycles + 8

    # lane stops and starts

    def _lane_events(self, lane):
        """Tags at which a lane stops (core reset at tag 0 included) and at which fifo_start is sent."""
        in_reset = np.zeros(self.span, dtype=bool)
        for first, last in self.plans[lane].resets:
            in_reset[max(first, 0):min(last + 1, self.span)] = True
        stops = [0]
        starts = []
        quiet = 0
        for tag in range(self.span):
            if in_reset[tag]:
                if tag > 0 and not in_reset[tag - 1]:
                    stops.append(tag)
                quiet = 0
                continue
            quiet += 1
            if quiet == START_QUIET:
                starts.append(tag)
        return stops, starts

    def _raw(self, skew_events):
        samples = np.zeros((LANES, self.span, WORD_SAMPLES), dtype=np.int16)
        masked = np.ones((LANES, self.span), dtype=bool)
        for lane in range(LANES):
            stops, starts = self.events[lane]
            running = np.zeros(self.span, dtype=bool)
            for start in starts:
                following = [stop for stop in stops if stop > start]
                end = min(following, default=self.span)
                running[min(start + START_TO_RAW, self.span):end] = True
            # a stop returns the skew to 0, an alignment sets it
            changes = sorted([(stop, 0) for stop in stops] + list(skew_events.get(lane, [])))
            shifts = np.zeros(self.span, dtype=np.int64)
            for tag, skew in changes:
                shifts[tag:] = skew
            words = self.lane_words[lane]
            for tag in np.nonzero(running)[0]:
                index = tag - self.plans[lane].offset + shifts[tag]
                if 0 <= index < len(words):
                    samples[lane, tag] = words[index]
                    masked[lane, tag] = False
        return corr.RawStream(samples, masked)

    # correlator and burst control

    def _search(self, raw):
        lane_events = []
        for lane in range(LANES):
            stops, starts = self.events[lane]
            lane_events += [(tag, lane, "stopped") for tag in stops if tag > 0]
            lane_events += [(tag, lane, "unaligned") for tag in starts]
        self.takes = []
        detections = corr.search(raw, [(d.onu, d.centre, d.ready) for d in self.descriptors], self.regs,
                                 ["stopped"] * LANES, lane_events, self.takes)

        bursts = []
        aligned = [[] for _ in range(LANES)]
        for index, descriptor in enumerate(self.descriptors):
            burst = Burst(index, descriptor.onu)
            bursts.append(burst)
            detection = detections[index] if index < len(detections) else None
            if detection is None:
                continue
            if detection.last_word is None:
                raise ValueError(f"burst {index} runs past the end of the stream")
            burst.detection = detection
            burst.forwarded = not detection.alignment
            burst.first = detection.first_word
            burst.last = detection.last_word
            for lane, skew in enumerate(detection.applied):
                if skew is not None:
                    aligned[lane].append(detection.first_word + corr.SKEW_APPLIED)
        return bursts, aligned

    def plan(self):
        """Bursts as the correlator and burst control see them, with the lane skew applied."""
        self.events = [self._lane_events(lane) for lane in range(LANES)]
        skew_events = {}
        for _ in range(4):
            raw = self._raw(skew_events)
            bursts, aligned = self._search(raw)
            found = {}
            for burst in bursts:
                if burst.detection is None:
                    continue
                for lane, skew in enumerate(burst.detection.applied):
                    if skew is not None:
                        tag = burst.first + corr.SKEW_APPLIED + SKEW_TO_RAW
                        found.setdefault(lane, []).append((tag, skew))
            if found == skew_events:
                self.raw, self.bursts, self.aligned = raw, bursts, aligned
                return bursts
            skew_events = found
        raise RuntimeError("lane skew did not settle")

    def _holds(self, gate):
        """Cycles in which each lane is held: from its stop until it is aligned again and no burst is in replay."""
        held = [np.zeros(self.span + 128, dtype=bool) for _ in range(LANES)]
        for lane in range(LANES):
            stops, _ = self.events[lane]
            for stop in stops:
                realigned = min((when for when in self.aligned[lane] if when > stop), default=len(held[lane]))
                end = realigned
                while end < len(held[lane]) and gate[end]:
                    end += 1
                held[lane][stop:end] = True
        return held

    # replay, tracker and lanes

    def run(self):
        bursts = self.plan()
        forwarded = [burst for burst in bursts if burst.forwarded]
        size = self.span + 128

        lookup = {}
        load = {}
        close = set()
        active = np.zeros(size, dtype=bool)
        valid = np.zeros(size, dtype=bool)
        first = np.zeros(size, dtype=bool)
        gate = np.zeros(size, dtype=bool)
        owner = {}
        read = np.zeros(size, dtype=bool)
        for burst in forwarded:
            f, l = burst.first, burst.last
            lookup[f + LOOKUP_AFTER_F] = burst.onu
            load[f + LOAD_AFTER_F] = burst.detection.seed_phase
            close.add(l + CLOSE_AFTER_L)
            active[f + LOAD_AFTER_F:l + CLOSE_AFTER_L + 1] = True
            valid[f + VALID_AFTER_F:l + VALID_AFTER_F + 1] = True
            first[f + VALID_AFTER_F] = True
            gate[f + GATE_AFTER_F:l + GATE_FALL_AFTER_L] = True
            read[f - 1:l + 2] = True
            for tag in range(f, l + 1):
                owner[tag] = burst
        held = self._holds(gate)

        tracker = trk.Tracker(self.config)
        pipes = [LanePipe() for _ in range(LANES)]
        broadcast = tracker.outputs()
        idle_word = [0] * WORD_SAMPLES
        last_word = [idle_word] * LANES
        table_access = None

        for cycle in range(self.cycles):
            tag = cycle - RAW_TO_DLY
            common = (CTL_GATE * gate[cycle]) | (CTL_VALID * valid[cycle]) | (CTL_FIRST * first[cycle])

            # delay line output, held outside the read span, and lane input registers
            for lane in range(LANES):
                inside = 0 <= tag < self.raw.words
                if inside and read[tag]:
                    last_word[lane] = [int(x) for x in self.raw.samples[lane, tag]]
                dly_valid = int(inside and not self.raw.masked[lane, tag] and not held[lane][cycle])
                ctl = int(common)
                if valid[cycle] and not held[lane][cycle]:
                    ctl |= CTL_ERR_EN
                pipes[lane].clock(cycle, last_word[lane], dly_valid, broadcast["trk_phase"],
                                  broadcast["trk_step"], broadcast["trk_count"], ctl, tag)

            # lane output pins
            ted_err = []
            ted_valid = []
            for lane in range(LANES):
                output, ted, ted_ok = pipes[lane].pins(cycle)
                ted_err.append(ted)
                ted_valid.append(ted_ok)
                if output[0]:
                    mask, data, symbols, word_tag, phase, step = output
                    owner[word_tag].words[lane].append(OutputWord(cycle, word_tag, mask, data, symbols, phase, step))

            # ring write of an ONU table entry, held until done
            request = cycle in self.table_writes
            if request:
                table_access = self.table_writes[cycle]
            onu, value = table_access if table_access else (0, 0)

            # tracker edge
            inputs = trk.Inputs(
                ted_err=tuple(ted_err),
                ted_valid=tuple(ted_valid),
                lookup_req=int(cycle in lookup),
                lookup_onu=lookup.get(cycle, 0),
                burst_load=int(cycle in load),
                seed_phase=load.get(cycle, 0),
                burst_active=int(active[cycle]),
                burst_close=int(cycle in close),
                tbl_req=int(request),
                tbl_write=int(table_access is not None),
                tbl_addr=onu,
                tbl_wdata=value,
            )
            broadcast = tracker.clock(inputs)
            if broadcast["tbl_done"]:
                table_access = None
            following = cycle + 1 - RAW_TO_DLY
            if valid[cycle + 1] and following in owner:
                burst = owner[following]
                burst.gains.append(tracker.riccati.gains())
                burst.broadcast.append((broadcast["trk_phase"], broadcast["trk_step"], broadcast["trk_count"]))
        self.table = list(tracker.table.memory)
        self.table_valid = list(tracker.table.valid)
        return bursts
