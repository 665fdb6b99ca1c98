#!/usr/bin/env python3
"""Drop outputs from the top module of a gate-level netlist copy."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^module\s+%s\b" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    # Take each port off the port list and keep it as an internal wire
    for port in args.port:
        listed = re.compile(r"(\(\s*|,\s*)%s\s*(?=[,)])" % re.escape(port))
        count = len(listed.findall(body))
        declared = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), re.M)
        if count != 1 or len(declared.findall(body)) != 1:
            sys.exit(f"error: output {port} is not declared exactly once in {args.top}")
        body = listed.sub(lambda match: match.group(1) if match.group(1).startswith("(") else "", body, count=1)
        body = declared.sub(r"\1wire\2", body)
        print(f"dropped output {port} of {args.top}")

    with open(args.output, "w") as handle:
        handle.write(text[:start.start()] + body + text[end:])


if __name__ == "__main__":
    main()
