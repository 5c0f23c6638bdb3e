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

TIMEOUT_S = 600


def parse_args():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the vfe RTL and a netlist")
    parser.add_argument("--liberty", required=True, help="cell Liberty whose functions give the cell models")
    parser.add_argument("--clock-gates", required=True, help="models of the clock gate cells")
    parser.add_argument("--sram-model", action="append", default=[], help="kit model of an SRAM macro")
    parser.add_argument("--design", default="designs/vfe.json")
    parser.add_argument("--testbench", default="tb/reset_x_tb.sv")
    parser.add_argument("--build", default="build/resetx")
    parser.add_argument("--netlist", help="synthesized or layout netlist, simulated after the RTL")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {top} and {files} in place of the top and the file list")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="simulate a copy of the RTL in which SIGNAL of FILE keeps no reset value")
    return parser.parse_args()


# RTL COPY WITHOUT ONE RESET
# The reset branch's constant assignment to the signal is deleted, so the flop keeps its start
# value through the reset.
def drop_reset(files, target, build):
    file_name, signal = target.split(":")
    copy_dir = build / "rtl_dropped"
    shutil.rmtree(copy_dir, ignore_errors=True)
    copy_dir.mkdir(parents=True)
    pattern = re.compile(r"^\s*%s\s*<=\s*(\d*'[bdh][0-9a-fA-F_]+|'[01]);\s*\n" % re.escape(signal), re.M)
    copies = []
    dropped = 0
    for name in files:
        text = Path(name).read_text()
        if Path(name).name == file_name:
            text, dropped = pattern.subn("", text)
        copy = copy_dir / Path(name).name
        copy.write_text(text)
        copies.append(copy)
    if dropped != 1:
        sys.exit(f"reset: {dropped} reset assignments of {signal} in {file_name}, expected exactly one")
    print(f"reset of {signal} removed from a copy of {file_name}")
    return copies


def run(label, sources, args, build, models):
    files = build / f"{label}.f"
    files.write_text("\n".join(str(Path(path).resolve()) for path in
                               models + sources + [Path(args.testbench)]) + "\n")
    command = shlex.split(args.simulate.format(top="reset_x_tb", files=files))
    log = build / f"{label}.log"
    (build / f"{label}.log.cmd").write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"{label:<8} FAIL: ran past {TIMEOUT_S} s, see {log}")
        return False

    text = log.read_text()
    for match in re.finditer(r"^RESETX (\w+) (unknown in \d+ of \d+ samples)", text, re.M):
        print(f"{label:<8} {match.group(1):<15} {match.group(2)}")
    for match in re.finditer(r"^RESETX scan_out bits unknown at some sample: (\S+)", text, re.M):
        print(f"{label:<8} scan_out bits unknown: {match.group(1)}")
    errors = [line.strip() for line in text.splitlines() if line.startswith("ERROR")]
    passed = result.returncode == 0 and "RESETX PASS" in text and not errors
    if passed:
        print(f"{label:<8} pass")
    else:
        detail = errors[0] if errors else f"exit {result.returncode}"
        print(f"{label:<8} FAIL: {detail}, see {log}")
    return passed


def main():
    args = parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    clock_gates = Path(args.clock_gates).resolve()
    srams = sim_models.sram_models(args.sram_model, build)
    rtl = json.loads(Path(args.design).read_text())["files"]
    if args.drop_reset:
        rtl = drop_reset(rtl, args.drop_reset, build)

    passed = run("rtl", [Path(name) for name in rtl], args, build, [clock_gates] + srams)

    if args.netlist:
        models = [sim_models.cell_models(args.liberty, build), clock_gates] + srams
        missing = sim_models.missing_models(args.netlist, models)
        if missing:
            print(f"netlist  FAIL: no model for {', '.join(missing)}")
            passed = False
        else:
            passed &= run("netlist", [Path(args.netlist)], args, build, models)

    print("reset check " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
