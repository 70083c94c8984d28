#!/usr/bin/env python3
# ============================================================================
# gen_irc_covariance.py : irc_covariance vectors from the reference model
# ============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from irc_arith import covariance, to_unsigned  # noqa: E402

TONES = 72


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
# Residuals
# ----------------------------------------------------------------------------

def residual_tone(rng, style):
    if style == "low":
        return [(-128, -128)] * 4
    if style == "high":
        return [(127, 127)] * 4
    if style == "opposed":
        return [(-128, 127), (127, -128), (-128, 127), (127, -128)]
    if style == "extreme":
        return [(rng.choice([-128, 127, -1, 0]), rng.choice([-128, 127, -1, 0])) for _ in range(4)]
    if style == "small":
        return [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(4)]
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4)]


def pack(residuals):
    word = 0
    for a, (i, q) in enumerate(residuals):
        word |= to_unsigned(i, 8) << (16 * a)
        word |= to_unsigned(q, 8) << (16 * a + 8)
    return word


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def build(cpt, latency, slots, seed):
    """Tones as {cycle: (first, residuals)} and the reset cycles."""
    rng = random.Random(seed)
    tones = {}
    resets = set(range(0, 3))
    cycle = 4

    def slot(count, style, spacing, first=True):
        nonlocal cycle
        for index in range(count):
            tones[cycle] = (first and index == 0, residual_tone(rng, style))
            cycle += spacing()

    exact = lambda: cpt  # noqa: E731
    loose = lambda: cpt + rng.choice([0, 0, 0, 1, 3])  # noqa: E731

    # tones before any in_first are not counted
    slot(5, "random", exact, first=False)
    for style in ("low", "high", "opposed", "extreme"):
        slot(TONES, style, exact)
    # a 73rd and a 74th tone, then a short slot restarted by in_first
    slot(TONES + 2, "random", exact)
    slot(30, "random", exact)
    slot(TONES, "random", loose)
    # reset in mid-slot, then tones without in_first, then a new slot
    slot(20, "random", exact)
    resets.update(range(cycle, cycle + 2))
    cycle += 4
    slot(10, "random", exact, first=False)
    slot(TONES, "small", exact)
    # reset just after the 72nd tone, so its result never appears
    slot(TONES, "random", exact)
    resets.add(cycle + latency - 1 - cpt)
    cycle += 10
    for _ in range(slots):
        slot(TONES, rng.choice(["random", "random", "extreme"]), rng.choice([exact, loose]))
        cycle += rng.choice([0, 0, 1, 7])
    return tones, resets, cycle + latency + 4


def expected(tones, resets, latency):
    """Output cycles and sums, with the count rules of the unit."""
    outputs = {}
    count = TONES
    residuals = []
    for cycle in sorted(set(tones) | resets):
        if cycle in resets:
            count = TONES
            continue
        first, values = tones[cycle]
        if first:
            count = 1
            residuals = [values]
        elif count < TONES:
            count += 1
            residuals.append(values)
        else:
            continue
        if count == TONES and not any(c in resets for c in range(cycle, cycle + latency)):
            outputs[cycle + latency] = covariance(residuals)
    return outputs


def write(path, cpt, latency, slots, seed, fault):
    tones, resets, last = build(cpt, latency, slots, seed)
    outputs = expected(tones, resets, latency)
    if fault:
        first = min(outputs)
        outputs[first] = [outputs[first][0] ^ 1] + outputs[first][1:]

    held = None
    with open(path, "w") as handle:
        handle.write(f"{last + 1} {len(outputs)}\n")
        for cycle in range(last + 1):
            reset = int(cycle in resets)
            if cycle in tones:
                first, values = tones[cycle]
                stimulus = f"1 {int(first)} {pack(values):016x}"
            else:
                stimulus = f"0 0 {0:016x}"
            valid = int(cycle in outputs)
            if valid:
                held = outputs[cycle]
            elif cycle - 1 in resets:
                # a reset opens the clock of the sums, so they are unknown
                # until the next result
                held = None
            if held is None:
                check = f"{valid} 0 {0:096x}"
            else:
                word = 0
                for index, value in enumerate(held):
                    word |= to_unsigned(value, 24) << (24 * index)
                check = f"{valid} 1 {word:096x}"
            handle.write(f"{reset} {stimulus} {check}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--package", required=True, help="irc_pkg.sv of the build")
    parser.add_argument("--slots", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()
    latency = package_value(arguments.package, "COVARIANCE_LATENCY")
    cpt = package_value(arguments.package, "CPT")
    write(arguments.output, cpt, latency, arguments.slots, arguments.seed, arguments.fault)


if __name__ == "__main__":
    main()
