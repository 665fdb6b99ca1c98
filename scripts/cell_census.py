#!/usr/bin/env python3
"""Placed cells of a final DEF by the step that added them."""

import argparse
import re
import sys

# Instance names that the layout steps give the cells they add
CAUSES = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("hold cells", re.compile(r"^(hold|hold_mend|shift_pad)\d+$")),
    ("repeaters and repair buffers", re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|clkgate_enable)\d+$")),
    ("restructured logic", re.compile(r"^remap\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clock_|clk_axil_delay|clk_ref_delay)")),
    ("scan lock-up latches", re.compile(r"^scan_lockup_")),
    ("spare cells", re.compile(r"^g_spare(_axil)?\\?\[\d+\\?\]\.spare\.")),
    ("metal revision ties", re.compile(r"^u_reg_master\.u_metal_revision\.")),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def census(path, macros):
    counts = {name: 0 for name, _ in CAUSES}
    counts["synthesized logic"] = 0
    blocks = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if not match:
                continue
            name, master = match.groups()
            if PHYSICAL.match(master):
                continue
            if master in macros:
                blocks += 1
                continue
            for cause, pattern in CAUSES:
                if pattern.match(name):
                    counts[cause] += 1
                    break
            else:
                counts["synthesized logic"] += 1
    if not inside:
        sys.exit(f"FAIL: no COMPONENTS section in {path}")
    return counts, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", action="append", default=[], help="master of a block, not counted")
    args = parser.parse_args()
    print(f"cell census: {args.def_file}")
    counts, blocks = census(args.def_file, set(args.macro))
    total = sum(counts.values())
    if total == 0:
        sys.exit("FAIL: no standard cell found")
    for cause in ["synthesized logic"] + [name for name, _ in CAUSES]:
        print(f"{cause:30} {counts[cause]:7,d} {100.0 * counts[cause] / total:5.1f}%")
    print(f"{'placed standard cells':30} {total:7,d}")
    print(f"{'blocks':30} {blocks:7,d}")


if __name__ == "__main__":
    main()
