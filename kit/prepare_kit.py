#!/usr/bin/env python3
"""Derive the project's memory set from the ASAP7 platform into the build folder.

Every fakeram shape that ships with both a LEF and a Liberty view is copied,
except the shapes that the memory release withdraws.
"""

import argparse
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = {"fakeram_256x128"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lef_dir = args.platform / "lef"
    lib_dir = args.platform / "lib" / "NLDM"
    if not lef_dir.is_dir() or not lib_dir.is_dir():
        sys.exit(f"prepare_kit: no ASAP7 platform at {args.platform}")

    shapes = sorted(path.stem for path in lef_dir.glob("fakeram*.lef"))
    kept = [name for name in shapes
            if name not in WITHDRAWN and (lib_dir / f"{name}.lib").is_file()]
    if "fakeram_256x64" not in kept:
        sys.exit("prepare_kit: fakeram_256x64 is missing from the platform")

    if args.out.exists():
        shutil.rmtree(args.out)
    (args.out / "lef").mkdir(parents=True)
    (args.out / "lib").mkdir(parents=True)

    for name in kept:
        shutil.copyfile(lef_dir / f"{name}.lef", args.out / "lef" / f"{name}.lef")
        shutil.copyfile(lib_dir / f"{name}.lib", args.out / "lib" / f"{name}.lib")

    manifest = args.out / "memories.txt"
    manifest.write_text("".join(f"{name}\n" for name in kept))

    dropped = sorted(set(shapes) - set(kept))
    print(f"prepare_kit: {len(kept)} memory shapes in {args.out}, left out: {' '.join(dropped)}")


if __name__ == "__main__":
    main()
