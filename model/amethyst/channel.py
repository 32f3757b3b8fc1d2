"""Converter sample streams of the four lanes for a burst scenario."""

from dataclasses import dataclass

import numpy as np

from . import correlator

LANES = 4
SAMPLES_PER_WORD = 24
SAMPLES_PER_SYMBOL = 2
SAMPLE_MIN = -32
SAMPLE_MAX = 31
PULSE_SPAN = 10


@dataclass
class Burst:
    onu: int
    start_word: int
    start_offset: float
    symbols: int
    ppm: float = 0.0
    amplitude: float = 14.0
    lane_gain: tuple = (1.0, 1.0, 1.0, 1.0)

    @property
    def start(self):
        return self.start_word * SAMPLES_PER_WORD + self.start_offset

    @property
    def step(self):
        return SAMPLES_PER_SYMBOL / (1.0 + self.ppm * 1e-6)

    def centre(self, k):
        return self.start + k * self.step

    @property
    def end(self):
        return self.centre(self.symbols - 1)


@dataclass
class Scenario:
    name: str
    words: int
    seed: int
    bursts: list
    noise: float = 1.0
    rolloff: float = 0.3
    preamble: object = None


@dataclass
class Stream:
    scenario: Scenario
    samples: np.ndarray
    symbols: list

    def words(self, lane):
        return self.samples[lane].reshape(-1, SAMPLES_PER_WORD)


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    shaped = pulse * np.cos(np.pi * rolloff * t) / safe
    limit = (np.pi / 4.0) * np.sinc(1.0 / (2.0 * rolloff)) if rolloff > 0 else 0.0
    return np.where(singular, limit, shaped)


def burst_symbols(burst, preamble, rng):
    length = preamble.shape[1]
    if burst.symbols < length:
        raise ValueError(f"burst of ONU {burst.onu} is shorter than the preamble")
    payload = rng.choice(np.array([-1, 1], dtype=np.int8), size=(LANES, burst.symbols - length))
    return np.concatenate([preamble.astype(np.int8), payload], axis=1)


def add_burst(analog, burst, symbols, rolloff):
    total = analog.shape[1]
    first = max(0, int(np.floor(burst.start - PULSE_SPAN * SAMPLES_PER_SYMBOL)))
    last = min(total - 1, int(np.ceil(burst.end + PULSE_SPAN * SAMPLES_PER_SYMBOL)))
    if first > last:
        return
    positions = np.arange(first, last + 1, dtype=float)

    # nearest symbol of each sample, then the pulse tails around it
    nearest = np.rint((positions - burst.start) / burst.step).astype(np.int64)
    gains = np.asarray(burst.lane_gain, dtype=float) * burst.amplitude
    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        k = nearest + offset
        inside = (k >= 0) & (k < burst.symbols)
        if not inside.any():
            continue
        kk = np.where(inside, k, 0)
        t = (positions - (burst.start + kk * burst.step)) / burst.step
        weight = np.where(inside, raised_cosine(t, rolloff), 0.0)
        for lane in range(LANES):
            analog[lane, first:last + 1] += gains[lane] * weight * symbols[lane, kk]


def quantize(analog):
    return np.clip(np.floor(analog + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int8)


def synthesize(scenario):
    preamble = correlator.preamble_symbols() if scenario.preamble is None else scenario.preamble
    preamble = np.asarray(preamble, dtype=np.int8)
    rng = np.random.default_rng(scenario.seed)
    total = scenario.words * SAMPLES_PER_WORD

    # noise floor of the whole stream, silence included
    analog = rng.normal(0.0, scenario.noise, size=(LANES, total))

    symbols = []
    for burst in scenario.bursts:
        transmitted = burst_symbols(burst, preamble, rng)
        add_burst(analog, burst, transmitted, scenario.rolloff)
        symbols.append(transmitted)

    return Stream(scenario, quantize(analog), symbols)


def pack_word(samples):
    value = 0
    for k, sample in enumerate(samples):
        value |= (int(sample) & 0x3F) << (6 * k)
    return value


def word_lines(stream, lane):
    return [f"{pack_word(word):036x}" for word in stream.words(lane)]
