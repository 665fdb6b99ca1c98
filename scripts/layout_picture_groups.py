#!/usr/bin/env python3
"""Routed layout by function group."""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Groups by instance name, first match wins
SPARE_GROUP = ("spare cells", "#00e000", r"g_spare(_axil)?\[\d+\]\.spare\.")
TOP_GROUPS = [
    SPARE_GROUP,
    ("request multiplexers", "#0067a5", r"g_dest\[\d+\]\.u_rq_mux\."),
    ("request arbiters", "#5ab4f0", r"g_dest\[\d+\]\.u_rq_arbiter\."),
    ("completion multiplexers", "#be0032", r"g_dest\[\d+\]\.u_cp_mux\."),
    ("completion arbiters", "#f99379", r"g_dest\[\d+\]\.u_cp_arbiter\."),
    ("register block", "#008856", r"(u_reg_master|u_axil)\."),
    ("fence aggregate", "#875692", r"u_fence\."),
    ("timeout tick", "#f3c300", r"u_cto_tick\."),
    ("reset synchronizers", "#882d17", r"u_\w+_reset\."),
    ("clock tree, scan lock-ups", "#000000", r"(clock_|clkbuf_|scan_lockup_)"),
    ("port buffers", "#848482", r"(input|output)\d+$"),
]

SLICE_UNITS = [
    ("request_queue", "#0067a5"),
    ("decoder", "#a1caf1"),
    ("request_source", "#008856"),
    ("request_egress", "#8db600"),
    ("request_release", "#2b3d26"),
    ("completion_queue", "#be0032"),
    ("completion_source_slots", "#f38400"),
    ("completion_egress", "#f99379"),
    ("completion_release", "#e68fac"),
    ("own_completion", "#882d17"),
    ("tags", "#875692"),
    ("tag_table", "#c2b280"),
    ("registers", "#f3c300"),
    ("write_counters", "#654522"),
    ("fence", "#ff00ff"),
]
SLICE_GROUPS = [SPARE_GROUP] + [(unit, colour, rf"(clone_\d+_)?{unit}[._]") for unit, colour in SLICE_UNITS] + [
    ("slice registers", "#00d0d0", r"(tick|retire_in|reset_n|port_id|drained)[\[$]"),
    ("clock tree", "#000000", r"clkbuf_"),
    ("port buffers", "#848482", r"(input|output)\d+$"),
]

# Port groups by pin name, labelled beside their edge
TOP_PORTS = [(f"lnk{index}", rf"lnk{index}_") for index in range(6)] + [
    (f"pb{index}", rf"pb{index}_") for index in range(6)] + [
    ("AXI4-Lite,\nclocks,\nresets,\nscan", r"(axil_|clk_|rst_|scan_|test_)"),
]
SLICE_PORTS = [
    ("lnk_rq_in", r"lnk_rq_in_"),
    ("lnk_rq_out", r"lnk_rq_out_"),
    ("lnk_cp_out", r"lnk_cp_out_"),
    ("lnk_cp_in", r"lnk_cp_in_"),
    ("xrq_out", r"xrq_(out_|req_)"),
    ("xrq_in", r"xrq_(in_|gnt|credit)"),
    ("xcp_in", r"xcp_(in_|gnt|credit)"),
    ("xcp_out", r"xcp_(out_|req_)"),
    ("fence", r"(fence_|cto_tick)"),
    ("pb_*_rel", r"pb_"),
    ("cfg", r"cfg_"),
]

SUPPORT = {"spare cells", "reset synchronizers", "slice registers", "clock tree, scan lock-ups", "clock tree", "port buffers"}
SKIPPED_CELLS = re.compile(r"(FILLER|TAPCELL|DECAP)")
ROUTE_COLOUR = "#d0d0d0"
OTHER_COLOUR = "#e4e4e4"
OUTLINE_COLOUR = "#202020"
TEXT_HEIGHT = 14
CHARACTER_WIDTH = 10
NOTE = ("Cells without a group in their name take the group of the nearest named cell upstream of them, "
        "or else of the nearest named cell in the netlist.")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes, blocks, outputs = {}, set(), set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs.add((macro, pin))
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = pin = None
    return sizes, blocks, outputs


def placement(words):
    for key in ("PLACED", "FIXED"):
        if key in words:
            at = words.index(key)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def read_def(path):
    design = {"components": [], "pins": [], "nets": []}
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["dbu"] = int(words[3])
            elif head == "DIEAREA":
                design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
            elif head == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and head == "-":
                place = placement(words)
                if place:
                    design["components"].append((words[1], words[2]) + place)
            elif section == "PINS":
                if head == "-":
                    pin = words[1]
                place = placement(words)
                if place:
                    design["pins"].append((pin,) + place[:2])
            elif section == "NETS":
                if head == "-":
                    net = {"cells": [], "clock": False}
                    design["nets"].append(net)
                    connecting = True
                    words = words[2:]
                if "USE" in words and "CLOCK" in words:
                    net["clock"] = True
                if connecting:
                    if "+" in words:
                        words = words[:words.index("+")]
                        connecting = False
                    for at in range(len(words) - 3):
                        if words[at] == "(" and words[at + 3] == ")" and words[at + 1] != "PIN":
                            net["cells"].append((words[at + 1], words[at + 2]))
    return design


def cell_box(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * 1000), y + round(height * 1000))


def assign_groups(design, rules, sizes, blocks, outputs, fanout_limit):
    patterns = [re.compile(pattern) for _, _, pattern in rules]
    cells, group = {}, {}
    for name, macro, x, y, orient in design["components"]:
        if SKIPPED_CELLS.match(macro):
            continue
        if macro not in sizes:
            sys.exit(f"ERROR: no LEF size for {macro} ({name})")
        cells[name] = (macro, cell_box((x, y, orient), sizes[macro]))
        for index, pattern in enumerate(patterns):
            if pattern.match(unescape(name)):
                group[name] = index
                break

    # Index the signal nets by driver and by cell. Clock and wide nets (scan
    # enable, resets) are left out, because they would join unrelated logic.
    driven_by = defaultdict(list)
    nets_of = defaultdict(list)
    skipped = 0
    for number, net in enumerate(design["nets"]):
        if net["clock"] or len(net["cells"]) > fanout_limit:
            skipped += 1
            continue
        for name, pin in net["cells"]:
            nets_of[name].append(number)
            if name in cells and (cells[name][0], pin) in outputs:
                driven_by[name].append(number)

    # Spread each group to unnamed cells, nearest first, first downstream of
    # the named cells and then in any direction. Downstream comes first so
    # that logic fed by a group's registers (a multiplexer's select) is not
    # taken by a neighbour that merely shares an input net. Reset, clock and
    # port cells feed every group, so they only take what is left in the
    # second pass. No group crosses a block.
    def spread(nets, leaders):
        frontier = [name for name, *_ in design["components"]
                    if name in group and group[name] in leaders and cells[name][0] not in blocks]
        count = 0
        while frontier:
            reached = []
            for name in frontier:
                for number in nets[name]:
                    for other, _ in design["nets"][number]["cells"]:
                        if other in cells and other not in group and cells[other][0] not in blocks:
                            group[other] = group[name]
                            reached.append(other)
            count += len(reached)
            frontier = reached
        return count

    functions = {index for index, (text, _, _) in enumerate(rules) if text not in SUPPORT}
    downstream = spread(driven_by, functions)
    anywhere = spread(nets_of, set(range(len(rules))))
    standard = [name for name, (macro, _) in cells.items() if macro not in blocks]
    alone = sum(1 for name in standard if name not in group)
    print(f"layout_picture_groups: {len(standard)} standard cells, {len(standard) - downstream - anywhere - alone} named, "
          f"{downstream} by fan-out of a group, {anywhere} by nearest group, {alone} in no group, "
          f"{skipped} clock or wide nets not followed")
    return cells, group


def read_routes(def_path, lefs):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    for switch in ("special_routing", "lef_pins", "obstructions", "blockages", "pins", "via_geometry",
                   "cell_outlines", "labels", "placement_blockages", "regions"):
        setattr(config, f"produce_{switch}", False)
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    routes = db.Region()
    for index in layout.layer_indexes():
        if re.fullmatch(r"M\d", layout.get_info(index).name or ""):
            routes.insert(top.shapes(index))
    return routes


def label(shapes, text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    item = db.DText(text, db.DTrans(db.DVector(x, y)))
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.view = None

    def layer(self, colour, outline=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, outline))
        return index

    def overlay(self, name):
        cell = self.layout.create_cell(name)
        self.top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        return cell

    def render(self, path, box, width):
        if self.view is None:
            self.view = lay.LayoutView()
            for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                               ("text-color", "#000000"), ("default-font-size", "1")):
                self.view.set_config(key, value)
            self.view.show_layout(self.layout, False)
            self.view.max_hier_levels = 10
            self.view.clear_layers()
            for index, colour, outline in self.styles:
                info = self.layout.get_info(index)
                props = lay.LayerPropertiesNode()
                props.source = f"{info.layer}/{info.datatype}@1"
                props.fill_color = props.frame_color = int(colour[1:], 16)
                props.dither_pattern = 1 if outline else 0
                props.width = 2 if outline else 1
                self.view.insert_layer(self.view.end_layers(), props)
        height = round(width * box.height() / box.width())
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        if os.path.exists(path):
            os.remove(path)
        self.view.save_image_with_options(path, width, height, 0, 2, 0, box, False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"ERROR: no picture was written to {path}")
        print(f"layout_picture_groups: wrote {path} ({width} x {height} px, {box.width():.1f} x {box.height():.1f} um)")


def draw_legend(cell, entries, x, y, columns, pixel, text_layer, note_width, background):
    column_width = (max(len(text) for text, _ in entries) * CHARACTER_WIDTH + 40) * pixel
    row_height = 1.5 * TEXT_HEIGHT * pixel
    size = TEXT_HEIGHT * pixel
    for number, (text, layer) in enumerate(entries):
        left = x + (number % columns) * column_width
        top = y - (number // columns) * row_height
        cell.shapes(layer).insert(db.DBox(left, top - size, left + size, top))
        label(cell.shapes(text_layer), text, left + 1.5 * size, top - size / 2)
    rows = (len(entries) + columns - 1) // columns

    # Wrap the note to the legend's width
    lines = [""]
    for word in NOTE.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > note_width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    for line in lines:
        label(cell.shapes(text_layer), line, x, y - rows * row_height - size / 2)
        rows += 1
    width = max(min(columns, len(entries)) * column_width, (note_width * CHARACTER_WIDTH + 20) * pixel)
    cell.shapes(background).insert(db.DBox(x - size, y - rows * row_height - size, x + width, y + size))
    return rows * row_height


def draw_ports(cell, design, rules, pixel, bar_layer, text_layer):
    x0, y0, x1, y1 = (value / design["dbu"] for value in design["die"])
    spans = {}
    for name, x, y in design["pins"]:
        x, y = x / design["dbu"], y / design["dbu"]
        for text, pattern in rules:
            if re.match(pattern, name):
                edge = "S" if y <= y0 + 1 else "N" if y >= y1 - 1 else "W" if x <= x0 + 1 else "E"
                position = x if edge in "NS" else y
                low, high = spans.get((edge, text), (position, position))
                spans[(edge, text)] = (min(low, position), max(high, position))
                break

    # Stack the labels of an edge in rows so that none overlap
    size = TEXT_HEIGHT * pixel
    widest = {edge: max(len(line) for (side, text) in spans if side == edge for line in text.split("\n"))
              * CHARACTER_WIDTH * pixel for edge, _ in spans}
    rows = defaultdict(list)
    depth = defaultdict(float)
    for (edge, text), (low, high) in sorted(spans.items(), key=lambda item: item[1][1] - item[1][0]):
        centre = (low + high) / 2
        lines = text.split("\n")
        length = (max(len(line) for line in lines) * CHARACTER_WIDTH if edge in "NS" else len(lines) * TEXT_HEIGHT) * pixel
        extent = (min(low, centre - length / 2) - size, max(high, centre + length / 2) + size)
        row = 0
        while any(a < extent[1] and extent[0] < b for a, b in rows[(edge, row)]):
            row += 1
        rows[(edge, row)].append(extent)
        step = 2 * size if edge in "NS" else widest[edge] + 1.5 * size
        offset = 0.6 * size + row * step
        bar = 0.25 * size
        if edge == "S":
            cell.shapes(bar_layer).insert(db.DBox(low, y0 - offset - bar, high, y0 - offset))
            label(cell.shapes(text_layer), text, centre, y0 - offset - bar, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
        elif edge == "N":
            cell.shapes(bar_layer).insert(db.DBox(low, y1 + offset, high, y1 + offset + bar))
            label(cell.shapes(text_layer), text, centre, y1 + offset + bar, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
        elif edge == "W":
            cell.shapes(bar_layer).insert(db.DBox(x0 - offset - bar, low, x0 - offset, high))
            label(cell.shapes(text_layer), text, x0 - offset - 2 * bar, centre, db.HAlign.HAlignRight)
        else:
            cell.shapes(bar_layer).insert(db.DBox(x1 + offset, low, x1 + offset + bar, high))
            label(cell.shapes(text_layer), text, x1 + offset + 2 * bar, centre)
        depth[edge] = max(depth[edge], offset + step)
    return depth


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("upr_top", "upr_slice"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--zoom", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um for a second picture")
    parser.add_argument("--zoom-out")
    parser.add_argument("--zoom-width", type=int, default=1200)
    parser.add_argument("--fanout-limit", type=int, default=64)
    args = parser.parse_args()

    # Read cells, pins and nets, then group the cells
    print(f"layout_picture_groups: reading {args.def_path}")
    sizes, blocks, outputs = read_lef(args.lef)
    design = read_def(args.def_path)
    if "die" not in design or not design["components"] or not design["nets"]:
        sys.exit(f"ERROR: no die area, components or nets in {args.def_path}")
    top_level = args.level == "upr_top"
    rules = TOP_GROUPS if top_level else SLICE_GROUPS
    cells, group = assign_groups(design, rules, sizes, blocks, outputs, args.fanout_limit)
    for index, (text, _, _) in enumerate(rules):
        count = sum(1 for name in group if group[name] == index)
        if count == 0:
            sys.exit(f"ERROR: group {text} matches no cell in {args.def_path}")
        print(f"layout_picture_groups:   {text}: {count} cells")

    # Set up layers, routes at the bottom
    picture = Picture(design["dbu"])
    routes = picture.layer(ROUTE_COLOUR)
    other = picture.layer(OTHER_COLOUR)
    groups = [picture.layer(colour) for _, colour, _ in rules]
    outlines = picture.layer(OUTLINE_COLOUR, outline=True)
    bars = picture.layer(OUTLINE_COLOUR)
    background = picture.layer("#ffffff")
    keys = [picture.layer(colour) for _, colour, _ in rules] + [picture.layer(OTHER_COLOUR), picture.layer(ROUTE_COLOUR)]
    text_layer = picture.layer("#000000")

    print(f"layout_picture_groups: reading routes of {args.def_path}")
    region = read_routes(args.def_path, args.lef)
    if region.is_empty():
        sys.exit(f"ERROR: no signal routes in {args.def_path}")
    picture.top.shapes(routes).insert(region)

    # Draw cells by group and blocks as named outlines
    blocks_drawn = 0
    for name, (macro, box) in cells.items():
        if macro in blocks:
            picture.top.shapes(outlines).insert(box)
            text = "\n".join(re.sub(r"\.macro$", "", unescape(name)).split("."))
            x, y = box.center().x / design["dbu"], box.center().y / design["dbu"]
            if top_level:
                y = box.top / design["dbu"] - 8
            label(picture.top.shapes(text_layer), text, x, y, db.HAlign.HAlignCenter)
            blocks_drawn += 1
        elif name in group:
            picture.top.shapes(groups[group[name]]).insert(box)
        else:
            picture.top.shapes(other).insert(box)
    x0, y0, x1, y1 = (value / design["dbu"] for value in design["die"])
    picture.top.shapes(outlines).insert(db.DBox(x0, y0, x1, y1))
    print(f"layout_picture_groups: {blocks_drawn} blocks outlined")

    entries = list(zip([text for text, _, _ in rules] + ["no group reached", "signal routes"], keys))

    # Whole level, with the ports beside their edges and the legend below or beside.
    # Everything outside the die scales with the pixel size, so a first pass
    # at a guessed size gives the exact one.
    def annotate(pixel):
        cell = picture.overlay("annotation")
        depth = draw_ports(cell, design, TOP_PORTS if top_level else SLICE_PORTS, pixel, bars, text_layer)
        margin = 2 * TEXT_HEIGHT * pixel
        left, right = x0 - depth["W"] - margin, x1 + depth["E"] + margin
        bottom, top = y0 - depth["S"] - margin, y1 + depth["N"] + margin
        if top_level:
            bottom -= draw_legend(cell, entries, left + margin, bottom, 6, pixel, text_layer, 200, background) + margin
        else:
            columns = max(len(text) for text, _ in entries) + 4
            draw_legend(cell, entries, right, top - margin, 1, pixel, text_layer, columns, background)
            right += (columns + 2) * CHARACTER_WIDTH * pixel
        return cell, db.DBox(left, bottom, right, top)

    guess = (x1 - x0) / args.width
    cell, box = annotate(guess)
    extra = (box.width() - (x1 - x0)) / guess
    picture.layout.delete_cell(cell.cell_index())
    pixel = (x1 - x0) / (args.width - extra)
    cell, box = annotate(pixel)
    picture.render(args.out, box, args.width)

    # Window with a legend of its own
    if args.zoom and args.zoom_out:
        picture.layout.delete_cell(cell.cell_index())
        zx0, zy0, zx1, zy1 = args.zoom
        pixel = (zx1 - zx0) / args.zoom_width
        margin = TEXT_HEIGHT * pixel
        cell = picture.overlay("zoom_legend")
        height = draw_legend(cell, entries, zx0 + margin, zy0 - margin, 3, pixel, text_layer, 110, background)
        picture.render(args.zoom_out, db.DBox(zx0, zy0 - height - 2 * margin, zx1, zy1), args.zoom_width)


if __name__ == "__main__":
    main()
