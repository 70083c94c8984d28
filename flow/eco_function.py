# ============================================================================
# eco_function.py : functional ECO by cone copy from a new netlist
# ============================================================================
# Run in the flow environment (make eco-function). It reads the old and the
# new synthesized netlists (SAKER_ECO_OLD_SYNTH, SAKER_ECO_NEW_SYNTH) and the
# start database (SAKER_ECO_IN), and writes RESULTS_DIR/STEM.odb, where STEM
# is SAKER_ECO_FUNCTION.
#
# No tool computes a functional patch, so the change is found and copied
# here. Every net of the old and the new synthesized netlist and of the
# routed start database gets a structural key: the cell function (drive and
# threshold voltage dropped) over the keys of its inputs, down to flip-flop
# outputs, macro outputs, ports and constants, which are keyed by name.
# Buffers and delay cells are transparent, inverter pairs cancel and the
# inputs of commutative pins are sorted, so the repairs of the layout
# (sizing, buffering, hold cells, pin swaps) keep a net's key. An endpoint
# whose key differs between the two netlists, or that only the new one has,
# has changed. Its new cone is copied into the start database, each net
# whose key the layout already has is reused, and the gates that drove the
# old cone and now drive nothing are removed.
#
# New flip-flops are scan flip-flops on a leaf of the clock net whose key is
# that of their clock in the new netlist, next to a flip-flop of that leaf.
# A leaf that would take more than LEAF_SHARE of them gets a copy of its
# buffer for them. The new flip-flops of a leaf are stitched, as one run,
# into the chain of one of its flip-flops, in front of it. Each takes the
# scan-enable net of the nearest start flip-flop whose net has gained fewer
# than SE_SHARE of them.
#
# STEM names the lists that the routing round reads: STEM_cells.txt (new
# cells), STEM_nets.txt (nets whose pins changed), STEM_signal_nets.txt
# (those that are not clock or supply nets), STEM_removed.txt (start cells
# removed) and STEM_report.txt.

import gzip
import hashlib
import os
import re
import sys

import numpy as np
import odb

sys.setrecursionlimit(100000)

LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
LIBERTY_FLAVOURS = ("LVT", "SLVT", "RVT")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
STATEFUL = ("DFF", "SDF", "DLL", "DHL", "ICG")
SCAN_MASTER = "SDFHx1_ASAP7_75t_L"
NAME_PREFIX = "eco_function_"
# New flip-flops that a clock leaf takes on its own net; more get a copy of
# its buffer
LEAF_SHARE = 4
# New flip-flops that one scan-enable net takes. The scan-enable tree ends
# in BUFx4f leaves of 21 to 25 flip-flops; in run entries_layout one leaf
# took 67 new ones and its slew rose to 361.6 ps against 320 ps at SS,
# while one of 58 pins stayed under the limit.
SE_SHARE = 6

# 65,536 random patterns a net. A register of the read mux that changes only
# at one of 1,024 addresses differs in about 30 of them.
WORDS = 1024


def fail(message):
    print(f"[ERROR FLW-0180] eco_function: {message}", flush=True)
    sys.exit(1)


def info(message):
    print(f"[INFO FLW-0181] eco_function: {message}", flush=True)


def function_of(master):
    return re.sub(r"x(p?\d+(p\d+)?)f?_ASAP7_75t_\w+$", "", master.getName())


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).hexdigest()


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

def cell_functions():
    functions = {}
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            names = [name for name in os.listdir(LIBERTY_DIR)
                     if name.startswith(f"asap7sc7p5t_{group}_{flavour}_SS_") and name.endswith(".lib.gz")]
            if len(names) != 1:
                fail(f"no single {group} {flavour} SS Liberty file in {LIBERTY_DIR}")
            cell = pin = None
            with gzip.open(os.path.join(LIBERTY_DIR, names[0]), "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\((\w+)\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\((\w+)\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                    if match and cell and pin:
                        text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        if not re.fullmatch(r"[\w\s~&|^()]+", text):
                            fail(f"unread function of {cell}/{pin}: {match.group(1)}")
                        functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# ----------------------------------------------------------------------------
# Random-pattern signatures
# ----------------------------------------------------------------------------

class Signatures:
    """Value of every net under random values of the flip-flops, latches,
    clock gates, macro outputs and ports, which are named alike in every
    database, so that equal functions give equal signatures."""

    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.memo = {}
        self.support_memo = {}
        self.zero = np.zeros(WORDS, dtype=np.uint64)
        self.ones = ~self.zero

    @staticmethod
    def leaf(*name):
        seed = int(digest(*name), 16)
        return np.random.Generator(np.random.PCG64(seed)).integers(0, 2 ** 64, WORDS, dtype=np.uint64)

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def source(self, net):
        """The leaf that a net is, or None for a gate output."""
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("INPUT", "INOUT"):
                return ("PORT", bterm.getName())
        iterm = self.driver(net)
        if iterm is None:
            return ("UNDRIVEN", net.getName())
        inst = iterm.getInst()
        master = inst.getMaster()
        function = function_of(master)
        if master.isBlock():
            return ("MACRO", inst.getName(), iterm.getMTerm().getName())
        if function.startswith(STATEFUL):
            return ("STATE", inst.getName())
        if function.startswith("TIEHI"):
            return ("CONST", 1)
        if function.startswith("TIELO"):
            return ("CONST", 0)
        return None

    def net(self, net):
        name = net.getName()
        value = self.memo.get(name)
        if value is not None:
            return value
        leaf = self.source(net)
        if leaf is None:
            iterm = self.driver(net)
            inst = iterm.getInst()
            code = self.functions.get((inst.getMaster().getName(), iterm.getMTerm().getName()))
            if code is None:
                fail(f"no Liberty function for {inst.getMaster().getName()}/{iterm.getMTerm().getName()}")
            inputs = {}
            for pin in inst.getITerms():
                if pin.isInputSignal():
                    inputs[pin.getMTerm().getName()] = self.zero if pin.getNet() is None else self.net(pin.getNet())
            value = eval(code, {}, inputs)
        elif leaf[0] == "CONST":
            value = self.ones if leaf[1] else self.zero
        else:
            value = self.leaf(*leaf)
        self.memo[name] = value
        return value

    def key(self, net):
        return hashlib.blake2b(self.net(net).tobytes(), digest_size=16).hexdigest()

    def constant(self, net):
        value = self.net(net)
        return not value.any() or not (~value).any()

    def support(self, net):
        name = net.getName()
        found = self.support_memo.get(name)
        if found is not None:
            return found
        leaf = self.source(net)
        if leaf is not None:
            found = frozenset([leaf]) if leaf[0] != "CONST" else frozenset()
        else:
            inst = self.driver(net).getInst()
            found = frozenset()
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None:
                    found = found | self.support(pin.getNet())
        self.support_memo[name] = found
        return found


# Root of a clock net through the tree's buffers and inverters: a port or a
# clock gate, with the number of inversions
def clock_root(net):
    inverted = 0
    for _ in range(256):
        for bterm in net.getBTerms():
            return ("PORT", bterm.getName(), inverted)
        driver = Signatures.driver(net)
        if driver is None:
            return ("UNDRIVEN", net.getName(), inverted)
        inst = driver.getInst()
        function = function_of(inst.getMaster())
        if function.startswith("ICG"):
            return ("ICG", inst.getName(), inverted)
        if function not in BUFFERS and function not in INVERTERS:
            return ("CELL", inst.getName(), inverted)
        inverted ^= function in INVERTERS
        net = [i for i in inst.getITerms() if i.isInputSignal()][0].getNet()
    return ("DEEP", net.getName(), inverted)


def endpoints(block):
    """Every input pin whose cone is judged, keyed by a stable name."""
    points = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        function = function_of(master)
        if master.isBlock() or function.startswith(("DFF", "SDF", "DLL", "DHL", "ICG")):
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                pin = iterm.getMTerm().getName()
                # scan pins exist only in the layout
                if pin in ("SI", "SE") and function.startswith("SDF"):
                    continue
                points[(inst.getName(), pin)] = iterm
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            points[("port", bterm.getName())] = bterm
    return points


def point_net(point):
    return point.getNet()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def module_of(inst):
    name = inst.getName() if inst is not None else ""
    return name.rsplit("/", 1)[0] if "/" in name else ""


# The cell that computes a net, through buffers and delay cells
def logic_driver(net):
    for _ in range(64):
        iterm = Signatures.driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        if function_of(inst.getMaster()) not in BUFFERS or len(inputs) != 1 or inputs[0].getNet() is None:
            return inst
        net = inputs[0].getNet()
    return None


# A layout net is reused only where its logic lies in the module of the new
# gate or in one that contains it. An equal signal of another unit is far
# away: the reset of a counter in u_clamps, reused by u_causes, read -108 ps
# of setup at global route in the first attempt.
def nearby(layout_module, new_module):
    return layout_module == new_module or layout_module == "" or new_module.startswith(layout_module + "/")


def mean(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def main():
    results = os.environ["RESULTS_DIR"]
    stem = os.environ["SAKER_ECO_FUNCTION"]
    old_path = os.environ["SAKER_ECO_OLD_SYNTH"]
    new_path = os.environ["SAKER_ECO_NEW_SYNTH"]
    start_path = os.path.join(results, os.environ["SAKER_ECO_IN"])
    out_path = os.path.join(results, f"{stem}.odb")
    _, old = load(old_path)
    _, new = load(new_path)
    start_db, layout = load(start_path)
    functions = cell_functions()
    old_keys, new_keys, layout_keys = Signatures(old, functions), Signatures(new, functions), Signatures(layout, functions)

    # Changed endpoints
    old_points = endpoints(old)
    new_points = endpoints(new)
    changed = []
    for name, point in sorted(new_points.items()):
        if name not in old_points:
            changed.append((name, "new"))
        elif name[1] in ("CLK", "GCLK"):
            if clock_root(point_net(point)) != clock_root(point_net(old_points[name])):
                changed.append((name, "changed"))
        elif point_net(point) is None or point_net(old_points[name]) is None:
            if (point_net(point) is None) != (point_net(old_points[name]) is None):
                changed.append((name, "changed"))
        elif new_keys.key(point_net(point)) != old_keys.key(point_net(old_points[name])):
            changed.append((name, "changed"))
    gone = sorted(name for name in old_points if name not in new_points)
    info(f"{len(new_points)} endpoints, {len(changed)} changed or new, {len(gone)} gone")
    for name, kind in changed:
        info(f"  {kind:8s} {name[0]}/{name[1]}")
    if gone:
        fail(f"endpoints only in the old netlist: {gone[:10]}")

    # Signatures of every layout net. A constant signature is no proof of a
    # constant (a counter's carry out is one), so such nets are never reused.
    layout_nets = {}
    tie_nets = {}
    for net in layout.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        leaf = layout_keys.source(net)
        if leaf is not None and leaf[0] == "CONST":
            tie_nets.setdefault(leaf[1], net)
            continue
        if leaf is not None and leaf[0] == "UNDRIVEN":
            continue
        if layout_keys.constant(net):
            continue
        key = layout_keys.key(net)
        driver = layout_keys.driver(net)
        # prefer the net at a logic output over one behind a buffer or delay cell
        rank = 1
        if driver is not None and function_of(driver.getInst().getMaster()) in BUFFERS:
            rank = 2
        if key not in layout_nets or rank < layout_nets[key][0]:
            layout_nets[key] = (rank, net)
    info(f"{len(layout_nets)} distinct keys among the layout's nets")

    micron = layout.getDbUnitsPerMicron()
    new_insts = []
    touched = set()
    mapped = {}
    report = []

    info("creating flip-flops")
    # New flip-flops, created first without a clock, since the copied cones
    # end on them
    scan_master = start_db.findMaster(SCAN_MASTER)
    if scan_master is None:
        fail(f"no master {SCAN_MASTER}")
    new_flops = []
    for (inst_name, pin), kind in changed:
        if inst_name == "port" or layout.findInst(inst_name) is not None:
            continue
        source = new.findInst(inst_name)
        if not function_of(source.getMaster()).startswith("DFF"):
            fail(f"new endpoint {inst_name}/{pin} is not on a flip-flop")
        if inst_name in [flop[0].getName() for flop in new_flops]:
            continue
        flop = odb.dbInst_create(layout, scan_master, inst_name)
        if flop is None:
            fail(f"cannot create {inst_name}")
        module = inst_name.rsplit("/", 1)[0] + "/" if "/" in inst_name else ""
        output = odb.dbNet_create(layout, f"{module}{NAME_PREFIX}q_{len(new_flops)}")
        flop.findITerm("QN").connect(output)
        touched.add(output.getName())
        mapped[source.findITerm("QN").getNet().getName()] = output
        new_insts.append(flop)
        new_flops.append((flop, source))

    # Cone copy
    counter = [0]
    reused = [0]

    def layout_net(net):
        """The layout net that carries the new netlist's net, copied if needed."""
        if net.getName() in mapped:
            return mapped[net.getName()]
        leaf = new_keys.source(net)
        if leaf is not None and leaf[0] == "CONST" and leaf[1] in tie_nets:
            mapped[net.getName()] = tie_nets[leaf[1]]
            return tie_nets[leaf[1]]
        if leaf is not None and leaf[0] == "STATE" and layout.findInst(leaf[1]) is not None:
            output = [i for i in layout.findInst(leaf[1]).getITerms() if i.isOutputSignal()][0].getNet()
            mapped[net.getName()] = output
            return output
        if leaf is not None and leaf[0] == "PORT":
            found = layout_nets.get(new_keys.key(net))
            if found is None:
                fail(f"no layout net for port {leaf[1]}")
            mapped[net.getName()] = found[1]
            return found[1]
        driver = new_keys.driver(net)
        if not new_keys.constant(net) and driver is not None:
            found = layout_nets.get(new_keys.key(net))
            if found is not None and layout_keys.support(found[1]) == new_keys.support(net) \
                    and nearby(module_of(logic_driver(found[1])), module_of(driver.getInst())):
                mapped[net.getName()] = found[1]
                reused[0] += 1
                return found[1]
        if driver is None:
            fail(f"net {net.getName()} of the new netlist has no driver and no layout twin")
        source = driver.getInst()
        function = function_of(source.getMaster())
        if function.startswith(("DFF", "SDF", "DLL", "DHL", "ICG")) or source.getMaster().isBlock():
            fail(f"sequential or macro driver {source.getName()} has no layout twin")
        master = start_db.findMaster(source.getMaster().getName())
        if master is None:
            fail(f"no master {source.getMaster().getName()}")
        counter[0] += 1
        module = source.getName().rsplit("/", 1)[0] + "/" if "/" in source.getName() else ""
        copy = odb.dbInst_create(layout, master, f"{module}{NAME_PREFIX}{counter[0]}")
        new_insts.append(copy)
        output = odb.dbNet_create(layout, f"{module}{NAME_PREFIX}net_{counter[0]}")
        touched.add(output.getName())
        copy.findITerm(driver.getMTerm().getName()).connect(output)
        mapped[net.getName()] = output
        for iterm in source.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                target = layout_net(iterm.getNet())
                copy.findITerm(iterm.getMTerm().getName()).connect(target)
                touched.add(target.getName())
        return output

    info("copying cones")
    old_drivers = []
    new_flop_names = {flop.getName() for flop, _ in new_flops}
    for (inst_name, pin), kind in changed:
        if inst_name == "port":
            fail(f"output port {pin} changed; ports are not edited")
        if pin == "CLK" or pin == "GCLK":
            if inst_name in new_flop_names:
                continue
            fail(f"the clock of {inst_name} changed; clocks are not edited")
        point = new_points[(inst_name, pin)]
        net = layout_net(point_net(point))
        inst = layout.findInst(inst_name)
        iterm = inst.findITerm(pin)
        old_net = iterm.getNet()
        if old_net is not None and old_net.getName() == net.getName():
            continue
        if old_net is not None:
            iterm.disconnect()
            touched.add(old_net.getName())
            old_drivers.append(old_net)
        iterm.connect(net)
        touched.add(net.getName())
        report.append(f"endpoint {inst_name}/{pin} ({kind}): {old_net.getName() if old_net else 'open'} -> {net.getName()}")

    info("removing dead gates")
    # Dead gates of the old cones
    removed = []
    queue = [net.getName() for net in old_drivers]
    while queue:
        net = layout.findNet(queue.pop())
        if net is None:
            continue
        if net.getBTerms() or any(i.isInputSignal() for i in net.getITerms()):
            continue
        driver = Signatures.driver(net)
        if driver is None:
            touched.discard(net.getName())
            odb.dbNet_destroy(net)
            continue
        inst = driver.getInst()
        master = inst.getMaster()
        function = function_of(master)
        if master.isBlock() or function.startswith(STATEFUL + ("TIE",)):
            continue
        outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        if any(other.getName() != net.getName() and
               (other.getBTerms() or any(j.isInputSignal() for j in other.getITerms()))
               for other in outputs):
            continue
        inputs = [i.getNet().getName() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        removed.append((inst.getName(), master.getName()))
        for other in outputs:
            touched.discard(other.getName())
        odb.dbInst_destroy(inst)
        for other in outputs:
            odb.dbNet_destroy(other)
        touched.update(inputs)
        queue.extend(inputs)

    # Places of the new cells: the mean of their placed neighbours, in a few
    # passes from the placed layout inwards
    def relax(movable):
        for _ in range(12):
            for inst in movable:
                points = []
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                        continue
                    if iterm.getMTerm().getName() in ("SI", "SE", "CLK"):
                        continue
                    for other in net.getITerms():
                        if other.getInst().getName() != inst.getName() and other.getInst().isPlaced():
                            points.append(other.getInst().getLocation())
                    points += [(p.getBBox().xCenter(), p.getBBox().yCenter())
                               for bterm in net.getBTerms() for p in bterm.getBPins()]
                if points:
                    x, y = mean(points)
                    inst.setLocation(x, y)
                    inst.setPlacementStatus("PLACED")
        for inst in movable:
            if not inst.isPlaced():
                fail(f"no place found for {inst.getName()}")

    info("placing")
    relax(new_insts)

    # Clock leaf and neighbour of each new flip-flop: the nearest start
    # flip-flop whose clock has the same key, on whose place it is put
    leaves = {}
    for net in layout.getNets():
        sinks = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK"
                 and function_of(iterm.getInst().getMaster()).startswith("SDF")
                 and iterm.getInst().getName() not in new_flop_names]
        if sinks:
            leaves.setdefault(clock_root(net), []).append((net, sinks))
    groups = {}
    for flop, source in new_flops:
        clock_key = clock_root(source.findITerm("CLK").getNet())
        if clock_key not in leaves:
            fail(f"no clock leaf with the key of {flop.getName()}'s clock")
        wx, wy = flop.getLocation()
        best = None
        for net, sinks in leaves[clock_key]:
            for sink in sinks:
                x, y = sink.getInst().getLocation()
                distance = abs(x - wx) + abs(y - wy)
                if best is None or distance < best[0]:
                    best = (distance, net, sink.getInst())
        distance, leaf, neighbour = best
        x, y = neighbour.getLocation()
        flop.setOrient(neighbour.getOrient())
        flop.setLocation(x, y)
        groups.setdefault(leaf.getName(), (leaf, []))[1].append((flop, neighbour, distance))

    # A leaf that would gain more than LEAF_SHARE new flip-flops keeps its
    # load, and they get a copy of its buffer, driven from the same net and
    # placed at their centre, so that they share its latency. In the first
    # attempt, leaves of 14 to 23 sinks took up to 33 new ones, and one
    # leaf's delay rose from 24 to 42 ps, which put hold misses on every
    # path into it.
    # Scan-enable nets of the start flip-flops, and the new flip-flops that
    # each has taken
    enable_sinks = []
    for inst in layout.getInsts():
        if inst.getName() in new_flop_names or not function_of(inst.getMaster()).startswith("SDF"):
            continue
        iterm = inst.findITerm("SE")
        if iterm is not None and iterm.getNet() is not None:
            enable_sinks.append((inst.getLocation(), iterm.getNet()))
    if not enable_sinks:
        fail("no start flip-flop has a scan-enable net")
    enable_taken = {}

    def scan_enable_net(flop):
        wx, wy = flop.getLocation()
        for (x, y), net in sorted(enable_sinks, key=lambda sink: abs(sink[0][0] - wx) + abs(sink[0][1] - wy)):
            if enable_taken.get(net.getName(), 0) < SE_SHARE:
                enable_taken[net.getName()] = enable_taken.get(net.getName(), 0) + 1
                return net
        fail(f"no scan-enable net left for {flop.getName()}")

    clones = 0
    for leaf_name in sorted(groups):
        leaf, members = groups[leaf_name]
        clock_net = leaf
        driver = Signatures.driver(leaf)
        if len(members) > LEAF_SHARE and driver is not None \
                and function_of(driver.getInst().getMaster()) in BUFFERS:
            buffer = driver.getInst()
            inputs = [i for i in buffer.getITerms() if i.isInputSignal()]
            if len(inputs) != 1 or inputs[0].getNet() is None:
                fail(f"clock buffer {buffer.getName()} has no single driven input")
            parent = inputs[0].getNet()
            module = buffer.getName().rsplit("/", 1)[0] + "/" if "/" in buffer.getName() else ""
            clone = odb.dbInst_create(layout, buffer.getMaster(), f"{module}{NAME_PREFIX}clk_{clones}")
            clock_net = odb.dbNet_create(layout, f"{module}{NAME_PREFIX}clknet_{clones}")
            clock_net.setSigType("CLOCK")
            clones += 1
            clone.findITerm(inputs[0].getMTerm().getName()).connect(parent)
            clone.findITerm(driver.getMTerm().getName()).connect(clock_net)
            x, y = mean([flop.getLocation() for flop, _, _ in members])
            clone.setOrient(buffer.getOrient())
            clone.setLocation(x, y)
            clone.setPlacementStatus("PLACED")
            new_insts.append(clone)
            touched.update([parent.getName(), clock_net.getName()])
            report.append(f"leaf {leaf.getName()}: {len(members)} new flip-flops on its copy {clone.getName()}")

        # The leaf's new flip-flops form one run of the scan chain, in front
        # of the first one's neighbour, ordered nearest first from it, so
        # that the chain meets start flip-flops at two links only.
        members = sorted(members, key=lambda member: member[0].getName())
        anchor = members[0][1]
        order = []
        rest = [member for member in members]
        at = anchor.getLocation()
        while rest:
            nearest = min(rest, key=lambda member: abs(member[0].getLocation()[0] - at[0])
                          + abs(member[0].getLocation()[1] - at[1]))
            rest.remove(nearest)
            order.append(nearest)
            at = nearest[0].getLocation()
        link = anchor.findITerm("SI").getNet()
        anchor.findITerm("SI").disconnect()
        touched.update([link.getName(), clock_net.getName()])
        # order runs from the anchor backwards: the farthest flip-flop takes
        # the anchor's old scan input
        for flop, neighbour, distance in reversed(order):
            flop.findITerm("CLK").connect(clock_net)
            scan_enable = scan_enable_net(flop)
            flop.findITerm("SE").connect(scan_enable)
            touched.add(scan_enable.getName())
            flop.findITerm("SI").connect(link)
            link = flop.findITerm("QN").getNet()
            report.append(f"flop {flop.getName()}: leaf {clock_net.getName()}, scan enable {scan_enable.getName()}, near {neighbour.getName()}, "
                          f"in front of {anchor.getName()}, {distance / micron:.1f} um from its logic")
        anchor.findITerm("SI").connect(link)
    info(f"{clones} clock leaves copied for their new flip-flops")
    info(f"{len(enable_taken)} scan-enable nets take new flip-flops, at most {max(enable_taken.values(), default=0)} each")

    clone_names = {inst.getName() for inst in new_insts if inst.getName().rsplit("/", 1)[-1].startswith(NAME_PREFIX + "clk_")}
    relax([inst for inst in new_insts if inst.getName() not in new_flop_names | clone_names])

    # Lists
    functional = [inst for inst in new_insts]
    with open(os.path.join(results, f"{stem}_cells.txt"), "w") as handle:
        for inst in functional:
            handle.write(inst.getName() + "\n")
    with open(os.path.join(results, f"{stem}_nets.txt"), "w") as handle:
        for name in sorted(touched):
            if layout.findNet(name) is not None:
                handle.write(name + "\n")
    # Signal nets alone take the placement estimate in the first round:
    # clock leaves keep their extracted wires
    with open(os.path.join(results, f"{stem}_signal_nets.txt"), "w") as handle:
        for name in sorted(touched):
            net = layout.findNet(name)
            if net is not None and net.getSigType() == "SIGNAL":
                handle.write(name + "\n")
    with open(os.path.join(results, f"{stem}_removed.txt"), "w") as handle:
        for name, master in removed:
            handle.write(f"{name} {master}\n")
    kinds = {}
    for inst in functional:
        kind = "flip-flop" if function_of(inst.getMaster()).startswith("SDF") else \
            "clock buffer" if inst.getName() in clone_names else "logic"
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = (f"{len(changed)} endpoints changed or new, {len(new_flops)} flip-flops added, {reused[0]} layout nets reused, "
               f"{len(functional)} cells added ({', '.join(f'{v} {k}' for k, v in sorted(kinds.items()))}), "
               f"{len(removed)} removed, {len(touched)} nets touched")
    with open(os.path.join(results, f"{stem}_report.txt"), "w") as handle:
        handle.write(summary + "\n")
        for name, kind in changed:
            handle.write(f"{kind} {name[0]}/{name[1]}\n")
        for line in report:
            handle.write(line + "\n")
        for name, master in removed:
            handle.write(f"removed {name} {master}\n")
    info(summary)
    odb.write_db(start_db, out_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
