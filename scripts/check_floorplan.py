#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import re
import sys
from pathlib import Path

# Floorplan targets of the plan, by level
TARGETS = {
    "upr_slice": {
        "utilization": (0.50, 0.52),
        "aspect": (0.95, 1.05),
        "least_halo_um": 2.0,
        "chains": 4,
        "top_signal_layer": "M6",
        "power_pin_layer": "M6",
    },
    "upr_top": {
        "aspect": (3.5, 4.5),
        "channel_um": 12.0,
        "chains": 4,
        "top_signal_layer": "M7",
        "power_pin_layer": "M9",
        "slices": 6,
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIP_X = {"MY", "FN", "R180", "S"}


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, text):
        if ok:
            self.passes += 1
            print(f"  pass  {text}")
        else:
            self.failures += 1
            print(f"  FAIL  {text}")


def read_settings(path):
    """Plain 'set name value' lines of a settings file."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    return figures


def read_lef_macros(paths):
    """Size and pin centres of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and not pin:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT" and len(words) >= 5:
                x0, y0, x1, y1 = map(float, words[1:5])
                macros[name]["pins"].setdefault(pin, ((x0 + x1) / 2, (y0 + y1) / 2))
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] == "ROW":
            design["rows"].append((int(words[3]) / units, int(words[4]) / units))
            continue
        if section not in ("COMPONENTS", "PINS", "NETS"):
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        parse_statement(design, section, statement, units)
        statement = []
    return design


def parse_statement(design, section, words, units):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        pin = {"net": words[4] if len(words) > 4 and words[3] == "NET" else name, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][name] = pin
    elif section == "NETS":
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        design["nets"][name] = members


def macro_box(component, size):
    x, y, orient = component["place"]
    width, height = size
    if orient in ("R90", "R270", "W", "E", "FW", "FE", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(component, macro):
    """Edge of the placed macro that its signal pins face."""
    xs = [x for name, (x, y) in macro["pins"].items() if name not in ("VDD", "VSS")]
    mean = sum(xs) / len(xs)
    width = macro["size"][0]
    on_left = mean < width / 2
    if component["place"][2] in FLIP_X:
        on_left = not on_left
    return "west" if on_left else "east"


def pin_edge(pin, die):
    x, y = pin["place"]
    lx, ly, ux, uy = die
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    return min(distances, key=distances.get)


def chain_members(design, chain):
    """Follow one scan chain from its input port to its output port, through repeaters."""
    loads = {}
    drivers = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance == "PIN":
                continue
            loads.setdefault(net, []).append((instance, pin))
            drivers[(instance, pin)] = net
    port_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    net = port_nets.get(f"scan_in[{chain}]")
    end_net = port_nets.get(f"scan_out[{chain}]")
    visited = []
    seen = set()
    while net is not None and net != end_net and net not in seen:
        seen.add(net)
        step = next_scan_stage(design, loads, drivers, net, end_net)
        if step is None:
            return visited, False
        instance, pin = step
        if pin is None:
            return visited, True
        visited.append(instance)
        if pin.startswith("scan_in"):
            net = drivers.get((instance, "scan_out" + pin[len("scan_in"):]))
        elif pin == "D":
            net = drivers.get((instance, "Q"))
        else:
            net = drivers.get((instance, "QN"))
    return visited, net == end_net and net is not None


def next_scan_stage(design, loads, drivers, net, end_net):
    """The next scan cell on a net, looking through buffers and inverters."""
    frontier = [net]
    searched = set()
    while frontier:
        current = frontier.pop(0)
        if current in searched:
            continue
        searched.add(current)
        if current == end_net:
            return ("", None)
        for instance, pin in loads.get(current, []):
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "SI" or pin.startswith("scan_in") or (pin == "D" and master.startswith("DLL")):
                return (instance, pin)
        for instance, pin in loads.get(current, []):
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                output = drivers.get((instance, "Y"))
                if output:
                    frontier.append(output)
    return None


def check_chains(report, design, level, target, settings):
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF")}
    stitched = set()
    lengths = []
    for chain in range(target["chains"]):
        members, closed = chain_members(design, chain)
        report.check(closed, f"scan chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]")
        flops = [name for name in members if name in scan_flops]
        stitched.update(flops)
        lengths.append(len(flops))
        if level == "upr_top":
            slices = [name for name in members if design["components"].get(name, {}).get("master") == "upr_slice"]
            expected = sorted(slices, key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
            report.check(len(slices) == target["slices"] and slices == expected,
                         f"chain {chain} passes the slices in port order: {' '.join(slices)}")
            latches = [name for name in members if design["components"][name]["master"].startswith("DLL")]
            report.check(len(latches) <= 2, f"chain {chain} has {len(latches)} lock-up latches, one per change of clock domain")
    report.check(stitched == scan_flops and scan_flops,
                 f"every scan flip-flop is on a chain ({len(stitched)} of {len(scan_flops)})")
    if lengths and min(lengths) > 0:
        report.check(max(lengths) <= 1.1 * min(lengths) + 2, f"chains are balanced: {lengths}")
    enable_net = design["pins"].get("scan_en", {}).get("net")
    direct = len([member for member in design["nets"].get(enable_net, []) if member[0] != "PIN"])
    report.check(enable_net is not None and direct <= 32,
                 f"scan_en drives a buffer tree ({direct} pins on the port's own net)")
    skip = re.compile(settings.get("scan_skip", "^$"))
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFF[HL]QN", component["master"]) and not skip.search(name)]
    report.check(not plain, f"no plain flip-flop outside the synchronizers ({len(plain)}: {' '.join(plain[:3])})")


def check_pins(report, design, level, settings):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or "place" not in pin:
            continue
        edge = pin_edge(pin, die)
        if level == "upr_slice":
            wanted = "south" if name.startswith("lnk_") else "north"
        elif re.match(r"lnk\d", name):
            wanted = "south"
        elif re.match(r"pb\d", name):
            wanted = "north"
        else:
            wanted = "west"
        if edge != wanted:
            wrong.append(f"{name} on {edge}")
    report.check(not wrong, f"every pin is on its edge ({len(wrong)} not: {' '.join(wrong[:4])})")

    # Bus bits run in order along their edge
    buses = {}
    for name, pin in design["pins"].items():
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match and "place" in pin:
            edge = pin_edge(pin, die)
            position = pin["place"][0] if edge in ("north", "south") else pin["place"][1]
            buses.setdefault(match.group(1), []).append((int(match.group(2)), position))
    unordered = [bus for bus, bits in buses.items()
                 if [position for bit, position in sorted(bits)] != sorted(position for bit, position in bits)]
    report.check(not unordered, f"bus bits in port order ({len(unordered)} not: {' '.join(unordered[:4])})")

    if level == "upr_top":
        # Each slice's link-layer and payload-buffer ports lie within its own span
        spans = {}
        for name, component in design["components"].items():
            match = re.match(r"u_slice(\d+)$", name)
            if match and component["place"]:
                spans[match.group(1)] = component["place"][0]
        width = design.get("slice_width", 0.0)
        outside = []
        for name, pin in design["pins"].items():
            match = re.match(r"(lnk|pb)(\d)_", name)
            if match and "place" in pin and match.group(2) in spans:
                left = spans[match.group(2)]
                if not left <= pin["place"][0] <= left + width:
                    outside.append(name)
        report.check(spans and not outside, f"link-layer and payload-buffer ports over their slice ({len(outside)} not)")

    if level == "upr_slice":
        clock = design["pins"].get(settings.get("clock_port", "clk_core"))
        middle = (die[0] + die[2]) / 2
        report.check(clock is not None and abs(clock["place"][0] - middle) < 2.0 and pin_edge(clock, die) == "north",
                     "the clock pin is at the middle of the north edge")


def check_layers(report, design, level, target, tech):
    top = target["top_signal_layer"]
    layers_file = Path(tech) / level / "set_layers.tcl"
    text = layers_file.read_text() if layers_file.exists() else ""
    match = re.search(r"-signal\s+M\d-(M\d)", text)
    report.check(match is not None and match.group(1) == top,
                 f"signal routing ends at {top} in {layers_file}")
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and
            LAYER_ORDER.index(pin.get("layer", "M1")) > LAYER_ORDER.index(top)]
    report.check(not high, f"no signal pin above {top} ({len(high)})")
    supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.check(supplies and all(pin.get("layer") == target["power_pin_layer"] for pin in supplies),
                 f"supply pins on {target['power_pin_layer']}")


def check_slice_macros(report, design, macros, settings, figures, target):
    lx, ly, ux, uy = map(float, figures["core_box_um"])
    halo = float(settings.get("macro_halo", 0))
    report.check(halo >= target["least_halo_um"], f"macro halo {halo} um in the settings")
    placed = {name: component for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("class") == "BLOCK" and component["place"]}
    groups = {"request_queue": [], "completion_queue": [], "tag_table": []}
    for name in placed:
        for group in groups:
            if re.match(rf"{group}[./]", name):
                groups[group].append(name)
    report.check(all(len(names) == 2 for names in groups.values()),
                 f"two macros in each group: { {group: len(names) for group, names in groups.items()} }")
    boxes = {name: macro_box(component, macros[component["master"]]["size"]) for name, component in placed.items()}
    for group, edge, facing in (("request_queue", "west", "east"), ("completion_queue", "east", "west")):
        for name in groups[group]:
            box = boxes[name]
            flush = abs(box[0] - lx) < 0.01 if edge == "west" else abs(box[2] - ux) < 0.01
            report.check(flush, f"{name} flush with the {edge} core edge")
            report.check(pin_side(placed[name], macros[placed[name]["master"]]) == facing,
                         f"{name} pins face {facing}")
            report.check(box[3] - box[1] > box[2] - box[0], f"{name} stands upright")
        if groups[group]:
            report.check(abs(min(boxes[name][1] for name in groups[group]) - ly) < 0.01,
                         f"{group} pair starts at the south core edge")
    banks = sorted(groups["tag_table"], key=lambda name: boxes[name][0])
    if len(banks) == 2:
        west, east = banks
        report.check(abs(boxes[west][2] - boxes[east][0]) < 0.01, "tag banks stand back to back")
        report.check(pin_side(placed[west], macros[placed[west]["master"]]) == "west" and
                     pin_side(placed[east], macros[placed[east]["master"]]) == "east",
                     "tag bank pins face west and east")
        middle_y = (boxes[west][1] + boxes[west][3]) / 2
        report.check(middle_y > (ly + uy) / 2, "tag banks in the north half")
        report.check(abs(boxes[west][2] - (lx + ux) / 2) < 1.0, "tag banks about the middle")

    # Keep cells out of the halos
    cell_sizes = {name: macro["size"] for name, macro in macros.items()}
    intruders = []
    for name, component in design["components"].items():
        if name in placed or not component["place"] or component["master"] not in cell_sizes:
            continue
        cx, cy, orient = component["place"]
        width, height = cell_sizes[component["master"]]
        for macro_name, box in boxes.items():
            reach = halo - 0.001
            if cx < box[2] + reach and cx + width > box[0] - reach and cy < box[3] + reach and cy + height > box[1] - reach:
                intruders.append(f"{name} at {macro_name}")
    report.check(not intruders, f"no cell within the macro halos ({len(intruders)}: {' '.join(intruders[:3])})")


def check_top_blocks(report, design, macros, settings, target):
    slices = sorted(((name, component) for name, component in design["components"].items()
                     if component["master"] == "upr_slice"),
                    key=lambda item: int(re.search(r"(\d+)$", item[0]).group(1)))
    report.check(len(slices) == target["slices"], f"{len(slices)} slices")
    if not slices or "upr_slice" not in macros:
        report.check(False, "slice abstract read")
        return
    rows = {component["place"][1] for name, component in slices}
    orients = {component["place"][2] for name, component in slices}
    strip = float(settings.get("core_margin", 0)) + float(settings.get("port_strip", 0))
    offset = min(rows) - design["die"][1]
    report.check(len(rows) == 1 and abs(offset - strip) < 0.01,
                 f"slices in one row along the south edge, {offset:.2f} um above it (core margin and port strip {strip:.2f} um)")
    report.check(len(orients) == 1, f"slices in one orientation: {orients}")
    xs = [component["place"][0] for name, component in slices]
    report.check(xs == sorted(xs), "slices in port order from west to east")

    # Channels between the placed slices
    boxes = [macro_box(component, macros["upr_slice"]["size"]) for name, component in slices]
    gaps = [round(east[0] - west[2], 3) for west, east in zip(boxes, boxes[1:])]
    channel = float(settings.get("channel_width", 0))
    high = target["channel_um"]
    report.check(0 < channel <= high, f"channel setting {channel} um, at most {high}")
    report.check(gaps and all(0 < gap <= high and abs(gap - channel) < 0.01 for gap in gaps),
                 f"channels between the placed slices {gaps} um, at most {high} and as set")

    # Keep-outs: cells only in the spine north of the slices or the port strip south of them
    halo = float(settings.get("macro_halo", 0))
    cell_sizes = {name: macro["size"] for name, macro in macros.items() if macro.get("class") == "CORE"}
    south = min(box[1] for box in boxes)
    north = max(box[3] for box in boxes)
    intruders = []
    beside = []
    placed_cells = 0
    for name, component in design["components"].items():
        if not component["place"] or component["master"] not in cell_sizes:
            continue
        placed_cells += 1
        x, y, orient = component["place"]
        width, height = cell_sizes[component["master"]]
        reach = halo - 0.001
        for box in boxes:
            if x < box[2] + reach and x + width > box[0] - reach and y < box[3] + reach and y + height > box[1] - reach:
                intruders.append(name)
                break
        if y < north and y + height > south:
            beside.append(name)
    report.check(placed_cells > 0 and not intruders,
                 f"no cell within {halo} um of a slice ({len(intruders)} of {placed_cells}: {' '.join(intruders[:3])})")
    report.check(placed_cells > 0 and not beside,
                 f"every cell north or south of the slice row ({len(beside)}: {' '.join(beside[:3])})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--results", required=True, help="folder of the level's layout stages")
    parser.add_argument("--def", dest="def_file", help="DEF to check; default the placed one")
    parser.add_argument("--tech", default="build/tech")
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("--figures", help="floorplan figures; default the level's own report")
    args = parser.parse_args()

    results = Path(args.results)
    def_file = Path(args.def_file) if args.def_file else results / "8_place.def"
    target = TARGETS[args.level]
    report = Report()
    print(f"check_floorplan: {args.level} from {def_file}")

    settings_file = Path(args.settings) / f"{args.level}.tcl"
    lefs_file = Path(args.tech) / "lefs.txt"
    figures_file = Path(args.figures) if args.figures else results / "reports" / "floorplan.txt"
    for needed in (def_file, settings_file, lefs_file, figures_file):
        if not needed.exists():
            print(f"  FAIL  missing {needed}")
            print(f"check_floorplan: 0 passed, 1 failed")
            return 1
    settings = read_settings(settings_file)
    figures = read_figures(figures_file)
    lefs = Path(lefs_file).read_text().split()
    if args.level == "upr_top":
        lefs.append(str(Path(args.results).parent / "upr_slice" / "views" / "upr_slice.lef"))
    macros = read_lef_macros([lef for lef in lefs if Path(lef).exists()])
    design = read_def(def_file)
    if "upr_slice" in macros:
        design["slice_width"] = macros["upr_slice"]["size"][0]

    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    ratio = width / height
    low, high = target["aspect"]
    report.check(low <= ratio <= high, f"die {width:.1f} x {height:.1f} um, aspect {ratio:.2f} within {low} to {high}")

    if args.level == "upr_slice":
        utilization = float(figures["starting_utilization"][0])
        low, high = target["utilization"]
        report.check(low <= utilization <= high, f"starting utilization {utilization:.3f} within {low} to {high}")
        report.check(float(settings.get("utilization", 0)) == high, f"settings ask for {high} utilization")
        check_slice_macros(report, design, macros, settings, figures, target)
    else:
        check_top_blocks(report, design, macros, settings, target)

    check_pins(report, design, args.level, settings)
    check_layers(report, design, args.level, target, args.tech)
    check_chains(report, design, args.level, target, settings)

    print(f"check_floorplan: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
