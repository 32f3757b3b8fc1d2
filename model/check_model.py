#!/usr/bin/env python3
"""Runs the reference model on the bench scenarios and prints its figures; fails on a symbol slip."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from amethyst import channel  # noqa: E402
from amethyst import correlator as corr  # noqa: E402

SETTLE_WORDS = 700
BLOCK = 48
SLIP_ERRORS = BLOCK // 4
GAINS_SHOWN = 6


def valid_symbols(words):
    values = []
    for word in words:
        values.extend(word.symbols[n] for n in range(13) if (word.mask >> n) & 1)
    return np.array(values, dtype=np.int64)


def first_index(burst, entry, offset):
    """Transmitted symbol that the burst's first output symbol should land on."""
    position = 24 * (burst.first - offset) + (burst.detection.start_sample & 1)
    return int(round((position - entry.start) / entry.step))


def timing_errors(words, entry, offset, index):
    """Interpolation position less the true symbol centre, in samples, for each valid symbol of a lane."""
    errors = []
    k = index
    for word in words:
        for n in range(13):
            if (word.mask >> n) & 1:
                position = 24 * (word.tag - offset) + (word.phase + n * word.step) / 16384.0
                errors.append(position - (entry.start + k * entry.step))
                k += 1
    return np.array(errors)


def slip(received, transmitted, index, start):
    """Shift of the transmitted symbols that fits a block best, or None when no shift fits."""
    fits = []
    for shift in (-2, -1, 1, 2):
        low = index + start + shift
        if 0 <= low and low + BLOCK <= len(transmitted):
            errors = (received[start:start + BLOCK] != transmitted[low:low + BLOCK]).sum()
            fits.append((errors, shift))
    best = min(fits, default=(BLOCK, None))
    return best[1] if best[0] < SLIP_ERRORS else None


def check_lanes(number, entry, burst, transmitted, offset, problems):
    """Symbol errors of each lane in the whole burst and after it settles; a slip is a failure."""
    index = first_index(burst, entry, offset)
    settle = 12 * SETTLE_WORDS
    errors = []
    for lane in range(channel.LANES):
        received = np.where(valid_symbols(burst.words[lane]) >= 0, 1, -1)
        count = min(len(received), transmitted.shape[1] - max(index, 0))
        if index < 0 or count <= 0:
            problems.append(f"burst {number}: lane {lane} output lies outside the transmitted symbols")
            return None
        wrong = received[:count] != transmitted[lane, index:index + count]

        # a block with a quarter of its symbols wrong has left the symbol grid
        for start in range(0, count - BLOCK + 1, BLOCK):
            if wrong[start:start + BLOCK].sum() >= SLIP_ERRORS:
                shift = slip(received, transmitted[lane], index, start)
                how = f"by {shift:+d} symbols" if shift else "and loses the symbols"
                problems.append(f"burst {number}: lane {lane} slips {how} at output symbol {start}")
                break
        errors.append((int(wrong.sum()), int(wrong[settle:].sum()), max(count - settle, 0)))
    return errors, timing_errors(burst.words[0], entry, offset, index)


def gain_line(burst):
    steps = []
    for gains in burst.gains:
        if not steps or steps[-1] != gains:
            steps.append(gains)
    shown = " ".join(f"{k1}/{k2_ted}" for k1, _, k2_ted in steps[:GAINS_SHOWN])
    k1, _, k2_ted = steps[-1]
    return f"gain_k1/gain_k2_ted {shown} ... {k1}/{k2_ted} ({len(steps) - 1} changes)"


def report(result):
    case = result.case
    problems = list(result.problems)
    print(f"== {case.name}: {case.words} words, {case.note}")

    transmitted = {}
    present = [index for index, entry in enumerate(case.entries) if entry.present]
    for index, symbols in zip(present, result.stream.symbols):
        transmitted[index] = symbols
    offsets = {}
    for segment, _, offset in result.models:
        for entry in segment.entries:
            offsets[case.entries.index(entry)] = offset

    symbols_total = 0
    words_total = 0
    for number, (entry, burst) in enumerate(zip(case.entries, result.bursts)):
        label = f"  {number:2d} onu {entry.onu:02x}"
        if not entry.present:
            print(f"{label} no burst sent, {'found' if burst.detection else 'missed'}")
            continue
        if burst.detection is None:
            print(f"{label} not found")
            continue
        if not burst.forwarded:
            print(f"{label} alignment burst, measured skew {list(burst.detection.skew)}")
            continue

        offset = offsets[number]
        checked = check_lanes(number, entry, burst, transmitted[number], offset, problems)
        if checked is None:
            continue
        errors, timing = checked
        counts = [len(words) for words in burst.words]
        if len(set(counts)) == 1:
            symbols_total += sum(len(valid_symbols(burst.words[lane])) for lane in range(channel.LANES))
            words_total += counts[0] * channel.LANES
        per_count = [int(c) for c in np.bincount([b[2] for b in burst.broadcast], minlength=3)[:3]]
        settled = timing[12 * SETTLE_WORDS:]
        jitter = f"{np.sqrt(np.mean(settled ** 2)):.3f}" if len(settled) else "-"
        print(f"{label} {entry.ppm:+5.0f} ppm, {max(counts):5d} words, start error {timing[0]:+.2f}, "
              f"words of 11/12/13 {per_count}, symbol errors {sum(e[0] for e in errors)}, "
              f"after {SETTLE_WORDS} words {sum(e[1] for e in errors)} of {sum(e[2] for e in errors)}, "
              f"timing rms {jitter}")
        print(f"      {gain_line(burst)}")

    if words_total:
        rate = 1000.0 * symbols_total / words_total
        print(f"  valid symbols per lane per 1000 clocks of burst: {rate:.1f}")
        if not 11990 <= rate <= 12010:
            problems.append(f"throughput {rate:.1f} outside 11,990 to 12,010")
    for problem in problems:
        print(f"  FAIL {problem}")
    return problems


def bad_case(kind):
    """A scenario that must fail: preambles swapped between lanes, or ONU clocks far off."""
    if kind == "preamble":
        case = gen_cases.case_replay()
        case.preamble = np.roll(corr.preamble_symbols(), 1, axis=0)
    else:
        case = gen_cases.case_ppm()
        for entry in case.entries[1:]:
            entry.ppm = 1000.0 if entry.ppm > 0 else -1000.0
    case.name = f"bad_{kind}"
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to run (all by default)")
    parser.add_argument("--bad", choices=("preamble", "clock"), help="run a scenario that must fail")
    args = parser.parse_args()

    failures = 0
    if args.bad:
        failures += len(report(gen_cases.run_case(bad_case(args.bad), margins=False, strict=False)))
    for builder in gen_cases.CASE_BUILDERS:
        name = builder.__name__[len("case_"):]
        if args.bad or args.names and name not in args.names:
            continue
        failures += len(report(gen_cases.build(builder, margins=False, strict=False)))
    print("MODEL CHECK FAIL" if failures else "MODEL CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
