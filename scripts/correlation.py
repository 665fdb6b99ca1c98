#!/usr/bin/env python3
"""Correlation of global-route timing with extracted timing on the worst setup paths."""

import argparse
import math
import sys
from pathlib import Path

PATH_TOLERANCE = 0.05
WNS_TOLERANCE_PS = 15.0
KINDS = ("worst", "paired", "missing")
TRANSITIONS = ("rise", "fall")
REFERENCES = ("clock", "start")


class Report:
    """Path report of scripts/path_report.tcl."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.worst = []
        self.paired = {}
        self.missing = []
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            sys.exit(f"FAIL: {path} cannot be read ({error})")
        for number, line in enumerate(lines, start=1):
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                self.header[key] = value.strip()
                continue
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 8 or fields[0] not in KINDS or fields[3] not in TRANSITIONS:
                sys.exit(f"FAIL: {path}:{number}: not a path line: {line[:120]}")
            kind, start, end, transition = fields[:4]
            key = (start, end, transition)
            if kind == "missing":
                self.missing.append(key)
                continue
            if fields[4] not in REFERENCES:
                sys.exit(f"FAIL: {path}:{number}: unknown launch reference {fields[4]}")
            try:
                launch, arrival, slack = (float(value) for value in fields[5:])
            except ValueError:
                sys.exit(f"FAIL: {path}:{number}: a time that is not a number")
            if not all(math.isfinite(value) for value in (launch, arrival, slack)):
                sys.exit(f"FAIL: {path}:{number}: a time that is not finite")
            record = (key, arrival - launch, slack)
            if kind == "worst":
                self.worst.append(record)
            else:
                self.paired[key] = record
        if "wns_ps" not in self.header:
            sys.exit(f"FAIL: {path} gives no WNS")
        try:
            self.wns = float(self.header["wns_ps"])
        except ValueError:
            sys.exit(f"FAIL: {path}: WNS {self.header['wns_ps']} is not a number")


def worst_paths(extracted, count):
    """The extracted report's worst paths by slack, and its WNS."""
    worst = sorted(extracted.worst, key=lambda record: record[2])
    if len(worst) < count:
        sys.exit(f"FAIL: {extracted.path} holds {len(worst)} paths, fewer than {count}")
    worst = worst[:count]
    return worst, min(extracted.wns, worst[0][2])


def pair(routed, worst):
    """Errors of the routed paths against the extracted ones: (errors, keys without a routed path)."""
    errors = []
    missing = []
    for key, delay, slack in worst:
        if key not in routed.paired:
            missing.append(key)
            continue
        _, routed_delay, routed_slack = routed.paired[key]
        if delay <= 0:
            sys.exit(f"FAIL: {' '.join(key)} has an extracted delay of {delay:.4f} ps")
        errors.append(((routed_delay - delay) / delay, key, routed_delay, delay, routed_slack, slack))
    return errors, missing


def over_tolerance(errors):
    return [error for error in errors if abs(error[0]) > PATH_TOLERANCE]


def compare(name, routed, worst, listed):
    """Pair and list the largest errors."""
    errors, missing = pair(routed, worst)
    print(f"{name}: {routed.header.get('database', routed.path)}, {routed.header.get('parasitics', '?')}")
    print(f"  {'error':>7} {'routed ps':>10} {'extracted ps':>12} {'slack ps':>17}  path (endpoint transition)")
    for error, (start, end, transition), routed_delay, delay, routed_slack, slack in \
            sorted(errors, key=lambda item: -abs(item[0]))[:listed]:
        print(f"  {100 * error:6.2f}% {routed_delay:10.3f} {delay:12.3f} {routed_slack:8.3f}/{slack:<8.3f}  "
              f"{start} -> {end} ({transition})")
    if errors:
        mean = sum(abs(error[0]) for error in errors) / len(errors)
        bias = sum(error[0] for error in errors) / len(errors)
        slack_gap = max((error[4] - error[5] for error in errors), key=abs)
        print(f"  mean error {100 * mean:.2f}%, mean bias {100 * bias:+.2f}%, "
              f"largest {100 * max(abs(error[0]) for error in errors):.2f}%, "
              f"slack of one path up to {slack_gap:+.1f} ps apart")
    return errors, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True,
                        help="path report with the global-route estimate, pairing the extracted paths")
    parser.add_argument("--extracted", required=True, help="path report with extracted parasitics")
    parser.add_argument("--earlier", help="path report of the global-route stage's own database, for information")
    parser.add_argument("--paths", type=int, default=500, help="worst extracted paths compared")
    parser.add_argument("--list", type=int, default=10, help="paths listed with the largest error")
    args = parser.parse_args()

    extracted = Report(args.extracted)
    routed = Report(args.routed)
    if extracted.header.get("design") != routed.header.get("design"):
        sys.exit(f"FAIL: the reports are of {extracted.header.get('design')} and {routed.header.get('design')}")
    print(f"correlation: {len(extracted.worst)} extracted paths, {len(routed.paired)} paired after global route",
          flush=True)
    worst, extracted_wns = worst_paths(extracted, args.paths)

    # Same netlist, global-route estimate against extraction
    errors, missing = compare("same netlist", routed, worst, args.list)
    over = over_tolerance(errors)
    wns_gap = routed.wns - extracted_wns
    failures = 0
    if missing:
        failures += 1
        print(f"  FAIL  {len(missing)} of the worst paths have no path after global route, "
              f"first {' '.join(missing[0])}")
    if over:
        failures += 1
        print(f"  FAIL  {len(over)} of {len(errors)} paths differ by more than {100 * PATH_TOLERANCE:.0f}%")
    else:
        print(f"  pass  every one of {len(errors)} paths within {100 * PATH_TOLERANCE:.0f}%")
    wns_ok = abs(wns_gap) <= WNS_TOLERANCE_PS
    failures += not wns_ok
    print(f"  {'pass' if wns_ok else 'FAIL'}  WNS {routed.wns:.3f} ps after global route, {extracted_wns:.3f} ps "
          f"extracted, {wns_gap:+.3f} ps apart (at most {WNS_TOLERANCE_PS:.0f})")

    # Global-route stage's own netlist, before the later repairs
    if args.earlier:
        earlier = Report(args.earlier)
        errors, missing = compare("global-route stage (for information)", earlier, worst, args.list)
        over = over_tolerance(errors)
        print(f"  info  {len(over)} of {len(errors)} paths differ by more than {100 * PATH_TOLERANCE:.0f}%, "
              f"{len(missing)} not found in that netlist; WNS {earlier.wns:.3f} ps, "
              f"{earlier.wns - extracted_wns:+.3f} ps from extracted")

    sys.stdout.flush()
    if failures:
        sys.exit(f"FAIL: correlation of the {len(worst)} worst setup paths")
    print(f"PASS: global route and extraction agree on the {len(worst)} worst setup paths")


if __name__ == "__main__":
    main()
