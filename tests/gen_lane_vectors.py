#!/usr/bin/env python3
# ============================================================================
# gen_lane_vectors.py  Fit lane unit vectors from the reference model
# ============================================================================
"""Write the fit lane's unit vectors and expected results into tests/cases/lane/."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import fit_pulse                                  # noqa: E402
from model.shapes import make_template, pulse_shape          # noqa: E402
from model.stx_model import START_MAX, START_MIN              # noqa: E402

SAMPLES = 16
FULL_ROUNDS = 3
ROUND_FIELDS = ("t0_in", "SyF", "SyD", "SFF", "SFD", "SDD",
                "nYF", "nYD", "nFF", "nFD", "nDD", "det", "numA", "numB",
                "a", "b", "s", "failed", "keep", "t0")
FINAL_FIELDS = ("rounds", "t0", "a", "failed", "chi2", "chi_flag", "Syy", "case_mask")
CASES = ("det", "a", "b", "s", "amplitude", "clamp_low", "clamp_high")
CASE_LEAST = 4


# ============================================================================
# Pulses
# ============================================================================

def clip_sample(value):
    return max(-8192, min(8191, round(value)))


def pulse_times(rng, jitter):
    # cells 4 to 19 of the window, with a calibration deviation
    return [256 * (i + 4) + rng.randint(-jitter, jitter) for i in range(SAMPLES)]


def descriptor(rng, start, amp_only):
    return dict(start=start, amp_only=int(amp_only), no_cross=rng.randint(0, 1),
                entry=rng.randint(0, 15), end=rng.randint(0, 1))


def shaped_pulse(rng, amplitude, t_true, start, amp_only=False, noise=3.0, jitter=30):
    times = pulse_times(rng, jitter)
    samples = [clip_sample(amplitude * pulse_shape(t - t_true) + rng.gauss(0.0, noise))
               for t in times]
    return dict(samples=samples, times=times, **descriptor(rng, start, amp_only))


def random_pulse(rng):
    kind = rng.random()
    amp_only = rng.random() < 0.2
    if kind < 0.4:
        t_true = rng.uniform(-1500, 4500)
        start = max(START_MIN, min(START_MAX, int(t_true + rng.uniform(-1500, 1500))))
        return shaped_pulse(rng, rng.uniform(-3000, 9000), t_true, start, amp_only,
                            noise=rng.uniform(0, 400))
    times = pulse_times(rng, 200)
    if kind < 0.7:
        samples = [rng.randint(-8192, 8191) if rng.random() < 0.5 else rng.randint(-50, 50)
                   for _ in range(SAMPLES)]
        start = rng.randint(START_MIN, START_MAX)
    else:
        # one or a few samples inside the template span
        samples = [rng.randint(-8192, 8191) for _ in range(SAMPLES)]
        start = max(START_MIN, min(START_MAX, rng.choice(times) - rng.randint(0, 900)))
    return dict(samples=samples, times=times, **descriptor(rng, start, amp_only))


# ============================================================================
# Expected results
# ============================================================================

def run_model(pulse, template):
    return fit_pulse(pulse["samples"], pulse["times"], pulse["start"], template,
                     bool(pulse["amp_only"]))


def cases_of(result):
    found = set()
    for item in result.rounds:
        if item.cause:
            found.add(item.cause)
        elif not result.amp_only:
            moved = item.t0_in - item.s
            if moved < START_MIN:
                found.add("clamp_low")
            if moved > START_MAX:
                found.add("clamp_high")
    return found


def build_pulses(rng, template, full_block):
    pulses = []

    # steady full fits first, whose spacing the bench checks
    for _ in range(full_block):
        t_true = rng.uniform(200, 2500)
        pulses.append(shaped_pulse(rng, rng.uniform(300, 7000), t_true,
                                   int(t_true + rng.uniform(-250, 250))))

    for _ in range(30):
        t_true = rng.uniform(200, 2500)
        pulses.append(shaped_pulse(rng, rng.uniform(10, 400), t_true,
                                   int(t_true + rng.uniform(-300, 300)), amp_only=True))

    # no sample in the template span, negative, saturated and empty pulses
    pulses.append(shaped_pulse(rng, 3000, 1200, START_MAX))
    pulses.append(shaped_pulse(rng, 3000, 1200, START_MIN))
    pulses.append(shaped_pulse(rng, 3000, 1200, START_MAX, amp_only=True))
    pulses.append(shaped_pulse(rng, -3000, 1200, 1200))
    pulses.append(shaped_pulse(rng, 40000, 1200, 1200, noise=0.0))
    pulses.append(shaped_pulse(rng, 0, 1200, 1200, noise=0.0))
    pulses.append(shaped_pulse(rng, 5000, 4300, 4100))

    for _ in range(120):
        pulses.append(random_pulse(rng))

    # add pulses until every case is reached at least CASE_LEAST times
    counts = {case: 0 for case in CASES}
    for pulse in pulses:
        for case in cases_of(run_model(pulse, template)):
            counts[case] += 1
    for case in CASES:
        for _ in range(200000):
            if counts[case] >= CASE_LEAST:
                break
            candidate = random_pulse(rng)
            if case == "clamp_high":
                shift = rng.randint(2000, 8000)
                candidate["times"] = [t + shift for t in candidate["times"]]
                candidate["start"] = rng.randint(7400, START_MAX)
                candidate["amp_only"] = 0
            if case == "clamp_low":
                # times before the window origin, as a large calibration deviation gives
                shift = rng.randint(1000, 5000)
                candidate["times"] = [t - shift for t in candidate["times"]]
                candidate["start"] = rng.randint(START_MIN, START_MIN + 1500)
                candidate["amp_only"] = 0
            found = cases_of(run_model(candidate, template))
            if case in found:
                pulses.append(candidate)
                for item in found:
                    counts[item] += 1
        else:
            sys.exit(f"gen_lane_vectors: too few pulses found for case {case}")
    return pulses


# ============================================================================
# Files
# ============================================================================

def word64(value):
    return f"{int(value) & (2**64 - 1):016x}"


def write_file(path, header, lines):
    path.write_text("\n".join([header] + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "lane")
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--full-block", type=int, default=40)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    template = make_template()
    pulses = build_pulses(rng, template, args.full_block)
    results = [run_model(p, template) for p in pulses]

    # threshold at the median, so that both flag values occur
    chi_threshold = sorted(r.chi2 for r in results)[len(results) // 2]

    header = f"// Generated by tests/gen_lane_vectors.py --seed {args.seed}. Do not edit."
    args.out.mkdir(parents=True, exist_ok=True)

    write_file(args.out / "template.hex", header, [f"{word:08x}" for word in template])

    pulse_lines = []
    for pulse in pulses:
        pulse_lines.append(word64((pulse["start"] & 0xFFFF) | pulse["entry"] << 16
                                  | pulse["end"] << 20 | pulse["amp_only"] << 21
                                  | pulse["no_cross"] << 22))
        for sample, time in zip(pulse["samples"], pulse["times"]):
            pulse_lines.append(word64((time & 0xFFFF) << 14 | (sample & 0x3FFF)))
    write_file(args.out / "pulses.hex", header, pulse_lines)

    expect_lines = []
    for result in results:
        mask = sum(1 << CASES.index(case) for case in cases_of(result))
        final = dict(rounds=len(result.rounds), t0=result.t0, a=result.a,
                     failed=result.failed, chi2=result.chi2,
                     chi_flag=result.chi_flag(chi_threshold), Syy=result.Syy, case_mask=mask)
        expect_lines += [word64(final[name]) for name in FINAL_FIELDS]
        for number in range(FULL_ROUNDS):
            if number < len(result.rounds):
                item = result.rounds[number]
                fields = vars(item) | {"keep": item.failed or result.amp_only}
                expect_lines += [word64(fields[name]) for name in ROUND_FIELDS]
            else:
                expect_lines += [word64(0)] * len(ROUND_FIELDS)
    write_file(args.out / "expect.hex", header, expect_lines)

    write_file(args.out / "config.hex", header,
               [word64(len(pulses)), word64(chi_threshold), word64(args.full_block)])

    counts = {case: sum(case in cases_of(r) for r in results) for case in CASES}
    print(f"gen_lane_vectors: {len(pulses)} pulses, "
          f"{sum(p['amp_only'] for p in pulses)} amplitude-only, "
          f"{sum(r.failed for r in results)} failed, chi threshold {chi_threshold}, "
          f"{sum(r.chi2 == 2**32 - 1 for r in results)} saturated")
    print("gen_lane_vectors: pulses per case: "
          + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
