#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

LOW, HIGH, FREE = 0, 1, None


# LIBERTY

def liberty_groups(text):
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield match.group(1), text[match.end():index]


def inner_groups(body, kind):
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?[^)]*\)\s*\{' % kind, body):
        depth = 0
        index = match.end() - 1
        while True:
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield match.group(1), body[match.end():index]


# A Liberty function becomes a Python function of a dict of pin values.
def compile_function(expression, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&|+^*']|\S", expression)
    python = []
    previous = None
    for token in tokens:
        operand_end = previous is not None and (re.match(r"\w", previous) or previous in (")", "'"))
        if (re.match(r"\w", token) or token in ("(", "!")) and operand_end:
            python.append(" and ")
        if token == "'":
            python[-1] = "(not %s)" % python[-1]
        elif token == "!":
            python.append(" not ")
        elif token in ("&", "*"):
            python.append(" and ")
        elif token in ("|", "+"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token in ("(", ")"):
            python.append(token)
        elif token in ("0", "1"):
            python.append("True" if token == "1" else "False")
        elif token in pins:
            python.append("bool(v[%r])" % token)
        else:
            raise ValueError("unknown name %r in function %r" % (token, expression))
        previous = token
    return eval("lambda v: int(%s)" % "".join(python))


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            text = open(path).read()
            found = 0
            for name, body in liberty_groups(text):
                self.cells[name] = self.read_cell(body)
                found += 1
            if not found:
                raise ValueError("%s holds no cell" % path)

    @staticmethod
    def read_cell(body):
        cell = {"inputs": set(), "outputs": {}, "reset": None, "flop": False, "opaque": False}
        for kind in ("pin", "bus"):
            for name, pin in inner_groups(body, kind):
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell["outputs"][name] = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin)
                elif direction.group(1) == "input":
                    cell["inputs"].add(name)
        for _, ff in inner_groups(body, "ff"):
            cell["flop"] = True
            if re.search(r'\bclear\s*:', ff):
                cell["reset"] = LOW
            elif re.search(r'\bpreset\s*:', ff):
                cell["reset"] = HIGH
            state = re.search(r'\bnext_state\s*:\s*"(\w+)"', ff)
            cell["data"] = state.group(1) if state else None
        if re.search(r"\b(latch|statetable)\s*\(", body) or re.search(r"\bis_macro_cell\s*:\s*true", body):
            cell["opaque"] = True
        if not cell["flop"] and not cell["opaque"]:
            if any(function is None for function in cell["outputs"].values()):
                cell["opaque"] = True
            else:
                cell["functions"] = {name: function.group(1) for name, function in cell["outputs"].items()}
        return cell

    # Functions are compiled when a netlist first uses the cell, so that an unused cell with a
    # function this reader does not know stops nothing.
    def use(self, kind):
        cell = self.cells[kind]
        if "functions" in cell and not cell.get("compiled"):
            cell["functions"] = {name: compile_function(function, cell["inputs"])
                                 for name, function in cell["functions"].items()}
            cell["compiled"] = True
        return cell


# NETLIST

class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        modules = re.findall(r"^\s*module\s+\S+?\s*\((.*?)\);", text, re.M | re.S)
        if len(modules) != 1:
            raise ValueError("%s: expected one flat module, found %d" % (path, len(modules)))
        self.inputs = self.ports(text, "input")
        self.outputs = self.ports(text, "output")
        declared = {re.sub(r"\[\d+\]$", "", name) for name in self.inputs | self.outputs}
        for port in re.findall(r"[\w$]+", modules[0]):
            if port not in declared:
                raise ValueError("%s: port %s has no input or output declaration that this reader takes" % (path, port))
        self.cells = []
        self.driver = {}
        self.readers = {}
        for match in re.finditer(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
            kind, name, body = match.groups()
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            if kind not in library.cells:
                raise ValueError("%s: cell %s of %s is in no library" % (path, kind, name))
            cell = library.use(kind)
            if cell["flop"] and (cell["data"] is None or "Q" not in cell["outputs"]):
                raise ValueError("%s: flip-flop %s has no plain data pin or Q output" % (path, kind))
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?=,|$)", body, re.S):
                pins[pin] = self.split(nets)
            index = len(self.cells)
            self.cells.append((kind, name.lstrip("\\"), pins))
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell["outputs"]:
                        if net in self.driver:
                            raise ValueError("%s: net %s has two drivers" % (path, net))
                        self.driver[net] = (index, pin)
                    else:
                        self.readers.setdefault(net, []).append((index, pin))
        if not self.cells:
            raise ValueError("%s holds no cell" % path)

    @staticmethod
    def split(nets):
        nets = nets.strip()
        if nets.startswith("{"):
            return [net.strip() for net in nets[1:-1].split(",") if net.strip()]
        return [nets] if nets else []

    @staticmethod
    def ports(text, direction):
        names = set()
        for match in re.finditer(r"^\s*%s\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;" % direction, text, re.M):
            if match.group(1):
                high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
                names.update("%s[%d]" % (match.group(4), bit) for bit in range(low, high + 1))
            else:
                names.add(match.group(4))
        return names


def register_name(name):
    return re.sub(r"\$_.*$", "", name)


# TIE ANALYSIS
# Values are propagated with the given inputs held and every register that keeps its reset value
# under them held too (the largest such set, found by dropping registers until none changes).

class Analysis:
    def __init__(self, netlist, library, ties):
        self.netlist = netlist
        self.library = library
        cells = netlist.cells
        self.flops = [i for i, (kind, _, _) in enumerate(cells) if library.cells[kind]["flop"]]
        self.order = self.topological_order()
        held = {i for i in self.flops if library.cells[cells[i][0]]["reset"] is not None}
        while True:
            values = self.propagate(ties, held)
            kept = set()
            for i in held:
                kind, _, pins = cells[i]
                data = pins[library.cells[kind]["data"]][0]
                if values.get(data, FREE) == library.cells[kind]["reset"]:
                    kept.add(i)
            if kept == held:
                break
            held = kept
        self.values = values
        self.held = held
        self.live = self.liveness()

    def topological_order(self):
        cells = self.netlist.cells
        combinational = [i for i, (kind, _, _) in enumerate(cells)
                         if not self.library.cells[kind]["flop"] and not self.library.cells[kind]["opaque"]]
        waiting = {}
        for i in combinational:
            kind, _, pins = cells[i]
            waiting[i] = sum(1 for pin in self.library.cells[kind]["inputs"] for net in pins.get(pin, [])
                             if net in self.netlist.driver and self.is_combinational(self.netlist.driver[net][0]))
        ready = deque(i for i in combinational if waiting[i] == 0)
        order = []
        while ready:
            i = ready.popleft()
            order.append(i)
            kind, _, pins = cells[i]
            for pin in self.library.cells[kind]["outputs"]:
                for net in pins.get(pin, []):
                    for reader, _ in self.netlist.readers.get(net, []):
                        if reader in waiting:
                            waiting[reader] -= 1
                            if waiting[reader] == 0:
                                ready.append(reader)
        if len(order) != len(combinational):
            raise ValueError("the netlist has a combinational loop")
        return order

    def is_combinational(self, index):
        cell = self.library.cells[self.netlist.cells[index][0]]
        return not cell["flop"] and not cell["opaque"]

    def propagate(self, ties, held):
        cells = self.netlist.cells
        values = dict(ties)
        for i in held:
            kind, _, pins = cells[i]
            reset = self.library.cells[kind]["reset"]
            for pin, nets in pins.items():
                if pin in self.library.cells[kind]["outputs"]:
                    values[nets[0]] = reset if pin == "Q" else 1 - reset
        self.inputs_seen = {}
        for i in self.order:
            kind, _, pins = cells[i]
            cell = self.library.cells[kind]
            inputs = {pin: values.get(pins[pin][0], FREE) for pin in cell["inputs"] if pin in pins}
            self.inputs_seen[i] = inputs
            free = [pin for pin, value in inputs.items() if value is FREE]
            for pin, function in cell["functions"].items():
                if pin not in pins:
                    continue
                results = set()
                assignment = dict(inputs)
                for bits in range(1 << len(free)):
                    for position, name in enumerate(free):
                        assignment[name] = (bits >> position) & 1
                    results.add(function(assignment))
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    values[pins[pin][0]] = results.pop()
        return values

    # Inputs on which some output of a combinational cell depends, with the held values in place
    def depends(self, index):
        kind, _, pins = self.netlist.cells[index]
        cell = self.library.cells[kind]
        inputs = self.inputs_seen[index]
        free = [pin for pin, value in inputs.items() if value is FREE]
        used = set()
        for pin, function in cell["functions"].items():
            if pin not in pins:
                continue
            for name in free:
                if name in used:
                    continue
                others = [other for other in free if other != name]
                assignment = dict(inputs)
                for bits in range(1 << len(others)):
                    for position, other in enumerate(others):
                        assignment[other] = (bits >> position) & 1
                    assignment[name] = 0
                    low = function(assignment)
                    assignment[name] = 1
                    if function(assignment) != low:
                        used.add(name)
                        break
        return used

    # Cells that an output port, a macro, a clock gate or a register that is not held still needs
    def liveness(self):
        cells = self.netlist.cells
        live = set()
        pending = deque()

        def need(net):
            source = self.netlist.driver.get(net)
            if source and source[0] not in live:
                live.add(source[0])
                pending.append(source[0])

        for net in self.netlist.outputs:
            need(net)
        for i, (kind, _, pins) in enumerate(cells):
            cell = self.library.cells[kind]
            if cell["opaque"] or (cell["flop"] and i not in self.held):
                for pin, nets in pins.items():
                    if pin not in cell["outputs"]:
                        for net in nets:
                            need(net)
        while pending:
            i = pending.popleft()
            if not self.is_combinational(i):
                continue
            _, _, pins = cells[i]
            for pin in self.depends(i):
                need(pins[pin][0])
        return live


# COUNT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--base", required=True, help="netlist of the base revision")
    parser.add_argument("--eco", required=True, help="netlist of the ECO revision")
    parser.add_argument("--tie", action="append", required=True, help="PORT=0|1 that makes the ECO the base")
    parser.add_argument("--gates", type=int, required=True, help="gates must stay under this")
    parser.add_argument("--flops", type=int, required=True, help="at most this many new flip-flops")
    args = parser.parse_args()

    library = Library(args.lib)
    base = Netlist(args.base, library)
    eco = Netlist(args.eco, library)
    ties = {}
    for tie in args.tie:
        port, value = tie.split("=")
        if port not in eco.inputs or value not in ("0", "1"):
            raise ValueError("tie %s names no input of the ECO netlist or no value" % tie)
        ties[port] = int(value)

    # Registers keep their names through synthesis, so new flip-flops are found by name.
    def registers(netlist):
        return {register_name(name) for kind, name, _ in netlist.cells if library.cells[kind]["flop"]}

    base_registers = registers(base)
    eco_registers = registers(eco)
    added = sorted(eco_registers - base_registers)
    removed = sorted(base_registers - eco_registers)

    # A gate belongs to the patch when holding the ties changes what it computes, or leaves it
    # with nothing to drive; the rest of the ECO netlist is the base logic.
    free = Analysis(eco, library, {})
    tied = Analysis(eco, library, ties)
    gates = []
    for i in free.order:
        changed = free.inputs_seen[i] != tied.inputs_seen[i]
        if (i in free.live and i not in tied.live) or (i in tied.live and changed):
            gates.append(i)
    held = sorted(register_name(eco.cells[i][1]) for i in tied.held - free.held)

    print("ECO netlist %s against %s, with %s held" % (args.eco, args.base, ", ".join(args.tie)))
    print("new flip-flops: %s" % (" ".join(added) or "none"))
    if removed:
        print("removed flip-flops: %s" % " ".join(removed))
    print("flip-flops that the ties hold at their reset value: %s" % (" ".join(held) or "none"))
    print("gates of the patch:")
    for i in gates:
        print("  %-32s %s" % (eco.cells[i][0], eco.cells[i][1]))
    flops_pass = len(added) <= args.flops and not removed
    gates_pass = len(gates) < args.gates
    print("%-12s %4d   at most %d   %s" % ("flip-flops", len(added), args.flops, "pass" if flops_pass else "FAIL"))
    print("%-12s %4d   under %d   %s" % ("gates", len(gates), args.gates, "pass" if gates_pass else "FAIL"))
    return 0 if flops_pass and gates_pass else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("eco count failed: %s" % error)
        sys.exit(2)
