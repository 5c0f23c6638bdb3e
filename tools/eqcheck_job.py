#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


# The port leaves the module's header and its output becomes a wire, so its driver stays.
def remove_port(netlist, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", netlist, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"eqcheck job: the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    netlist = netlist[:header.start(1)] + kept + netlist[header.end(1):]
    netlist, found = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2",
                             netlist, count=1, flags=re.M)
    if not found:
        sys.exit(f"eqcheck job: no output declaration of {port} in the netlist")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checker", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--remove-port", action="append", default=[],
                        help="output that the reference leaves out, taken off the netlist's copy too")
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.join(os.path.realpath(args.build), "eqcheck")
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    netlist = open(args.netlist).read()
    for port in args.remove_port:
        netlist = remove_port(netlist, port)
    with open(os.path.join(inputs, "netlist.v"), "w") as out:
        out.write(netlist)
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # An x that the reference holds (findings of kind x, undriven, full_case or parallel_case)
    # may take any value in the netlist.
    findings = open(args.reference + ".findings").read().split("\n")
    open_values = any(line.split()[:1] and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")
                      for line in findings)

    resets = ", ".join(f"{name}: {value}" for name, value in (r.split("=") for r in args.reset))
    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.constant))
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.libs.split())
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        # with two clocks the pulse rule cannot hold; the crossings are judged by sign-off
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"reset: {{{resets}}}",
        f"reset_cycles: {args.reset_cycles}",
        f"hints: [{', '.join(repr(h) for h in hints)}]",
        f"threads: {os.environ.get('NUM_CORES', '8')}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")

    result = subprocess.run([args.checker, "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"eqcheck: {verdict} (exit {result.returncode}); job and log in {work}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
