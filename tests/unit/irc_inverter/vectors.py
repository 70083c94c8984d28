#!/usr/bin/env python3
# ============================================================================
# vectors.py : inverter test vectors from the reference model
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import irc_arith as arith  # noqa: E402

CATEGORIES = [
    "random residuals",
    "strong interferer",
    "faded antenna",
    "all-zero sums",
    "irc disabled",
    "maximum sums",
    "load floor 0xFFFF",
    "rank deficient",
    "arbitrary sums",
]

ORIGINAL_RECIPROCAL = arith.reciprocal


def renormalized_reciprocal(value):
    # Proposed model fix: the real part of a pivot is renormalized once its
    # imaginary part has been dropped.
    return ORIGINAL_RECIPROCAL(arith.normalize(value[0], 0, value[2]))


def clip8(value):
    return max(-128, min(127, value))


def tones_sums(tones):
    return arith.covariance([[(clip8(i), clip8(q)) for i, q in tone] for tone in tones])


def random_residuals(rng):
    strength = rng.choice([1, 2, 4, 8, 16, 32, 64, 127])
    return tones_sums([[(rng.randint(-strength, strength), rng.randint(-strength, strength))
                        for _ in range(4)] for _ in range(72)])


def strong_interferer(rng):
    base = (100 + rng.randint(-3, 3), 100 + rng.randint(-3, 3))
    return tones_sums([[(base[0] + rng.randint(-1, 1), base[1] + rng.randint(-1, 1))
                        for _ in range(4)] for _ in range(72)])


def faded_antenna(rng):
    strength = rng.choice([30, 60, 127])
    tones = []
    for _ in range(72):
        tone = [(rng.randint(-strength, strength), rng.randint(-strength, strength)) for _ in range(4)]
        tone[0] = (round(tone[0][0] / 10), round(tone[0][1] / 10))
        tones.append(tone)
    return tones_sums(tones)


def rank_deficient(rng):
    rank = rng.randint(1, 3)
    amplitude = rng.choice([1, 5, 30, 127])
    noise = rng.choice([0, 0, 1])
    gains = [[(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
              for _ in range(4)] for _ in range(rank)]
    tones = []
    for _ in range(72):
        symbols = [(rng.choice([-1, 0, 1]), rng.choice([-1, 0, 1])) for _ in range(rank)]
        tone = []
        for a in range(4):
            i = sum(g[a][0] * s[0] - g[a][1] * s[1] for g, s in zip(gains, symbols))
            q = sum(g[a][0] * s[1] + g[a][1] * s[0] for g, s in zip(gains, symbols))
            tone.append((i + rng.randint(-noise, noise), q + rng.randint(-noise, noise)))
        tones.append(tone)
    return tones_sums(tones)


# Pivot 2 of this rank-deficient case reaches the reciprocal as (2387, 0, -18)
# with a load floor of 1 or 2.
UNNORMALIZED_PIVOT = [44275, 442750, 575575, 221375, -44275, -132825, 88550, 132825,
                      88550, -44275, -487025, 132825, 44275, 309925, 44275, -354200]


def directed_cases():
    """(category, sums, load floor, irc enable), written ahead of the random cases."""
    maximum = tones_sums([[(-128, -128)] * 4] * 72)
    interferer = tones_sums([[(100, 100)] * 4] * 72)
    return [
        (3, [0] * 16, 0, 1),
        (3, [0] * 16, 0, 0),
        (3, [0] * 16, 1, 1),
        (1, interferer, 0, 1),
        (1, interferer, 16, 1),
        (5, maximum, 0, 1),
        (5, maximum, 0xFFFF, 1),
        (5, [(1 << 23) - 1] * 4 + [0] * 12, 0xFFFF, 1),
        (6, [0] * 16, 0xFFFF, 1),
        (7, UNNORMALIZED_PIVOT, 1, 1),
        (7, UNNORMALIZED_PIVOT, 2, 1),
    ]


def make_case(rng, category):
    load_floor = rng.choice([0, 1, 16, 256, rng.randint(0, 65535)])
    irc_enable = 1 if rng.random() < 0.9 else 0
    if category == 0:
        sums = random_residuals(rng)
    elif category == 1:
        sums = strong_interferer(rng)
        load_floor = rng.choice([0, 1, 16])
    elif category == 2:
        sums = faded_antenna(rng)
    elif category == 3:
        sums = [0] * 16
        load_floor = rng.choice([0, 0, 1])
    elif category == 4:
        sums = random_residuals(rng)
        irc_enable = 0
    elif category == 5:
        choice = rng.randint(0, 3)
        if choice == 0:
            sums = tones_sums([[(-128, -128)] * 4] * 72)
        elif choice == 1:
            sums = tones_sums([[(rng.choice([-128, 127]), rng.choice([-128, 127])) for _ in range(4)]
                               for _ in range(72)])
        elif choice == 2:
            sums = [(1 << 23) - 1] * 4 + [0] * 12
        else:
            sums = [(1 << 23) - 1] * 16
        load_floor = rng.choice([0, 65535, rng.randint(0, 65535)])
    elif category == 6:
        sums = random_residuals(rng)
        load_floor = 0xFFFF
    elif category == 7:
        sums = rank_deficient(rng)
        load_floor = rng.choice([0, 0, 1, 16])
    else:
        sums = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(16)]
    return sums, load_floor, irc_enable


def evaluate(sums, load_floor, irc_enable):
    """Model result and whether it needed the pivot fix, None if out of range."""
    try:
        return arith.invert(sums, load_floor, irc_enable), False
    except AssertionError:
        pass
    arith.reciprocal = renormalized_reciprocal
    try:
        return arith.invert(sums, load_floor, irc_enable), True
    except AssertionError:
        return None, False
    finally:
        arith.reciprocal = ORIGINAL_RECIPROCAL


def check_reciprocal_range():
    """The RTL drops the model's limit of 2^17 - 1, which no divisor reaches."""
    results = [arith.reciprocal_mantissa(m) for m in range(1 << 16, 1 << 17)]
    if max(results) >= (1 << 17) - 1:
        raise SystemExit("reciprocal_mantissa reaches its limit, the RTL saturation is needed")


def main():
    parser = argparse.ArgumentParser(description="Write inverter test vectors.")
    parser.add_argument("--cases", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    check_reciprocal_range()
    rng = random.Random(arguments.seed)
    weights = [40, 8, 8, 2, 8, 6, 6, 12, 10]
    written = [0] * len(CATEGORIES)
    fixed = 0
    skipped = [0] * len(CATEGORIES)
    directed = directed_cases()
    with open(arguments.output, "w") as handle:
        while sum(written) < arguments.cases:
            if directed:
                category, sums, load_floor, irc_enable = directed.pop(0)
            else:
                category = rng.choices(range(len(CATEGORIES)), weights)[0]
                sums, load_floor, irc_enable = make_case(rng, category)
            result, needed_fix = evaluate(sums, load_floor, irc_enable)
            if result is None or not -128 <= result["exponent"] <= 127:
                skipped[category] += 1
                continue
            fixed += needed_fix
            word = 0
            for index, value in enumerate(sums):
                word |= arith.to_unsigned(value, 24) << (24 * index)
            block = 0
            for index, value in enumerate(result["block"]):
                block |= arith.to_unsigned(value, 18) << (18 * index)
            handle.write("%d %d %096x %04x %x %072x %02x %x\n" % (
                category, int(needed_fix), word, load_floor, irc_enable, block,
                arith.to_unsigned(result["exponent"], 8), result["clamps"]))
            written[category] += 1
    print("%-20s %7s %7s" % ("category", "written", "skipped"))
    for name, count, left in zip(CATEGORIES, written, skipped):
        print("%-20s %7d %7d" % (name, count, left))
    print("%d written cases need the pivot renormalization. Skipped cases leave the "
          "model's exponent range." % fixed)


if __name__ == "__main__":
    main()
