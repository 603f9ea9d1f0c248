#!/usr/bin/env python3
"""Fail if a netlist, LEF, DEF or GDS under the given paths names a withdrawn memory shape."""

import gzip
import sys
from pathlib import Path

WITHDRAWN = [b"fakeram_256x128"]

SUFFIXES = {".v", ".sv", ".vg", ".lef", ".def", ".gds", ".gds2", ".gdsii", ".oas", ".lib", ".odb"}


def layout_files(root):
    if root.is_file():
        yield root
        return
    for path in sorted(root.rglob("*")):
        if path.is_file():
            yield path


def readable(path):
    suffixes = path.suffixes
    if suffixes and suffixes[-1] == ".gz":
        suffixes = suffixes[:-1]
    return bool(suffixes) and suffixes[-1] in SUFFIXES


def content(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rb") as handle:
            return handle.read()
    return path.read_bytes()


def main(paths):
    if not paths:
        sys.exit("usage: check_withdrawn.py PATH..")
    checked = 0
    findings = []
    for name in paths:
        root = Path(name)
        if not root.exists():
            findings.append(f"{root}: missing")
            continue
        for path in layout_files(root):
            if not readable(path):
                continue
            checked += 1
            data = content(path)
            for shape in WITHDRAWN:
                if shape in data:
                    findings.append(f"{path}: names {shape.decode()}")
    if not checked:
        findings.append("no netlist, LEF, DEF or GDS found")
    for line in findings:
        print(line)
    print(f"check_withdrawn: {checked} files, {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
