#!/usr/bin/env python3
# ============================================================================
# gen_irc_apply.py : irc_apply vectors from the reference model
# ============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from irc_arith import (apply, pack_weight_word, to_unsigned,  # noqa: E402
                       unpack_weight_word, weights)

WEIGHT_LOW = -(1 << 17)
WEIGHT_HIGH = (1 << 17) - 1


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
# Weight words and tones
# ----------------------------------------------------------------------------

def model_entry(rng):
    """A weight word from the weight generator of a random loaded inverse."""
    block = [rng.randint(1 << 15, (1 << 17) - 1) for _ in range(4)]
    block += [rng.randint(-(1 << 14), 1 << 14) for _ in range(12)]
    estimates = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
    if rng.random() < 0.3:
        scale = rng.randint(0, 10)
        estimates = [(i >> scale, q >> scale) for i, q in estimates]
    return weights(block, rng.randint(-40, -20), estimates, rng.randint(0, 15))


def random_entry(rng, style):
    if style == "model":
        return model_entry(rng)
    if style == "extreme":
        weight = [(rng.choice([WEIGHT_LOW, WEIGHT_HIGH, -1, 0]),
                   rng.choice([WEIGHT_LOW, WEIGHT_HIGH, -1, 0])) for _ in range(4)]
        gain = rng.choice([WEIGHT_LOW, WEIGHT_HIGH, (1 << 16), -1, 0, 1])
        gain_shift = rng.choice([-128, -21, -20, -19, -18, -2, 0, 30, 31, 32, 127])
    else:
        weight = [(rng.randint(WEIGHT_LOW, WEIGHT_HIGH), rng.randint(WEIGHT_LOW, WEIGHT_HIGH))
                  for _ in range(4)]
        gain = rng.choice([rng.randint(1 << 16, (1 << 17) - 1), rng.randint(WEIGHT_LOW, WEIGHT_HIGH)])
        gain_shift = rng.choice([rng.randint(-18, 18), rng.randint(-128, 127)])
    return {"weight": weight, "gain": gain, "gain_shift": gain_shift,
            "sinr": rng.randint(-128, 127), "zero": int(rng.random() < 0.05)}


def random_tone(rng, style):
    if style == "extreme":
        return [(rng.choice([-2048, 2047, -1, 0]), rng.choice([-2048, 2047, -1, 0])) for _ in range(4)]
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]


def fixed_cases():
    """Largest sums of both signs, saturation of z and y, ties, the zero flag."""
    cases = []
    low = {"weight": [(WEIGHT_LOW, WEIGHT_LOW)] * 4, "gain": WEIGHT_HIGH, "sinr": 17, "zero": 0}
    for gain_shift in (-20, -19, -2, 0, 11, 12, 29, 30, 31, 127, -128):
        entry = dict(low, gain_shift=gain_shift)
        cases.append((entry, [(-2048, -2048)] * 4, 1))
        cases.append((entry, [(-2048, 2047)] * 4, 1))
        cases.append((entry, [(2047, -2048)] * 4, 1))
    for gain in (WEIGHT_LOW, -1, 0, 1, 1 << 16, WEIGHT_HIGH):
        entry = {"weight": [(1 << 16, -(1 << 16))] * 4, "gain": gain, "gain_shift": 8,
                 "sinr": -5, "zero": 0}
        cases.append((entry, [(1000, -1000)] * 4, 1))
    # exact ties of z: sum = +-2^(s-1) for a shift s
    for shift in (1, 2, 5, 17):
        for sign in (1, -1):
            entry = {"weight": [(sign << (shift - 1), 0), (0, 0), (0, 0), (0, 0)],
                     "gain": 3 << 15, "gain_shift": shift - 2, "sinr": 0, "zero": 0}
            cases.append((entry, [(1, 0), (0, 0), (0, 0), (0, 0)], 1))
    zero = dict(low, gain_shift=0, zero=1)
    cases.append((zero, [(-2048, -2048)] * 4, 1))
    cases.append((dict(low, gain_shift=0), [(-2048, -2048)] * 4, 0))
    return cases


def pack_tone(pairs):
    word = 0
    for a, (i, q) in enumerate(pairs):
        word |= to_unsigned(i, 12) << (24 * a)
        word |= to_unsigned(q, 12) << (24 * a + 12)
    return word


def expected(word, tone, accepted):
    entry = unpack_weight_word(word)
    if not accepted or entry["zero"]:
        return 0, 0x80, 0
    (y_i, y_q), saturated = apply(entry, tone)
    return to_unsigned(y_i, 16) | (to_unsigned(y_q, 16) << 16), to_unsigned(entry["sinr"], 8), int(saturated)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def build(cpt, latency, count, seed):
    rng = random.Random(seed)
    cases = fixed_cases()
    styles = ["random", "random", "model", "extreme"]
    while len(cases) < count:
        style = rng.choice(styles)
        cases.append((random_entry(rng, style), random_tone(rng, style), int(rng.random() < 0.9)))

    tones = {}
    resets = set(range(0, 3))
    cycle = 4
    for index, (entry, tone, accepted) in enumerate(cases):
        word = pack_weight_word(entry)
        if index % 7 == 3:
            word |= rng.getrandbits(77) << 179
        tones[cycle] = (word, tone, accepted, int(rng.random() < 0.1))
        cycle += cpt if index % 40 < 25 else cpt + rng.choice([0, 1, 2, 9])
        if index == len(cases) // 2:
            resets.update(range(cycle + 3, cycle + 5))
            cycle += 8
    return tones, resets, cycle + latency + 4


def write(path, cpt, latency, count, seed, fault):
    tones, resets, last = build(cpt, latency, count, seed)
    outputs = {}
    for cycle, (word, tone, accepted, sos) in tones.items():
        if any(c in resets for c in range(cycle, cycle + latency)):
            continue
        outputs[cycle + latency] = (sos,) + expected(word, tone, accepted)
    if fault:
        first = min(outputs)
        sos, data, sinr, saturated = outputs[first]
        outputs[first] = (sos, data ^ (1 << 20), sinr, saturated)

    with open(path, "w") as handle:
        handle.write(f"{last + 1} {len(outputs)}\n")
        for cycle in range(last + 1):
            reset = int(cycle in resets)
            if cycle in tones:
                word, tone, accepted, sos = tones[cycle]
                stimulus = f"1 {accepted} {sos} {pack_tone(tone):024x} {word:064x}"
            else:
                stimulus = f"0 0 0 {0:024x} {0:064x}"
            if cycle in outputs:
                sos, data, sinr, saturated = outputs[cycle]
                check = f"1 {sos} {data:08x} {sinr:02x} {saturated}"
            else:
                check = f"0 0 {0:08x} 00 0"
            handle.write(f"{reset} {stimulus} {check}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--package", required=True, help="irc_pkg.sv of the build")
    parser.add_argument("--count", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()
    latency = package_value(arguments.package, "APPLY_LATENCY")
    cpt = package_value(arguments.package, "CPT")
    write(arguments.output, cpt, latency, arguments.count, arguments.seed, arguments.fault)


if __name__ == "__main__":
    main()
