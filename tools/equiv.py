#!/usr/bin/env python3
"""Prove the last netlist of a level's flow equal to its RTL with eqcheck."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

STAGES = ["6_final", "5_route", "4_cts", "3_place", "2_floorplan", "synth"]
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
PHYSICAL_CELLS = ["FILLER*", "TAPCELL*", "DECAP*"]
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def last_netlist(level_dir):
    present = [os.path.join(level_dir, f"{stage}.v") for stage in STAGES]
    present = [path for path in present if os.path.isfile(path)]
    if not present:
        fail(f"no stage netlist in {level_dir}")
    latest = present[0]
    for older in present[1:]:
        if os.path.getmtime(older) > os.path.getmtime(latest):
            fail(f"{latest} is older than {older}; rebuild the level first")
    return latest


def libraries(vts, kit):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in vts + ([] if "RVT" in vts else ["RVT"]):
        for group in GROUPS:
            if vt not in vts and group != "SEQ":
                continue
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {vt} library in {platform}")
            files.append(os.path.realpath(found[-1]))
    with open(os.path.join(kit, "memories.txt")) as stream:
        for name in stream.read().split():
            files.append(os.path.realpath(os.path.join(kit, "lib", f"{name}.lib")))
    return files


def run(command, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=timeout)
    return result.returncode


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--level-dir", required=True)
    parser.add_argument("--netlist", default="", help="netlist to prove instead of the level's last one")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="package first")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--vt", default="LVT RVT")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds for the proof")
    args = parser.parse_args()

    synth = os.environ.get("SYNTH", "gatesyn")
    equivalence = os.environ.get("EQUIVALENCE", "eqcheck")
    netlist = os.path.abspath(args.netlist or last_netlist(args.level_dir))
    if not os.path.isfile(netlist):
        fail(f"{netlist} is missing")
    kit = os.path.realpath(args.kit)
    rtl = [os.path.realpath(path) for path in args.rtl]
    newer = [path for path in args.rtl if os.path.getmtime(path) > os.path.getmtime(netlist)]
    if newer:
        print(f"note: {netlist} is older than {', '.join(newer)}")
    clocks = args.clock or ["clk"]
    vts = args.vt.split()
    started = time.time()

    # the checker refuses symbolic links in its paths and inputs in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    print(f"equiv {args.level}: {netlist} in {work}")

    # synthesis again, for the stage hints
    env = dict(os.environ, SYNTH_VT=args.vt, SYNTH_THREADS=str(args.threads),
               SYNTH_BLACKBOXES=" ".join(args.blackbox), SYNTH_STAGES=os.path.join(inputs, "stages"),
               KIT_DIR=kit)
    top_source = next((path for path in rtl if os.path.basename(path) == f"{args.level}.sv"), None)
    if top_source is None:
        fail(f"no {args.level}.sv among the RTL files")
    synth_dir = os.path.join(work, "synth")
    os.makedirs(synth_dir)
    code = run([synth, os.path.join(HERE, "synth_stages.tcl"), args.level, synth_dir,
                os.path.realpath(args.sdc), os.path.dirname(top_source), rtl[0], top_source],
               os.path.join(work, "synth.log"), cwd=ROOT, env=env)
    if code != 0:
        fail(f"synthesis for the stages ended with {code}, see {work}/synth.log")
    flow_netlist = os.path.join(args.level_dir, "synth.v")
    if os.path.isfile(flow_netlist):
        same = open(flow_netlist).read() == open(os.path.join(synth_dir, "synth.v")).read()
        print(f"stages from a netlist {'identical to' if same else 'that differs from'} {flow_netlist}")

    # reference without the scan outputs, which the functional RTL leaves constant
    libs = libraries(vts, kit)
    reference = os.path.join(inputs, "ref.v")
    command = [synth, "ref", "--top", args.level, "-o", reference,
               "--findings", os.path.join(work, "ref_findings.txt"), "--remove-port", args.scan_out]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    code = run(command + rtl, os.path.join(work, "ref.log"), cwd=work)
    if code != 0:
        fail(f"the reference was not written ({code}), see {work}/ref.log")
    with open(os.path.join(work, "ref_findings.txt")) as stream:
        stops = [line for line in stream if line.startswith("stop")]
    if stops:
        fail(f"reference findings: {stops[0].strip()}")

    # candidate copy without the scan outputs and the fill cells
    candidate = os.path.join(inputs, "net.v")
    command = [sys.executable, os.path.join(ROOT, "scripts/netlist_copy.py"), netlist, candidate,
               "--top", args.level, "--drop-port", args.scan_out]
    for pattern in PHYSICAL_CELLS:
        command += ["--drop-cells", pattern]
    if subprocess.run(command).returncode != 0:
        fail("the netlist copy was not written")

    job = os.path.join(work, "job.yaml")
    with open(job, "w") as stream:
        stream.write("input_paths:\n")
        stream.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        stream.write("  - ['in/net.v', 'in/ref.v.boxes']\n")
        stream.write(f"verilog_design1_top: '{args.level}'\n")
        stream.write(f"verilog_design2_top: '{args.level}'\n")
        stream.write(f"liberty_files: {quoted(libs)}\n")
        stream.write("mode: replace\n")
        stream.write("golden_x: free\n")
        stream.write("coarse_cells: true\n")
        stream.write(f"clock: {quoted(clocks)}\n")
        stream.write(f"constants: {{{args.scan_enable}: 0}}\n")
        stream.write("hints: ['in/stages']\n")
        stream.write(f"threads: {args.threads}\n")
        stream.write(f"budget_wall_s: {args.budget}\n")
        stream.write("report_json: 'report.json'\n")
        stream.write("log_file: 'eqcheck.log'\n")

    # a stuck run is ended well after its own budget
    output = os.path.join(work, "eqcheck.out")
    try:
        code = run([equivalence, "--config", "job.yaml"], output, cwd=work, timeout=args.budget + 600)
    except subprocess.TimeoutExpired:
        fail(f"the proof did not end within {args.budget + 600} s")
    with open(output) as stream:
        verdicts = [line.strip() for line in stream if "Verdict:" in line]
    verdict = re.sub(r"^.*?Verdict:\s*", "", verdicts[-1]) if verdicts else "no verdict line"
    seconds = time.time() - started
    with open(os.path.join(work, "result.txt"), "w") as stream:
        stream.write(f"{args.level} {netlist} exit {code} {seconds:.0f} s\n{verdict}\n")
    print(verdict)
    if code != 0 or not verdict.startswith("EQUIVALENT"):
        fail(f"{args.level}: {netlist} is not proved equal to the RTL (exit {code}, {seconds:.0f} s)")
    print(f"PASS: {args.level}: {netlist} equals the RTL ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
