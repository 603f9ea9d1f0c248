#!/usr/bin/env python3
"""Write the top's supply feed points into its sign-off configuration.

The supplies enter through an area array of bumps on the M9 straps. The
points are placed from the straps of a routed or floorplanned DEF, so they
follow the grid when its pitch changes.
"""

import argparse
import re
import sys

PAD = 16.0
PITCH = 43.2
FIRST = (17.0, 21.6)
ROWS_ALONG_PAD = (-7.0, -3.5, 0.0, 3.5, 7.0)
LAYER = "M9"
NETS = ("VDD", "VSS")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", special.group(1))[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = (rf"(?:ROUTED|NEW)\s+{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
        for width, x, y, x2, y2 in re.findall(pattern, block):
            if x2 not in ("*", x):
                continue
            straps[net].append((int(x) / units, int(width) / units, int(y) / units, int(y2) / units))
    for net in NETS:
        if not straps[net]:
            raise SystemExit(f"{path}: no upright {LAYER} straps on {net}")
    return die, straps


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def pad_inside(die, x, y):
    half = PAD / 2
    return all(inside(die, x + dx, y + dy) for dx in (-half, half) for dy in (-half, half))


def bump_columns(straps, start):
    xs = sorted({x for x, _, _, _ in straps})
    first = min((x for x in xs if x >= start), default=None)
    if first is None:
        raise SystemExit("no strap east of the first bump column")
    columns = []
    target = first
    while target <= xs[-1]:
        nearest = min(xs, key=lambda x: abs(x - target))
        if abs(nearest - target) < 3.0:
            columns.append(nearest)
        target += PITCH
    return columns


def points(die, straps, x_start, y_start):
    found = []
    top = max(y2 for _, _, _, y2 in straps)
    for cx in bump_columns(straps, x_start):
        cy = y_start
        while cy <= top:
            if pad_inside(die, cx, cy):
                for x, width, y1, y2 in sorted(straps):
                    if abs(x - cx) + width / 2 > PAD / 2:
                        continue
                    for dy in ROWS_ALONG_PAD:
                        if y1 <= cy + dy <= y2:
                            found.append((x, round(cy + dy, 3)))
            cy = round(cy + PITCH, 3)
    return found


def power_block(die, straps):
    vdd = points(die, straps["VDD"], FIRST[0], FIRST[1])
    vss = points(die, straps["VSS"], FIRST[0] + PITCH / 2, FIRST[1] + PITCH / 2)
    lines = [
        "# Written by scripts/power_sources.py (make power-sources) from the M9 straps of the",
        "# floorplan.",
        f"# The supplies enter through an area array of {PAD:g} um bumps on the M9 straps,",
        f"# {PITCH:g} um apart on each rail, the VSS array offset by half a pitch both ways.",
        "# Each bump feeds every strap of its net that lies under its pad, at five",
        "# points along the strap.",
        "[power]",
    ]
    for net, found in (("VDD", vdd), ("VSS", vss)):
        if not found:
            raise SystemExit(f"no feed point on {net}")
        lines.append(f"sources.{net} = [")
        for i in range(0, len(found), 5):
            row = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in found[i:i + 5])
            lines.append(f"    {row},")
        lines[-1] = lines[-1].rstrip(",")
        lines.append("]")
    return "\n".join(lines) + "\n", len(vdd), len(vss)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not current")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    block, vdd_count, vss_count = power_block(die, straps)
    lines = open(args.config).read().splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if line.strip() == "[power]"]
    if len(starts) != 1:
        raise SystemExit(f"{args.config}: expected one [power] section")
    start = starts[0]
    while start > 0 and lines[start - 1].startswith("#"):
        start -= 1
    for line in lines[starts[0] + 1:]:
        if line.startswith("[") and not line.startswith("[power"):
            raise SystemExit(f"{args.config}: [power] must be the last section")
    current = "".join(lines[start:])
    if args.check:
        if current != block:
            print(f"{args.config}: power sources differ from {args.def_file}", file=sys.stderr)
            return 1
        print(f"{args.config}: power sources current ({vdd_count} VDD, {vss_count} VSS points)")
        return 0
    with open(args.config, "w") as out:
        out.write("".join(lines[:start]) + block)
    print(f"{args.config}: {vdd_count} VDD and {vss_count} VSS points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
