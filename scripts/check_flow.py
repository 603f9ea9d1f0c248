#!/usr/bin/env python3
"""Holds a stage's summary to the flow's bars, unless signoff/pending lists the miss."""

import argparse
import pathlib
import sys

BARS = {
    "worst_slack_ps": ("setup", lambda value: value >= 0.0),
    "hold_ps": ("hold", lambda value: value >= 0.0),
    "setup_slow_ps": ("setup.slow", lambda value: value >= 0.0),
    "setup_fast_ps": ("setup.fast", lambda value: value >= 0.0),
    "hold_slow_ps": ("hold.slow", lambda value: value >= 0.0),
    "hold_fast_ps": ("hold.fast", lambda value: value >= 0.0),
    "drc": ("drc", lambda value: value == 0),
    "unrouted": ("unrouted", lambda value: value == 0),
    "unconstrained": ("unconstrained", lambda value: value == 0),
    "unmatched": ("unmatched", lambda value: value == 0),
    "illegal_macros": ("macros", lambda value: value == 0),
    "unconnected_supply": ("supply", lambda value: value == 0),
}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", type=pathlib.Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--require", nargs="*", default=["worst_slack_ps", "hold_ps"])
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    options = parser.parse_args()

    if not options.summary.exists():
        print(f"FAIL: {options.summary} is missing")
        return 1
    figures = {}
    for number, line in enumerate(options.summary.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            figures[words[0]] = float(words[1])
        except (IndexError, ValueError):
            print(f"FAIL: {options.summary}:{number} cannot be read: {line!r}")
            return 1

    listed = pending_keys(options.pending)
    failed = 0
    for name in options.require:
        if name not in figures:
            print(f"FAIL: {options.summary} gives no {name}")
            failed += 1
    for name, value in figures.items():
        if name not in BARS:
            continue
        item, passes = BARS[name]
        key = f"flow.{options.level}.{item}"
        if passes(value):
            print(f"pass: {key} {value:g}")
        elif key in listed:
            print(f"open: {key} {value:g} (listed in {options.pending})")
        else:
            print(f"FAIL: {key} {value:g}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
