#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import sim_models

TIMEOUT_S = 300
GROUPS = ["previous", "best", "upper", "bank", "work", "operand", "divider", "fifo_entry", "fifo_head", "weight"]
REQUIRED_RUNS = ["+test=workload", "+test=edges", "+test=backpressure +seed=1", "+test=main_reset"]
EDGES = re.compile(r"^GATE EDGES (\w+) (\d+)$")
FAILURE = re.compile(r"GATE FAIL (.*)$")


def parse_args():
    parser = argparse.ArgumentParser(description="Clock gate enables of the vfe RTL against their load cycles")
    parser.add_argument("--liberty", help="cell Liberty, which the RTL runs do not need")
    parser.add_argument("--clock-gates", required=True, help="models of the clock gate cells")
    parser.add_argument("--sram-model", action="append", default=[], help="kit model of an SRAM macro")
    parser.add_argument("--design", default="designs/vfe.json")
    parser.add_argument("--checks", default="tb/clock_gate_checks.sv")
    parser.add_argument("--build", default="build/clock_gates")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--run", action="append", help="plusargs of one bench run; default: every run of the design")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {top} and {files} in place of the top and the file list")
    return parser.parse_args()


def patched_rtl(files, patch, build):
    root = build / "patched"
    shutil.rmtree(root, ignore_errors=True)
    for name in files:
        copy = root / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, copy)
    with open(patch) as text:
        result = subprocess.run(["patch", "-p1", "--forward", "-d", str(root)], stdin=text,
                                capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"clock gate check: {patch} does not apply:\n{result.stdout}{result.stderr}")
    print(f"RTL copy patched with {patch}")
    return [root / name for name in files]


def run(index, plusargs, top, files, args, build, period):
    label = f"run{index:02d}"
    command = shlex.split(args.simulate.format(top=top, files=files)) + shlex.split(plusargs) + [f"+period_ns={period}"]
    log = build / f"{label}.log"
    (build / f"{label}.cmd").write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as out, open(build / f"{label}.err", "w") as err:
            result = subprocess.run(command, stdout=out, stderr=err, timeout=TIMEOUT_S)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None

    edges = {}
    failures = []
    bench_lines = []
    for line in log.read_text(errors="replace").splitlines():
        match = EDGES.match(line)
        if match:
            edges[match.group(1)] = edges.get(match.group(1), 0) + int(match.group(2))
            continue
        match = FAILURE.search(line)
        if match:
            failures.append(match.group(1))
        if line.strip():
            bench_lines.append(line.strip())

    problems = []
    if code is None:
        problems.append(f"ran past {TIMEOUT_S} s")
    elif code != 0:
        problems.append(f"exit {code}")
    if failures:
        problems.append(f"{len(failures)} assertion failures")
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in " ".join(bench_lines):
        problems.append("no BENCH PASS at the end")
    missing = [group for group in GROUPS if group not in edges]
    if missing:
        problems.append("no edge count for " + ", ".join(missing))
    return edges, failures, problems, log


def main():
    args = parse_args()
    build = Path(args.build)
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    design = json.loads(Path(args.design).read_text())
    runs = args.run or design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    rtl = [Path(name) for name in design["files"]]
    if args.patch:
        rtl = patched_rtl(design["files"], args.patch, build)
    sources = [Path(args.clock_gates)] + sim_models.sram_models(args.sram_model, build) + rtl \
        + [Path(name) for name in design["bench"]["files"]] + [Path(args.checks)]
    files = build / "files.f"
    files.write_text("\n".join(str(path.resolve()) for path in sources) + "\n")

    passed = True
    if not args.run:
        for required in REQUIRED_RUNS:
            if required not in runs:
                print(f"missing run: {required} is not among the design's runs")
                passed = False

    # PER RUN
    width = max(len(plusargs) for plusargs in runs)
    print(f"{'run':<{width}}  " + " ".join(f"{group:>10}" for group in GROUPS) + "  verdict")
    totals = dict.fromkeys(GROUPS, 0)
    for index, plusargs in enumerate(runs):
        edges, failures, problems, log = run(index, plusargs, design["bench"]["top"], files, args, build, period)
        for group in GROUPS:
            totals[group] += edges.get(group, 0)
        counts = " ".join(f"{edges[group]:>10}" if group in edges else f"{'-':>10}" for group in GROUPS)
        print(f"{plusargs:<{width}}  {counts}  {'pass' if not problems else 'FAIL'}")
        if problems:
            passed = False
            print(f"  {'; '.join(problems)}, see {log}")
            seen = {}
            for failure in failures:
                gate = failure.split(":")[0]
                seen.setdefault(gate, [failure, 0])[1] += 1
            for gate, (first, count) in seen.items():
                print(f"  clock gate {first} ({count} times)")

    print(f"{'all runs':<{width}}  " + " ".join(f"{totals[group]:>10}" for group in GROUPS))
    unused = [group for group in GROUPS if totals[group] == 0]
    if unused and not args.run:
        print("no gated edge at all in: " + ", ".join(unused))
        passed = False

    print("clock gate check " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
