#!/usr/bin/env python3
"""Supply feed points of the top's bumps, for the sign-off's IR drop analysis."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Bump feed points, written by scripts/bump_sources.py from the flow's bump list"
END = "# End of bump feed points"


def read_bumps(path):
    points = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: can't read the bump list {path} ({error})")
    if not lines or lines[0].split() != ["net", "layer", "x_um", "y_um"]:
        sys.exit(f"FAIL: {path} has no bump list header")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 4:
            sys.exit(f"FAIL: {path}:{number}: cannot read '{line}'")
        net, layer, x, y = words
        points.setdefault(net, []).append((layer, float(x), float(y)))
    if not points:
        sys.exit(f"FAIL: {path} lists no bump")
    return points


def block(points):
    lines = [BEGIN]
    for net in sorted(points):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="bump list that the power grid stage writes")
    parser.add_argument("--toml", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--write", action="store_true", help="write the feed points into the configuration")
    args = parser.parse_args()

    points = block(read_bumps(args.bumps))
    text = Path(args.toml).read_text()
    found = re.search(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", text, re.S)
    if not found:
        sys.exit(f"FAIL: {args.toml} has no block of bump feed points")
    count = sum(len(v) for v in read_bumps(args.bumps).values())
    if args.write:
        Path(args.toml).write_text(text[:found.start()] + points + text[found.end():])
        print(f"bump sources: wrote {count} feed points into {args.toml}")
    elif found.group(0) != points:
        sys.exit(f"FAIL: the feed points in {args.toml} differ from the bumps in {args.bumps}; "
                 f"run scripts/bump_sources.py --write")
    else:
        print(f"bump sources: {count} feed points in {args.toml} match the layout")


if __name__ == "__main__":
    main()
