#!/usr/bin/env python3
"""Run testbench tests in the simulator, in four states or from random start states."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def file_list(bench_list, rtl_dir, extra, out):
    """The testbench's file list with the RTL taken from rtl_dir."""
    lines = []
    with open(bench_list) as stream:
        for line in stream:
            line = line.strip()
            if not line:
                continue
            if rtl_dir and line.startswith("rtl/"):
                replaced = os.path.join(rtl_dir, line[len("rtl/"):])
                if not os.path.isfile(replaced):
                    sys.exit(f"FAIL: {replaced} is missing")
                line = replaced
            lines.append(line)
    lines += extra
    path = os.path.join(out, "bench.f")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench-list", default="tb/bench.f")
    parser.add_argument("--top", default="lpm_cluster_tb")
    parser.add_argument("--rtl-dir", default="", help="RTL folder in place of rtl/")
    parser.add_argument("--monitor", action="append", default=[])
    parser.add_argument("--test", action="append", required=True, help="plusargs of one run")
    parser.add_argument("--random-start", type=int, action="append", default=[],
                        help="seed of a random start state of --random-module")
    parser.add_argument("--random-module", default="lpm_cluster")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "poppy")
    os.makedirs(args.out, exist_ok=True)
    sources = file_list(args.bench_list, args.rtl_dir, [os.path.abspath(m) for m in args.monitor], args.out)

    starts = args.random_start or [None]
    failures = 0
    rows = []
    for test in args.test:
        for start in starts:
            name = re.sub(r"[^A-Za-z0-9]+", "_", test.replace("+test=", "")).strip("_")
            if start is not None:
                name += f"_random{start}"
            # four states, with the kit's cell models run without their specify blocks
            command = [simulator, "sim", "-f", sources, "-nospecify", "--top", args.top,
                       "--threads", str(args.threads)]
            if start is not None:
                command += [f"--two-state=random:{start}", "--two-state-module", args.random_module]
            command += test.split()
            log = os.path.join(args.out, f"{name}.log")
            started = time.time()
            try:
                with open(log, "w") as stream:
                    stream.write(" ".join(command) + "\n")
                    stream.flush()
                    code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                          timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
            seconds = time.time() - started
            with open(log) as stream:
                text = stream.read()
            errors = [line for line in text.splitlines() if line.startswith("ERROR")]
            passed = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text and not errors
            verdict = "pass" if passed else "FAIL"
            detail = errors[0] if errors else ""
            if not passed and not detail:
                detail = f"exit {code}" + ("" if "BENCH PASS" in text else ", no BENCH PASS line")
            rows.append(f"{verdict:5} {name:32} {seconds:7.1f} s  {detail}")
            print(rows[-1], flush=True)
            failures += not passed

    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(rows) + "\n")
    if failures:
        print(f"FAIL: {failures} of {len(rows)} runs failed, logs in {args.out}")
        sys.exit(1)
    print(f"PASS: {len(rows)} runs")


if __name__ == "__main__":
    main()
