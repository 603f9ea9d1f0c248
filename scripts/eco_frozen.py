#!/usr/bin/env python3
"""Write the cells that an ECO patch removes and the registers that it adds into the except list of a [frozen] table."""

import argparse
import re
import sys


def removed_cells(report):
    names = []
    with open(report) as stream:
        for line in stream:
            if line.startswith(("removed ", "added_register ")):
                names.append(line.split()[1])
    return names


def except_block(names):
    lines = ["except = ["]
    for start in range(0, len(names), 4):
        lines.append("    " + ", ".join(f'"{name}"' for name in names[start:start + 4]) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="patch report of scripts/eco_patch.py")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not current")
    args = parser.parse_args()

    with open(args.config) as stream:
        text = stream.read()
    frozen = text.find("\n[frozen]\n")
    if frozen < 0:
        sys.exit(f"FAIL: {args.config} has no [frozen] table")
    match = re.compile(r"^except = \[\n.*?^\]", re.S | re.M).search(text, frozen)
    if match is None:
        sys.exit(f"FAIL: {args.config}: [frozen] has no except list")
    names = removed_cells(args.report)
    if not names:
        sys.exit(f"FAIL: {args.report} lists no removed cell or added register")
    updated = text[:match.start()] + except_block(names) + text[match.end():]
    if args.check:
        if updated != text:
            sys.exit(f"FAIL: the except list of {args.config} differs from the {len(names)} cells removed and registers added in "
                     f"{args.report}; run make eco-frozen")
        print(f"{args.config}: except lists the {len(names)} removed cells and added registers")
        return
    with open(args.config, "w") as stream:
        stream.write(updated)
    print(f"{args.config}: {len(names)} removed cells and added registers written")


if __name__ == "__main__":
    main()
