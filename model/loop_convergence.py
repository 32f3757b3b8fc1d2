"""Closed-loop run of the tracker model with an ideal timing-error detector."""

import random
import sys

from amethyst.tracker import Config, Inputs, Tracker

LANE_DELAY = 12
SENSITIVITY = 62.0
NOISE = 33.0
CLOCKS = 3000


def wrap_symbol(offset):
    return (offset + 1.0) % 2.0 - 1.0


def run_burst(start_error, ppm, rng, cfg):
    tracker = Tracker(cfg)
    period = 2.0 / (1.0 + ppm * 1e-6)
    first_word = 4
    first = 24 * first_word + rng.uniform(0.6, 1.4)
    seed = round((first - 24 * first_word + start_error) * 16384)

    schedule = {0: Inputs(lookup_req=1, lookup_onu=5), 6: Inputs(burst_load=1, seed_phase=seed)}
    pending = {}
    offsets = []
    gains = []
    symbol = 0
    word = first_word
    for edge in range(CLOCKS + 7):
        inp = schedule.get(edge, Inputs(burst_active=int(edge > 6)))
        if edge in pending:
            inp.ted_err, inp.ted_valid = pending.pop(edge), (1, 1, 1, 1)
        before = tracker.riccati.gains()
        out = tracker.clock(inp)
        if tracker.riccati.gains() != before:
            gains.append((edge - 6, tracker.riccati.gains()))
        if edge <= 6:
            continue

        phase = out["trk_phase"] / 16384
        step = out["trk_step"] / 16384
        count = 11 + min(out["trk_count"], 2)
        word_offsets = []
        for n in range(count):
            truth = first + symbol * period
            word_offsets.append(truth - (24 * word + phase + n * step))
            symbol += 1
        offsets.append(sum(word_offsets) / count)
        errors = []
        for _ in range(4):
            value = SENSITIVITY / 4 * sum(wrap_symbol(o) for o in word_offsets) + rng.gauss(0, NOISE)
            errors.append(max(-32768, min(32767, round(value))))
        pending[edge + LANE_DELAY + 1] = tuple(errors)
        word += 1

    drift_ppm = (tracker.step_value() / 2 ** 22 / period - 1) * 1e6
    return offsets, drift_ppm, gains


def main():
    rng = random.Random(7)
    cfg = Config()
    print("start error  ppm    settle  peak |e|  final e   step err  slip")
    worst = 0.0
    for ppm in (-100, 0, 100):
        for start_error in (-0.5, -0.25, 0.0, 0.25, 0.5):
            offsets, drift_ppm, gains = run_burst(start_error, ppm, rng, cfg)
            settle = next((k for k in range(len(offsets)) if all(abs(o) < 0.05 for o in offsets[k:])), None)
            final = sum(offsets[-200:]) / 200
            slip = abs(final) > 1.0
            worst = max(worst, abs(final))
            print(f"{start_error:+8.2f}  {ppm:+5d}  {settle!s:>7}  {max(abs(o) for o in offsets):7.3f}"
                  f"  {final:+8.4f}  {drift_ppm:+7.2f}  {'yes' if slip else 'no'}")
            if slip:
                sys.exit(1)

    print("\ngain pairs (clock after burst_load, K1 per 16 clocks, loop gains as integers)")
    for edge, (k1, k1_ted, k2_ted) in gains[:6] + gains[-2:]:
        print(f"{edge:6d}  K1 {k1 / 65536:.4f}  k1_ted {k1_ted:5d}  k2_ted {k2_ted:6d}")
    loads = [edge for edge, _ in gains]
    print(f"gain pair changes seen at clocks {loads[:4]} ... {loads[-2:]}, {len(loads)} in {CLOCKS} clocks")


if __name__ == "__main__":
    main()
