# ============================================================================
# floorplan_image.py : PNG of the placed cells by unit
# ============================================================================
# Usage: openroad -no_splash -exit -python -threads 4 floorplan_image.py DESIGN.odb OUT.png

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slices

WIDTH_PX = 1200
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

# Cells outside a unit are grouped by the name the flow gave them
FLOW_GROUPS = [
    ("clock tree",                r"^(clkbuf|clkload|delaybuf|clknet)"),
    ("hold buffers",              r"^hold\d+$"),
    ("scan_en tree, scan ports",  r"^(scan_en_|port_buffer_scan)"),
    ("other repair buffers",      r"^(place|rebuffer|wire|clone|load_slew|input|output|split)\d+$"),
    ("top level",                 r"."),
]

PALETTE = [
    0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
    0xbfef45, 0x9a6324, 0x469990, 0xdcbeff, 0x800000, 0xaaffc3, 0x808000,
    0xffd8b1, 0x000075,
]
FLOW_COLOURS = {
    "clock tree":               0xffe119,
    "hold buffers":             0xa9a9a9,
    "scan_en tree, scan ports": 0x000000,
    "other repair buffers":     0x606060,
    "top level":                0xfabed4,
}


def group_of(name):
    if "/" in name and name.startswith("u_"):
        return name.split("/", 1)[0]
    for group, pattern in FLOW_GROUPS:
        if re.match(pattern, name):
            return group
    return "top level"


def macro_tag(name, taken):
    """C0, T1, W0: the buffer's initial and the macro's place from the west."""
    letter = name[2].upper()
    return f"{letter}{sum(1 for tag, _, _ in taken if tag[0] == letter)}"


# Width of a label in the bold font, which is about 0.84 of its size a character
def text_width(label, size):
    return 0.84 * size * len(label)


# ----------------------------------------------------------------------------
# Geometry from the database
# ----------------------------------------------------------------------------

def collect(block):
    cells = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = slices.plain_name(inst)
        bbox = inst.getBBox()
        rect = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        if master.isBlock():
            macros.append((name, master.getName(), rect))
            continue
        if not inst.isPlaced() or master.getType() in PHYSICAL_TYPES:
            continue
        cells.setdefault(group_of(name), []).append(rect)

    slice_boxes = []
    for spec in slices.SLICES:
        columns = slices.registers(block, spec)
        if not columns:
            sys.exit(f"floorplan_image: no flops match {spec.pattern}")
        boxes = slices.column_boxes(block, spec, len(columns))
        slice_boxes.append((spec.name, (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                        max(b[2] for b in boxes), max(b[3] for b in boxes))))
    return cells, macros, slice_boxes


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Drawing:
    def __init__(self, unit):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / unit
        self.top = self.layout.create_cell("floorplan")
        self.styles = []

    def layer(self, fill, frame, dither, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, dither, width))
        return index

    def rect(self, layer, rect):
        self.top.shapes(layer).insert(kdb.Box(*(int(v) for v in rect)))

    def text(self, layer, string, x, y, size, halign=1, valign=1):
        text = kdb.Text(string, kdb.Trans(int(x), int(y)))
        text.size = int(size)
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path, frame):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell_name = "floorplan"
        view.clear_layers()
        for layer, fill, frame_colour, dither, width in self.styles:
            info = self.layout.get_info(layer)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame_colour
            properties.dither_pattern = dither
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(WIDTH_PX * frame.height() / frame.width()))
        target = kdb.DBox(frame.left * self.layout.dbu, frame.bottom * self.layout.dbu,
                          frame.right * self.layout.dbu, frame.top * self.layout.dbu)
        view.save_image_with_options(path, WIDTH_PX, height, 0, 2, 0, target, False)
        if not os.path.exists(path) or not os.path.getsize(path):
            sys.exit(f"floorplan_image: FAIL, no image written to {path}")
        return height


def main(odb_path, png_path):
    if not os.path.exists(odb_path):
        sys.exit(f"floorplan_image: FAIL, no database {odb_path}")
    _, block = slices.load(odb_path)
    unit = block.getDbUnitsPerMicron()

    def um(value):
        return value * unit

    die = block.getDieArea()
    core = block.getCoreArea()
    cells, macros, slice_boxes = collect(block)
    if not cells:
        sys.exit(f"floorplan_image: FAIL, no placed cells in {odb_path}")

    units = sorted(group for group in cells if group.startswith("u_"))
    flow = [group for group, _ in FLOW_GROUPS if group in cells]
    groups = units + flow
    colours = {group: PALETTE[i % len(PALETTE)] for i, group in enumerate(units)} | FLOW_COLOURS

    drawing = Drawing(unit)

    # Cells, one layer a group
    layers = {}
    for group in groups:
        layers[group] = drawing.layer(colours[group], colours[group], 0)
        for rect in cells[group]:
            drawing.rect(layers[group], rect)

    # Die and core
    outline = drawing.layer(0xffffff, 0x000000, 1, 2)
    drawing.rect(outline, (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    core_layer = drawing.layer(0xffffff, 0x808080, 1, 1)
    drawing.rect(core_layer, (core.xMin(), core.yMin(), core.xMax(), core.yMax()))

    # Macros, outlined and tagged
    macro_layer = drawing.layer(0xd0d0d0, 0x202020, 5, 2)
    label_ground = drawing.layer(0xffffff, 0xffffff, 0)
    label_text = drawing.layer(0x000000, 0x000000, 1, 0)
    tags = []
    for name, master, rect in sorted(macros, key=lambda macro: macro[2][0]):
        tag = macro_tag(name, tags)
        tags.append((tag, name, master))
        drawing.rect(macro_layer, rect)
        drawing.text(label_text, tag, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, um(3.0))

    # Slices, outlined and named above their bounds
    slice_layer = drawing.layer(0xffffff, 0xd00000, 1, 3)
    slice_text = drawing.layer(0xd00000, 0xd00000, 1, 0)
    for name, rect in slice_boxes:
        drawing.rect(slice_layer, rect)
        label = f"{name} slice"
        size = um(2.4)
        middle = (rect[0] + rect[2]) / 2
        half = text_width(label, size) / 2 + um(0.6)
        drawing.rect(label_ground, (middle - half, rect[3] + um(0.6), middle + half, rect[3] + um(0.6) + 1.6 * size))
        drawing.text(slice_text, label, middle, rect[3] + um(0.6) + 0.8 * size, size)

    # Legend below the die
    columns = 4
    pitch_x = (die.xMax() - die.xMin()) / columns
    pitch_y = um(5.0)
    size = um(2.2)
    top = die.yMin() - um(4)
    drawing.text(label_text, "placed cells by unit and by flow step (count), macros hatched",
                 die.xMin(), top - um(1.5), size, 0, 1)
    top -= pitch_y
    entries = [(layers[group], f"{group} ({len(cells[group])})") for group in groups]
    entries.append((slice_layer, "slice bounds"))
    for index, (layer, label) in enumerate(entries):
        x = die.xMin() + (index % columns) * pitch_x
        y = top - (index // columns) * pitch_y
        drawing.rect(layer, (x, y - um(3.0), x + um(3.0), y))
        drawing.text(label_text, label, x + um(4.2), y - um(1.5), size, 0, 1)
    top -= ((len(entries) + columns - 1) // columns) * pitch_y + um(1.5)
    columns = 2
    pitch_x = (die.xMax() - die.xMin()) / columns
    for index, (tag, name, master) in enumerate(tags):
        x = die.xMin() + (index % columns) * pitch_x
        y = top - (index // columns) * pitch_y
        drawing.rect(macro_layer, (x, y - um(3.0), x + um(3.0), y))
        drawing.text(label_text, f"{tag}  {name} ({master})", x + um(4.2), y - um(1.5), size, 0, 1)
    top -= ((len(tags) + columns - 1) // columns) * pitch_y
    source = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(odb_path))), os.path.basename(odb_path))
    drawing.text(label_text, f"{block.getName()}, {source}", die.xMin(), top - um(1.5), size, 0, 1)
    bottom = top - pitch_y

    frame = kdb.Box(int(die.xMin() - um(3)), int(bottom - um(1)), int(die.xMax() + um(3)), int(die.yMax() + um(3)))
    height = drawing.save(png_path, frame)

    placed = sum(len(rects) for rects in cells.values())
    print(f"floorplan_image: {placed} cells in {len(groups)} groups, {len(macros)} macros, "
          f"{len(slice_boxes)} slices")
    print(f"floorplan_image: {png_path}, {WIDTH_PX} x {height} px")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: floorplan_image.py DESIGN.odb OUT.png")
    main(sys.argv[1], sys.argv[2])
