#!/usr/bin/env python3
# ============================================================================
# smoke_vectors.py : top-level smoke stimulus and bit-exact check
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from irc_arith import saturate, to_unsigned  # noqa: E402
from saker_model import Beat, Config, Cycle, SakerModel, join_beat  # noqa: E402

CPT = 2

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CTRL = 0x004
RESID_SHIFT = 0x008
LOAD_FLOOR = 0x00C
COUNTERS = [("slots", 0x020), ("tones", 0x024), ("errors", 0x028), ("resid_sat", 0x02C),
            ("out_sat", 0x030), ("clamps", 0x034)]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def sample(value):
    return saturate(int(round(value)), 12)


def channel(rng, scale):
    return [[(sample(rng.gauss(0, scale)), sample(rng.gauss(0, scale))) for _ in range(4)]
            for _ in range(12)]


def add_set(events, begin, estimates):
    for k in range(12):
        for half in range(2):
            beat = join_beat(estimates[k][2 * half:2 * half + 2])
            events.setdefault(begin + 2 * k + half, Cycle()).chest = Beat(1, int(k == 0 and half == 0), beat)
    return begin + 23


def add_slot(events, rng, start, estimates, count=72, noise=10.0, interferer=40.0, full_range=False,
             exact=False):
    gains = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
    for index in range(count):
        k = index % 12
        s_i = rng.choice([-45, 45])
        s_q = rng.choice([-45, 45])
        x_i = rng.gauss(0, interferer)
        x_q = rng.gauss(0, interferer)
        antennas = []
        for a in range(4):
            h_i, h_q = estimates[k][a]
            if full_range:
                antennas.append((rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)))
                continue
            g_i, g_q = gains[a]
            if exact:
                antennas.append(((h_i * s_i - h_q * s_q) // 64, (h_i * s_q + h_q * s_i) // 64))
                continue
            r_i = (h_i * s_i - h_q * s_q) / 64 + g_i * x_i - g_q * x_q + rng.gauss(0, noise)
            r_q = (h_i * s_q + h_q * s_i) / 64 + g_i * x_q + g_q * x_i + rng.gauss(0, noise)
            antennas.append((sample(r_i), sample(r_q)))
        soft = to_unsigned(s_i, 8) | (to_unsigned(s_q, 8) << 8)
        cycle = start + CPT * index
        entry = events.setdefault(cycle, Cycle())
        entry.tone = Beat(1, int(index == 0), join_beat(antennas[0:2]))
        entry.soft_valid = 1
        entry.soft_data = soft
        events.setdefault(cycle + 1, Cycle()).tone = Beat(1, 0, join_beat(antennas[2:4]))
    return start + CPT * count


def build(seed):
    rng = random.Random(seed)
    events = {}
    commands = [(0, "W", RESID_SHIFT, 6), (0, "W", LOAD_FLOOR, 16), (0, "W", CTRL, 3)]

    # Two RB-slots are rejected (short and long). Between the groups the
    # configuration changes. The last group has no diagonal loading, and its
    # first RB-slot has tones equal to h s, so every pivot is zero and clamped.
    time = 800
    previous_sos = 700
    plan = [("good", {}), ("good", {}), ("short", {}), ("good", {}),
            ("gap", [(RESID_SHIFT, 5), (LOAD_FLOOR, 200), (CTRL, 1)]),
            ("good", {"full_range": True}), ("long", {}), ("good", {}),
            ("gap", [(RESID_SHIFT, 3), (LOAD_FLOOR, 0), (CTRL, 3)]),
            ("good", {"exact": True}), ("good", {"full_range": True})]
    for kind, options in plan:
        if kind == "gap":
            for index, (address, value) in enumerate(options):
                commands.append((time + 20 + 40 * index, "W", address, value))
            time += 600
            continue
        scale = 4.0 if options.get("full_range") else 600.0
        estimates = channel(rng, scale)
        if options.get("exact"):
            estimates = [[(64 * (h_i // 64), 64 * (h_q // 64)) for h_i, h_q in row] for row in estimates]
        set_end = add_set(events, previous_sos + 2, estimates)
        start = max(time, set_end + 4)
        count = {"good": 72, "short": 36, "long": 73}[kind]
        time = add_slot(events, rng, start, estimates, count=count, **options)
        previous_sos = start

    last = time + 200 * CPT + 200
    for index, (_, address) in enumerate(COUNTERS):
        commands.append((last + 100 + 40 * index, "R", address, 0))
    return events, commands, last


def write_run(directory, seed):
    events, commands, last = build(seed)
    with open(os.path.join(directory, "stimulus_%d.txt" % seed), "w") as handle:
        for number in range(last + 1):
            entry = events.get(number, Cycle())
            handle.write("%d %d %012x %d %d %012x %d %04x\n" % (
                entry.chest.valid, entry.chest.sos, entry.chest.data, entry.tone.valid, entry.tone.sos,
                entry.tone.data, entry.soft_valid, entry.soft_data))
    with open(os.path.join(directory, "commands_%d.txt" % seed), "w") as handle:
        for when, kind, address, data in commands:
            handle.write("%d %s %03x %08x\n" % (when, kind, address, data))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check_run(directory, seed, inject):
    events, _, last = build(seed)
    configs = []
    outputs = {}
    registers = {}
    unexpected = []
    path = os.path.join(directory, "log_%d.txt" % seed)
    if not os.path.exists(path):
        print("seed %d: no simulation log" % seed)
        return 1
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "CFG":
                word = int(fields[2], 16)
                configs.append((int(fields[1]), Config(enable=word & 1, irc_enable=(word >> 1) & 1,
                                                       resid_shift=(word >> 2) & 15, load_floor=word >> 6)))
            elif fields[0] == "EQ":
                outputs[int(fields[1])] = (int(fields[2]), int(fields[3], 16), int(fields[4], 16))
            elif fields[0] == "EQZ":
                unexpected.append(int(fields[1]))
            elif fields[0] == "AHB":
                registers[int(fields[2], 16)] = int(fields[3], 16)

    model_outputs, counters = SakerModel(cpt=CPT).run(events, configs, last_cycle=last)
    expected = {cycle: (value["sos"], value["data"], to_unsigned(value["sinr"], 8))
                for cycle, value in model_outputs.items()}
    if inject:
        cycle = min(expected)
        sos, data, sinr = expected[cycle]
        expected[cycle] = (sos, data ^ 1, sinr)

    failures = 0
    if not configs:
        print("seed %d: no configuration reached the core" % seed)
        failures += 1
    missing = sorted(set(expected) - set(outputs))
    extra = sorted(set(outputs) - set(expected))
    wrong = sorted(cycle for cycle in set(expected) & set(outputs) if expected[cycle] != outputs[cycle])
    if missing or extra or wrong or unexpected:
        failures += 1
        print("seed %d: %d outputs missing, %d extra, %d wrong, %d nonzero idle cycles" % (
            seed, len(missing), len(extra), len(wrong), len(unexpected)))
        for cycle in (missing[:3] + extra[:3] + wrong[:5]):
            print("  cycle %d expected %s seen %s" % (cycle, expected.get(cycle), outputs.get(cycle)))
    for name, address in COUNTERS:
        want = getattr(counters, name)
        got = registers.get(address)
        if want != got:
            failures += 1
            print("seed %d: counter %s expected %d, read %s" % (seed, name, want, got))
    accepted = sum(1 for value in expected.values() if value[2] != 0x80)
    print("seed %d: %d outputs, %d with a SINR, counters %s: %s" % (
        seed, len(expected), accepted, [getattr(counters, name) for name, _ in COUNTERS],
        "pass" if failures == 0 else "FAIL"))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("--directory", required=True)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--inject", action="store_true", help="corrupt one expected output")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    failures = 0
    for seed in range(arguments.seeds):
        if arguments.command == "generate":
            write_run(arguments.directory, seed)
        else:
            failures += check_run(arguments.directory, seed, arguments.inject)
    if arguments.command == "check":
        print("saker_irc smoke: %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
