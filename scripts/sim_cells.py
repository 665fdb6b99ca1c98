#!/usr/bin/env python3
"""Simulation models of the kit's cells in all three threshold flavours."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b", re.M)

# Register outputs of the kit's sequential models, e.g. "buf (QN, int_fwire_IQN);"
REGISTER_OUTPUT = re.compile(r"^(\s*)buf\s*\((\w+),\s*(int_fwire_IQN?)\);", re.M)


def sequential(body):
    return "altos_dff" in body or "altos_latch" in body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--clock-to-q", default="0.01",
                        help="delay of register outputs in ns; 0 keeps the kit's zero delay")
    parser.add_argument("output")
    args = parser.parse_args()

    sources = sorted(Path(args.models).glob("asap7sc7p5t_*_RVT_*.v"))
    sources.append(Path(args.models) / "empty.v")
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        sys.exit(f"ERROR: cell models missing in {args.models}: {missing or 'RVT files'}")

    out = ["`timescale 1ns/10ps"]
    counts = {flavour: 0 for flavour in FLAVOURS}
    for path in sources:
        text = path.read_text()

        # Give register outputs a small delay. The netlist's clocks reach the
        # flip-flops through gates of zero delay, so without it a flip-flop
        # behind a clock gate would sample data that another register has
        # already updated on the same edge.
        if args.clock_to_q != "0":
            parts = re.split(r"(?=^`celldefine)", text, flags=re.M)
            text = "".join(
                REGISTER_OUTPUT.sub(rf"\1buf #({args.clock_to_q}) (\2, \3);", part) if sequential(part) else part
                for part in parts)

        for flavour in FLAVOURS:
            renamed, found = MODULE.subn(rf"module \1_ASAP7_75t_{flavour}", text)
            counts[flavour] += found
            out.append(f"// {path.name}, flavour {flavour}")
            out.append(renamed)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"cell models: {counts['R']} cells in each of {', '.join(FLAVOURS)} in {args.output}")
    if min(counts.values()) == 0:
        sys.exit("ERROR: no cell modules found")


if __name__ == "__main__":
    main()
