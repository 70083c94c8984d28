#!/usr/bin/env python3
# ============================================================================
# gen_irc_residual.py : irc_residual vectors from the reference model
# ============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from irc_arith import residual, to_unsigned  # noqa: E402

SAMPLE_LOW = -2048
SAMPLE_HIGH = 2047
SOFT_LOW = -128
SOFT_HIGH = 127


def package_value(path, name):
    """A localparam of irc_pkg, so that the vectors follow the package.

    The integer localparams are evaluated in order, and / is an integer
    division as in SystemVerilog.
    """
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", open(path).read()):
        values[match.group(1)] = eval(match.group(2).replace("/", "//"), {}, dict(values))
    if name not in values:
        raise SystemExit(f"{name} not found in {path}")
    return values[name]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def random_tone(rng, style):
    """Four antennas of (i, q) for the tone and the estimate, a soft symbol, a shift."""
    def sample():
        if style == "extreme":
            return rng.choice([SAMPLE_LOW, SAMPLE_LOW + 1, -1, 0, 1, SAMPLE_HIGH])
        if style == "small":
            return rng.randint(-40, 40)
        return rng.randint(SAMPLE_LOW, SAMPLE_HIGH)

    def soft():
        if style == "extreme":
            return rng.choice([SOFT_LOW, SOFT_LOW + 1, -1, 0, 1, SOFT_HIGH])
        return rng.randint(SOFT_LOW, SOFT_HIGH)

    tone = [(sample(), sample()) for _ in range(4)]
    estimate = [(sample(), sample()) for _ in range(4)]
    shift = rng.choice([0, 15]) if style == "extreme" else rng.randint(0, 15)
    return tone, estimate, (soft(), soft()), shift


def fixed_tones():
    """Largest products, both saturation ends and the shift limits."""
    tones = []
    low = [(SAMPLE_LOW, SAMPLE_LOW)] * 4
    high = [(SAMPLE_HIGH, SAMPLE_HIGH)] * 4
    for shift in (0, 15, 6):
        tones.append((low, low, (SOFT_LOW, SOFT_LOW), shift))
        tones.append((high, low, (SOFT_LOW, SOFT_HIGH), shift))
        tones.append((low, high, (SOFT_HIGH, SOFT_LOW), shift))
        tones.append((high, high, (SOFT_HIGH, SOFT_HIGH), shift))
        tones.append(([(0, 0)] * 4, [(0, 0)] * 4, (0, 0), shift))
    # exact ties of both signs for every shift, and the rounding edges of
    # both saturation limits, with soft symbol 1 + 0j
    target_sets = []
    for shift in range(16):
        half = 1 << max(shift - 1, 0)
        target_sets.append((shift, [half, -half, 3 * half, -3 * half, half + 1, -half - 1, half - 1, 1 - half]))
    for shift in (1, 2, 6, 9):
        half = 1 << (shift - 1)
        for target in (-257 * half, -257 * half + 1, -257 * half - 1, 255 * half, 255 * half - 1):
            target_sets.append((shift, [target] * 8))
    for shift, targets in target_sets:
        tone = []
        estimate = []
        for a in range(4):
            pair_tone = []
            pair_estimate = []
            for difference in targets[2 * a:2 * a + 2]:
                sample = (difference + 32) >> 6
                pair_tone.append(sample)
                pair_estimate.append((sample << 6) - difference)
            tone.append(tuple(pair_tone))
            estimate.append(tuple(pair_estimate))
        tones.append((tone, estimate, (1, 0), shift))
    return tones


def pack_samples(pairs):
    word = 0
    for a, (i, q) in enumerate(pairs):
        word |= to_unsigned(i, 12) << (24 * a)
        word |= to_unsigned(q, 12) << (24 * a + 12)
    return word


def expected(tone, estimate, soft, shift):
    word = 0
    saturated = False
    for a in range(4):
        (e_i, e_q), flag = residual(tone[a], estimate[a], soft, shift)
        word |= to_unsigned(e_i, 8) << (16 * a)
        word |= to_unsigned(e_q, 8) << (16 * a + 8)
        saturated |= flag
    return word, int(saturated)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def build(cpt, latency, count, seed):
    rng = random.Random(seed)
    tones = fixed_tones()
    styles = ["random", "extreme", "small"]
    while len(tones) < count:
        tones.append(random_tone(rng, rng.choice(styles)))

    cycles = {}
    resets = set(range(0, 3))
    cycle = 4
    for index, tone in enumerate(tones):
        cycles[cycle] = tone
        if index % 50 < 30:
            gap = cpt
        else:
            gap = cpt + rng.choice([0, 1, 2, 5])
        cycle += gap
        if index == len(tones) // 2:
            # reset while tones are in flight
            resets.update(range(cycle + 1, cycle + 3))
            cycle += 6
    last = cycle + latency + 4
    return cycles, resets, last


def write(path, cpt, latency, count, seed, fault):
    cycles, resets, last = build(cpt, latency, count, seed)
    outputs = {}
    for cycle, tone in cycles.items():
        if cycle in resets:
            continue
        if any(c in resets for c in range(cycle, cycle + latency)):
            continue
        outputs[cycle + latency] = expected(*tone)
    if fault:
        first = min(outputs)
        word, saturated = outputs[first]
        outputs[first] = (word ^ (1 << 9), saturated)

    with open(path, "w") as handle:
        handle.write(f"{last + 1} {len(outputs)}\n")
        for cycle in range(last + 1):
            reset = int(cycle in resets)
            if cycle in cycles:
                tone, estimate, soft, shift = cycles[cycle]
                soft_word = to_unsigned(soft[0], 8) | (to_unsigned(soft[1], 8) << 8)
                stimulus = f"1 {pack_samples(tone):024x} {pack_samples(estimate):024x} {soft_word:04x} {shift:x}"
            else:
                stimulus = f"0 {0:024x} {0:024x} {0:04x} 0"
            if cycle in outputs:
                word, saturated = outputs[cycle]
                check = f"1 {word:016x} {saturated}"
            else:
                check = f"0 {0:016x} 0"
            handle.write(f"{reset} {stimulus} {check}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--package", required=True, help="irc_pkg.sv of the build")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()
    latency = package_value(arguments.package, "RESIDUAL_LATENCY")
    cpt = package_value(arguments.package, "CPT")
    write(arguments.output, cpt, latency, arguments.count, arguments.seed, arguments.fault)


if __name__ == "__main__":
    main()
