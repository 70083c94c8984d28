#!/usr/bin/env python3
# ============================================================================
# sequencer_vectors.py : sequencer stimulus, expected events and checker
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from saker_model import Beat, Config, Cycle, Framer, SakerModel  # noqa: E402

# ----------------------------------------------------------------------------
# Schedule of the build and of the testbench stubs
# ----------------------------------------------------------------------------

RESIDUAL_LATENCY = 4
COVARIANCE_LATENCY = 6
INVERTER_LATENCY = 140
APPLY_LATENCY = 12
APPLY_LEAD = APPLY_LATENCY + 1
RESIDUAL_CYCLE = 2


def set_cpt(cpt):
    """Cycle offsets of the schedule, from the first beat of tone 0."""
    global CPT, LATENCY, SLOT_CYCLES, HANDOVER_CYCLE, APPLY_CYCLE, DECISION_CYCLE, SATURATION_CYCLE
    CPT = cpt
    LATENCY = 200 * CPT
    SLOT_CYCLES = 72 * CPT
    HANDOVER_CYCLE = 71 * CPT + RESIDUAL_CYCLE + RESIDUAL_LATENCY + COVARIANCE_LATENCY
    APPLY_CYCLE = LATENCY - APPLY_LEAD + 1
    DECISION_CYCLE = SLOT_CYCLES + 1
    SATURATION_CYCLE = DECISION_CYCLE + RESIDUAL_LATENCY + 1


set_cpt(2)

KINDS = ["good", "short", "long", "gap", "no_soft", "no_second", "cut", "spacing", "disabled"]
SET_KINDS = ["normal", "boundary", "late", "none", "twice", "restart", "extra"]


def config_word(config):
    return (config.enable | (config.irc_enable << 1) | (config.resid_shift << 2)
            | (config.load_floor << 6))


# ----------------------------------------------------------------------------
# Stimulus construction
# ----------------------------------------------------------------------------

class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.events = {}
        self.configs = []
        self.clear_cycle = None

    def cycle(self, number):
        return self.events.setdefault(number, Cycle())

    def chest(self, number, sos, data):
        entry = self.cycle(number)
        assert not entry.chest.valid, number
        entry.chest = Beat(1, sos, data)

    def tone(self, number, sos, data, soft=None):
        entry = self.cycle(number)
        assert not entry.tone.valid, number
        entry.tone = Beat(1, sos, data)
        if soft is not None:
            entry.soft_valid = 1
            entry.soft_data = soft

    def config(self, number, config):
        assert all(number != cycle for cycle, _ in self.configs)
        self.configs.append((number, config))

    def random_config(self, enable=1):
        return Config(enable=enable, irc_enable=self.rng.randrange(2),
                      resid_shift=self.rng.randrange(16), load_floor=self.rng.randrange(1 << 16))

    def estimate_set(self, begin, beats=24, restart_at=None):
        """24 beats from cycle begin with random gaps. Returns the last beat's cycle."""
        number = begin
        last = begin
        for index in range(beats):
            sos = index == 0 or index == restart_at
            self.chest(number, int(sos), self.rng.getrandbits(48))
            last = number
            number += 1 + (self.rng.randrange(1, 4) if self.rng.random() < 0.2 else 0)
        return last

    def write(self, path, last_cycle):
        configs = dict(self.configs)
        with open(path, "w") as handle:
            for number in range(last_cycle + 1):
                entry = self.events.get(number, Cycle())
                config = configs.get(number)
                handle.write("%d %d %012x %d %d %012x %d %04x %d %06x %d\n" % (
                    entry.chest.valid, entry.chest.sos, entry.chest.data,
                    entry.tone.valid, entry.tone.sos, entry.tone.data,
                    entry.soft_valid, entry.soft_data,
                    int(config is not None), config_word(config) if config else 0,
                    int(number == self.clear_cycle)))


def last_chest_cycle(stimulus, begin):
    return max(number for number, entry in stimulus.events.items() if entry.chest.valid and number >= begin)


def build(seed, kinds=None, plain_sets=False):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)

    # a set and a tone before the first configuration are ignored
    stimulus.estimate_set(0)
    stimulus.tone(3, 1, rng.getrandbits(48), rng.getrandbits(16))
    stimulus.config(40, stimulus.random_config())

    # an RB-slot before any set is ready starts nothing
    tone_time = 50
    for index in range(5):
        stimulus.tone(tone_time + 2 * index, int(index == 0), rng.getrandbits(48), rng.getrandbits(16))
        stimulus.tone(tone_time + 2 * index + 1, 0, rng.getrandbits(48))
    tone_time += 12
    previous_sos = tone_time
    chest_free = 45

    if kinds is None:
        kinds = [rng.choice(KINDS) if rng.random() < 0.6 else "good" for _ in range(rng.randrange(10, 18))]
    plan = []
    for kind in kinds:
        set_kind = rng.choice(SET_KINDS) if rng.random() < 0.4 else "normal"
        plan.append((kind, set_kind))
    if seed == 0:
        plan = [(kind, SET_KINDS[index % len(SET_KINDS)]) for index, kind in enumerate(kinds)]
    if plain_sets:
        plan = [(kind, "normal") for kind in kinds]

    enabled = True
    cut_before = False
    for kind, set_kind in plan:
        # estimate set, after the previous tone_sos
        begin = max(chest_free, previous_sos + 1 + rng.randrange(6))
        set_end = None
        if set_kind == "twice":
            end = stimulus.estimate_set(begin)
            begin = end + 1 + rng.randrange(4)
        if set_kind == "restart":
            set_end = stimulus.estimate_set(begin, beats=24 + 9, restart_at=9)
        elif set_kind == "extra":
            set_end = stimulus.estimate_set(begin, beats=24)
            for extra in range(3):
                stimulus.chest(set_end + 1 + extra, 0, rng.getrandbits(48))
        elif set_kind != "none":
            set_end = stimulus.estimate_set(begin)
        chest_free = last_chest_cycle(stimulus, 0) + 1 if set_kind != "none" else chest_free

        gap = 0 if rng.random() < 0.5 or cut_before else rng.randrange(1, 40)
        start = tone_time + gap
        if set_end is not None:
            if set_kind == "boundary":
                start = max(start, set_end + 4)
                start = set_end + 4 if start - set_end < 40 else start
            elif set_kind == "late":
                start = max(start, set_end + 3)
                if start != set_end + 3:
                    start = max(start, set_end + 4)
            else:
                start = max(start, set_end + 4 + rng.randrange(3))

        # configuration changes between RB-slots
        want_enable = kind != "disabled"
        if want_enable != enabled or rng.random() < 0.3:
            change = start - 1 - rng.randrange(3)
            while any(change == cycle for cycle, _ in stimulus.configs):
                change -= 1
            stimulus.config(change, stimulus.random_config(int(want_enable)))
            enabled = want_enable

        # tones
        count = 72
        spacing = CPT
        delay_at = None
        no_soft = None
        no_second = None
        extra = 0
        if kind == "short":
            count = rng.choice([1, 36, 60, 71, rng.randrange(1, 72)])
        elif kind == "long":
            extra = rng.randrange(1, 4)
        elif kind == "gap":
            delay_at = rng.randrange(1, 72)
        elif kind == "no_soft":
            no_soft = rng.randrange(72)
        elif kind == "no_second":
            no_second = rng.randrange(72)
        elif kind == "cut":
            count = rng.randrange(1, 72)
            no_second = count - 1
        elif kind == "spacing":
            spacing = CPT + 1
        number = start
        for index in range(count + extra):
            if index == delay_at:
                number += rng.choice([1, 22, 23])
            soft = None if index == no_soft else rng.getrandbits(16)
            stimulus.tone(number, int(index == 0), rng.getrandbits(48), soft)
            if index != no_second:
                stimulus.tone(number + 1, 0, rng.getrandbits(48))
            number += spacing
        tone_time = number
        cut_before = kind == "cut"
        if cut_before:
            tone_time = number - spacing + 1
        previous_sos = start

    # one counter clear somewhere in the run
    last = tone_time + 20
    stimulus.clear_cycle = rng.randrange(100, last)
    return stimulus, last


# ----------------------------------------------------------------------------
# Expected events from the model
# ----------------------------------------------------------------------------

class FramingModel(SakerModel):
    """Keeps every RB-slot of the run instead of computing its outputs."""

    def _finish(self, slot, outputs, counters):
        slot["well_formed"] = self._well_formed(slot)
        self.slots.append(slot)
        for tone in slot["tones"]:
            outputs[tone["cycle"] + self.latency] = {"sos": int(tone["sos"])}


def sos_cycles(stimulus, last):
    framer = Framer()
    cycles = []
    for number in range(last + 1):
        beat = stimulus.events.get(number, Cycle()).tone
        if framer.step(beat) == "first" and beat.sos:
            cycles.append(number)
    return cycles


def expected_events(stimulus, last, stored_sets=None):
    """stored_sets: with entries never released, the number of RB-slots that
    still find their set stored. Every later one is rejected."""
    model = FramingModel(cpt=CPT)
    model.slots = []
    outputs, _ = model.run(stimulus.events, stimulus.configs, last_cycle=last)
    first_config = min(cycle for cycle, _ in stimulus.configs)
    closes = [number for number in sos_cycles(stimulus, last) if number >= first_config]

    residual = []
    inverter = []
    weights = []
    reads = []
    apply = []
    out = []
    increments = {name: [] for name in ("slots", "tones", "errors", "resid_sat", "out_sat", "clamps")}
    ordinal = 0
    for number, slot in enumerate(model.slots):
        if stored_sets is not None and number >= stored_sets:
            slot["set"] = None
            slot["well_formed"] = False
        start = slot["start"]
        config = slot["config"]
        estimates = None
        if slot["set"] is not None:
            beats = slot["set"]["beats"]
            estimates = [(beats[2 * k + 1] << 48) | beats[2 * k] for k in range(12)]

        # tones fed to the residual while the RB-slot is still well-formed
        for index, tone in enumerate(slot["tones"]):
            if (estimates is None or index >= 72 or tone["cycle"] != start + CPT * index
                    or tone["soft"] is None or tone["second"] is None):
                break
            residual.append((tone["cycle"] + RESIDUAL_CYCLE, (tone["second"] << 48) | tone["first"],
                             estimates[index % 12], tone["soft"], config.resid_shift))

        later = [number for number in closes if number > start]
        close = later[0] if later else None
        accepted = slot["well_formed"]
        if accepted:
            decision = start + DECISION_CYCLE
        else:
            decision = min(close if close is not None else start + SLOT_CYCLES, start + SLOT_CYCLES) + 1
        increments["slots" if accepted else "errors"].append(decision)
        if accepted:
            handover = start + HANDOVER_CYCLE
            inverter.append((handover, config.load_floor, config.irc_enable))
            weights.append((handover + INVERTER_LATENCY, config.resid_shift))
            increments["clamps"].extend([handover + INVERTER_LATENCY] * (config.load_floor & 3))
            for k in range(12):
                reads.append((k, estimates[k]))
            saturations = sum((tone["first"] ^ tone["second"]) & 1 for tone in slot["tones"])
            increments["resid_sat"].extend([start + SATURATION_CYCLE] * saturations)

        for index, tone in enumerate(slot["tones"]):
            increments["tones"].append(tone["cycle"] + 1)
            if accepted:
                apply.append((tone["cycle"] + APPLY_CYCLE, int(tone["sos"]), 1,
                              (tone["second"] << 48) | tone["first"], ordinal, index % 12, estimates[index % 12]))
                if tone["first"] & 2:
                    increments["out_sat"].append(tone["cycle"] + LATENCY)
            else:
                apply.append((tone["cycle"] + APPLY_CYCLE, int(tone["sos"]), 0))
            out.append((tone["cycle"] + LATENCY, int(tone["sos"])))
        if accepted:
            ordinal += 1

    assert sorted(out) == sorted((cycle, value["sos"]) for cycle, value in outputs.items())
    clear = stimulus.clear_cycle
    counts = []
    for name in ("slots", "tones", "errors", "resid_sat", "out_sat", "clamps"):
        counts.append(sum(1 for cycle in increments[name] if clear is None or cycle > clear))
    summary = {"slots": len(model.slots), "accepted": ordinal}
    return {"RES": residual, "INV": inverter, "WST": weights, "WRD": reads, "APP": sorted(apply),
            "OUT": sorted(out), "CNT": [tuple(counts)], "XCTL": []}, summary


# ----------------------------------------------------------------------------
# Log parsing and comparison
# ----------------------------------------------------------------------------

def parse_log(path):
    events = {"RES": [], "INV": [], "WST": [], "WRD": [], "APP": [], "OUT": [], "CNT": [], "XCTL": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "RES":
                events[kind].append((int(fields[1]), int(fields[2], 16), int(fields[3], 16),
                                     int(fields[4], 16), int(fields[5])))
            elif kind == "INV":
                events[kind].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif kind == "WST":
                events[kind].append((int(fields[1]), int(fields[2])))
            elif kind == "WRD":
                events[kind].append((int(fields[2]), int(fields[3], 16)))
            elif kind == "APP":
                if fields[3] == "1":
                    events[kind].append((int(fields[1]), int(fields[2]), 1, int(fields[4], 16),
                                         int(fields[5]), int(fields[6]), int(fields[7], 16)))
                else:
                    events[kind].append((int(fields[1]), int(fields[2]), 0))
            elif kind == "OUT":
                events[kind].append((int(fields[1]), int(fields[2])))
            elif kind == "XCTL":
                events[kind].append(int(fields[1]))
            elif kind == "CNT":
                events[kind].append(tuple(int(value) for value in fields[1:]))
    return events


def compare(expected, actual, label):
    failures = 0
    for kind in expected:
        want = expected[kind]
        got = actual[kind]
        if want == got:
            continue
        failures += 1
        print("%s: %s differs (%d expected, %d seen)" % (label, kind, len(want), len(got)))
        for index in range(max(len(want), len(got))):
            first = want[index] if index < len(want) else None
            second = got[index] if index < len(got) else None
            if first != second:
                print("  first difference at %d:\n    expected %s\n    seen     %s" % (index, first, second))
                break
    return failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("--directory", required=True)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--cpt", type=int, default=2, help="cycles per tone of the build")
    parser.add_argument("--log", default="log", help="simulation log name before the seed")
    parser.add_argument("--exhaust", action="store_true",
                        help="nine good RB-slots for a run in which no entry is released")
    parser.add_argument("--inject", action="store_true",
                        help="corrupt one expected event, to see the check fail")
    arguments = parser.parse_args()
    set_cpt(arguments.cpt)
    os.makedirs(arguments.directory, exist_ok=True)

    # With no entry released, five sets find an entry, and every later set is
    # not stored, so its RB-slot is rejected.
    runs = []
    for seed in range(arguments.seeds):
        kinds = None
        if seed == 0:
            kinds = ["good", "good"] + KINDS + ["good", "cut", "good", "short", "good", "good"]
        runs.append((seed, kinds, False, None))
    if arguments.exhaust:
        runs = [("exhaust", ["good"] * 9, True, 5)]

    failures = 0
    for seed, kinds, plain_sets, stored_sets in runs:
        stimulus, last = build(seed if isinstance(seed, int) else 100, kinds, plain_sets)
        stimulus_path = os.path.join(arguments.directory, "stimulus_%s.txt" % seed)
        log_path = os.path.join(arguments.directory, "%s_%s.txt" % (arguments.log, seed))
        if arguments.command == "generate":
            stimulus.write(stimulus_path, last)
            continue
        expected, summary = expected_events(stimulus, last, stored_sets)
        if arguments.inject and seed == 0:
            cycle, sos, accepted = expected["APP"][-1][:3]
            expected["APP"][-1] = (cycle, sos, 1 - accepted)
        if not os.path.exists(log_path):
            print("seed %s: no simulation log %s" % (seed, log_path))
            failures += 1
            continue
        result = compare(expected, parse_log(log_path), "seed %s" % seed)
        print("seed %s: %d RB-slots, %d accepted, %d residual tones, %d outputs: %s" % (
            seed, summary["slots"], summary["accepted"], len(expected["RES"]), len(expected["OUT"]),
            "pass" if result == 0 else "FAIL"))
        failures += result
    if arguments.command == "check":
        print("irc_sequencer: %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
