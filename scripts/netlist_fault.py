#!/usr/bin/env python3
"""Copy of a netlist with one known fault, for the checks' own tests."""

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(\s*SDF\w+_ASAP7_75t_\w+\s+)(\\?\S+)(\s*\(.*?\);)", re.M | re.S)


def pin_net(connections, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", connections)
    return match.group(1).strip() if match else None


def swap_scan(text):
    """Swap the scan inputs of two chained flip-flops, so the chain skips one."""
    flops = {match.group(2): match for match in FLOP.finditer(text)}
    loads = {pin_net(match.group(3), "SI"): name for name, match in flops.items()}
    outputs = {name: pin_net(match.group(3), "QN") for name, match in flops.items()}

    # Find flip-flops first -> second -> third linked directly on one chain
    for first in flops:
        second = loads.get(outputs[first])
        third = loads.get(outputs[second]) if second else None
        if second and third:
            break
    else:
        sys.exit("ERROR: no three flip-flops are chained directly")

    second_net = pin_net(flops[second].group(3), "SI")
    third_net = pin_net(flops[third].group(3), "SI")
    edits = {
        second: flops[second].group(3).replace(f".SI({second_net})", f".SI({third_net})"),
        third: flops[third].group(3).replace(f".SI({third_net})", f".SI({second_net})"),
    }
    pieces = []
    last = 0
    for name in sorted(edits, key=lambda item: flops[item].start(3)):
        pieces += [text[last:flops[name].start(3)], edits[name]]
        last = flops[name].end(3)
    pieces.append(text[last:])
    print(f"swapped the scan inputs of {second} ({second_net}) and {third} ({third_net})")
    return "".join(pieces)


def cut_driver(text, port):
    """Leave the inputs of the cell that drives an output port unconnected, so the port reads X."""
    cells = [match for match in re.finditer(r"^\s*\w+_ASAP7_75t_\w+\s+\\?\S+\s*\((.*?)\);", text, re.M | re.S)
             if re.search(rf"\.\w+\({re.escape(port)}\)", match.group(1))]
    if len(cells) != 1:
        sys.exit(f"ERROR: {len(cells)} cells drive {port}, not one")
    cell = cells[0]
    pins = re.sub(rf"\.(\w+)\((?!{re.escape(port)}\))[^()]*\)", rf".\1(cut_{port})", cell.group(1))
    print(f"inputs of the driver of {port} cut")
    return text[:cell.start(1)] + pins + text[cell.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--swap-scan", action="store_true", help="swap two scan inputs")
    parser.add_argument("--cut-driver", metavar="PORT", help="cut the inputs of this output's driver")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.swap_scan:
        text = swap_scan(text)
    if args.cut_driver:
        text = cut_driver(text, args.cut_driver)
    if not (args.swap_scan or args.cut_driver):
        sys.exit("ERROR: name a fault")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"faulty copy in {args.output}")


if __name__ == "__main__":
    main()
