#!/usr/bin/env python3
"""Four-state reset simulation: no control output is unknown once the resets end."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench_ports  # noqa: E402

# Outputs by kind. Data buses may be unknown until their first valid. A slice's
# crossbar destination counts as data, because each arbiter request is the
# destination bit gated by req_valid.
CONTROL = re.compile(r"(valid|ready|credit|req_local|cfg_ack|fence_busy|bresp|rresp)$")
DATA = re.compile(r"(hdr|handle|rdata|req_dest|fence_retire_port|scan_out)$")

# Clocks of the interface specification, in ns: period and first rising edge
CLOCKS = {"clk_core": (0.943, 0.0), "clk_ref": (10.0, 3.3)}
CORE_PERIOD = CLOCKS["clk_core"][0]

# Resets: clock and release time in ns. Each is held low far beyond its 16
# cycles, and they rise in the order ref, AXI4-Lite, core.
RESETS = {"rst_ref_n": 200.0, "rst_axil_n": 210.0, "rst_core_n": 220.0, "rst_n": 220.0}

# Cycles of clk_core checked from the last reset's rise
SETTLE_CYCLES = 0
CHECK_CYCLES = 400


def write_bench(path, level, ports, controls):
    inputs = [port for port in ports if port.direction == "input"]
    names = {port.name for port in inputs}
    resets = [name for name in RESETS if name in names]
    if "clk_core" not in names or not resets:
        sys.exit(f"ERROR: {level} has no clk_core or no reset port")

    lines = ["`timescale 1ns/1ps", "", "module xprop_tb;", ""]
    lines += [f"  {port.declaration()}" for port in ports]
    lines += ["", f"  {level} dut (", bench_ports.connections(ports), "  );", ""]

    # Clocks, with the AXI4-Lite clock divided from the core clock
    lines.append("  initial begin")
    lines.append("    clk_core = 0;")
    lines.append(f"    forever #{CORE_PERIOD / 2:.4f} clk_core = ~clk_core;")
    lines.append("  end")
    if "clk_axil" in names:
        lines += ["", "  initial clk_axil = 0;", "  always @(posedge clk_core) clk_axil <= ~clk_axil;"]
    if "clk_ref" in names:
        period, first = CLOCKS["clk_ref"]
        lines += ["", "  initial begin", "    clk_ref = 0;", f"    #{first:.4f};", "    forever begin",
                  "      clk_ref = 1;", f"      #{period / 2:.4f} clk_ref = 0;", f"      #{period / 2:.4f};",
                  "    end", "  end"]

    # Idle inputs, resets asserted from the start
    lines += ["", "  int unknown = 0;", "  int samples = 0;", f"  int active [{len(controls)}];", "",
              "  initial begin"]
    for port in inputs:
        if port.name.startswith("clk_"):
            continue
        lines.append(f"    {port.name} = '0;")
    for name in resets:
        lines.append(f"    fork #{RESETS[name]} {name} = 1; join_none")
    release = max(RESETS[name] for name in resets)
    lines.append(f"    #{release};")
    lines.append(f"    repeat ({SETTLE_CYCLES}) @(posedge clk_core);")
    lines.append(f"    $display(\"xprop bench: {level}, resets released, checking {len(controls)} outputs\");")

    # Sample every control output between the core clock's edges
    lines.append(f"    repeat ({CHECK_CYCLES}) begin")
    lines.append("      @(negedge clk_core);")
    lines.append("      samples++;")
    for index, name in enumerate(controls):
        lines.append(f"      if ({name} != 0) active[{index}]++;")
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append(f"        if (unknown < 40) $display(\"unknown {name} = %b at cycle %0d\", {name}, samples);")
        lines.append("        unknown++;")
        lines.append("      end")
    lines.append("    end")
    for index, name in enumerate(controls):
        lines.append(f"    $display(\"active {name} %0d\", active[{index}]);")
    lines.append("    $display(\"xprop bench: done, %0d cycles, %0d unknown samples\", samples, unknown);")
    lines.append("    if (unknown > 0) $error(\"control outputs unknown after reset\");")
    lines.append("    $finish;")
    lines += ["  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", help="design description (JSON) whose RTL files are simulated")
    parser.add_argument("--netlist", help="netlist of the level, in place of the RTL")
    parser.add_argument("--block-netlist", help="netlist of the hardened block, at the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command: FILE_LIST TOP SEED gate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if bool(args.design) == bool(args.netlist):
        sys.exit("ERROR: give either --design or --netlist")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sources and ports
    if args.design:
        sources = json.loads(Path(args.design).read_text())["files"]
        ports = bench_ports.rtl_ports(args.level, sources)
        view = "RTL"
    else:
        sources = ([args.block_netlist] if args.block_netlist else []) + [args.netlist]
        ports = bench_ports.netlist_ports(args.level, args.netlist)
        view = "netlist"
    sources = list(args.models) + sources
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        sys.exit(f"ERROR: missing input {' '.join(missing)}")

    outputs = [port.name for port in ports if port.direction == "output"]
    controls = [name for name in outputs if CONTROL.search(name)]
    data = [name for name in outputs if DATA.search(name) and name not in controls]
    unclassified = sorted(set(outputs) - set(controls) - set(data))
    print(f"xprop: {args.level} {view}, {len(controls)} control outputs, {len(data)} data outputs")
    if unclassified:
        sys.exit(f"ERROR: outputs of no known kind: {' '.join(unclassified)}")
    if not controls:
        sys.exit("ERROR: no control outputs found")

    bench = out / "xprop_tb.sv"
    write_bench(bench, args.level, ports, controls)
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in sources + [str(bench)]) + "\n")

    log_path = out / "sim.log"
    print(f"xprop: simulating, log in {log_path}")
    started = time.time()
    command = shlex.split(args.simulator) + [str(file_list), "xprop_tb", str(args.seed), "gate"]
    with open(log_path, "w") as log_file:
        result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT)
    log = log_path.read_text()
    print(f"xprop: simulator exit {result.returncode} after {time.time() - started:.0f} s")

    summary = re.search(r"xprop bench: done, (\d+) cycles, (\d+) unknown samples", log)
    for line in log.splitlines():
        if line.startswith("unknown "):
            print(f"  {line}")
    if not summary:
        print("\n".join(log.splitlines()[-20:]))
        sys.exit(f"FAIL: the simulation of the {args.level} {view} did not run to its end")
    cycles, unknown = int(summary.group(1)), int(summary.group(2))
    active = [line.split()[1:] for line in log.splitlines() if line.startswith("active ")]
    busy = [f"{name} {count}" for name, count in active if count != "0"]
    print(f"xprop: outputs not 0 in some cycles (name, cycles): {', '.join(busy) or 'none'}")
    if unknown or result.returncode != 0:
        sys.exit(f"FAIL: {unknown} unknown samples of control outputs in {cycles} cycles after reset "
                 f"({args.level} {view})")
    print(f"PASS: {len(controls)} control outputs of the {args.level} {view} known in each of {cycles} "
          f"cycles after reset")


if __name__ == "__main__":
    main()
