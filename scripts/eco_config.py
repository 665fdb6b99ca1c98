#!/usr/bin/env python3
"""Sign-off configuration of a metal-only ECO, written from a level's own."""
import argparse
import re
import sys
from pathlib import Path

# Layers whose wires, vias and fill a metal-only ECO of each level must leave
# as released: every layer above the level's signal routing (V1 to M6 in the
# slice, V1 to M7 at the top). M1 stays open, because a new V1 via onto a
# cell's M1 pin lands on M1.
FROZEN_LAYERS = {
    "upr_slice": ["V6", "M7", "V7", "M8", "V8", "M9"],
    "upr_top": ["V7", "M8", "V8", "M9"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the level's configuration, such as signoff/upr_top.toml")
    parser.add_argument("--level", required=True, help="upr_slice or upr_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.base).read_text()
    files = re.search(r"^\[files\]\n(.*?)\n\n", text, re.M | re.S)
    if not files:
        sys.exit(f"ERROR: {args.base} has no [files] section")
    level = args.level
    new_files = "\n".join([
        "[files]",
        f'synth = "build/metal_eco/{level}/synth/{level}.v"',
        f'def = "build/{level}/metal_eco/{level}.def"',
        f'gds = "build/{level}/metal_eco/{level}.gds"',
    ])
    frozen = "\n".join([
        "[frozen]",
        f'start = "build/{level}/final/{level}.def"',
        'keep = ["base_layers", "pins", "outline"]',
        "layers = [" + ", ".join(f'"{layer}"' for layer in FROZEN_LAYERS[level]) + "]",
        'reason = "a metal-only ECO: spare and tie cells of the released base layers take new connections on the signal routing layers alone"',
    ])
    header = (f"# Written by scripts/eco_config.py from {args.base}; run make eco-configs after a change there\n"
              f"# Sign-off of a metal-only ECO of {level} on the release's routed database\n")
    body = text[:files.start()] + new_files + "\n\n" + frozen + "\n\n" + text[files.end():]
    Path(args.out).write_text(header + body)
    print(f"eco_config: wrote {args.out} from {args.base}")


if __name__ == "__main__":
    main()
