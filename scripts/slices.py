# ============================================================================
# slices.py : bit-ordered slices of the datapath registers
# ============================================================================

import re
import sys
from dataclasses import dataclass


# ----------------------------------------------------------------------------
# Slice table
# ----------------------------------------------------------------------------

@dataclass
class Slice:
    name: str
    pattern: str          # flop instance name, brackets unescaped
    column_bits: int      # bits of one register, one column each
    region: tuple         # x0, x1, y0, y1 as fractions of the core
    row_step: int         # rows from one bit to the next


# Residual in the west band, covariance in the west centre, apply in the
# east band. Yosys names a register that drives an output port after the
# port (residual_q becomes out_residual, result_q becomes out_data), so both
# names are accepted. The bit index comes last.
SLICES = [
    Slice("residual",   r"^u_residual/(residual_q|out_residual)((\[\d+\])+)", 8,  (0.08, 0.22, 0.10, 0.45), 2),
    Slice("covariance", r"^u_covariance/(accumulator_q)((\[\d+\])+)",         24, (0.27, 0.45, 0.06, 0.66), 2),
    Slice("apply",      r"^u_apply/(result_q|out_data)((\[\d+\])+)",          16, (0.80, 0.96, 0.08, 0.50), 2),
]


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

def plain_name(inst):
    return inst.getName().replace("\\", "")


def registers(block, spec):
    """Columns of the slice, each a list of flops from LSB to MSB."""
    pattern = re.compile(spec.pattern)
    found = []
    for inst in block.getInsts():
        match = pattern.match(plain_name(inst))
        if match:
            index = tuple(int(i) for i in re.findall(r"\d+", match.group(2)))
            found.append((index, inst))
    found.sort(key=lambda item: item[0])
    flops = [inst for _, inst in found]
    if len(flops) % spec.column_bits:
        raise SystemExit(f"slices: {spec.name} has {len(flops)} flops, "
                         f"not a multiple of {spec.column_bits}")
    return [flops[i:i + spec.column_bits] for i in range(0, len(flops), spec.column_bits)]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def core_box(block):
    box = block.getCoreArea()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def row_height(block):
    return block.getRows()[0].getSite().getHeight()


def site_width(block):
    return block.getRows()[0].getSite().getWidth()


def column_boxes(block, spec, columns):
    """Slice rectangle of each column in DBU: x0, y0, x1, y1."""
    x_min, y_min, x_max, y_max = core_box(block)
    width, height = x_max - x_min, y_max - y_min
    site = site_width(block)
    left = x_min + int(spec.region[0] * width) // site * site
    right = x_min + int(spec.region[1] * width) // site * site
    pitch = (right - left) // columns // site * site
    row = row_height(block)
    bottom = y_min + int(spec.region[2] * height) // row * row
    top = bottom + spec.column_bits * spec.row_step * row
    if top > y_min + int(spec.region[3] * height):
        raise SystemExit(f"slices: {spec.name} columns are taller than the region")
    return [(left + i * pitch, bottom, left + (i + 1) * pitch, top) for i in range(columns)]


def inside(inst, box):
    bbox = inst.getBBox()
    return (bbox.xMin() >= box[0] and bbox.yMin() >= box[1]
            and bbox.xMax() <= box[2] and bbox.yMax() <= box[3])


_sessions = []


def load(path):
    from openroad import Design, Tech
    # The Tech object must outlive the design, or readDb crashes.
    tech = Tech()
    design = Design(tech)
    _sessions.append(tech)
    design.readDb(path)
    return design, design.getBlock()


if __name__ == "__main__":
    sys.exit("slices.py is a module: run place_slices.py or check_slices.py")
