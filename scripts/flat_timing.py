#!/usr/bin/env python3
"""Flat timing of the top with its six slices, both modes at SS and FF."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
RESULT = re.compile(r"^flat result (\w+) (\w+) (max|min) (\S+) (\S+)$", re.M)
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers", re.M)


def run_session(args, mode, corner):
    log_path = Path(args.out) / f"{mode}_{corner}.log"
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_LIBS=args.libs.format(corner=corner),
                       FLAT_SDC=args.sdc.format(mode=mode),
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_SLICE_NETLIST=args.slice_netlist,
                       FLAT_TOP_SPEF=args.top_spef.format(corner=corner),
                       FLAT_SLICE_SPEF=args.slice_spef.format(corner=corner),
                       FLAT_PROPAGATED="0" if args.estimated else "1")
    with open(log_path, "w") as log_file:
        result = subprocess.run(shlex.split(args.pnr) + [str(SCRIPT)], env=environment,
                                stdout=log_file, stderr=subprocess.STDOUT)
    return mode, corner, result.returncode, log_path.read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl timing script")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path, with {corner}")
    parser.add_argument("--slice-spef", required=True, help="path, with {corner}")
    parser.add_argument("--libs", default="build/tech/libs_{corner}.txt")
    parser.add_argument("--sdc", default="constraints/upr_top_{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--estimated", action="store_true",
                        help="the parasitics are estimates from the placement, with ideal clocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    source = "estimated from the placement, ideal clocks" if args.estimated else "extracted, propagated clocks"
    print(f"flat: {args.top_netlist} with six copies of {args.slice_netlist}, parasitics {source}")

    # Every input must be there, the parasitics above all
    needed = [args.top_netlist, args.slice_netlist]
    for corner in args.corners:
        needed += [args.top_spef.format(corner=corner), args.slice_spef.format(corner=corner),
                   args.libs.format(corner=corner)]
    needed += [args.sdc.format(mode=mode) for mode in args.modes]
    missing = sorted({path for path in needed if not Path(path).is_file()})
    if missing:
        for path in missing:
            print(f"  missing {path}")
        sys.exit("FAIL: flat timing can't run without its netlists, parasitics and constraints")

    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        runs = list(pool.map(lambda job: run_session(args, *job), jobs))

    failures = []
    rows = []
    for mode, corner, code, log in runs:
        results = {match.group(3): (float(match.group(4)), float(match.group(5)))
                   for match in RESULT.finditer(log) if (match.group(1), match.group(2)) == (mode, corner)}
        unannotated = UNANNOTATED.search(log)
        if code != 0 or set(results) != {"max", "min"} or not unannotated:
            tail = "\n".join(log.splitlines()[-8:])
            failures.append(f"{mode} {corner}: the timing run failed (exit {code})\n{tail}")
            continue
        drivers = int(unannotated.group(1))
        rows.append((mode, corner, *results["max"], *results["min"], drivers))
        for side, name in (("max", "setup"), ("min", "hold")):
            if results[side][0] < 0:
                failures.append(f"{mode} {corner}: {name} WNS {results[side][0]:.1f} ps")
        if drivers and not args.estimated:
            failures.append(f"{mode} {corner}: {drivers} drivers without parasitics")

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} "
          f"{'no RC':>6}  (ps)")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, drivers in rows:
        print(f"{mode:6} {corner:6} {setup_wns:10.1f} {setup_tns:10.1f} {hold_wns:9.1f} {hold_tns:9.1f} "
              f"{drivers:6d}")
    for failure in failures:
        print(f"  FAIL  {failure}")
    if args.estimated:
        print("  FAIL  no extracted parasitics yet: this run rests on estimates and ideal clocks")
        sys.exit("FAIL: flat timing not signed off (estimated run)")
    if failures:
        sys.exit(f"FAIL: flat timing, {len(failures)} faults")
    print("PASS: flat timing has no negative slack in either mode at SS and FF")


if __name__ == "__main__":
    main()
