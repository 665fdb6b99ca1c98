#!/usr/bin/env python3
"""Hold a layout stage to its setup margin and record the result."""

import argparse
import pathlib
import sys

COLUMNS = ["stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "margin_ps", "result"]


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: expected a key and a value, found {line!r}")
        figures[words[0]] = words[1]
    return figures


def pick(figures, keys, path):
    """Return the first of the keys as a number, or fail when none is there."""
    for key in keys:
        if key in figures:
            try:
                return float(figures[key])
            except ValueError:
                raise ValueError(f"{path}: {key} is not a number: {figures[key]!r}")
    raise ValueError(f"{path}: none of {', '.join(keys)} is given")


def record(tsv, row):
    """Write the stage's row, in place of an earlier one of the same stage."""
    rows = []
    if tsv.exists():
        lines = tsv.read_text().splitlines()
        if lines and lines[0].split("\t") != COLUMNS:
            raise ValueError(f"{tsv}: unexpected header {lines[0]!r}")
        rows = [line.split("\t") for line in lines[1:] if line.strip()]
    rows = [old for old in rows if old[0] != row[0]] + [row]
    tsv.parent.mkdir(parents=True, exist_ok=True)
    tsv.write_text("\n".join("\t".join(line) for line in [COLUMNS] + rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--figures", required=True, type=pathlib.Path, help="the stage's figures, one key and value a line")
    parser.add_argument("--margin", required=True, type=float, help="setup margin in ps at the slow corner")
    parser.add_argument("--tsv", required=True, type=pathlib.Path)
    parser.add_argument("--mode", choices=["stop", "report"], default="stop",
                        help="stop the flow on a missed margin, or record it and go on")
    args = parser.parse_args()

    print(f"stage margin: {args.stage}, {args.margin:g} ps from {args.figures}")
    try:
        if not args.figures.exists():
            raise ValueError(f"{args.figures} does not exist")
        figures = read_figures(args.figures)
        setup_wns = pick(figures, ["setup_wns_ss_ps", "setup_wns_ps"], args.figures)
        setup_tns = pick(figures, ["setup_tns_ss_ps", "setup_tns_ps"], args.figures)
        holds = [float(figures[key]) for key in ("hold_wns_ss_ps", "hold_wns_ff_ps") if key in figures]
        hold_wns = min(holds) if holds else pick(figures, ["hold_wns_ps"], args.figures)
    except ValueError as error:
        print(f"ERROR: stage margin of {args.stage} can't be judged: {error}")
        return 2

    met = setup_wns >= args.margin
    result = "met" if met else "missed"
    record(args.tsv, [args.stage, f"{setup_wns:.1f}", f"{setup_tns:.1f}", f"{hold_wns:.1f}", f"{args.margin:g}", result])
    print(f"stage margin: {args.stage} WNS {setup_wns:.1f} ps against {args.margin:g} ps, {result}; recorded in {args.tsv}")
    if met:
        return 0
    if args.mode == "report":
        print(f"WARNING: {args.stage} misses its setup margin by {args.margin - setup_wns:.1f} ps; "
              "the flow goes on only because margins are in report mode")
        return 0
    print(f"ERROR: {args.stage} misses its setup margin by {args.margin - setup_wns:.1f} ps; the next stage does not start")
    return 1


if __name__ == "__main__":
    sys.exit(main())
