#!/usr/bin/env python3
# ============================================================================
# inverter_schedule.py : static schedule of the inverter datapath
# ============================================================================

import argparse
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import irc_arith as arith  # noqa: E402

# ----------------------------------------------------------------------------
# Pipeline timing of rtl/irc_inverter*.sv, in steps from start (step 0)
# ----------------------------------------------------------------------------

FMA_LATENCY        = 9    # issue (operand read) to result readable
RECIPROCAL_LATENCY = 17   # pivot issue to reciprocal readable
LOAD_FIRST         = 5    # converter selects load value 0
CONVERT_DELAY      = 3    # converter select to converter output readable

def package_value(name):
    with open(os.path.join(ROOT, "rtl", "irc_pkg.sv")) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if match is None:
        raise SystemExit("%s not found in rtl/irc_pkg.sv" % name)
    return int(match.group(1))


INVERTER_LATENCY = package_value("INVERTER_LATENCY")  # done; outputs load in the step before

LOAD_ORDER  = ["N00", "N10", "N20", "N30", "N11", "N21", "N31", "N22", "N32", "N33"]
BLOCK_ORDER = ["I00", "I11", "I22", "I33", "I01", "I02", "I03", "I12", "I13", "I23"]

# fixed sources ahead of the general entries
ZERO, ONE, CONVERTED = "ZERO", "ONE", "CONVERTED"
RECIPROCALS = ["R0", "R1", "R2", "R3"]
FIXED_SOURCES = [ZERO, ONE, CONVERTED] + RECIPROCALS


# ----------------------------------------------------------------------------
# Operation graph of irc_arith.invert
# ----------------------------------------------------------------------------

class Operation:
    def __init__(self, name, accumulator, a, b, conjugate=False, negate=False,
                 pivot=None, track=False, fixed=None):
        self.name = name
        self.accumulator = accumulator  # (value, negated)
        self.a = a
        self.b = b
        self.conjugate = conjugate
        self.negate = negate
        self.pivot = pivot
        self.track = track
        self.fixed = fixed
        self.issue = None


def plain(value):
    return (value, False)


def negated(value):
    return (value, True)


def build_operations():
    """One fused multiply-add per model fma, in the order of the model.

    M_ij = -L_ij for i = j + 1 and the chain starts -L_ij are exact, so they
    are kept as negated references to L instead of operations of their own.
    """
    operations = []

    def add(*args, **kwargs):
        operations.append(Operation(*args, **kwargs))

    # from_integer of the loaded values, as N x from_integer(1)
    for index, name in enumerate(LOAD_ORDER):
        if name == "N00":
            target = "D0"
        elif name[2] == "0":
            target = "W" + name[1:]
        else:
            target = "F" + name[1:]
        add(target, plain(ZERO), plain(CONVERTED), plain(ONE),
            pivot=0 if name == "N00" else None, fixed=LOAD_FIRST + CONVERT_DELAY + index)

    # factor
    for j in range(4):
        for i in range(j + 1, 4):
            if j > 0:
                previous = "F%d%d" % (i, j)
                for k in range(j):
                    name = "W%d%d" % (i, j) if k == j - 1 else "W%d%d_%d" % (i, j, k)
                    add(name, plain(previous), plain("L%d%d" % (i, k)), plain("W%d%d" % (j, k)),
                        conjugate=True, negate=True)
                    previous = name
            add("L%d%d" % (i, j), plain(ZERO), plain("W%d%d" % (i, j)), plain("R%d" % j))
        if j + 1 < 4:
            pivot = j + 1
            previous = "F%d%d" % (pivot, pivot)
            for k in range(pivot):
                name = "D%d" % pivot if k == pivot - 1 else "D%d_%d" % (pivot, k)
                add(name, plain(previous), plain("L%d%d" % (pivot, k)), plain("W%d%d" % (pivot, k)),
                    conjugate=True, negate=True, pivot=pivot if k == pivot - 1 else None)
                previous = name

    # inverse factor
    inverse_factor = {}
    for j in range(3):
        for i in range(j + 1, 4):
            value = negated("L%d%d" % (i, j))
            for k in range(j + 1, i):
                name = "M%d%d" % (i, j) if k == i - 1 else "M%d%d_%d" % (i, j, k)
                add(name, value, plain("L%d%d" % (i, k)), inverse_factor[(k, j)], negate=True)
                value = plain(name)
            inverse_factor[(i, j)] = value

    # rows scaled by the pivot reciprocals
    for j in range(3):
        for k in range(j + 1, 4):
            add("V%d%d" % (k, j), plain(ZERO), plain("R%d" % k), inverse_factor[(k, j)])

    # diagonal of the inverse
    for a in range(3):
        value = plain("R%d" % a)
        for k in range(a + 1, 4):
            name = "I%d%d" % (a, a) if k == 3 else "I%d%d_%d" % (a, a, k)
            add(name, value, inverse_factor[(k, a)], plain("V%d%d" % (k, a)),
                conjugate=True, track=(k == 3))
            value = plain(name)

    # off-diagonal entries of the inverse
    for a, b in arith.PAIRS:
        name = "I%d%d" % (a, b) if b == 3 else "I%d%d_%d" % (a, b, b)
        add(name, plain(ZERO), plain("R%d" % b), inverse_factor[(b, a)], conjugate=True)
        value = plain(name)
        for k in range(b + 1, 4):
            name = "I%d%d" % (a, b) if k == 3 else "I%d%d_%d" % (a, b, k)
            add(name, value, plain("V%d%d" % (k, b)), inverse_factor[(k, a)], conjugate=True)
            value = plain(name)
    return operations


# ----------------------------------------------------------------------------
# List scheduling on one issue slot
# ----------------------------------------------------------------------------

def producer_of(name):
    return "D" + name[1] if name in RECIPROCALS else name


def ready_time(value, producers):
    """Step from which the value can be read, None while its producer is unscheduled."""
    name = value[0]
    if name in (ZERO, ONE, CONVERTED):
        return 0
    producer = producers[producer_of(name)]
    latency = RECIPROCAL_LATENCY if name in RECIPROCALS else FMA_LATENCY
    return None if producer.issue is None else producer.issue + latency


def schedule(operations):
    producers = {operation.name: operation for operation in operations}
    consumers = {operation.name: [] for operation in operations}
    for operation in operations:
        for value in (operation.accumulator, operation.a, operation.b):
            name = producer_of(value[0])
            if name in consumers:
                consumers[name].append(operation)

    # priority: longest latency path to the end
    priority = {}

    def path(operation):
        if operation.name not in priority:
            delay = RECIPROCAL_LATENCY if operation.pivot is not None else FMA_LATENCY
            longest = max([path(consumer) for consumer in consumers[operation.name]], default=0)
            priority[operation.name] = delay + longest
        return priority[operation.name]

    for operation in operations:
        path(operation)

    busy = {}
    for operation in operations:
        if operation.fixed is not None:
            operation.issue = operation.fixed
            busy[operation.fixed] = operation
    pending = [operation for operation in operations if operation.fixed is None]
    step = 0
    while pending:
        if step not in busy:
            candidates = []
            for operation in pending:
                times = [ready_time(value, producers)
                         for value in (operation.accumulator, operation.a, operation.b)]
                if None not in times and max(times) <= step:
                    candidates.append(operation)
            if candidates:
                chosen = max(candidates, key=lambda operation: (priority[operation.name],
                                                                -operations.index(operation)))
                chosen.issue = step
                busy[step] = chosen
                pending.remove(chosen)
        step += 1
    return producers, busy


# ----------------------------------------------------------------------------
# Block conversion reads and entry allocation
# ----------------------------------------------------------------------------

def place_conversions(producers, busy):
    """One read of the accumulator port per block value, once the top exponent is final."""
    tracked = [producers[name] for name in ("I00", "I11", "I22")]
    top_ready = max([operation.issue + FMA_LATENCY for operation in tracked] +
                    [producers["D3"].issue + RECIPROCAL_LATENCY])
    conversions = {}
    step = top_ready - 1
    for name in BLOCK_ORDER:
        if name == "I33":
            ready = producers["D3"].issue + RECIPROCAL_LATENCY
        else:
            ready = producers[name].issue + FMA_LATENCY
        step = max(step, ready)
        while step in busy:
            step += 1
        busy[step] = name
        conversions[name] = step
        step += 1
    last = max(conversions.values())
    assert last + CONVERT_DELAY <= INVERTER_LATENCY - 2, "block conversion finishes late"
    return conversions


def allocate(operations, conversions):
    """Interval allocation: an entry is reused once its last read is not after the next write."""
    last_read = {}
    for operation in operations:
        for value in (operation.accumulator, operation.a, operation.b):
            last_read[value[0]] = max(last_read.get(value[0], -1), operation.issue)
    for name, step in conversions.items():
        last_read[name] = max(last_read.get(name, -1), step)
    stored = sorted([operation for operation in operations if operation.pivot is None],
                    key=lambda operation: operation.issue)
    entry_free = []
    entry = {}
    for operation in stored:
        write = operation.issue + FMA_LATENCY - 1
        for index, free in enumerate(entry_free):
            if free <= write:
                entry[operation.name] = index
                entry_free[index] = last_read[operation.name]
                break
        else:
            entry[operation.name] = len(entry_free)
            entry_free.append(last_read[operation.name])
    return entry, len(entry_free)


# ----------------------------------------------------------------------------
# Step simulation with the model's primitives
# ----------------------------------------------------------------------------

def reciprocal_of_pivot(value):
    # A pivot whose imaginary part was the larger one is renormalized first.
    return arith.reciprocal(arith.normalize(value[0], 0, value[2]))


def simulate(operations, entries, conversions, sums, load_floor, irc_enable):
    n_diagonal, n_lower, block_shift = arith.load_and_normalize(sums, load_floor, irc_enable)
    loaded = []
    for name in LOAD_ORDER:
        i, j = int(name[1]), int(name[2])
        loaded.append((n_diagonal[i], 0) if i == j else n_lower[(i, j)])
    registers = {}
    writes = {}
    clamps = 0
    top = arith.ZERO_EXPONENT
    by_issue = {operation.issue: operation for operation in operations}
    conversion_at = {step: name for name, step in conversions.items()}
    block = [None] * 16
    constants = {ZERO: arith.ZERO, ONE: arith.from_integer(1)}

    def read(value, step):
        name, is_negated = value
        if name in constants:
            result = constants[name]
        elif name == CONVERTED:
            index = step - LOAD_FIRST - CONVERT_DELAY
            result = (loaded[index][0], loaded[index][1], 0)
        elif name in RECIPROCALS:
            result = registers[name]
        else:
            stored_name, result = registers[entries[name]]
            assert stored_name == name, (name, stored_name, step)
        if is_negated:
            result = (-result[0], -result[1], result[2])
        return result

    pending = None
    for step in range(INVERTER_LATENCY):
        for key, value in writes.pop(step, []):
            if key == "TOP":
                top = max(top, value)
            else:
                registers[key] = value
        if step == INVERTER_LATENCY - 1:
            break
        if pending is not None:
            value, position = pending
            shift = top - value[2]
            block_index = position if position < 4 else 4 + 2 * (position - 4)
            block[block_index] = arith.saturate(arith.round_shift(value[0], shift), 18)
            if position >= 4:
                block[block_index + 1] = arith.saturate(arith.round_shift(value[1], shift), 18)
            pending = None
        if step in by_issue:
            operation = by_issue[step]
            accumulator = read(operation.accumulator, step)
            a = read(operation.a, step)
            b = read(operation.b, step)
            result = arith.fma(accumulator, a, b, conjugate=operation.conjugate, negate=operation.negate)
            if operation.pivot is not None:
                pivot = (result[0], 0, result[2])
                if pivot[0] <= 0:
                    pivot = arith.from_integer(1)
                    clamps += 1
                reciprocal = reciprocal_of_pivot(pivot)
                writes.setdefault(step + RECIPROCAL_LATENCY, []).append(("R%d" % operation.pivot, reciprocal))
                if operation.pivot == 3:
                    writes[step + RECIPROCAL_LATENCY].append(("TOP", reciprocal[2]))
            else:
                writes.setdefault(step + FMA_LATENCY, []).append((entries[operation.name], (operation.name, result)))
                if operation.track:
                    writes[step + FMA_LATENCY].append(("TOP", result[2]))
        if step in conversion_at:
            name = conversion_at[step]
            value = read(plain("R3") if name == "I33" else plain(name), step)
            pending = (value, BLOCK_ORDER.index(name))
    return {"block": block, "exponent": top - block_shift, "clamps": clamps}


def random_sums(rng):
    strength = rng.choice([1, 4, 30, 127])
    tones = [[(rng.randint(-strength, strength), rng.randint(-strength, strength))
              for _ in range(4)] for _ in range(72)]
    return arith.covariance(tones)


def self_check(operations, entries, conversions, cases):
    rng = random.Random(1)
    original = arith.reciprocal
    for case in range(cases):
        sums = random_sums(rng)
        load_floor = rng.choice([0, 1, 16, rng.randint(0, 65535)])
        irc_enable = rng.choice([0, 1, 1])
        arith.reciprocal = lambda value: original(arith.normalize(value[0], 0, value[2]))
        try:
            expected = arith.invert(sums, load_floor, irc_enable)
        finally:
            arith.reciprocal = original
        got = simulate(operations, entries, conversions, sums, load_floor, irc_enable)
        for key in ("block", "exponent", "clamps"):
            if got[key] != expected[key]:
                raise SystemExit("schedule check failed in case %d on %s" % (case, key))


# ----------------------------------------------------------------------------
# SystemVerilog output
# ----------------------------------------------------------------------------

def source_index(value, entries):
    name = value[0]
    if name in FIXED_SOURCES:
        return FIXED_SOURCES.index(name)
    return len(FIXED_SOURCES) + entries[name]


def emit(path, operations, entries, entry_count, conversions):
    sources = len(FIXED_SOURCES) + entry_count
    select_bits = max(1, (sources - 1).bit_length())
    entry_bits = max(2, (entry_count - 1).bit_length())
    words = {}
    for operation in operations:
        product_negate = operation.negate ^ operation.a[1] ^ operation.b[1]
        fields = {
            "issue": 1,
            "select_a": source_index(operation.a, entries),
            "select_b": source_index(operation.b, entries),
            "select_c": source_index(operation.accumulator, entries),
            "negate": int(product_negate),
            "conjugate": int(operation.conjugate),
            "negate_c": int(operation.accumulator[1]),
            "write": int(operation.pivot is None),
            "destination": operation.pivot if operation.pivot is not None else entries[operation.name],
            "pivot": int(operation.pivot is not None),
            "track": int(operation.track),
        }
        words.setdefault(operation.issue, {"labels": []}).update(fields)
        words[operation.issue]["labels"].append(operation.name)
    for index, name in enumerate(LOAD_ORDER):
        word = words.setdefault(LOAD_FIRST + index, {"labels": []})
        word.update({"load": 1, "index": index})
        word["labels"].append("load " + name)
    for name, step in conversions.items():
        source = plain("R3") if name == "I33" else plain(name)
        word = words.setdefault(step, {"labels": []})
        word.update({"select_c": source_index(source, entries), "convert": 1,
                     "index": BLOCK_ORDER.index(name)})
        word["labels"].append("block " + name)

    widths = [("issue", 1), ("select_a", select_bits), ("select_b", select_bits),
              ("select_c", select_bits), ("negate", 1), ("conjugate", 1), ("negate_c", 1),
              ("write", 1), ("destination", entry_bits), ("pivot", 1), ("track", 1),
              ("load", 1), ("convert", 1), ("index", 4)]
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// irc_inverter_program.sv : inverter control word of every step",
        rule,
        "",
        "// Generated by scripts/inverter_schedule.py from model/irc_arith.py. Do not edit.",
        "",
        "package irc_inverter_program;",
        "",
        "  localparam int ENTRIES        = %d;" % entry_count,
        "  localparam int SOURCES        = %d;" % sources,
        "  localparam int ENTRY_BITS     = %d;" % entry_bits,
        "  localparam int PROGRAM_LENGTH = %d;" % (max(conversions.values()) + CONVERT_DELAY + 1),
        "",
        "  localparam int SOURCE_ZERO      = %d;" % FIXED_SOURCES.index(ZERO),
        "  localparam int SOURCE_ONE       = %d;" % FIXED_SOURCES.index(ONE),
        "  localparam int SOURCE_CONVERTED = %d;" % FIXED_SOURCES.index(CONVERTED),
        "  localparam int SOURCE_INVERSE   = %d;" % FIXED_SOURCES.index("R0"),
        "  localparam int SOURCE_ENTRY     = %d;" % len(FIXED_SOURCES),
        "",
        "  typedef struct packed {",
    ]
    for name, width in widths:
        kind = "logic" if width == 1 else "logic [%d:0]" % (width - 1)
        lines.append("    %-12s %s;" % (kind, name))
    lines += [
        "  } control_t;",
        "",
        "  function automatic control_t control_word(input logic [7:0] step);",
        "    control_t word;",
        "    case (step)",
    ]
    for step in sorted(words):
        fields = words[step]
        values = ", ".join("%d'd%d" % (width, fields.get(name, 0)) for name, width in widths)
        lines.append("      8'd%-3d: word = '{%s};  // %s" % (step, values, ", ".join(fields["labels"])))
    lines += [
        "      default: word = '0;",
        "    endcase",
        "    return word;",
        "  endfunction",
        "",
        "endpackage",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Schedule the inverter and write its control words.")
    parser.add_argument("--output", default=os.path.join(ROOT, "rtl", "irc_inverter_program.sv"))
    parser.add_argument("--cases", type=int, default=300, help="random cases of the schedule check")
    parser.add_argument("--report", action="store_true", help="print the schedule")
    arguments = parser.parse_args()

    operations = build_operations()
    producers, busy = schedule(operations)
    conversions = place_conversions(producers, busy)
    entries, entry_count = allocate(operations, conversions)
    self_check(operations, entries, conversions, arguments.cases)
    emit(arguments.output, operations, entries, entry_count, conversions)
    if arguments.report:
        for operation in sorted(operations, key=lambda operation: operation.issue):
            print("%4d  %-8s entry %s" % (operation.issue, operation.name,
                                          entries.get(operation.name, "pivot")))
        for name, step in sorted(conversions.items(), key=lambda item: item[1]):
            print("%4d  block %s" % (step, name))
    print("%d operations, %d entries, last block read in step %d" %
          (len(operations), entry_count, max(conversions.values())))


if __name__ == "__main__":
    main()
