#!/usr/bin/env python3
"""Manifest of one level's hand-off views."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")


def expected(level):
    """{file: step that made it} of a complete set of views."""
    steps = {
        f"{level}.gds": f"copy of the final layout's GDS ({level}/final/{level}.gds)",
        f"{level}.lef": "abstract of the final database (write_abstract_lef -bloat_occupied_layers)",
        f"{level}.v": "netlist of the final database without the cells that have no signal pin, such as fill and tap "
                      "(write_verilog -remove_cells)",
        f"{level}_physical.v": "netlist of the final database with every cell (write_verilog)",
    }
    for mode in MODES:
        for corner in CORNERS:
            steps[f"{level}_{mode}_{corner}.lib"] = (
                f"timing model of the {mode} mode in a session of {corner.upper()} libraries and parasitics alone, "
                "outside drivers left out (write_timing_model)")
            steps[f"{level}_{mode}_{corner}.sdc"] = (
                f"constraints of the {mode} mode at the 1.06 GHz grade as timed at {corner.upper()}, "
                "port budgets resolved to plain delays (write_sdc)")
            steps[f"{level}_1100_{mode}_{corner}.sdc"] = (
                f"constraints of the {mode} mode at the 1.10 GHz grade as timed at {corner.upper()}, "
                "port budgets resolved to plain delays (write_sdc)")
    for corner in CORNERS:
        steps[f"{level}_{corner}.spef"] = (
            f"copy of the final extraction ({level}/final/{level}_{corner}.spef), one extraction for every corner")
    return steps


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="the level's folder of views")
    parser.add_argument("--sources", nargs="*", default=[], help="inputs of the views to name by digest")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check that the folder holds exactly the views
    steps = expected(args.level)
    folder = Path(args.views)
    present = {path.name for path in folder.iterdir() if path.is_file()} - {Path(args.out).name}
    missing = sorted(set(steps) - present)
    unknown = sorted(present - set(steps))
    for name in missing:
        print(f"  missing {name}")
    for name in unknown:
        print(f"  not a view {name}")
    if missing or unknown:
        sys.exit(f"FAIL: {folder} does not hold the views of {args.level}")

    # Name the commit and whether the tree differs from it
    commit = git("rev-parse", "HEAD")
    changes = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    state = f"dirty, {len(changes)} tracked files changed" if changes else "clean"

    rows = []
    for name, step in steps.items():
        path = folder / name
        if path.stat().st_size == 0:
            sys.exit(f"FAIL: {path} is empty")
        rows.append(f"{name}\t{path.stat().st_size}\t{digest(path)}\t{step}")
    stamp = re.sub(r"\s+", " ", git("log", "-1", "--format=%cI"))
    lines = [f"# {args.level} hand-off views, made by `make views`",
             f"# commit {commit} ({stamp}), tree {state}",
             *(f"# from {path} sha256 {digest(path)}" for path in args.sources),
             "file\tbytes\tsha256\tstep", *rows]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"views: {args.out}, {len(rows)} files, commit {commit[:12]}, tree {state}")


if __name__ == "__main__":
    main()
