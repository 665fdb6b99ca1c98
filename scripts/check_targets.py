#!/usr/bin/env python3
"""Threshold mix, slice utilization and slice channels of the layout."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SHARE_MAX = 0.35
SLICE_UTILIZATION_MAX = 0.52
CHANNEL_MAX_UM = 12.0

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^g_spare(_axil)?\\?\[\d+\\?\]\.spare\.")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SWAPPED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}


class Verdict:
    def __init__(self):
        self.failures = 0

    def report(self, ok, text):
        print(f"  {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def read_components(path):
    """Instances of a DEF: name, master, location in um and orientation."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"ERROR: {path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"ERROR: {path}: component not understood: {statement.strip()[:80]}")
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if location:
            place = (int(location.group(1)) / scale, int(location.group(2)) / scale, location.group(3))
        else:
            place = None
        components.append((words[1], words[2], place))
    if len(components) != int(section.group(1)):
        sys.exit(f"ERROR: {path}: {len(components)} components read, {section.group(1)} declared")
    return components


def flavour_counts(components, spares=False):
    counts = Counter()
    for name, master, _ in components:
        if PHYSICAL.match(master) or (not spares and SPARE.match(name)):
            continue
        match = FLAVOUR.search(master)
        counts[match.group(1) if match else "other"] += 1
    return counts


def lef_size(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if not match:
        sys.exit(f"ERROR: {path} has no size for {macro}")
    return float(match.group(1)), float(match.group(2))


def check_slvt(verdict, slice_def, top_def, copies):
    slice_counts = flavour_counts(read_components(slice_def))
    top_counts = flavour_counts(read_components(top_def))
    total = Counter()
    for flavour, count in slice_counts.items():
        total[flavour] += copies * count
    total.update(top_counts)
    print(f"cells by flavour (R, L, SL, other): slice {[slice_counts[key] for key in ('R', 'L', 'SL', 'other')]}, "
          f"top {[top_counts[key] for key in ('R', 'L', 'SL', 'other')]}")
    # Spare cells are all LVT and would lower the share, so it is judged without them
    slice_all = flavour_counts(read_components(slice_def), spares=True)
    top_all = flavour_counts(read_components(top_def), spares=True)
    for name, counts in (("slice", slice_all), ("top's own", top_all)):
        cells = counts["R"] + counts["L"] + counts["SL"]
        if cells:
            print(f"SLVT share of the {name} with its spare cells: {100 * counts['SL'] / cells:.1f}% of {cells} cells")
    for name, counts in (("slice", slice_counts), ("top's own", top_counts), (f"top with {copies} slices", total)):
        cells = counts["R"] + counts["L"] + counts["SL"]
        if cells == 0:
            verdict.report(False, f"SLVT share of the {name}: no standard cells found")
            continue
        share = counts["SL"] / cells
        verdict.report(share <= SLVT_SHARE_MAX,
                       f"SLVT share of the {name} without spare cells: {100 * share:.1f}% of {cells} cells "
                       f"(at most {100 * SLVT_SHARE_MAX:.0f}%)")


def check_utilization(verdict, floorplan_report):
    figures = {}
    for line in Path(floorplan_report).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1]
    if "starting_utilization" not in figures:
        verdict.report(False, f"{floorplan_report} gives no starting_utilization")
        return
    utilization = float(figures["starting_utilization"])
    verdict.report(utilization <= SLICE_UTILIZATION_MAX,
                   f"starting utilization of the slice: {100 * utilization:.1f}% "
                   f"(at most {100 * SLICE_UTILIZATION_MAX:.0f}%)")


def check_channels(verdict, top_def, block_lef, block):
    width, height = lef_size(block_lef, block)
    blocks = []
    for name, master, place in read_components(top_def):
        if master != block:
            continue
        if place is None:
            verdict.report(False, f"{name} is not placed")
            return
        x, y, orientation = place
        size = (height, width) if orientation in SWAPPED else (width, height)
        blocks.append((x, y, x + size[0], y + size[1], name))
    if len(blocks) < 2:
        verdict.report(False, f"the top holds {len(blocks)} instances of {block}, too few for a channel")
        return
    blocks.sort()
    for left, right in zip(blocks, blocks[1:]):
        channel = right[0] - left[2]
        overlap_y = min(left[3], right[3]) - max(left[1], right[1])
        ok = 0 <= channel <= CHANNEL_MAX_UM and overlap_y > 0
        verdict.report(ok, f"channel {left[4]} to {right[4]}: {channel:.3f} um "
                           f"(0 to {CHANNEL_MAX_UM} um, side by side: {'yes' if overlap_y > 0 else 'no'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--floorplan-report", required=True, help="the slice's floorplan figures")
    parser.add_argument("--block", default="upr_slice")
    args = parser.parse_args()

    for path in (args.slice_def, args.top_def, args.slice_lef, args.floorplan_report):
        if not Path(path).is_file():
            sys.exit(f"FAIL: missing input {path}")

    verdict = Verdict()
    print(f"targets: {args.slice_def} and {args.top_def}")
    copies = sum(1 for _, master, _ in read_components(args.top_def) if master == args.block)
    check_slvt(verdict, args.slice_def, args.top_def, copies)
    check_utilization(verdict, args.floorplan_report)
    check_channels(verdict, args.top_def, args.slice_lef, args.block)
    if verdict.failures:
        sys.exit(f"FAIL: {verdict.failures} targets missed")
    print("PASS: threshold mix, slice utilization and channels within their targets")


if __name__ == "__main__":
    main()
