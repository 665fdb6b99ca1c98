#!/usr/bin/env python3
"""Correlation of global-route timing with extracted timing on the worst setup paths."""

import argparse
import json
import sys
from pathlib import Path

PATH_TOLERANCE = 0.05
WNS_TOLERANCE_PS = 15.0
PS = 1e12


def read_paths(path):
    """Setup paths of a JSON timing report: (start, end) -> (data path delay, slack), in ps."""
    try:
        text = Path(path).read_text()
        checks = json.loads(text[text.find("{"):])["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: {path} is not a path report that can be read ({error})")
    paths = []
    for check in checks:
        if check.get("path_type") != "max":
            continue
        points = check["source_path"]
        start = check["startpoint"]
        launch = next((point for point in points
                       if point["pin"] == start or point["pin"].startswith(start + "/")), None)
        if launch is None:
            sys.exit(f"FAIL: {path}: the path to {check['endpoint']} does not pass its startpoint {start}")
        delay = (check["data_arrival_time"] - launch["arrival"]) * PS
        paths.append((start, check["endpoint"], delay, check["slack"] * PS))
    if not paths:
        sys.exit(f"FAIL: {path} holds no setup paths")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="path report after global route")
    parser.add_argument("--extracted", required=True, help="path report with extracted parasitics")
    parser.add_argument("--paths", type=int, default=500, help="worst extracted paths compared")
    parser.add_argument("--list", type=int, default=10, help="paths listed with the largest error")
    args = parser.parse_args()

    routed = read_paths(args.routed)
    extracted = sorted(read_paths(args.extracted), key=lambda path: path[3])
    print(f"correlation: {len(routed)} paths after global route, {len(extracted)} extracted")
    if len(extracted) < args.paths:
        sys.exit(f"FAIL: the extracted report holds {len(extracted)} paths, fewer than {args.paths}")
    worst = extracted[:args.paths]

    # Pair each extracted path with the routed path between the same points
    by_points = {(start, end): (delay, slack) for start, end, delay, slack in routed}
    by_end = {}
    for start, end, delay, slack in routed:
        by_end.setdefault(end, (delay, slack))
    pairs = []
    unmatched = []
    other_start = 0
    for start, end, delay, slack in worst:
        if (start, end) in by_points:
            pairs.append((start, end, by_points[(start, end)][0], delay))
        elif end in by_end:
            other_start += 1
            pairs.append((start, end, by_end[end][0], delay))
        else:
            unmatched.append(end)

    errors = sorted(((routed_delay - delay) / delay, start, end, routed_delay, delay)
                    for start, end, routed_delay, delay in pairs if delay > 0)
    over = [error for error in errors if abs(error[0]) > PATH_TOLERANCE]
    routed_wns = min(slack for *_, slack in routed)
    extracted_wns = worst[0][3]
    wns_gap = routed_wns - extracted_wns

    print(f"{'path error':>10} {'routed ps':>10} {'extracted ps':>12}  path")
    for error in sorted(errors, key=lambda item: -abs(item[0]))[:args.list]:
        print(f"{100 * error[0]:9.1f}% {error[3]:10.1f} {error[4]:12.1f}  {error[1]} -> {error[2]}")
    if errors:
        mean = sum(abs(error[0]) for error in errors) / len(errors)
        print(f"mean error {100 * mean:.2f}%, largest {100 * max(abs(error[0]) for error in errors):.2f}%, "
              f"{other_start} paths paired by endpoint alone")

    failures = 0
    if unmatched:
        failures += 1
        print(f"  FAIL  {len(unmatched)} of the worst paths are missing after global route, "
              f"first {unmatched[0]}")
    if over:
        failures += 1
        print(f"  FAIL  {len(over)} of {len(errors)} paths differ by more than {100 * PATH_TOLERANCE:.0f}%")
    else:
        print(f"  pass  every one of {len(errors)} paths within {100 * PATH_TOLERANCE:.0f}%")
    ok = abs(wns_gap) <= WNS_TOLERANCE_PS
    failures += not ok
    print(f"  {'pass' if ok else 'FAIL'}  WNS {routed_wns:.1f} ps after global route, {extracted_wns:.1f} ps "
          f"extracted, {wns_gap:+.1f} ps apart (at most {WNS_TOLERANCE_PS:.0f})")
    if failures:
        sys.exit(f"FAIL: correlation of {len(worst)} paths")
    print(f"PASS: global route and extraction agree on the {len(worst)} worst setup paths")


if __name__ == "__main__":
    main()
