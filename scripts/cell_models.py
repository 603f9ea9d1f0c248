#!/usr/bin/env python3
"""Write one simulation model file for every threshold of the standard cells."""

import argparse
import glob
import os
import re
import sys

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
PHYSICAL = "empty.v"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_dir")
    parser.add_argument("output")
    parser.add_argument("--suffix", action="append", default=[], help="threshold suffix besides R")
    args = parser.parse_args()

    texts = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(args.model_dir, f"asap7sc7p5t_{group}_RVT_*.v")))
        if not found:
            sys.exit(f"FAIL: no {group} model in {args.model_dir}")
        with open(found[-1]) as stream:
            texts.append(stream.read())
    # fill and tap cells, without pins
    with open(os.path.join(args.model_dir, PHYSICAL)) as stream:
        texts.append(stream.read())

    # The platform has models of the RVT cells only. The other thresholds have the
    # same function, so their modules are renamed copies. Macros guard the
    # primitives, which are then defined once.
    with open(args.output, "w") as stream:
        for suffix in ["R"] + args.suffix:
            for text in texts:
                stream.write(re.sub(r"(?m)^(module \w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text))
                stream.write("\n")
    print(f"{args.output}: models for {', '.join(['R'] + args.suffix)}")


if __name__ == "__main__":
    main()
