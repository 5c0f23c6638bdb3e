#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
CHECKS = (("setup", SLOW, "max"), ("hold", FAST, "min"))
PATHS_KEPT = 5
REPORT_ROUNDING = 0.00006      # the reports give four digits, the facts file six
SESSION_TOLERANCE = 0.005      # own session against the sign-off's worst slack, in ns; 2.4 ps seen in run 14
SESSION_TIMEOUT_S = 900


class RecordError(Exception):
    pass


# TIMING REPORTS
FIXED_ROWS = {
    "data arrival time", "data required time", "clock uncertainty", "clock reconvergence pessimism",
    "clock source latency", "library setup time", "library hold time", "library recovery time",
    "library removal time", "output external delay", "input external delay", "max_delay", "min_delay",
    "clock gating setup time", "clock gating hold time", "time borrowed from endpoint",
    "clock network delay (propagated)", "clock network delay (ideal)",
}
PIN_ROW = re.compile(r"^[\^v] (\S+) \(([^)]+)\)$")
EDGE_ROW = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
SLACK_ROW = re.compile(r"^slack \((MET|VIOLATED)\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] .+$")


def parse_report(path, allow_empty=False, warnings=None):
    """Every path of a report_checks report in full_clock_expanded form."""
    if not path.is_file():
        raise RecordError(f"{path}: report missing")
    paths = []
    current = None
    lines = path.read_text().splitlines()

    def close(number):
        if current is None:
            return
        for key in ("start", "end", "group", "type", "slack"):
            if key not in current:
                raise RecordError(f"{path}:{number}: path from line {current['line']} has no {key}")
        if not current["arrival"] or not current["arrived"]:
            raise RecordError(f"{path}:{number}: path from line {current['line']} has no data arrival")
        paths.append(current)

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if WARNING.match(text) and warnings is not None:
            warnings.add(text)
            continue
        if text.startswith("Startpoint: "):
            close(number)
            current = {"line": number, "start": text.split()[1], "arrival": [], "arrived": False}
            continue
        if text == "No paths found." and allow_empty and current is None and not paths:
            continue
        if current is None:
            if text:
                raise RecordError(f"{path}:{number}: unparsed line before the first path: {text}")
            continue
        if not text or re.fullmatch(r"-+", text) or COLUMNS.match(text):
            continue
        if text.startswith("Endpoint: "):
            current["end"] = text.split()[1]
        elif text.startswith("Path Group: "):
            current["group"] = text[len("Path Group: "):]
        elif text.startswith("Path Type: "):
            current["type"] = text[len("Path Type: "):]
        elif re.fullmatch(r"\([^()]*\)", text):
            pass
        else:
            parse_row(path, number, text, current)
    close(len(lines))
    if not paths and not (allow_empty and any(line.strip() == "No paths found." for line in lines)):
        raise RecordError(f"{path}: no path in the report")
    return paths


def parse_row(path, number, text, current):
    words = text.split()
    count = 0
    while count < len(words) and NUMBER.match(words[count]):
        count += 1
    description = " ".join(words[count:])
    if count == 0:
        raise RecordError(f"{path}:{number}: unparsed line: {text}")
    if SLACK_ROW.match(description):
        current["slack"] = float(words[0])
        return
    if description == "data arrival time":
        current["arrived"] = True
        return
    pin = PIN_ROW.match(description)
    if pin:
        if not current["arrived"]:
            current["arrival"].append(pin.group(1))
        return
    if description in FIXED_ROWS or EDGE_ROW.match(description):
        return
    if re.fullmatch(r"[\^v] input external delay", description):
        return
    raise RecordError(f"{path}:{number}: unparsed line: {text}")


def data_path(path):
    """The pins of a path from its start point to its end, without the launch clock."""
    start = path["start"]
    for index, pin in enumerate(path["arrival"]):
        if pin == start or pin.rsplit("/", 1)[0] == start:
            return path["arrival"][index:]
    raise RecordError(f"line {path['line']}: start point {start} is not on its own path")


def launch_pin(pins):
    """The start point's output pin, after the clock pin of a register or macro."""
    if len(pins) > 1 and "/" in pins[0] and pins[1].rsplit("/", 1)[0] == pins[0].rsplit("/", 1)[0]:
        return pins[1]
    return pins[0]


# SIGN-OFF FACTS
def read_facts(path):
    """Worst slacks and each end point's slack from the sign-off timer's facts file."""
    if not path.is_file():
        raise RecordError(f"{path}: facts file missing")
    worst = {}
    ends = {"max": [], "min": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if not fields[0]:
            raise RecordError(f"{path}:{number}: unparsed line: {line}")
        if fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ends:
                raise RecordError(f"{path}:{number}: unparsed worst slack: {line}")
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ends:
                raise RecordError(f"{path}:{number}: unparsed slack: {line}")
            ends[fields[1]].append(float(fields[4]))
    for side in ends:
        if side not in worst or not ends[side]:
            raise RecordError(f"{path}: no {side} slacks")
    return worst, ends


def check_against_facts(where, paths, worst, slacks):
    """The report's paths must be the end points with the least slack in the facts file."""
    kept = sorted(path["slack"] for path in paths)[:PATHS_KEPT]
    least = sorted(slacks)[:PATHS_KEPT]
    if len(kept) < PATHS_KEPT:
        raise RecordError(f"{where}: {len(kept)} paths in the report, {PATHS_KEPT} needed")
    if abs(kept[0] - worst) > REPORT_ROUNDING:
        raise RecordError(f"{where}: worst path {kept[0]:.4f} ns, the sign-off's worst slack is {worst:.6f} ns")
    for mine, theirs in zip(kept, least):
        if abs(mine - theirs) > REPORT_ROUNDING:
            raise RecordError(f"{where}: report paths {kept} do not match the least end point slacks {least}")


# NETLIST AND MODULES
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|[(){},.;]|\S")


def read_directions(libraries):
    """Output pins of every cell in the Liberty files."""
    outputs = {}
    for library in libraries:
        cell = None
        pin = None
        for line in Path(library).read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if found and cell and pin and found.group(1) == "output":
                outputs[cell].add(pin)
    if not outputs:
        raise RecordError("no cell in the Liberty files")
    return outputs


def read_netlist(path, outputs):
    """Cells by instance, with their input nets, and the driver of each net."""
    if not path.is_file():
        raise RecordError(f"{path}: netlist missing")
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(path.read_text())]
    cells = {}
    drivers = {}
    at = tokens.index("module") if "module" in tokens else -1
    if at < 0:
        raise RecordError(f"{path}: no module")
    while tokens[at] != ";":
        at += 1
    at += 1

    def expect(token):
        nonlocal at
        if tokens[at] != token:
            raise RecordError(f"{path}: expected '{token}' near '{' '.join(tokens[at - 3:at + 3])}'")
        at += 1

    while tokens[at] != "endmodule":
        if tokens[at] in ("input", "output", "inout", "wire", "assign"):
            while tokens[at] != ";":
                at += 1
            at += 1
            continue
        kind, name = tokens[at], tokens[at + 1]
        at += 2
        if kind not in outputs:
            raise RecordError(f"{path}: cell {kind} of {name} is in no Liberty file")
        expect("(")
        inputs = []
        while tokens[at] != ")":
            expect(".")
            pin = tokens[at]
            at += 1
            expect("(")
            nets = []
            while tokens[at] != ")":
                if tokens[at] not in ("{", "}", ","):
                    nets.append(tokens[at])
                at += 1
            expect(")")
            if tokens[at] == ",":
                at += 1
            for net in nets:
                if pin in outputs[kind]:
                    drivers[net] = name
                else:
                    inputs.append(net)
        expect(")")
        expect(";")
        cells[name] = (kind, inputs)
    return cells, drivers


def own_scope(name):
    if "." in name:
        return tuple(name.split(".")[:-1])
    if "$_" in name:
        return ()
    return None


def common(scopes):
    scopes = list(scopes)
    if not scopes:
        return ()
    shortest = min(len(scope) for scope in scopes)
    depth = 0
    while depth < shortest and all(scope[depth] == scopes[0][depth] for scope in scopes):
        depth += 1
    return scopes[0][:depth]


class Modules:
    """Module instance of each cell. Synthesis flattened the design, so a gate without a
    hierarchical name takes the deepest instance common to the registers and macros that feed it."""

    def __init__(self, cells, drivers):
        self.cells = cells
        self.drivers = drivers
        self.known = {}

    def scope(self, name):
        if name not in self.cells:
            raise RecordError(f"instance {name} is not in the netlist")
        stack = [(name, False)]
        open_cells = set()
        while stack:
            cell, expanded = stack.pop()
            if cell in self.known:
                continue
            named = own_scope(cell)
            if named is not None:
                self.known[cell] = named
                continue
            feeding = [self.drivers[net] for net in self.cells[cell][1] if net in self.drivers]
            feeding = [driver for driver in feeding if "__conb" not in self.cells[driver][0]]
            if not expanded:
                open_cells.add(cell)
                stack.append((cell, True))
                stack.extend((driver, False) for driver in feeding
                             if driver not in self.known and driver not in open_cells)
                continue
            self.known[cell] = common(self.known[driver] for driver in feeding if driver in self.known)
            open_cells.discard(cell)
        return self.known[name]

    def through(self, pins):
        passed = []
        for pin in pins:
            scope = self.scope(pin.rsplit("/", 1)[0]) if "/" in pin else ()
            label = "/".join(scope) or "vfe"
            if not passed or passed[-1] != label:
                passed.append(label)
        return " > ".join(passed)


# OWN TIMING SESSIONS
def run_session(args, mode, corner, side, work):
    out = work / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.rpt"):
        old.unlink()
    environment = dict(os.environ,
                       LIBS=" ".join([args.liberty[corner]] + args.sram_lib),
                       NETLIST=str(args.signoff / "layout" / "final.v"),
                       SDC=args.sdc[mode],
                       SPEF=str(args.signoff / "parasitics" / f"{corner}.spef"),
                       SIDE=side, OUT=str(out))
    command = shlex.split(args.session.format(script=args.script))
    log = out / "session.log"
    (out / "session.log.cmd").write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RecordError(f"{mode} at {corner}: timing session ran past {SESSION_TIMEOUT_S} s, see {log}")
    if result.returncode != 0 or re.search(r"^Error", log.read_text(), re.M):
        tail = "\n".join(log.read_text().splitlines()[-15:])
        raise RecordError(f"{mode} at {corner}: timing session failed (exit {result.returncode}), see {log}\n{tail}")

    worst_file = out / "worst.rpt"
    if not worst_file.is_file():
        raise RecordError(f"{worst_file}: report missing")
    found = re.fullmatch(rf"worst slack {side} (-?\d+\.\d+)", worst_file.read_text().strip())
    if not found:
        raise RecordError(f"{worst_file}: unparsed: {worst_file.read_text().strip()}")
    inputs = parse_report(out / "sram_inputs.rpt", allow_empty=True)
    outputs = parse_report(out / "sram_outputs.rpt", allow_empty=True)
    if not inputs or not outputs:
        raise RecordError(f"{mode} at {corner}: no path into or out of an SRAM")
    return float(found.group(1)), min(inputs, key=lambda p: p["slack"]), min(outputs, key=lambda p: p["slack"])


# RESTRUCTUREDTEXT
def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def literal(text):
    return f"``{text}``"


def main():
    parser = argparse.ArgumentParser(description="worst timing paths of a sign-off run, as tables for its record")
    parser.add_argument("signoff", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--run", help="name of the run in the record, such as 'run 10'")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="the kit's cell Liberty of a corner, for ss_100C_1v60 and ff_n40C_1v95")
    parser.add_argument("--sram-lib", action="append", default=[], help="SRAM view (typical corner only)")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="mode constraints")
    parser.add_argument("--session", required=True, help="command that runs a layout-tool script, with {script}")
    parser.add_argument("--script", required=True, help="timing script of the SRAM paths")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions' reports and logs")
    parser.add_argument("--out", type=Path, help="reStructuredText file; standard output when left out")
    args = parser.parse_args()
    args.liberty = dict(item.split("=", 1) for item in args.liberty)
    args.sdc = dict(item.split("=", 1) for item in args.sdc)

    try:
        text = record(args)
    except RecordError as error:
        sys.exit(f"timing record: {error}")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    print(text, end="")


def record(args):
    if not args.signoff.is_dir():
        raise RecordError(f"{args.signoff}: no such sign-off folder")
    for corner in (SLOW, FAST):
        if corner not in args.liberty or not Path(args.liberty[corner]).is_file():
            raise RecordError(f"no cell Liberty for {corner}")
        if not (args.signoff / "parasitics" / f"{corner}.spef").is_file():
            raise RecordError(f"{args.signoff}: no parasitics for {corner}")
    for mode in MODES:
        if mode not in args.sdc or not Path(args.sdc[mode]).is_file():
            raise RecordError(f"no constraints for the {mode} mode")
    if not args.sram_lib or not all(Path(lib).is_file() for lib in args.sram_lib):
        raise RecordError("SRAM views missing")
    run = args.run or "the sign-off run"

    # Sign-off reports first, so that a bad folder fails before any session starts.
    worst_paths = {}
    facts = {}
    warnings = set()
    for mode in MODES:
        for check, corner, side in CHECKS:
            folder = args.signoff / "timing" / mode / corner
            if not folder.is_dir():
                raise RecordError(f"{folder}: no such timing folder")
            worst, ends = facts.setdefault((mode, corner), read_facts(folder / "sta.tsv"))
            paths = parse_report(folder / f"{check}.rpt", warnings=warnings)
            check_against_facts(folder / f"{check}.rpt", paths, worst[side], ends[side])
            worst_paths[mode, check] = sorted(paths, key=lambda p: p["slack"])[:PATHS_KEPT]

    modules = Modules(*read_netlist(args.signoff / "layout" / "final.v",
                                    read_directions([args.liberty[SLOW]] + args.sram_lib)))

    sram = {}
    for mode in MODES:
        for check, corner, side in CHECKS:
            session_worst, into, out_of = run_session(args, mode, corner, side, args.work)
            signoff_worst = facts[mode, corner][0][side]
            if abs(session_worst - signoff_worst) > SESSION_TOLERANCE:
                raise RecordError(f"{mode} at {corner}: own session's worst {check} slack {session_worst:.4f} ns, "
                                  f"the sign-off's {signoff_worst:.4f} ns")
            sram[mode, check] = (corner, session_worst, signoff_worst, into, out_of)

    lines = [
        f"The worst paths of {run} come from the sign-off command's reports in "
        f"{literal(str(args.signoff))}. Setup is taken at {SLOW} and hold at {FAST}, in both modes, "
        "and slacks are in ns. Synthesis flattened the design, so a gate without a hierarchical name "
        "is counted in the deepest module instance common to the registers and macros that feed it.",
        "",
    ]
    if warnings:
        lines += ["The reports carry these warnings of the timer:", ""]
        lines += [f"- {literal(warning)}" for warning in sorted(warnings)] + [""]
    for mode in MODES:
        for check, corner, _ in CHECKS:
            rows = []
            for path in worst_paths[mode, check]:
                pins = data_path(path)
                rows.append([f"{path['slack']:+.3f}", literal(launch_pin(pins)), literal(pins[-1]),
                             path["group"], modules.through(pins)])
            lines += table(f"{check.capitalize()}, {mode}, {corner}",
                           ["Slack", "Start", "End", "Group", "Through"], rows)

    lines += [
        "The SRAM paths were timed in a session of our own for each mode and corner, on the "
        "sign-off netlist and parasitics, with the mode's constraints and one corner's cell "
        "Liberty. The SRAM views are characterized at the typical corner only "
        "(TT, 1.8 V, 25 C), so these slacks mix slow or fast cells with typical macro timing and "
        "are estimates.",
        "",
    ]
    rows = []
    for mode in MODES:
        for check, _, _ in CHECKS:
            corner, _, _, into, out_of = sram[mode, check]
            for direction, path in (("flop to SRAM input", into), ("SRAM output to flop", out_of)):
                pins = data_path(path)
                rows.append([mode, f"{check} at {corner}", direction, f"{path['slack']:+.3f} (estimate)",
                             literal(launch_pin(pins)), literal(pins[-1])])
    lines += table("SRAM paths (estimates)", ["Mode", "Check", "Direction", "Slack", "Start", "End"], rows)

    rows = [[mode, f"{check} at {sram[mode, check][0]}", f"{sram[mode, check][1]:+.3f}",
             f"{sram[mode, check][2]:+.3f}"] for mode in MODES for check, _, _ in CHECKS]
    lines += table("Worst slack, own session against the sign-off", ["Mode", "Check", "Own session", "Sign-off"],
                   rows)
    return "\n".join(lines)


if __name__ == "__main__":
    main()
