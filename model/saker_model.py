# ============================================================================
# saker_model.py : port-level reference model of Saker-IRC
# ============================================================================

from dataclasses import dataclass, field

from irc_arith import (apply, covariance, invert, residual, to_signed,
                       to_unsigned, weights)

SET_READY_DELAY = 4


@dataclass
class Config:
    enable: int = 0
    irc_enable: int = 1
    resid_shift: int = 6
    load_floor: int = 16


@dataclass
class Counters:
    slots: int = 0
    tones: int = 0
    errors: int = 0
    resid_sat: int = 0
    out_sat: int = 0
    clamps: int = 0

    def add(self, name, amount=1):
        setattr(self, name, min(getattr(self, name) + amount, 0xFFFFFFFF))


@dataclass
class Beat:
    valid: int = 0
    sos: int = 0
    data: int = 0


@dataclass
class Cycle:
    chest: Beat = field(default_factory=Beat)
    tone: Beat = field(default_factory=Beat)
    soft_valid: int = 0
    soft_data: int = 0


def split_beat(data):
    """A 48-bit beat as two antennas of (i, q)."""
    return [(to_signed(data >> (24 * a), 12), to_signed(data >> (24 * a + 12), 12)) for a in range(2)]


def join_beat(antennas):
    word = 0
    for a, (i, q) in enumerate(antennas):
        word |= to_unsigned(i, 12) << (24 * a)
        word |= to_unsigned(q, 12) << (24 * a + 12)
    return word


def split_soft(data):
    return (to_signed(data, 8), to_signed(data >> 8, 8))


class Framer:
    """Pairs beats into first and second beats."""

    def __init__(self):
        self.previous_first = False

    def step(self, beat):
        if not beat.valid:
            self.previous_first = False
            return None
        first = bool(beat.sos) or not self.previous_first
        self.previous_first = first
        return "first" if first else "second"


class SakerModel:
    """Runs the port-level behaviour over a sparse list of input cycles.

    events: {cycle: Cycle}. configs: [(cycle, Config)], the cycle from which
    the core holds that configuration. A core reset is modelled by a new run.
    """

    def __init__(self, cpt=2):
        self.cpt = cpt
        self.latency = 200 * cpt

    def run(self, events, configs, last_cycle=None):
        outputs = {}
        counters = Counters()
        slots = []
        if last_cycle is None:
            last_cycle = max(events) if events else 0
        config = None
        config_list = sorted(configs, key=lambda item: item[0])
        config_index = 0
        tone_framer = Framer()
        writing = None
        completed = []
        ready = None
        armed = False
        current = None
        pending_first = None

        for cycle in range(0, last_cycle + 1):
            while config_index < len(config_list) and config_list[config_index][0] <= cycle:
                config = config_list[config_index][1]
                config_index += 1
            inputs = events.get(cycle, Cycle())

            # estimate sets
            if config is not None and inputs.chest.valid:
                if inputs.chest.sos:
                    writing = []
                if writing is not None:
                    writing.append(inputs.chest.data)
                    if len(writing) == 24:
                        completed.append({"ready_at": cycle + SET_READY_DELAY, "beats": writing})
                        writing = None
            while completed and completed[0]["ready_at"] <= cycle:
                ready = completed.pop(0)

            # tones
            kind = tone_framer.step(inputs.tone)
            if pending_first is not None:
                pending_first["second"] = inputs.tone.data if kind == "second" else None
                pending_first = None
            if kind == "first" and inputs.tone.sos and config is not None:
                current = None
                if config.enable and (armed or ready is not None):
                    armed = True
                    current = {"start": cycle, "config": config, "set": ready, "tones": []}
                    ready = None
                    slots.append(current)
            if kind == "first" and current is not None:
                tone = {"cycle": cycle, "first": inputs.tone.data, "second": None,
                        "sos": bool(inputs.tone.sos),
                        "soft": inputs.soft_data if inputs.soft_valid else None}
                current["tones"].append(tone)
                pending_first = tone

            # a well-formed RB-slot closes after its 72nd tone
            if current is not None and cycle == current["start"] + 72 * self.cpt and self._well_formed(current):
                current = None

        for slot in slots:
            self._finish(slot, outputs, counters)
        return outputs, counters

    def _well_formed(self, slot):
        cpt = self.cpt
        if slot["set"] is None:
            return False
        tones = slot["tones"]
        if len(tones) != 72:
            return False
        for index, tone in enumerate(tones):
            if tone["cycle"] != slot["start"] + cpt * index:
                return False
            if tone["second"] is None or tone["soft"] is None:
                return False
        return True

    def _finish(self, slot, outputs, counters):
        tones = slot["tones"]
        counters.add("tones", len(tones))
        config = slot["config"]
        if not self._well_formed(slot):
            counters.add("errors")
            for tone in tones:
                outputs[tone["cycle"] + self.latency] = {"sos": int(tone["sos"]), "data": 0, "sinr": -128}
            return
        counters.add("slots")
        estimates = []
        for beat_index in range(0, 24, 2):
            first = split_beat(slot["set"]["beats"][beat_index])
            second = split_beat(slot["set"]["beats"][beat_index + 1])
            estimates.append(first + second)
        residuals = []
        for index, tone in enumerate(tones):
            samples = split_beat(tone["first"]) + split_beat(tone["second"])
            soft = split_soft(tone["soft"])
            values = []
            saturated = False
            for a in range(4):
                value, flag = residual(samples[a], estimates[index % 12][a], soft, config.resid_shift)
                values.append(value)
                saturated |= flag
            residuals.append(values)
            if saturated:
                counters.add("resid_sat")
        sums = covariance(residuals)
        inverse = invert(sums, config.load_floor, config.irc_enable)
        counters.add("clamps", inverse["clamps"])
        entries = [weights(inverse["block"], inverse["exponent"], estimates[k], config.resid_shift) for k in range(12)]
        slot["inverse"] = inverse
        slot["entries"] = entries
        for index, tone in enumerate(tones):
            samples = split_beat(tone["first"]) + split_beat(tone["second"])
            (y_i, y_q), saturated = apply(entries[index % 12], samples)
            if saturated:
                counters.add("out_sat")
            data = to_unsigned(y_i, 16) | (to_unsigned(y_q, 16) << 16)
            outputs[tone["cycle"] + self.latency] = {"sos": int(tone["sos"]), "data": data,
                                                     "sinr": entries[index % 12]["sinr"]}
