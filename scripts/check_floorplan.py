# ============================================================================
# check_floorplan.py : hold a placed design to the floorplan plan
# ============================================================================
# Run in the flow environment (make run) with SAKER_ODB and SAKER_PLAN set.

import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slices

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT            = 2.0
ASPECT_TOLERANCE  = 0.01
UTILIZATION       = 0.54
UTIL_TOLERANCE    = 0.01
PLACED_UTIL_MAX   = 0.72    # after taps, scan, port buffers and repair
MACRO_HALO        = 2.0     # um free of cells around each macro
NORTH_GAP         = 2.2     # um from a macro's top to the core's top
CHAINS            = 16
TOP_SIGNAL_SUPPLY_MAX = 0.10  # of the top signal layer's area in the core

SIDES = [
    (r"^(chest_|tone_|soft_)", "west"),
    (r"^eq_", "east"),
    (r".", "south"),
]

# fakeram pins are on the macro's west side in R0, on its east side in MY
MACRO_FACING = {
    "fakeregfile_64x64": None,
    "fakeram7_256x32": None,
    "fakeram7_64x256": "east",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def environment(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: FAIL, {name} is not set")
    return os.environ[name]


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(block, plan):
    scale = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = (v / scale for v in slices.core_box(block))
    width, height = x1 - x0, y1 - y0
    core_area = width * height
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        fail(f"core aspect {width / height:.3f}, planned {ASPECT}")

    planned = (plan["cell_area_um2"] + plan["macro_area_um2"]) / core_area
    if abs(planned - UTILIZATION) > UTIL_TOLERANCE:
        fail(f"outline sized for {planned:.3f} of the synthesized area, planned {UTILIZATION}")

    placed = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                 for i in block.getInsts()) / scale ** 2
    if placed / core_area > PLACED_UTIL_MAX:
        fail(f"placed utilization {placed / core_area:.3f} over {PLACED_UTIL_MAX}")
    print(f"check_floorplan: core {width:.3f} x {height:.3f} um, outline at {planned:.3f}, "
          f"placed {placed / core_area:.3f}")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def check_macros(block):
    scale = block.getDbUnitsPerMicron()
    core = [v / scale for v in slices.core_box(block)]
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    if len(macros) != 6:
        fail(f"{len(macros)} macros, six planned")
    halo = int(MACRO_HALO * scale)
    for inst in macros:
        name = slices.plain_name(inst)
        orient = inst.getOrient()
        box = inst.getBBox()
        if orient not in ("R0", "MY"):
            fail(f"macro {name} in {orient}, only R0 and MY are planned")
        if core[3] - box.yMax() / scale > NORTH_GAP:
            fail(f"macro {name} is {core[3] - box.yMax() / scale:.2f} um below the north edge")
        facing = "west" if orient == "R0" else "east"
        wanted = MACRO_FACING.get(inst.getMaster().getName())
        if wanted and facing != wanted:
            fail(f"macro {name} faces its pins {facing}, planned {wanted}")
        for other in block.getInsts():
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            near = other.getBBox()
            if (near.xMin() < box.xMax() + halo and box.xMin() - halo < near.xMax()
                    and near.yMin() < box.yMax() + halo and box.yMin() - halo < near.yMax()):
                fail(f"cell {slices.plain_name(other)} inside the keep-out of {name}")
                break


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

def edge_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else math.inf


def check_pins(block, limits):
    die = block.getDieArea()
    top_signal = layer_number(limits["routing"]["top_layer"])
    top_supply = limits["routing"]["top_supply_layer"]
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer != top_supply:
                        fail(f"supply pin {name} on {layer}, planned {top_supply}")
                    continue
                if layer_number(layer) > top_signal:
                    fail(f"port {name} on {layer}, above {limits['routing']['top_layer']}")
                side = next(s for pattern, s in SIDES if re.match(pattern, name))
                found = edge_of(box, die)
                if found != side:
                    fail(f"port {name} on the {found} edge, planned {side}")


def check_settings(limits):
    top = limits["routing"]["top_layer"]
    if environment("MAX_ROUTING_LAYER") != top:
        fail(f"MAX_ROUTING_LAYER is {environment('MAX_ROUTING_LAYER')}, limits say {top}")
    if layer_number(environment("MIN_ROUTING_LAYER")) < 2:
        fail("signals are allowed on M1")


def check_grid(block, limits):
    top_signal = layer_number(limits["routing"]["top_layer"])
    supply_layers = set()
    top_area = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    layer = box.getTechLayer().getName()
                    supply_layers.add(layer)
                    if layer_number(layer) == top_signal:
                        top_area += box.getDX() * box.getDY()
    for layer in ("M8", "M9"):
        if layer not in supply_layers:
            fail(f"no supply straps on {layer}")
    # The top signal layer carries the straps that join M6 to M8; they may
    # take at most TOP_SIGNAL_SUPPLY_MAX of its area in the core.
    core = block.getCoreArea()
    share = top_area / (core.dx() * core.dy())
    if share > TOP_SIGNAL_SUPPLY_MAX:
        fail(f"supply straps take {share:.1%} of M{top_signal}, "
             f"more than {TOP_SIGNAL_SUPPLY_MAX:.0%}")
    print(f"check_floorplan: supply on {' '.join(sorted(supply_layers, key=layer_number))}, "
          f"signals up to M{top_signal}, supply {share:.1%} of M{top_signal}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(8):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        clock_pin = drivers[0].getInst().findITerm("CLK")
        if clock_pin is None:
            clock_pin = drivers[0].getInst().findITerm("A")
        net = clock_pin.getNet() if clock_pin else None
    return None


def through_buffers(net):
    """The net itself and every net that a buffer chain drives from it."""
    nets = [net]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            output = iterm.getInst().findITerm("Y").getNet()
            if output is not None:
                nets.extend(through_buffers(output))
    return nets


def check_chains(block):
    flops = sum(1 for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    linked = 0
    for k in range(CHAINS):
        start = block.findBTerm(f"scan_in[{k}]")
        end = block.findBTerm(f"scan_out[{k}]")
        if start is None or end is None:
            fail(f"chain {k} has no ports")
            continue
        net = start.getNet()
        clocks = set()
        length = 0
        while net is not None:
            reach = through_buffers(net)
            if any(end in list(n.getBTerms()) for n in reach):
                break
            loads = [i for n in reach for i in n.getITerms() if i.getMTerm().getName() == "SI"]
            if len(loads) != 1:
                fail(f"chain {k} breaks after {length} flops")
                break
            inst = loads[0].getInst()
            clocks.add(clock_port(inst.findITerm("CLK")))
            net = inst.findITerm("QN").getNet()
            length += 1
        if len(clocks) > 1:
            fail(f"chain {k} mixes clocks {sorted(map(str, clocks))}")
        linked += length
    if linked != flops:
        fail(f"{linked} of {flops} scan flops are on the chains")
    print(f"check_floorplan: {CHAINS} chains hold {linked} of {flops} scan flops")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    path = environment("SAKER_ODB")
    plan_path = os.path.join(environment("SAKER_PLAN"), "plan.json")
    limits_path = os.path.join(environment("SAKER_ROOT"), "signoff", "saker_irc.limits.toml")
    for needed in (path, plan_path, limits_path):
        if not os.path.exists(needed):
            sys.exit(f"check_floorplan: FAIL, missing {needed}")
    with open(plan_path) as source:
        plan = json.load(source)
    with open(limits_path, "rb") as source:
        limits = tomllib.load(source)

    _, block = slices.load(path)
    check_outline(block, plan)
    check_macros(block)
    check_pins(block, limits)
    check_settings(limits)
    check_grid(block, limits)
    check_chains(block)

    if failures:
        sys.exit(f"check_floorplan: FAIL, {len(failures)} problems in {os.path.basename(path)}")
    print(f"check_floorplan: PASS, {os.path.basename(path)}")


main()
