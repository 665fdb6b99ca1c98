#!/usr/bin/env python3
"""Spacing of the wires of a non-default routing rule in a routed DEF."""

import argparse
import bisect
import re
import sys


def layer_table(lef_path):
    layers = {}
    name = None
    for line in open(lef_path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and words[1] not in layers:
            name = words[1]
            layers[name] = {}
        elif name and words[:1] == ["DIRECTION"]:
            layers[name]["direction"] = words[1]
        elif name and words[:1] == ["WIDTH"] and "width" not in layers[name]:
            layers[name]["width"] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF with the layers' widths and directions")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--min-nets", type=int, default=1)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layers = layer_table(args.lef)
    faults = []

    # Read the rule's width and spacing by layer
    rules = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    rule_layers = {}
    if rules:
        for block in re.split(r"\n\s*- ", rules.group(1))[1:]:
            if block.split()[0] != args.rule:
                continue
            for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", block):
                rule_layers[layer] = (width and int(width) / units, int(spacing) / units)
    for layer in args.layers:
        if layer not in rule_layers:
            print(f"FAIL: the DEF gives rule {args.rule} no values on {layer}")
            return 1
        if layer not in layers or "direction" not in layers[layer]:
            print(f"FAIL: the LEF has no routing layer {layer}")
            return 1

    # Collect every straight wire on the layers, signal and special nets alike
    wires = {layer: [] for layer in args.layers}
    rule_nets = set()
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    pattern = re.compile(r"(?:ROUTED|NEW) (M\d+)(?: (\d+))?(?: \+ SHAPE \S+)?(?: TAPER)? " + point + " " + point)
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(rf"\n{section} \d+ ;(.*?)\nEND {section}", text, re.S)
        if not match:
            print(f"FAIL: the DEF has no {section} section")
            return 1
        for block in re.split(r"\n\s*- ", match.group(1))[1:]:
            name = block.split()[0]
            header = block.split("\n", 1)[0]
            has_rule = f"NONDEFAULTRULE {args.rule}" in header
            if has_rule:
                rule_nets.add(name)
            for layer, width, x1, y1, x2, y2 in pattern.findall(block):
                if layer not in wires:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
                if section == "SPECIALNETS" and width:
                    half = int(width) / units / 2
                elif has_rule:
                    half = rule_layers[layer][0] / 2
                else:
                    half = layers[layer]["width"] / 2
                horizontal = layers[layer]["direction"] == "HORIZONTAL"
                if (y1 != y2 and horizontal) or (x1 != x2 and not horizontal) or (x1 == x2 and y1 == y2):
                    continue
                across, low, high = (y1, min(x1, x2), max(x1, x2)) if horizontal else (x1, min(y1, y2), max(y1, y2))
                wires[layer].append((across, low - half, high + half, half, name, has_rule))
    print(f"rule spacing: {len(rule_nets)} nets carry rule {args.rule}")
    if len(rule_nets) < args.min_nets:
        faults.append(f"{len(rule_nets)} nets carry rule {args.rule}, fewer than {args.min_nets}")

    # Measure the gap from each rule wire to every other net's parallel wire
    checked = 0
    for layer in args.layers:
        spacing = rule_layers[layer][1]
        shapes = sorted(wires[layer])
        positions = [shape[0] for shape in shapes]
        for across, low, high, half, name, has_rule in shapes:
            if not has_rule:
                continue
            checked += 1
            reach = half + spacing + 1.0
            start = bisect.bisect_left(positions, across - reach)
            stop = bisect.bisect_right(positions, across + reach)
            for other in shapes[start:stop]:
                if other[4] == name or other[2] <= low or other[1] >= high:
                    continue
                gap = abs(other[0] - across) - half - other[3]
                if gap < spacing - 0.0005:
                    faults.append(f"{layer}: {name} at {across:.3f} um lies {gap:.3f} um from {other[4]}, "
                                  f"under its {spacing:.3f} um")
        print(f"rule spacing: {layer}, {sum(1 for wire in wires[layer] if wire[5])} wires of the rule "
              f"against {len(wires[layer])} wires, spacing {spacing:.3f} um")
    if checked == 0:
        faults.append(f"no wire of rule {args.rule} lies on {' '.join(args.layers)}")

    for fault in faults[:20]:
        print(f"  FAIL  {fault}")
    if faults:
        print(f"FAIL: {len(faults)} faults in the spacing of rule {args.rule}")
        return 1
    print(f"PASS: every wire of rule {args.rule} keeps its spacing on {' '.join(args.layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
