#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : reference vectors for the weight generator testbench
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from irc_arith import (RECIPROCAL_TABLE, covariance, invert, pack_weight_word,
                       reciprocal_mantissa, round_shift, saturate, to_unsigned,
                       weights)

# ----------------------------------------------------------------------------
# Grant patterns
# ----------------------------------------------------------------------------

# The testbench reads the pattern from the case parameters.
GRANT_ALTERNATE = 0
GRANT_RANDOM = 1
GRANT_ALWAYS = 2
GRANT_SPARSE = 3
GRANT_RESET = 4
GRANT_MODES = [GRANT_ALTERNATE, GRANT_RANDOM, GRANT_ALWAYS, GRANT_RANDOM, GRANT_SPARSE,
               GRANT_ALTERNATE, GRANT_RANDOM, GRANT_RESET]

# ----------------------------------------------------------------------------
# Inverses
# ----------------------------------------------------------------------------


def random_residuals(rng):
    """72 tones of four 8-bit residuals: noise plus up to two interferers."""
    noise = rng.choice([0, 1, 2, 4, 10, 30, 60])
    sources = []
    for _ in range(rng.randint(0, 2)):
        power = rng.choice([1, 5, 20, 60, 120])
        gains = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        sources.append((power, gains))
    tones = []
    for _ in range(72):
        values = [complex(rng.gauss(0, noise), rng.gauss(0, noise)) for _ in range(4)]
        for power, gains in sources:
            symbol = complex(rng.gauss(0, power), rng.gauss(0, power))
            for a in range(4):
                values[a] += gains[a] * symbol
        tones.append([(saturate(round(v.real), 8), saturate(round(v.imag), 8)) for v in values])
    return tones


def inverse_from_covariance(rng):
    while True:
        sums = covariance(random_residuals(rng))
        load_floor = rng.choice([0, 1, 16, 200, rng.randint(0, 65535)])
        if load_floor == 0 and max(sums[:4]) == 0:
            continue
        result = invert(sums, load_floor, rng.random() < 0.8)
        if -128 <= result["exponent"] <= 127:
            return result["block"], result["exponent"]


def random_mantissa(rng):
    kind = rng.random()
    if kind < 0.1:
        return rng.choice([-(1 << 17), (1 << 17) - 1, 0, 1, -1])
    if kind < 0.3:
        return rng.randint(-64, 64)
    return rng.randint(-(1 << 17), (1 << 17) - 1)


def inverse_from_random(rng):
    block = [random_mantissa(rng) for _ in range(16)]
    if rng.random() < 0.5:
        for a in range(4):
            block[a] = abs(block[a]) if block[a] != -(1 << 17) else (1 << 17) - 1
    if rng.random() < 0.8:
        return block, rng.randint(-45, -10)
    return block, rng.randint(-128, 127)


def inverse_extreme(rng):
    value = rng.choice([-(1 << 17), (1 << 17) - 1])
    block = [value] * 16
    if rng.random() < 0.5:
        block = [(1 << 17) - 1] * 4 + [rng.choice([-(1 << 17), (1 << 17) - 1]) for _ in range(12)]
    return block, rng.choice([-128, 127, 0])

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------


def random_estimate(rng, kind):
    if kind == "zero":
        return [(0, 0)] * 4
    if kind == "weak":
        return [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(4)]
    if kind == "strong":
        return [(rng.choice([-2048, 2047, rng.randint(-2048, -1500), rng.randint(1500, 2047)]),
                 rng.choice([-2048, 2047, rng.randint(-2048, -1500), rng.randint(1500, 2047)]))
                for _ in range(4)]
    if kind == "single":
        antenna = rng.randint(0, 3)
        return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) if a == antenna else (0, 0)
                for a in range(4)]
    if kind == "corner":
        return [(-2048, -2048)] * 4
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]


ESTIMATE_KINDS = ["random", "random", "random", "zero", "weak", "strong", "single", "corner"]


def pack_estimate(estimate):
    word = 0
    for a, (h_i, h_q) in enumerate(estimate):
        word |= to_unsigned(h_i, 12) << (24 * a)
        word |= to_unsigned(h_q, 12) << (24 * a + 12)
    return word


def pack_inverse(block):
    word = 0
    for n, value in enumerate(block):
        word |= to_unsigned(value, 18) << (18 * n)
    return word

# ----------------------------------------------------------------------------
# Reciprocal bounds that the RTL relies on
# ----------------------------------------------------------------------------


def check_reciprocal_bounds():
    """The seed error fits 27 bits and the limit to 2^17 - 1 never acts."""
    for mantissa in range(1 << 16, 1 << 17):
        seed = RECIPROCAL_TABLE[(mantissa >> 10) & 63]
        error = (1 << 33) - mantissa * seed
        assert -(1 << 26) <= error < (1 << 26), mantissa
        raw = seed + round_shift(seed * round_shift(error, 9), 24)
        assert raw < (1 << 17) and raw == reciprocal_mantissa(mantissa), mantissa

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected word, for the failure check")
    args = parser.parse_args()

    check_reciprocal_bounds()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    inverse_lines = []
    param_lines = []
    estimate_lines = []
    expected_lines = []
    zero_words = 0
    saturated_sinr = 0
    gain_indices = set()
    for case in range(args.cases):
        source = case % 5
        if source in (0, 1, 2):
            block, exponent = inverse_from_covariance(rng)
        elif source == 3:
            block, exponent = inverse_from_random(rng)
        else:
            block, exponent = inverse_extreme(rng) if rng.random() < 0.2 else inverse_from_random(rng)
        resid_shift = case % 16 if case < 64 else rng.randint(0, 15)
        chest_entry = rng.randint(0, 4)
        weight_entry = rng.randint(0, 3)
        grant = GRANT_MODES[(case // 5) % len(GRANT_MODES)]
        slot_kind = rng.random()
        inverse_lines.append(f"{pack_inverse(block):072x}")
        param_lines.append(f"{grant:x}{weight_entry:x}{chest_entry:x}{resid_shift:x}{to_unsigned(exponent, 8):02x}")
        for k in range(12):
            kind = rng.choice(ESTIMATE_KINDS) if slot_kind < 0.7 else "random"
            estimate = random_estimate(rng, kind)
            entry = weights(block, exponent, estimate, resid_shift)
            word = pack_weight_word(entry)
            if args.corrupt and case == args.cases // 2 and k == 5:
                word ^= 1 << 150
            zero_words += entry["zero"]
            saturated_sinr += entry["sinr"] in (-128, 127) and not entry["zero"]
            if not entry["zero"]:
                gain_indices.add((round_shift(entry["mu"], entry["gain_shift"]) >> 10) & 63)
            estimate_lines.append(f"{pack_estimate(estimate):024x}")
            expected_lines.append(f"{word:064x}")

    for name, lines in (("inverse", inverse_lines), ("params", param_lines),
                        ("estimates", estimate_lines), ("expected", expected_lines)):
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "count.hex"), "w") as handle:
        handle.write(f"{args.cases:x}\n")
    print(f"cases {args.cases}, words {12 * args.cases}, zero words {zero_words}, "
          f"saturated SINR {saturated_sinr}, seed table entries hit {len(gain_indices)} of 64")


if __name__ == "__main__":
    main()
