#!/usr/bin/env python3
"""Read the hand-off views back into fresh timing sessions."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "check_views.tcl"
LEVELS = ("upr_slice", "upr_top")
RESULT = re.compile(r"^views result (\w+) (\w+) (\w+) (\w+) max (\S+) min (\S+)$", re.M)
BLOCKS = re.compile(r"^views blocks \w+ \w+ \w+ \w+ (\d+)$", re.M)
FAULTS = (
    (re.compile(r"^.*\[WARNING STA-\d+\].* not found.*$", re.M), "unmatched object"),
    (re.compile(r"^.*\[ERROR [A-Z]+-\d+\].*$", re.M), "error"),
    (re.compile(r"^ERROR: .*$", re.M), "error"),
    (re.compile(r"^Error: .*$", re.M), "Tcl error"),
)
SIGNOFF_TRACES = ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "-reference_pin")
INSIDE_OBJECTS = re.compile(r"get_(pins|cells|nets|lib_cells|lib_pins)\b|^current_design\b")


def read_list(path):
    return Path(path).read_text().split()


def liberty_pins(path):
    """Cell name, {pin: direction} and {bus: (from, to)} of a one-cell timing model."""
    text = Path(path).read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    pins = dict(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M))
    groups = len(re.findall(r'^\s*pin\s*\(', text, re.M))
    types = {}
    for name, body in re.findall(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text, re.M):
        bounds = dict(re.findall(r'(bit_from|bit_to)\s*:\s*(\d+)', body))
        types[name] = (int(bounds["bit_from"]), int(bounds["bit_to"]))
    buses = {bus: types[kind] for bus, kind in
             re.findall(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text, re.M)}
    if groups != len(pins):
        raise ValueError(f"{path}: {groups - len(pins)} pin groups without a direction first")
    return cells, {pin: direction.lower() for pin, direction in pins.items()}, buses


def lef_pins(path, macro):
    """{pin: direction} of the signal pins of a macro in a LEF file."""
    pins = {}
    inside = False
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {}
        elif inside and pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1].lower()
        elif inside and pin and words[:2] == ["END", pin]:
            pin = None
    if not inside:
        raise ValueError(f"{path}: no MACRO {macro}")
    return {name: fields.get("DIRECTION", "none") for name, fields in pins.items()
            if fields.get("USE", "signal") not in ("power", "ground")}


def compare_pins(level, lef, lib):
    """Faults between the signal pins of a level's abstract and of its timing model."""
    cells, liberty, _ = liberty_pins(lib)
    physical = lef_pins(lef, level)
    faults = []
    if cells != [level]:
        faults.append(f"{lib} holds the cells {cells}, not {level} alone")
    for pin in sorted(set(physical) - set(liberty)):
        faults.append(f"{pin} is in the abstract but not in the timing model")
    for pin in sorted(set(liberty) - set(physical)):
        faults.append(f"{pin} is in the timing model but not in the abstract")
    for pin in sorted(set(physical) & set(liberty)):
        if physical[pin] != liberty[pin]:
            faults.append(f"{pin} is {physical[pin]} in the abstract and {liberty[pin]} in the timing model")
    return faults, len(physical)


def context_netlist(level, lib, path):
    """A module of the level's own ports with the level placed once inside."""
    _, pins, buses = liberty_pins(lib)
    scalars = sorted(pin for pin in pins if "[" not in pin)
    bus_directions = {pin.split("[")[0]: direction for pin, direction in pins.items() if "[" in pin}
    names = scalars + sorted(buses)
    lines = [f"module {level}_context ({', '.join(names)});"]
    for pin in scalars:
        lines.append(f"  {pins[pin]} {pin};")
    for bus, (first, last) in sorted(buses.items()):
        lines.append(f"  {bus_directions[bus]} [{first}:{last}] {bus};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {level} block (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def join_commands(path):
    commands = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        commands.append(pending + line)
        pending = ""
    return commands


def port_constraints(sdc, path):
    """The commands of an SDC that name only ports and clocks."""
    kept = [command for command in join_commands(sdc)
            if command.strip() and not command.lstrip().startswith("#") and not INSIDE_OBJECTS.search(command)]
    Path(path).write_text("\n".join(kept) + "\n")
    return len(kept)


def library_mode(mode):
    """The mode of the timing model that a grade's constraints go with (1100_func: func)."""
    return mode.split("_")[-1]


def sessions(args, views):
    """Every session of the check as (part, level, mode, corner). A grade's constraints
    views are read as the mode GRADE_MODE."""
    jobs = []
    for level in LEVELS:
        for mode in args.modes:
            for corner in args.corners:
                jobs.append(("constraints", level, mode, corner))
                for grade in args.grades:
                    jobs.append(("constraints", level, f"{grade}_{mode}", corner))
                jobs.append(("model", level, mode, corner))
                if level == "upr_slice":
                    jobs.append(("context", level, mode, corner))
    if args.only:
        jobs = [job for job in jobs if ":".join(job) in args.only]
    return jobs


def run_session(args, views, job):
    part, level, mode, corner = job
    name = "_".join(job)
    out = Path(args.out)
    tech = Path(args.build) / "tech"
    lefs = read_list(tech / "lefs.txt")
    slice_lib = views("upr_slice", f"upr_slice_{library_mode(mode)}_{corner}.lib")
    environment = dict(os.environ, CHECK_PART=part, CHECK_LEVEL=level, CHECK_MODE=mode, CHECK_CORNER=corner,
                       CHECK_THREADS=str(args.threads), CHECK_LIBS=str(tech / f"libs_{corner}.txt"))
    faults = []
    notes = []

    if part == "constraints":
        sdc = views(level, f"{level}_{mode}_{corner}.sdc")
        text = Path(sdc).read_text()
        for trace in SIGNOFF_TRACES:
            if trace in text:
                faults.append(f"{sdc} still holds {trace}")
        if re.search(r"^\s*source\b", text, re.M):
            faults.append(f"{sdc} sources another file")
        environment.update(CHECK_VIEW_LIBS=slice_lib if level == "upr_top" else "",
                           CHECK_DB=str(Path(args.build) / level / "final" / f"{level}.odb"),
                           CHECK_SPEF=views(level, f"{level}_{corner}.spef"), CHECK_SDC=sdc)
    elif part == "model":
        lef = views(level, f"{level}.lef")
        lib = views(level, f"{level}_{mode}_{corner}.lib")
        pin_faults, count = compare_pins(level, lef, lib)
        faults += pin_faults
        notes.append(f"{count} signal pins")
        netlist = out / f"{name}.v"
        context_netlist(level, lib, netlist)
        ports = out / f"{name}_ports.sdc"
        notes.append(f"{port_constraints(views(level, f'{level}_{mode}_{corner}.sdc'), ports)} port commands")
        environment.update(CHECK_VIEW_LIBS=lib, CHECK_LEFS=f"{lefs[0]} {lef}", CHECK_NETLIST=str(netlist),
                           CHECK_TOP=f"{level}_context", CHECK_SDC=str(ports))
    else:
        lef = views(level, f"{level}.lef")
        pin_faults, _ = compare_pins(level, lef, slice_lib)
        faults += pin_faults
        environment.update(CHECK_VIEW_LIBS=slice_lib, CHECK_LEFS=" ".join(lefs + [lef]),
                           CHECK_NETLIST=views("upr_top", "upr_top.v"), CHECK_TOP="upr_top",
                           CHECK_SPEF=views("upr_top", f"upr_top_{corner}.spef"),
                           CHECK_SDC=views("upr_top", f"upr_top_{mode}_{corner}.sdc"))

    log_path = out / f"{name}.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log_file:
            result = subprocess.run(shlex.split(args.pnr) + [str(SCRIPT)], env=environment,
                                    stdout=log_file, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    log = log_path.read_text()
    seconds = time.monotonic() - start

    if code != 0:
        faults.append(f"the session ended with exit {code}")
    for pattern, kind in FAULTS:
        for line in pattern.findall(log):
            faults.append(f"{kind}: {line.strip()}")
    warnings = re.findall(r"\[WARNING ([A-Z]+-\d+)\]", log)
    if warnings:
        plural = "s" if len(warnings) > 1 else ""
        notes.append(f"{len(warnings)} warning{plural} ({', '.join(sorted(set(warnings)))})")
    results = RESULT.findall(log)
    slacks = None
    if len(results) != 1 or results[0][:4] != job:
        faults.append("no result line")
    else:
        slacks = tuple(float(value) for value in results[0][4:])
    if part == "context":
        blocks = BLOCKS.findall(log)
        if blocks != [str(args.slices)]:
            faults.append(f"the top holds {blocks[0] if blocks else 'no'} {level} instances, not {args.slices}")
    return job, seconds, slacks, notes, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with one folder of views per level")
    parser.add_argument("--build", required=True, help="build folder with tech/ and each level's final/")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl timing script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--grades", nargs="*", default=["1100"],
                        help="grades besides 1.06 GHz whose constraints views are read too")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--only", nargs="+", help="sessions to run, as part:level:mode:corner")
    parser.add_argument("--replace", nargs="+", default=[], metavar="VIEW=FILE",
                        help="read FILE in place of the view of that name")
    parser.add_argument("--slices", type=int, default=6, help="upr_slice instances the top must hold")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each session")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    Path(args.out).mkdir(parents=True, exist_ok=True)

    replacements = dict(item.split("=", 1) for item in args.replace)

    def views(level, name):
        return replacements.get(name, str(Path(args.views) / level / name))

    jobs = sessions(args, views)
    if not jobs:
        sys.exit("FAIL: no session to run")

    # Check that every view is there before any session starts
    needed = set()
    for part, level, mode, corner in jobs:
        needed.update(views(level, name) for name in
                      (f"{level}.lef", f"{level}_{library_mode(mode)}_{corner}.lib", f"{level}_{mode}_{corner}.sdc",
                       f"{level}_{corner}.spef"))
        if part == "context":
            needed.update(views("upr_top", name) for name in
                          ("upr_top.v", f"upr_top_{mode}_{corner}.sdc", f"upr_top_{corner}.spef"))
    missing = sorted(path for path in needed if not Path(path).is_file())
    if missing:
        for path in missing:
            print(f"  missing {path}")
        sys.exit("FAIL: the views check can't run without the views")
    for name, path in sorted(replacements.items()):
        print(f"views: {path} in place of {name}")

    print(f"views: {len(jobs)} sessions, {args.jobs} at once")
    runs = []
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(jobs)))) as pool:
        futures = [pool.submit(run_session, args, views, job) for job in jobs]
        for future in futures:
            try:
                job, seconds, slacks, notes, faults = future.result()
            except (OSError, ValueError, KeyError) as error:
                job = jobs[futures.index(future)]
                seconds, slacks, notes, faults = 0.0, None, [], [f"the inputs can't be read: {error}"]
            state = "FAIL" if faults else "pass"
            print(f"views: {' '.join(job)} read in {seconds:.0f} s, {state}")
            runs.append((job, slacks, notes, faults))

    # Table of the sessions
    print(f"{'part':12} {'level':9} {'mode':6} {'corner':6} {'setup WNS':>10} {'hold WNS':>9}  (ps)")
    failures = 0
    for (part, level, mode, corner), slacks, notes, faults in runs:
        setup, hold = (f"{value:.1f}" for value in slacks) if slacks else ("-", "-")
        print(f"{part:12} {level:9} {mode:6} {corner:6} {setup:>10} {hold:>9}  {', '.join(notes)}")
        for fault in faults:
            print(f"  FAIL  {part} {level} {mode} {corner}: {fault}")
        failures += bool(faults)
    if failures:
        sys.exit(f"FAIL: {failures} of {len(runs)} view sessions")
    print(f"PASS: {len(runs)} view sessions read back without an error or an unmatched object")


if __name__ == "__main__":
    main()
