#!/usr/bin/env python3
# ============================================================================
# unit_picture.py  Layout picture of stx_top coloured by unit
# ============================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units, macros and pin groups
# ----------------------------------------------------------------------------

# The first pattern that matches the start of an instance name gives its
# unit. The top level's own copies of the configuration registers (ing_,
# cfd_, pair_ and gen_lane[k].lane_) go with the unit they feed. The last
# two groups are drawn cell by cell over the units, the others as patches.
UNITS = [
    ("ingress",                "#4e79a7", r"u_ingress\.|ing_"),
    ("CFD",                    "#f28e2b", r"u_cfd\.|cfd_"),
    ("queue",                  "#e15759", r"u_queue\."),
    ("lane 0",                 "#59a14f", r"gen_lane\[0\]\."),
    ("lane 1",                 "#86bcb6", r"gen_lane\[1\]\."),
    ("pairing",                "#b07aa1", r"u_pairing\.|pair_"),
    ("registers",              "#edc948", r"u_regs\."),
    ("AXI and synchronizers",  "#9c755f", r"u_axi\.|u_axi_state_sync\.|u_ready_sync\.|u_rst_sync_|u_core_reset\."),
    ("clock tree",             "#505050", r"clkbuf_|clkload|\w+_match\d*$"),
    ("buffers, ties, repairs", "#b4b4b4", r""),
]
PATCHES = len(UNITS) - 2

MACRO_LABELS = [
    (r"u_ingress\.g_cal\[(\d+)\]\.",           "calibration {}"),
    (r"u_queue\.u_sram_(\w+)\.",               "queue {}"),
    (r"gen_lane\[(\d+)\]\.u_lane\.u_template", "templates {}"),
]

PIN_GROUPS = [
    ("samples", r"smp_"),
    ("results", r"res_"),
    ("AXI",     r"s_axi_"),
    ("clocks",  r"(axi_)?clk$"),
    ("resets, test", r"(axi_)?rst_n$|scan_|test_mode$"),
]

# Fill and decap cells carry no logic and would hide the units.
FILLER = re.compile(r"sg13g2_(fill|decap)_")

SUPPLY_LAYERS = ("TopMetal1", "TopMetal2")

DIE_COLOUR    = "#f0f0f0"
MACRO_COLOUR  = "#34495e"
SUPPLY_COLOUR = "#606060"
PIN_COLOUR    = "#000000"
TEXT_COLOUR   = "#000000"


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

NAME = 1


def read_layout(def_path, lef_paths):
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_inst_names = True
    config.inst_property_name = NAME
    config.produce_pin_names = True
    config.pin_property_name = NAME
    config.produce_net_names = True
    config.net_property_name = NAME
    config.produce_cell_outlines = True
    config.produce_pins = True
    config.produce_special_routing = True
    config.produce_routing = False
    config.produce_via_geometry = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_fills = False
    config.produce_labels = True

    layout = db.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        fail(f"cannot read {def_path}: {error}")
    if layout.top_cell() is None:
        fail(f"{def_path} holds no design")
    return layout


def layer_shapes(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            yield from layout.top_cell().shapes(index).each()


def unit_of(name, patterns):
    for index, pattern in enumerate(patterns):
        if pattern.match(name):
            return index
    return len(patterns) - 1


def macro_label(name, master):
    for pattern, label in MACRO_LABELS:
        found = re.match(pattern, name)
        if found:
            return label.format(*found.groups())
    return master


def collect(layout):
    top = layout.top_cell()
    die = db.Box()
    for shape in layer_shapes(layout, "OUTLINE"):
        die += shape.bbox()
    if die.empty():
        fail("the DEF has no DIEAREA")

    patterns = [re.compile(pattern) for _, _, pattern in UNITS]
    cells = [[] for _ in UNITS]
    macros = []
    unknown = {}
    for inst in top.each_inst():
        master = inst.cell
        if master.name.startswith("VIA_") or FILLER.match(master.name):
            continue
        name = inst.property(NAME)
        if name is None:
            fail(f"instance of {master.name} without a name")
        box = inst.bbox()
        if box.empty():
            fail(f"no LEF gives the size of {master.name}")
        if master.name.startswith("RM_IHPSG13_"):
            macros.append((box, macro_label(name, master.name)))
            continue
        unit = unit_of(name, patterns)
        if unit == len(UNITS) - 1 and "." in name:
            unknown.setdefault(name.split(".")[0], name)
        cells[unit].append(box)

    # A hierarchical name that no unit claims is a new or renamed unit, and
    # grey would hide it.
    if unknown:
        fail("no unit for " + ", ".join(sorted(unknown.values())[:5]))
    if not macros:
        fail("the DEF places no SRAM macro")

    supply = {}
    for layer in SUPPLY_LAYERS:
        for shape in layer_shapes(layout, layer):
            if shape.property(NAME) in ("VDD", "VSS"):
                supply.setdefault(layer, []).append(shape.bbox())

    pins = []
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            name = shape.property(NAME)
            if name and name not in ("VDD", "VSS"):
                pins.append((name, shape.bbox()))
    return die, cells, macros, supply, pins


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, colour, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, frame or colour, pattern, width))
        return index

    def add(self, layer, shapes):
        self.top.shapes(layer).insert(shapes)

    def text(self, layer, string, x, y, height, anchor="left"):
        generator = db.TextGenerator.default_generator()
        glyphs = generator.text(string, self.layout.dbu, height / 0.7)
        box = glyphs.bbox()
        shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
        moved = glyphs.moved(int(x / self.layout.dbu) + shift_x - box.left,
                             int(y / self.layout.dbu) - box.height() // 2 - box.bottom)
        self.add(layer, moved)
        return box.width() * self.layout.dbu

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()

        # The view draws the last layer of its list on top.
        for index, colour, frame_colour, pattern, line in reversed(self.styles):
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(frame_colour[1:], 16)
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        height = round(width * frame.height() / frame.width())
        try:
            view.save_image_with_options(path, width, height, 0, 3, 0, frame, False)
        except RuntimeError as error:
            fail(f"cannot write {path}: {error}")
        return height


def pin_edge(box, die):
    centre = box.center()
    distances = {
        "west": centre.x - die.left, "east": die.right - centre.x,
        "south": centre.y - die.bottom, "north": die.top - centre.y,
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Draw stx_top's units, SRAMs, supply straps and pins.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or SRAM LEF")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    arguments = parser.parse_args()

    start = time.time()
    layout = read_layout(arguments.def_path, arguments.lef)
    die, cells, macros, supply, pins = collect(layout)
    dbu = layout.dbu

    placed = sum(len(boxes) for boxes in cells)
    if not placed:
        print(f"unit_picture: warning: {arguments.def_path} places no standard cell", file=sys.stderr)
    if not pins:
        print(f"unit_picture: warning: {arguments.def_path} places no signal pin", file=sys.stderr)
    if not supply:
        print(f"unit_picture: warning: {arguments.def_path} has no supply strap on "
              + " or ".join(SUPPLY_LAYERS), file=sys.stderr)

    # ------------------------------------------------------------------------
    # Sizes in um
    # ------------------------------------------------------------------------

    um = 1 / dbu
    text_height = 0.036 * die.height() * dbu
    tick = 1.6 * text_height
    gap = 0.6 * text_height

    # The pixel is estimated before the margins are known, which take
    # about a quarter of the width.
    pixel = 1.3 * die.width() * dbu / arguments.width

    # Layers, topmost first
    picture = Picture(dbu)
    text = picture.layer(TEXT_COLOUR)
    macro_text = picture.layer("#ffffff")
    pin_layer = picture.layer(PIN_COLOUR)
    supply_layer = picture.layer(SUPPLY_COLOUR)
    macro_layer = picture.layer(MACRO_COLOUR, "#000000")
    loose_layers = [picture.layer(colour) for _, colour, _ in UNITS[PATCHES:]]
    unit_layers = [picture.layer(colour) for _, colour, _ in UNITS[:PATCHES]] + loose_layers
    outline = picture.layer("#000000", pattern=1, width=2)
    core = picture.layer(DIE_COLOUR)

    # ------------------------------------------------------------------------
    # Die, cells and macros
    # ------------------------------------------------------------------------

    picture.add(core, die)
    picture.add(outline, die)

    # Close the gaps of up to about three pixels between the cells of a unit,
    # so it shows as one patch instead of speckle.
    closing = int(1.5 * pixel * um)
    for number, (layer, boxes) in enumerate(zip(unit_layers, cells)):
        region = db.Region(boxes)
        if number < PATCHES:
            region.merge()
            region = region.sized(closing).sized(-closing)
        picture.add(layer, region)

    for box, label in macros:
        picture.add(macro_layer, box)
        height = min(0.9 * text_height, 0.3 * box.height() * dbu)
        picture.text(macro_text, label, box.center().x * dbu, box.center().y * dbu, height, "centre")

    for boxes in supply.values():
        picture.add(supply_layer, db.Region(boxes))

    # ------------------------------------------------------------------------
    # Pins by edge and group
    # ------------------------------------------------------------------------

    groups = {}
    unnamed = []
    for name, box in pins:
        group = next((label for label, pattern in PIN_GROUPS if re.match(pattern, name)), None)
        if group is None:
            unnamed.append(name)
            continue
        edge = pin_edge(box, die)
        groups.setdefault((group, edge), []).append(box)
        along = box.center().x if edge in ("north", "south") else box.center().y
        width = int(max(1.5 * pixel, 0.8) * um / 2)
        length = int(tick * um)
        if edge == "north":
            mark = db.Box(along - width, die.top, along + width, die.top + length)
        elif edge == "south":
            mark = db.Box(along - width, die.bottom - length, along + width, die.bottom)
        elif edge == "west":
            mark = db.Box(die.left - length, along - width, die.left, along + width)
        else:
            mark = db.Box(die.right, along - width, die.right + length, along + width)
        picture.add(pin_layer, mark)
    if unnamed:
        fail("no pin group for " + ", ".join(sorted(unnamed)[:5]))

    # A bar beyond the ticks spans each group, and the label stands past it.
    bar = int(max(2 * pixel, 1) * um / 2)
    reach = {"north": 0, "south": 0, "east": 0, "west": 0}
    labels = []
    for (group, edge), boxes in sorted(groups.items()):
        span = db.Box()
        for box in boxes:
            span += box
        offset = int((tick + gap / 2) * um)
        if edge == "north":
            picture.add(pin_layer, db.Box(span.left, die.top + offset - bar, span.right, die.top + offset + bar))
            labels.append([group, edge, span.center().x * dbu, die.top * dbu + tick + gap + text_height / 2])
        elif edge == "south":
            picture.add(pin_layer, db.Box(span.left, die.bottom - offset - bar, span.right, die.bottom - offset + bar))
            labels.append([group, edge, span.center().x * dbu, die.bottom * dbu - tick - gap - text_height / 2])
        elif edge == "west":
            picture.add(pin_layer, db.Box(die.left - offset - bar, span.bottom, die.left - offset + bar, span.top))
            labels.append([group, edge, die.left * dbu - tick - gap, span.center().y * dbu])
        else:
            picture.add(pin_layer, db.Box(die.right + offset - bar, span.bottom, die.right + offset + bar, span.top))
            labels.append([group, edge, die.right * dbu + tick + gap, span.center().y * dbu])

    # Labels on one side edge that would touch are moved apart along it.
    for edge in ("west", "east"):
        side = sorted((label for label in labels if label[1] == edge), key=lambda label: label[3])
        for lower, upper in zip(side, side[1:]):
            upper[3] = max(upper[3], lower[3] + 1.4 * text_height)

    for group, edge, x, y in labels:
        anchor = {"north": "centre", "south": "centre", "west": "right", "east": "left"}[edge]
        width = picture.text(text, group, x, y, text_height, anchor)
        reach[edge] = max(reach[edge], width if edge in ("west", "east") else text_height)

    # ------------------------------------------------------------------------
    # Legend
    # ------------------------------------------------------------------------

    legend_height = 0.8 * text_height
    entries = [(label, layer) for (label, _, _), layer, boxes in zip(UNITS, unit_layers, cells) if boxes]
    entries.append(("SRAM macro", macro_layer))
    if supply:
        entries.append((" and ".join(supply) + " supply straps", supply_layer))
    columns = 4
    left = die.left * dbu - tick - gap - reach["west"]
    right = die.right * dbu + tick + gap + reach["east"]
    column_width = (right - left) / columns
    top = die.bottom * dbu - tick - gap - (reach["south"] and reach["south"] + gap) - 1.5 * legend_height
    row_pitch = 1.9 * legend_height
    for number, (label, layer) in enumerate(entries):
        x = left + (number % columns) * column_width
        y = top - (number // columns) * row_pitch
        swatch = db.Box(int(x * um), int((y - legend_height * 0.6) * um),
                        int((x + 1.6 * legend_height) * um), int((y + legend_height * 0.6) * um))
        if layer == supply_layer:
            middle = swatch.center().x
            for step in (-1, 1):
                line = middle + step * swatch.width() // 4
                picture.add(layer, db.Box(line - bar // 2, swatch.bottom, line + bar // 2, swatch.top))
        else:
            picture.add(layer, swatch)
        picture.text(text, label, x + 2.2 * legend_height, y, legend_height)

    # Title and a scale bar of 500 um
    title_y = die.top * dbu + tick + gap + text_height / 2
    source = os.path.basename(arguments.def_path)
    length = picture.text(text, f"stx_top  {source}", left, title_y, text_height)
    scale_x = left + length + 2 * text_height
    picture.add(text, db.Box(int(scale_x * um), int((title_y - text_height / 2) * um),
                             int((scale_x + 500) * um), int((title_y - text_height / 4) * um)))
    picture.text(text, "500 um", scale_x + 500 + text_height / 2, title_y, text_height)

    bottom = top - ((len(entries) - 1) // columns) * row_pitch - legend_height
    frame = db.DBox(left - gap, bottom - gap,
                    right + gap, die.top * dbu + tick + 2 * gap + text_height)
    height = picture.save(arguments.output, frame, arguments.width)

    if not os.path.isfile(arguments.output) or os.path.getsize(arguments.output) == 0:
        fail(f"no image written to {arguments.output}")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    print(f"{arguments.output}: {arguments.width} x {height} px from {arguments.def_path}")
    for (label, _, _), boxes in zip(UNITS, cells):
        print(f"  {label:<26} {len(boxes):>8} cells")
    print(f"  {'SRAM macros':<26} {len(macros):>8}")
    for layer, boxes in supply.items():
        print(f"  {layer + ' straps':<26} {len(boxes):>8}")
    for (group, edge), boxes in sorted(groups.items()):
        print(f"  {group + ' pins, ' + edge:<26} {len(boxes):>8}")
    print(f"  {'run time':<26} {time.time() - start:>8.1f} s")


if __name__ == "__main__":
    main()
