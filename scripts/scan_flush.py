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

CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
FIRST_STAGES = {"vfe_bit_sync": "stage[0]", "vfe_reset_sync": "first"}
TIMEOUT_S = 900


def parse_args():
    parser = argparse.ArgumentParser(description="Scan flush simulation of a placed or routed vfe database")
    parser.add_argument("def_file", help="DEF of the block with its chains stitched")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--liberty", required=True, help="cell Liberty whose functions give the cell models")
    parser.add_argument("--clock-gates", required=True, help="models of the clock gate cells")
    parser.add_argument("--sram-model", action="append", default=[], help="kit model of an SRAM macro")
    parser.add_argument("--design", default="designs/vfe.json")
    parser.add_argument("--testbench", default="tb/scan_flush_tb.sv")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--layout-tool", default="openroad", help="OpenROAD or a tool with its command line")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {top} and {files} in place of the top and the file list")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="simulate a copy of the netlist with two chain links swapped")
    return parser.parse_args()


# DATABASE
def trace_chains(args, build):
    netlist = build / ("netlist_broken.v" if args.broken else "netlist.v")
    chains = build / "chains.txt"
    for stale in (netlist, chains):
        stale.unlink(missing_ok=True)
    env = dict(os.environ,
               SCAN_LEFS=" ".join(str(Path(lef).resolve()) for lef in args.lef),
               SCAN_DEF=str(Path(args.def_file).resolve()),
               SCAN_CHAINS=str(chains.resolve()),
               SCAN_NETLIST=str(netlist.resolve()),
               SCAN_BREAK="1" if args.broken else "0")
    script = Path(__file__).with_name("scan_netlist.tcl").resolve()
    log = build / ("netlist_broken.log" if args.broken else "netlist.log")
    with open(log, "w") as out:
        result = subprocess.run([args.layout_tool, "-exit", "-no_init", str(script)], env=env,
                                stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    if result.returncode != 0 or not netlist.exists() or not chains.exists():
        sys.exit(f"scan: writing the netlist failed, see {log}")
    for line in log.read_text().splitlines():
        if line.startswith("Scan: swapped"):
            print(line[len("Scan: "):])
    return netlist, chains


def read_chains(path):
    chains = {}
    unchained = []
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "chain":
            current = chains.setdefault(int(fields[1]), {"problems": [], "flops": []})
            current["end"] = fields[2]
            current["inverted"] = int(fields[3])
        elif fields[0] == "flop":
            current["flops"].append((fields[1], fields[2]))
        elif fields[0] == "problem":
            chains.setdefault(int(fields[1]), {"problems": [], "flops": []})["problems"].append(fields[2])
        elif fields[0] == "unchained":
            unchained.append(fields[1])
    return chains, unchained


# SYNCHRONIZERS
def synchronizer_instances(design):
    found = {module: set() for module in FIRST_STAGES}
    pattern = re.compile(r"\b(%s)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(" % "|".join(FIRST_STAGES))
    for name in json.loads(Path(design).read_text())["files"]:
        text = re.sub(r"//.*", "", Path(name).read_text())
        for module, instance in pattern.findall(text):
            if instance != "module":
                found[module].add(instance)
    return found


def plain_name(flop):
    return re.sub(r"\$.*$", "", flop.replace("\\", ""))


def first_stage(flop, instances):
    name = plain_name(flop)
    for module, names in instances.items():
        for instance in names:
            stage = f"{instance}.{FIRST_STAGES[module]}"
            if name == stage or name.endswith("." + stage):
                return True
    return False


# SIMULATION
def simulate(args, build, netlist, chains):
    models = [sim_models.cell_models(args.liberty, build), Path(args.clock_gates).resolve()]
    models += sim_models.sram_models(args.sram_model, build)
    missing = sim_models.missing_models(netlist, models)
    if missing:
        sys.exit(f"scan: no model for {', '.join(missing)}")

    files = build / "flush.f"
    files.write_text("\n".join(str(Path(path).resolve()) for path in
                               models + [netlist, Path(args.testbench)]) + "\n")
    command = shlex.split(args.simulate.format(top="scan_flush_tb", files=files))
    for index, chain in sorted(chains.items()):
        command += [f"+length{index}={len(chain['flops'])}", f"+inverted{index}={chain['inverted']}"]

    log = build / ("flush_broken.log" if args.broken else "flush.log")
    (build / (log.name + ".cmd")).write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = None
    results = {}
    for match in re.finditer(r"SCAN chain (\d+) length (\d+) arrival (-?\d+) early (\d+) "
                             r"compared (\d+) mismatches (\d+)", log.read_text()):
        index, _, arrival, early, compared, mismatches = map(int, match.groups())
        results[index] = {"arrival": arrival, "early": early, "compared": compared, "mismatches": mismatches}
    return results, returncode, log


# VERDICT
def chain_faults(index, chain, instances, result):
    faults = list(chain["problems"])
    length = len(chain["flops"])
    if index >= len(CHAIN_CLOCKS):
        faults.append("no such chain in the design")
    if not length:
        faults.append("missing chain")
    if chain.get("end") != f"scan_out[{index}]":
        faults.append(f"ends on {chain.get('end') or 'no scan_out'}")
    clocks = sorted({root for _, root in chain["flops"]})
    if len(clocks) > 1:
        faults.append("crosses clock domains: " + ", ".join(clocks))
    elif clocks and index < len(CHAIN_CLOCKS) and clocks[0] != CHAIN_CLOCKS[index]:
        faults.append(f"on {clocks[0]}, not {CHAIN_CLOCKS[index]}")
    if length and first_stage(chain["flops"][-1][0], instances):
        faults.append(f"ends on a synchronizer's first stage ({plain_name(chain['flops'][-1][0])})")
    if result is None:
        faults.append("no simulation result")
    elif length:
        if result["arrival"] < 0:
            faults.append("the pattern never reached scan_out")
        elif result["arrival"] != length:
            faults.append(f"scan_out known after {result['arrival']} cycles")
        if result["early"]:
            faults.append(f"{result['early']} known bits before the chain length")
        if result["mismatches"] or not result["compared"]:
            faults.append(f"{result['mismatches']} of {result['compared']} pattern bits wrong")
    return faults


def main():
    args = parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    netlist, chain_file = trace_chains(args, build)
    chains, unchained = read_chains(chain_file)
    for index in range(len(CHAIN_CLOCKS)):
        chains.setdefault(index, {"problems": [], "flops": [], "end": ""})

    instances = synchronizer_instances(args.design)
    flops = [flop for chain in chains.values() for flop, _ in chain["flops"]] + unchained
    failed = False
    for module, names in instances.items():
        for instance in sorted(names):
            if not any(first_stage(flop, {module: {instance}}) for flop in flops):
                print(f"no first stage of {module} {instance} found among the flops")
                failed = True

    results, returncode, log = simulate(args, build, netlist, chains)
    for index, chain in sorted(chains.items()):
        faults = chain_faults(index, chain, instances, results.get(index))
        clock = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else "-"
        verdict = "FAIL: " + "; ".join(faults) if faults else "pass"
        print(f"chain {index}  {clock:<8}  {len(chain['flops']):5d} flops  {verdict}")
        failed |= bool(faults)

    if unchained:
        print(f"{len(unchained)} flops on no chain, the first {plain_name(unchained[0])}")
        failed = True
    if returncode is None:
        print(f"the simulation ran past {TIMEOUT_S} s, see {log}")
        failed = True
    elif returncode != 0 or "SCAN PASS" not in log.read_text():
        print(f"the simulation failed (exit {returncode}), see {log}")
        failed = True
    print("scan flush " + ("FAILED" if failed else "passed") + f" on {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
