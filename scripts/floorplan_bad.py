#!/usr/bin/env python3
"""Bad copy of the placed top for the floorplan check's self-test."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF of the top")
    parser.add_argument("out", help="bad DEF to write")
    parser.add_argument("--shift-um", type=float, default=6.0, help="how far the last slice moves east")
    args = parser.parse_args()

    text = Path(args.placed).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shift = int(round(args.shift_um * units))

    # Widen the last channel past the bound
    slice_line = re.compile(r"(- u_slice5 upr_slice \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)")
    text, moved = slice_line.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + shift} {m.group(3)}{m.group(4)}", text, count=1)

    # Put one cell of the spine onto the middle of slice 0
    slice0 = re.search(r"- u_slice0 upr_slice \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    cell_line = re.compile(r"(- (?!u_slice)\S+ \w+_ASAP7_75t_\w+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)")
    target = (int(slice0.group(1)) + 40 * units, int(slice0.group(2)) + 40 * units)
    text, intruded = cell_line.subn(lambda m: f"{m.group(1)}{target[0]} {target[1]}{m.group(4)}", text, count=1)

    # Swap the places of two link-layer ports of different slices
    pin_line = re.compile(r"- (lnk[01]_rq_in_valid) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    pins = list(pin_line.finditer(text))
    swapped = 0
    if len(pins) == 2:
        first, second = pins
        pieces = []
        last = 0
        for match, other in ((first, second), (second, first)):
            pieces.append(text[last:match.start(2)])
            pieces.append(f"{other.group(2)} {other.group(3)}")
            last = match.end(3)
        pieces.append(text[last:])
        text = "".join(pieces)
        swapped = 2

    Path(args.out).write_text(text)
    print(f"floorplan_bad: slice moved {moved}, cells moved into a slice {intruded}, ports swapped {swapped}")
    return 0 if moved and intruded and swapped else 1


if __name__ == "__main__":
    raise SystemExit(main())
