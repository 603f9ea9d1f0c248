#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level's netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def share(netlist):
    text = netlist.read_text()
    masters = Counter(cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)
    flavours = Counter()
    for cell, count in masters.items():
        match = STANDARD.search(cell)
        if match and not cell.startswith(PHYSICAL):
            flavours[match.group(1)] += count
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", type=Path, nargs="+")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    failures = 0
    print(f"{'netlist':<40} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'share':>7}")
    for netlist in args.netlists:
        if not netlist.is_file():
            print(f"FAIL: {netlist} is missing")
            failures += 1
            continue
        flavours = share(netlist)
        total = sum(flavours.values())
        if not total:
            print(f"FAIL: no standard cells in {netlist}")
            failures += 1
            continue
        percent = 100.0 * flavours["SL"] / total
        print(f"{str(netlist):<40} {total:>8} {flavours['L']:>8} {flavours['R']:>8} {flavours['SL']:>8} {percent:>6.2f}%")
        if percent > args.limit:
            print(f"FAIL: {netlist} has {percent:.2f}% SLVT cells, above {args.limit:g}%")
            failures += 1

    if failures:
        sys.exit(1)
    print(f"slvt share: every netlist at or below {args.limit:g}%")


if __name__ == "__main__":
    main()
