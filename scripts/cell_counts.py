#!/usr/bin/env python3
"""Cell counts and area of a flat ASAP7 netlist."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
LIBERTY_CELL = re.compile(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{\s*(?:[^{}]*?)area\s*:\s*([0-9.eE+-]+)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, area in LIBERTY_CELL.findall(text):
            areas.setdefault(name, float(area))
    return areas


def kind(cell):
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")):
        return "logic"
    return "block"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    kit = Path(os.environ.get("KIT_DIR", "build/kit"))
    args = parser.parse_args()

    text = args.netlist.read_text()
    masters = Counter(cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)
    if not masters:
        sys.exit(f"cell_counts: no instances in {args.netlist}")

    libraries = sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    libraries += sorted((kit / "lib").glob("*.lib"))
    areas = liberty_areas(libraries)

    totals = Counter()
    area = Counter()
    slvt = 0
    for cell, count in masters.items():
        group = kind(cell)
        totals[group] += count
        area[group] += count * areas.get(cell, 0.0)
        if cell.endswith("_ASAP7_75t_SL"):
            slvt += count
    standard = sum(totals[group] for group in ("buffer", "tie", "flop", "clock_gate", "logic"))
    unknown = sorted(cell for cell in masters if kind(cell) == "block" and cell not in areas)

    rows = [
        ("cells", sum(totals.values())),
        ("standard_cells", standard),
        ("logic_cells", totals["logic"] + totals["flop"] + totals["clock_gate"]),
        ("flops", totals["flop"]),
        ("clock_gates", totals["clock_gate"]),
        ("buffers", totals["buffer"]),
        ("ties", totals["tie"]),
        ("macros_and_blocks", totals["block"]),
        ("slvt_share_pct", round(100.0 * slvt / standard, 2) if standard else 0.0),
        ("standard_area_um2", round(sum(area[g] for g in ("buffer", "tie", "flop", "clock_gate", "logic")), 1)),
        ("macro_area_um2", round(area["block"], 1)),
    ]
    for name, value in rows:
        print(f"{name} {value}")
    if unknown:
        print(f"blocks_without_area {' '.join(unknown)}")


if __name__ == "__main__":
    main()
