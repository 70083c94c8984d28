# ============================================================================
# floorplan.py : outline, macro and pin plan from the netlist
# ============================================================================
# Usage: openroad -python floorplan.py SYNTH.odb PLAN_DIR
# Writes outline.mk, macros.tcl, pins.tcl and plan.json into PLAN_DIR.

import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slices

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION  = 0.54     # cells and macros over the core
ASPECT       = 2.0      # width over height, data flowing west to east
MARGIN       = 2.16     # die to core, eight rows
ROW_HEIGHT   = 0.27
SITE_WIDTH   = 0.054
MACRO_GRID_X = 0.432    # sites and M5 tracks
MACRO_GRID_Y = 2.16     # rows and M4 tracks, so macro pins sit on tracks
PIN_PITCH    = 0.48     # ten M4 or M5 tracks

# Macros on the north edge, by buffer. fakeram pins are all on the west
# side of the macro, so R0 faces them west and MY faces them east.
# Position: left edge as a fraction of the core width.
MACROS = [
    ("fakeregfile_64x64", "chest",  [(0.10, "R0"), (None, "MY")]),
    ("fakeram7_256x32",   "tone",   [(0.50, "R0"), (None, "MY"), (0.635, "MY")]),
    ("fakeram7_64x256",   "weight", [(0.745, "MY")]),
]

# Pin groups by edge, in order from south to north (west, east) or from
# west to east (south). Each entry: port name pattern, span as fractions.
PINS = {
    "west": [
        (r"^soft_",  (0.08, 0.24)),
        (r"^tone_",  (0.26, 0.58)),
        (r"^chest_", (0.60, 0.92)),
    ],
    "east": [
        (r"^eq_",    (0.08, 0.50)),
    ],
    "south": [
        (r"^scan_en$",                        (0.04, 0.05)),
        (r"^scan_in",                         (0.06, 0.24)),
        (r"^rst_n$",                          (0.30, 0.31)),
        (r"^clk$",                            (0.33, 0.34)),
        (r"^(hresetn|hsel|htrans|hwrite|hsize|hready|haddr)", (0.38, 0.52)),
        (r"^hclk$",                           (0.53, 0.54)),
        (r"^hwdata",                          (0.55, 0.70)),
        (r"^(hrdata|hreadyout|hresp)",        (0.71, 0.84)),
        (r"^scan_out",                        (0.86, 0.98)),
    ],
}
EDGE_LAYER = {"west": "M4", "east": "M4", "south": "M5"}


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


# ----------------------------------------------------------------------------
# Area and outline
# ----------------------------------------------------------------------------

def areas(block):
    """Cell and macro area in um2, each flop at its scan twin's size."""
    db = block.getDb()
    scale = block.getDbUnitsPerMicron() ** 2
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        scan = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
        if scan:
            master = db.findMaster(f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}")
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def outline(cells, macros):
    core_area = (cells + macros) / UTILIZATION
    height = snap(math.sqrt(core_area / ASPECT), MACRO_GRID_Y)
    width = snap(height * ASPECT, MACRO_GRID_X)
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)
    return die, core


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def macro_plan(block, core):
    scale = block.getDbUnitsPerMicron()
    width = core[2] - core[0]
    lines = []
    placed = []
    for master_name, role, slots in MACROS:
        insts = sorted((i for i in block.getInsts() if i.getMaster().getName() == master_name),
                       key=slices.plain_name)
        if len(insts) != len(slots):
            raise SystemExit(f"floorplan: {len(insts)} {master_name} found, {len(slots)} planned for {role}")
        x = None
        for inst, (fraction, orient) in zip(insts, slots):
            master = inst.getMaster()
            size_x = master.getWidth() / scale
            size_y = master.getHeight() / scale
            # A slot without a position abuts the previous macro back to back
            if fraction is None:
                x = x + previous_width
            else:
                x = snap(core[0] + fraction * width, MACRO_GRID_X)
            y = snap_down(core[3] - size_y, MACRO_GRID_Y)
            previous_width = snap(size_x + MACRO_GRID_X / 2, MACRO_GRID_X)
            name = slices.plain_name(inst)
            lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                         f"-orientation {orient}")
            placed.append({"name": name, "master": master_name, "role": role, "orient": orient,
                           "box": [x, y, x + size_x, y + size_y]})
    return lines, placed


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def bit_key(name):
    match = re.match(r"^(.*?)(\[(\d+)\])?$", name)
    return match.group(1), int(match.group(3) or 0)


def pin_plan(block, die, core):
    names = sorted((b.getName() for b in block.getBTerms()
                    if b.getSigType() not in ("POWER", "GROUND")), key=bit_key)
    assigned = {}
    lines = []
    for edge, groups in PINS.items():
        layer = EDGE_LAYER[edge]
        for pattern, (start, stop) in groups:
            members = [n for n in names if re.match(pattern, n) and n not in assigned]
            if not members:
                raise SystemExit(f"floorplan: no port matches {pattern}")
            length = (core[3] - core[1]) if edge != "south" else (core[2] - core[0])
            origin = core[1] if edge != "south" else core[0]
            step = (stop - start) * length / max(len(members) - 1, 1)
            step = max(snap_down(step, PIN_PITCH), PIN_PITCH) if len(members) > 1 else 0.0
            first = snap(origin + start * length, PIN_PITCH)
            for index, name in enumerate(members):
                along = first + index * step
                if edge == "west":
                    location = (die[0], along)
                elif edge == "east":
                    location = (die[2], along)
                else:
                    location = (along, die[1])
                assigned[name] = edge
                lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                             f"-location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary")
    missing = [n for n in names if n not in assigned]
    if missing:
        raise SystemExit(f"floorplan: ports without a side: {missing[:10]}")
    return lines, assigned


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(source, plan_dir):
    _, block = slices.load(source)
    cells, macros = areas(block)
    die, core = outline(cells, macros)
    macro_lines, macro_boxes = macro_plan(block, core)
    pin_lines, sides = pin_plan(block, die, core)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    os.makedirs(plan_dir, exist_ok=True)
    header = "# Generated by scripts/floorplan.py from the synthesized netlist\n"
    with open(os.path.join(plan_dir, "outline.mk"), "w") as out:
        out.write(header)
        out.write(f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n")
        out.write(f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
    with open(os.path.join(plan_dir, "macros.tcl"), "w") as out:
        out.write(header + "\n".join(macro_lines) + "\n")
    with open(os.path.join(plan_dir, "pins.tcl"), "w") as out:
        out.write(header + "\n".join(pin_lines) + "\n")
    with open(os.path.join(plan_dir, "plan.json"), "w") as out:
        json.dump({"cell_area_um2": cells, "macro_area_um2": macros, "utilization": UTILIZATION,
                   "aspect": ASPECT, "die": die, "core": core, "macros": macro_boxes,
                   "pin_sides": sides}, out, indent=1)

    print(f"floorplan: cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {(cells + macros) / core_area:.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: floorplan.py SYNTH.odb PLAN_DIR")
    main(sys.argv[1], sys.argv[2])
