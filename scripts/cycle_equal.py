#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import sim_models

TIMEOUT_S = 300
CLOCK_PORTS = ["chan_ready", "img_out_valid", "img_out_data", "res_valid", "res_data", "scan_out"]
RING_PORTS = ["ring_out_valid", "ring_out_data"]


def parse_args():
    parser = argparse.ArgumentParser(
        description="Run the bench on the base and the ECO revision and compare every output port in every cycle")
    parser.add_argument("--clock-gates", required=True, help="models of the clock gate cells")
    parser.add_argument("--sram-model", action="append", default=[], help="kit model of an SRAM macro")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {top}, {trace} and {files} in place of the bench's top, "
                             "the trace module and the file list")
    parser.add_argument("--base", default="designs/vfe.json", help="design file of the base revision")
    parser.add_argument("--eco", default="designs/vfe_eco.json", help="design file of the ECO revision")
    parser.add_argument("--eco-rtl", help="take the ECO revision's files of the same names from this folder")
    parser.add_argument("--trace-module", default="tb/port_trace.sv")
    parser.add_argument("--build", default="build/vfe_eco/cycle_equal")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run of the base design file; all of its runs by default")
    return parser.parse_args()


# A build folder that is a link keeps its own path, so links are not resolved.
def path_of(name):
    return os.path.abspath(name)


def file_list(build, label, models, sources, bench, trace_module):
    files = build / f"{label}.f"
    lines = [path_of(path) for path in models + sources + bench["files"] + [trace_module]]
    files.write_text("\n".join(lines) + "\n")
    return files


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def start(label, args, files, tops, plusargs, trace, log):
    command = shlex.split(args.simulate.format(top=tops[0], trace=tops[1], files=files))
    command += shlex.split(plusargs) + [f"+trace={trace}"]
    Path(f"{log}.cmd").write_text(shlex.join(command) + "\n")
    trace.unlink(missing_ok=True)
    return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT)


def bench_verdict(process, log):
    """None when the run ended with BENCH PASS, else the reason."""
    try:
        status = process.wait(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        return f"ran past {TIMEOUT_S} s"
    text = Path(log).read_text(errors="replace")
    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH")]
    errors = [line.strip() for line in text.splitlines() if line.startswith("ERROR")]
    if not verdicts:
        return f"no bench verdict (exit {status})"
    if verdicts[-1] != "BENCH PASS":
        return verdicts[-1]
    if errors:
        return errors[0]
    if status != 0:
        return f"BENCH PASS but exit {status}"
    return None


# TRACE READING
# Lines are C (clk edge), R (ring_clk edge) or A (flagged beat at count 8,191), and END with the
# number of flags on other beats when the simulation finished.
def read_trace(path):
    if not path.exists():
        return None, "no trace"
    if path.stat().st_size == 0:
        return None, "empty trace"
    streams = {"C": [], "R": [], "A": [], "other flags": 0}
    ended = False
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "END" and fields[1].isdigit() and not ended:
                ended = True
                streams["other flags"] = int(fields[1])
                continue
            if ended or not fields or fields[0] not in ("C", "R", "A"):
                return None, f"line {number} not understood: {line.strip()[:80]}"
            streams[fields[0]].append(fields[1:])
    if not ended:
        return None, "trace ends before the simulation finished"
    if not streams["C"] or not streams["R"]:
        return None, "trace holds no clk or no ring_clk cycle"
    return streams, None


def compare(base, eco, ports):
    """Cycles equal before the first difference, and that difference or None."""
    for cycle, (left, right) in enumerate(zip(base, eco)):
        if left == right:
            continue
        if len(left) != len(ports) + 1 or len(right) != len(ports) + 1:
            return cycle, f"cycle {cycle}: fields base {' '.join(left)}, eco {' '.join(right)}"
        if left[0] != right[0]:
            return cycle, f"cycle {cycle}: clock edge at {left[0]} ns in the base, {right[0]} ns in the ECO"
        for port, value_base, value_eco in zip(ports, left[1:], right[1:]):
            if value_base != value_eco:
                return cycle, f"{left[0]} ns (cycle {cycle}): {port} base {value_base}, eco {value_eco}"
    return min(len(base), len(eco)), None


def main():
    args = parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    base_design = json.loads(Path(args.base).read_text())
    eco_design = json.loads(Path(args.eco).read_text())
    eco_files = eco_design["files"]
    if args.eco_rtl:
        eco_files = [str(Path(args.eco_rtl) / Path(name).name) for name in eco_files]
    for name in base_design["files"] + eco_files + [args.trace_module]:
        if not Path(name).exists():
            sys.exit(f"cycle equality: {name} is missing")

    runs = args.run or base_design["bench"]["plusargs"]
    unknown = [plusargs for plusargs in runs if plusargs not in base_design["bench"]["plusargs"]]
    if unknown:
        sys.exit(f"cycle equality: {', '.join(unknown)} is no run of {args.base}")

    # The same clock period, seed and plusargs go to both revisions.
    period = base_design["clocks"][0]["period_ns"]
    models = [args.clock_gates] + [str(copy) for copy in sim_models.sram_models(args.sram_model, build)]
    tops = [base_design["bench"]["top"], Path(args.trace_module).stem]
    revisions = {
        "base": file_list(build, "base", models, base_design["files"], base_design["bench"],
                          args.trace_module),
        "eco": file_list(build, "eco", models, eco_files, eco_design["bench"], args.trace_module),
    }

    print(f"{'run':<28} {'clk cycles':>10} {'ring cycles':>11} {'other flags':>11}  result")
    failures = []
    left_out = []
    compared = 0
    total_clk = 0
    total_ring = 0
    for plusargs in runs:
        name = run_name(plusargs)
        run_args = f"{plusargs} +period_ns={period}"
        processes = {}
        for label, files in revisions.items():
            (build / label).mkdir(exist_ok=True)
            trace = build / label / f"{name}.trace"
            log = build / label / f"{name}.log"
            processes[label] = (start(label, args, files, tops, run_args, trace, log), trace, log)

        problems = []
        streams = {}
        for label, (process, trace, log) in processes.items():
            verdict = bench_verdict(process, log)
            if verdict:
                problems.append(f"{label} run did not end with BENCH PASS: {verdict}, see {log}")
            streams[label], error = read_trace(trace)
            if error:
                problems.append(f"{label} {error}: {trace}")

        # A run whose stimulus sets the abort flag is not compared, since the revisions may differ there.
        flagged = streams["base"]["A"] if streams["base"] else []
        if flagged:
            left_out.append(plusargs)
            print(f"{plusargs:<28} {'-':>10} {'-':>11} {'-':>11}  left out: the stimulus sets chan_user[1] on "
                  f"{len(flagged)} beats at count 8,191 (first at {flagged[0][0]} ns), which the ECO revision "
                  "reads as the abort flag")

        clk_cycles = ring_cycles = 0
        if streams["base"] and streams["eco"] and not flagged:
            clk_cycles, clk_difference = compare(streams["base"]["C"], streams["eco"]["C"], CLOCK_PORTS)
            ring_cycles, ring_difference = compare(streams["base"]["R"], streams["eco"]["R"], RING_PORTS)
            if clk_difference:
                problems.append(f"first clk difference at {clk_difference}")
            if ring_difference:
                problems.append(f"first ring_clk difference at {ring_difference}")
            for clock, stream in (("clk", "C"), ("ring_clk", "R")):
                lengths = len(streams["base"][stream]), len(streams["eco"][stream])
                if lengths[0] != lengths[1]:
                    problems.append(f"{clock} traces differ in length: {lengths[0]} cycles in the base, "
                                    f"{lengths[1]} in the ECO")
            compared += 1
            total_clk += clk_cycles
            total_ring += ring_cycles
        if not flagged:
            others = streams["base"]["other flags"] if streams["base"] else "-"
            print(f"{plusargs:<28} {clk_cycles:>10} {ring_cycles:>11} {others:>11}  {'FAIL' if problems else 'equal'}")
        for problem in problems:
            print(f"    {problem}")
        if problems:
            failures.append(plusargs)
        else:
            for label, (process, trace, log) in processes.items():
                trace.unlink()

    if left_out:
        print(f"left out, since the stimulus sets the abort flag: {', '.join(left_out)}")
    if failures:
        print(f"eco cycle equality FAILED in {len(failures)} of {len(runs)} runs ({', '.join(failures)})")
        return 1
    if compared == 0:
        print("eco cycle equality FAILED: no run compared")
        return 1
    print(f"eco cycle equality passed: {compared} run{'s' if compared > 1 else ''}, {total_clk} clk and "
          f"{total_ring} ring_clk cycles equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
