#!/usr/bin/env python3
"""Copy a flat gate-level netlist with output ports turned into plain wires and
physical-only cells (fill, taps) removed."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[],
                        help="output port that becomes an internal wire")
    parser.add_argument("--drop-cells", action="append", default=[],
                        help="master pattern of cells without pins to remove")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # top module only, so that box models further down stay untouched
    start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"error: module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", start.end())
    header_end = text.find(");", start.end())
    if end < 0 or header_end < 0 or header_end > end:
        sys.exit(f"error: module {args.top} has no complete header")

    header = text[start.end():header_end]
    body = text[header_end + 2:end]

    ports = [name.strip() for name in header.split(",")]
    for port in args.drop_port:
        if port not in ports:
            sys.exit(f"error: {args.top} has no port {port}")
        ports.remove(port)
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        body, count = pattern.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"error: no single output declaration of {port}")

    kept = []
    removed = 0
    for line in body.split("\n"):
        match = INSTANCE.match(line)
        if match and any(fnmatch.fnmatchcase(match.group(1), p) for p in args.drop_cells):
            removed += 1
            continue
        if args.drop_cells and any(fnmatch.fnmatchcase(line.split()[0], p) for p in args.drop_cells
                                   if line.split()):
            sys.exit(f"error: a cell to be removed has connections: {line.strip()}")
        kept.append(line)

    with open(args.output, "w") as stream:
        stream.write(text[:start.end()])
        stream.write(",\n    ".join(ports))
        stream.write(");")
        stream.write("\n".join(kept))
        stream.write(text[end:])

    print(f"{args.output}: {len(args.drop_port)} ports made internal, {removed} cells without pins removed")


if __name__ == "__main__":
    main()
