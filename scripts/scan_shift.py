#!/usr/bin/env python3
"""Scan shift simulation of a placed level."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench_ports  # noqa: E402

SCAN_PERIOD_NS = 10
EXTRA_SHIFTS = 128
BLOCK_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(", re.M)


def read_chain_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 3 or words[0] != "chain":
            sys.exit(f"ERROR: {path}: line not understood: {line!r}")
        lengths[int(words[1])] = int(words[2])
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"ERROR: {path}: chains missing or out of order")
    return [lengths[chain] for chain in range(len(lengths))]


def count_scan_flops(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    body = text[start.end():text.find("endmodule", start.end())]
    return len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", body, re.M))


def block_instances(netlist, module, block):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    body = text[start.end():text.find("endmodule", start.end())]
    names = [match.group(2) for match in BLOCK_INSTANCE.finditer(body) if match.group(1) == block]
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", name)])


def write_bench(path, level, ports, chains, shifts, patterns, taps):
    inputs = [port for port in ports if port.direction == "input"]
    clocks = [port.name for port in inputs if port.name.startswith("clk_")]
    resets = [port.name for port in inputs if port.name.startswith("rst_")]
    if not clocks or "scan_en" not in {port.name for port in inputs}:
        sys.exit(f"ERROR: {level} has no clock or scan_en port")

    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines += [f"  {port.declaration()}" for port in ports]
    lines += ["", f"  {level} dut (", bench_ports.connections(ports), "  );", ""]
    lines += [f"  localparam int SHIFTS = {shifts};"]
    for chain, pattern in enumerate(patterns):
        value = int("".join(str(bit) for bit in reversed(pattern)), 2)
        lines.append(f"  localparam bit [SHIFTS-1:0] PATTERN{chain} = {shifts}'h{value:x};")
    lines += ["", "  logic scan_clk;"]
    lines += [f"  assign {name} = scan_clk;" for name in clocks]
    lines += ["", "  initial begin"]

    # Hold the functional inputs at 0 and the resets inactive
    for port in inputs:
        if port.name in clocks or port.name == "scan_in":
            continue
        value = "'1" if port.name in resets or port.name in ("scan_en", "test_mode") else "'0"
        lines.append(f"    {port.name} = {value};")
    lines.append("    scan_clk = 0;")
    lines.append(f"    $display(\"scan bench: {level}, {chains} chains, %0d shifts\", SHIFTS);")

    # Shift, and sample the outputs late in each cycle
    half = SCAN_PERIOD_NS / 2
    lines.append("    for (int shift = 0; shift < SHIFTS; shift++) begin")
    for chain in range(chains):
        lines.append(f"      scan_in[{chain}] = PATTERN{chain}[shift];")
    lines.append(f"      #{half} scan_clk = 1;")
    lines.append(f"      #{half - 1} $display(\"shift %0d %b\", shift + 1, scan_out);")
    for index, tap in enumerate(taps):
        lines.append(f"      $display(\"tap %0d {index} %b\", shift + 1, dut.{tap}.scan_out);")
    lines.append("      #1 scan_clk = 0;")
    lines.append("    end")
    lines.append("    $display(\"scan bench: done\");")
    lines.append("    $finish;")
    lines += ["  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def parse_log(log, chains, taps):
    outputs = [dict() for _ in range(chains)]
    tap_outputs = {(index, chain): dict() for index in range(len(taps)) for chain in range(chains)}
    done = False
    for line in log.splitlines():
        words = line.split()
        if words[:1] == ["shift"] and len(words) == 3:
            bits = words[2].lower()
            for chain in range(chains):
                outputs[chain][int(words[1])] = bits[chains - 1 - chain]
        elif words[:1] == ["tap"] and len(words) == 4:
            bits = words[3].lower()
            for chain in range(chains):
                tap_outputs[(int(words[2]), chain)][int(words[1])] = bits[chains - 1 - chain]
        elif line.strip() == "scan bench: done":
            done = True
    return outputs, tap_outputs, done


def expected_bit(pattern, shifts, length):
    return str(pattern[shifts - length] ^ (length & 1))


def compare(stream, pattern, length, shifts):
    """Mismatches of a stream against the pattern delayed by length, and what it matches instead."""
    compared = range(length, shifts + 1)
    wrong = [k for k in compared if stream.get(k) != expected_bit(pattern, k, length)]
    if not wrong:
        return wrong, None
    for delay in range(1, shifts - 16):
        for invert in (0, 1):
            window = range(delay, min(shifts, delay + 256) + 1)
            if all(stream.get(k) == str(pattern[k - delay] ^ invert) for k in window):
                return wrong, (delay, invert)
    return wrong, None


def describe(name, length, wrong, found, stream):
    first = wrong[0]
    text = f"{name}: {len(wrong)} of the sampled bits differ, first after {first} shifts (got {stream.get(first)})"
    if found:
        delay, invert = found
        polarity = "inverted" if invert != (length & 1) else "as expected"
        text += f"; the data comes out after {delay} shifts, not {length}, with polarity {polarity}"
    else:
        text += "; the stream matches the pattern at no delay"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the level (chain N LENGTH)")
    parser.add_argument("--block", default="upr_slice", help="module of the hardened block")
    parser.add_argument("--block-netlist", help="netlist of the hardened block, at the top")
    parser.add_argument("--block-chains", help="chain report of the hardened block, at the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command: FILE_LIST TOP SEED gate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.chains, *args.models] + (
            [args.block_netlist, args.block_chains] if args.block_netlist else []):
        if not Path(path).is_file():
            sys.exit(f"ERROR: missing input {path}")

    # Chain lengths, checked against the scan flip-flops of the netlist
    own = read_chain_report(args.chains)
    flops = count_scan_flops(args.netlist, args.level)
    print(f"scan: {args.level} has {flops} scan flip-flops, chains of {own}")
    if sum(own) != flops:
        sys.exit(f"ERROR: the chains hold {sum(own)} flip-flops, the netlist has {flops}")
    taps = []
    block_lengths = [0] * len(own)
    if args.block_netlist:
        block_lengths = read_chain_report(args.block_chains)
        block_flops = count_scan_flops(args.block_netlist, args.block)
        if sum(block_lengths) != block_flops or len(block_lengths) != len(own):
            sys.exit(f"ERROR: the block's chains {block_lengths} do not match its {block_flops} flip-flops")
        taps = block_instances(args.netlist, args.level, args.block)
        print(f"scan: blocks in chain order: {' '.join(taps)}")
        if not taps:
            sys.exit(f"ERROR: {args.level} has no instance of {args.block}")
    lengths = [len(taps) * block_lengths[chain] + own[chain] for chain in range(len(own))]
    chains = len(lengths)
    shifts = max(lengths) + EXTRA_SHIFTS
    print(f"scan: expected lengths {lengths}, {shifts} shifts")

    # Bench, file list and run
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(shifts)] for _ in range(chains)]
    ports = bench_ports.netlist_ports(args.level, args.netlist)
    bench = out / "scan_tb.sv"
    write_bench(bench, args.level, ports, chains, shifts, patterns, taps)
    files = [str(Path(path).resolve()) for path in args.models]
    if args.block_netlist:
        files.append(str(Path(args.block_netlist).resolve()))
    files += [str(Path(args.netlist).resolve()), str(bench.resolve())]
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    log_path = out / "sim.log"
    print(f"scan: simulating, log in {log_path}")
    started = time.time()
    command = shlex.split(args.simulator) + [str(file_list), "scan_tb", str(args.seed), "gate"]
    with open(log_path, "w") as log_file:
        result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT)
    log = log_path.read_text()
    print(f"scan: simulator exit {result.returncode} after {time.time() - started:.0f} s")
    outputs, tap_outputs, done = parse_log(log, chains, taps)
    if result.returncode != 0 or not done:
        print("\n".join(log.splitlines()[-20:]))
        sys.exit("FAIL: the simulation did not run to its end")

    # Each chain, then each block's output along it
    failures = 0
    for chain in range(chains):
        wrong, found = compare(outputs[chain], patterns[chain], lengths[chain], shifts)
        polarity = "inverted" if lengths[chain] & 1 else "true"
        if wrong:
            failures += 1
            print("  FAIL  " + describe(f"chain {chain}", lengths[chain], wrong, found, outputs[chain]))
        else:
            print(f"  pass  chain {chain}: {shifts - lengths[chain] + 1} bits out after exactly "
                  f"{lengths[chain]} shifts, polarity {polarity}")
        before = 0
        for index, tap in enumerate(taps):
            before += block_lengths[chain]
            stream = tap_outputs[(index, chain)]
            wrong, found = compare(stream, patterns[chain], before, shifts)
            name = f"chain {chain} at {tap}/scan_out[{chain}]"
            if wrong:
                failures += 1
                print("  FAIL  " + describe(name, before, wrong, found, stream))
            else:
                print(f"  pass  {name} after {before} shifts")

    if failures:
        sys.exit(f"FAIL: scan shift of {args.level}: {failures} chains or segments wrong")
    print(f"PASS: scan shift of {args.level}: {chains} chains of {lengths}")


if __name__ == "__main__":
    main()
