#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from collections import deque

from eco_count import Library, Netlist, register_name

WIDTH = 4096
MASK = (1 << WIDTH) - 1
REPEATERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$")


# CELL FUNCTIONS
# A Liberty function becomes a Python function on integers that hold one pattern a bit.
def compile_bitwise(expression, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&|+^*']|\S", expression)
    python = []
    previous = None
    for token in tokens:
        operand_end = previous is not None and (re.match(r"\w", previous) or previous in (")", "'"))
        if (re.match(r"\w", token) or token in ("(", "!")) and operand_end:
            python.append(" & ")
        if token == "'":
            python[-1] = "(~%s)" % python[-1]
        elif token == "!":
            python.append(" ~")
        elif token in ("&", "*"):
            python.append(" & ")
        elif token in ("|", "+"):
            python.append(" | ")
        elif token == "^":
            python.append(" ^ ")
        elif token in ("(", ")"):
            python.append(token)
        elif token in ("0", "1"):
            python.append("M" if token == "1" else "0")
        elif token in pins:
            python.append("v[%r]" % token)
        else:
            raise ValueError("unknown name %r in function %r" % (token, expression))
        previous = token
    return eval("lambda v, M=%d: (%s) & M" % (MASK, "".join(python)))


class Cells:
    def __init__(self, library):
        self.library = library
        self.bitwise = {}
        self.symmetry = {}

    def kind(self, name):
        return self.library.cells[name]

    def combinational(self, name):
        cell = self.library.cells[name]
        return not cell["flop"] and not cell["opaque"]

    def functions(self, name):
        if name not in self.bitwise:
            cell = self.library.cells[name]
            text = {pin: match.group(1) for pin, match in cell["outputs"].items()}
            self.bitwise[name] = {pin: compile_bitwise(function, cell["inputs"]) for pin, function in text.items()}
        return self.bitwise[name]

    # Inputs that can trade places without changing any output, grouped under their first pin
    def groups(self, name):
        if name not in self.symmetry:
            pins = sorted(self.library.cells[name]["inputs"])
            functions = self.functions(name).values()
            samples = [{pin: random.Random("%s%d" % (pin, seed)).getrandbits(WIDTH) for pin in pins} for seed in range(2)]
            group = {pin: pin for pin in pins}
            for i, first in enumerate(pins):
                for second in pins[i + 1:]:
                    if group[second] != second:
                        continue
                    same = True
                    for values in samples:
                        swapped = dict(values, **{first: values[second], second: values[first]})
                        if any(function(values) != function(swapped) for function in functions):
                            same = False
                    if same:
                        group[second] = group[first]
            self.symmetry[name] = group
        return self.symmetry[name]


def family(kind):
    return re.sub(r"_\d+$", "", kind)


# Pin names as the database has them: a bus in a concatenation lists its highest bit first.
def bits(pin, nets):
    if len(nets) == 1:
        return [pin]
    return ["%s[%d]" % (pin, len(nets) - 1 - position) for position in range(len(nets))]


def is_repeater(kind):
    return bool(REPEATERS.match(kind))


# NETLIST VIEW
# Each net gets a structural key, equal in two netlists where the same gates (any drive
# strength, repeaters ignored, like pins in any order) grow from the same registers, ports and
# macro pins, and a value on random patterns.
class Design:
    def __init__(self, netlist, cells, keys):
        self.netlist = netlist
        self.cells = cells
        self.leaf = {}
        for index, (kind, name, pins) in enumerate(netlist.cells):
            cell = cells.kind(kind)
            if cells.combinational(kind):
                continue
            for pin, nets in pins.items():
                if pin in cell["outputs"]:
                    for bit, net in zip(bits(pin, nets), nets):
                        self.leaf[net] = self.leaf_name(kind, name, pin, bit)
        for port in netlist.inputs:
            self.leaf[port] = "port:" + port
        self.order = self.topological_order()
        self.key = {}
        for net, name in self.leaf.items():
            self.key[net] = keys.setdefault(("leaf", name), len(keys))
        for index in self.order:
            kind, _, pins = netlist.cells[index]
            cell = cells.kind(kind)
            inputs = {pin: self.net_key(pins[pin][0], keys) for pin in cell["inputs"] if pin in pins}
            if is_repeater(kind) and len(inputs) == 1:
                for pin in cell["outputs"]:
                    for net in pins.get(pin, []):
                        self.key[net] = next(iter(inputs.values()))
                continue
            grouped = {}
            for pin, key in inputs.items():
                grouped.setdefault(cells.groups(kind)[pin], []).append(key)
            signature = tuple(sorted((group, tuple(sorted(members))) for group, members in grouped.items()))
            for pin in cell["outputs"]:
                for net in pins.get(pin, []):
                    self.key[net] = keys.setdefault(("cell", family(kind), pin, signature), len(keys))

    def leaf_name(self, kind, name, pin, bit):
        if self.cells.kind(kind)["flop"]:
            return "reg:%s/%s" % (register_name(name), pin)
        return "cell:%s/%s" % (name, bit)

    def net_key(self, net, keys):
        if net not in self.key:
            if net in ("1'b0", "1'b1"):
                self.key[net] = keys.setdefault(("const", net), len(keys))
            else:
                self.key[net] = keys.setdefault(("undriven", net), len(keys))
        return self.key[net]

    def topological_order(self):
        netlist = self.netlist
        waiting = {}
        for index, (kind, _, pins) in enumerate(netlist.cells):
            if not self.cells.combinational(kind):
                continue
            waiting[index] = sum(1 for pin in self.cells.kind(kind)["inputs"] for net in pins.get(pin, [])
                                 if net in netlist.driver and netlist.driver[net][0] in self.combinational_cells())
        ready = deque(index for index, count in waiting.items() if count == 0)
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            kind, _, pins = netlist.cells[index]
            for pin in self.cells.kind(kind)["outputs"]:
                for net in pins.get(pin, []):
                    for reader, _ in netlist.readers.get(net, []):
                        if reader in waiting:
                            waiting[reader] -= 1
                            if waiting[reader] == 0:
                                ready.append(reader)
        if len(order) != len(waiting):
            raise ValueError("the netlist has a combinational loop")
        return order

    def combinational_cells(self):
        if not hasattr(self, "_combinational"):
            self._combinational = {index for index, (kind, _, _) in enumerate(self.netlist.cells)
                                   if self.cells.combinational(kind)}
        return self._combinational

    def simulate(self, held, width=WIDTH, patterns=None):
        values = {}
        for net, name in self.leaf.items():
            if name in held:
                values[net] = held[name]
            elif patterns and name in patterns:
                values[net] = patterns[name]
            else:
                values[net] = random.Random(name).getrandbits(width)
        values["1'b0"] = 0
        values["1'b1"] = MASK
        for index in self.order:
            kind, _, pins = self.netlist.cells[index]
            inputs = {pin: values.get(nets[0], 0) for pin, nets in pins.items() if pin in self.cells.kind(kind)["inputs"]}
            for pin, function in self.cells.functions(kind).items():
                for net in pins.get(pin, []):
                    values[net] = function(inputs)
        return values

    def support(self, net):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.leaf:
                leaves.add(self.leaf[current])
            elif current in self.netlist.driver:
                kind, _, pins = self.netlist.cells[self.netlist.driver[current][0]]
                stack.extend(pins[pin][0] for pin in self.cells.kind(kind)["inputs"] if pin in pins)
        return leaves

    # Endpoints: every input bit of a register, macro or clock gate, and every output port
    def endpoints(self):
        found = {}
        for kind, name, pins in self.netlist.cells:
            cell = self.cells.kind(kind)
            if self.cells.combinational(kind):
                continue
            owner = register_name(name) if cell["flop"] else name
            for pin, nets in pins.items():
                if pin in cell["outputs"]:
                    continue
                for bit, net in zip(bits(pin, nets), nets):
                    found[(owner, bit)] = net
        for port in self.netlist.outputs:
            found[("port", port)] = port
        return found


# PROOF
# A base net found by its random-pattern values is taken for an ECO net only once the solver has
# proved the two equal, because nets that are rarely 1 (an address decode, say) share values.
def smt_expression(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&|+*01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("|", "+"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    def both():
        terms = [single()]
        while peek() in ("&", "*"):
            take()
            terms.append(single())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def single():
        token = take()
        if token == "!":
            return "(not %s)" % single()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError("unbalanced function %r" % expression)
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return inputs[token]

    result = either()
    if position != len(tokens):
        raise ValueError("function %r not read to its end" % expression)
    return result


def smt_name(text):
    return "|%s|" % text.replace("|", "/").replace("\\", "/")


class Prover:
    def __init__(self, cells):
        self.cells = cells
        self.queries = 0

    def definitions(self, design, net, prefix, lines, leaves, done, fixed, replaced=None):
        replaced = replaced or {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if current in design.leaf:
                leaf = design.leaf[current]
                if leaf in fixed:
                    done[current] = "true" if fixed[leaf] else "false"
                else:
                    leaves.add(smt_name(leaf))
                    done[current] = smt_name(leaf)
                continue
            if current in ("1'b0", "1'b1"):
                done[current] = "true" if current == "1'b1" else "false"
                continue
            if current not in design.netlist.driver:
                raise ValueError("net %s has no driver" % current)
            index, pin = design.netlist.driver[current]
            kind, _, pins = design.netlist.cells[index]
            cell = self.cells.kind(kind)
            sources = [pins[name][0] for name in cell["inputs"] if name in pins]
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in sources if source not in done)
                continue
            inputs = {name: replaced.get((index, name), done.get(pins[name][0])) for name in cell["inputs"] if name in pins}
            function = cell["outputs"][pin].group(1)
            name = smt_name(prefix + current)
            lines.append("(define-fun %s () Bool %s)" % (name, smt_expression(function, inputs)))
            done[current] = name
        return done[net]

    # Each term is a design, a net and the leaves held at a value; the assertion is a format
    # string over the terms' expressions. Gives the verdict and, where satisfiable, the leaves.
    def solve(self, terms, assertion, seed=0):
        lines = []
        leaves = set()
        expressions = []
        for index, term in enumerate(terms):
            design, net, fixed = term[:3]
            replaced = {pin: expressions[source] for pin, source in (term[3] if len(term) > 3 else {}).items()}
            expressions.append(self.definitions(design, net, "t%d:" % index, lines, leaves, {}, fixed, replaced))
        script = ["(set-option :smt.random_seed %d)" % seed, "(set-option :sat.random_seed %d)" % seed,
                  "(set-option :sat.phase random)"]
        script += ["(declare-const %s Bool)" % leaf for leaf in sorted(leaves)] + lines
        script.append("(assert %s)" % assertion.format(*expressions))
        script.append("(check-sat)")
        script.append("(get-model)")
        self.queries += 1
        result = subprocess.run(["z3", "-T:30", "-in"], input="\n".join(script), capture_output=True, text=True)
        verdict = result.stdout.split("\n", 1)[0].strip()
        model = {}
        if verdict == "sat":
            for name, value in re.findall(r"\(define-fun \|([^|]*)\| \(\) Bool\s+(true|false)\)", result.stdout):
                if not re.match(r"t\d+:", name):
                    model[name] = value == "true"
        return verdict, model

    def equal(self, eco, eco_net, base, base_net, inverted):
        verdict, _ = self.solve([(eco, eco_net, {}), (base, base_net, {})], "(= {0} {1})" if inverted else "(distinct {0} {1})")
        return verdict == "unsat"


# PATCH
# The patch goes into the base layout, where repair has resized, buffered and rebuilt logic, so
# the base here is the layout's own netlist.
class Patch:
    def __init__(self, base, eco, cells, changed, new_registers, touched, values, held):
        self.base = base
        self.eco = eco
        self.cells = cells
        self.touched = touched
        self.held = held
        self.eco_values, self.base_values = values
        self.prover = Prover(cells)
        self.patches = 0
        self.rectified = {}
        self.base_net = {}
        self.base_by_value = {}
        for net in list(base.leaf) + [net for index in base.order for nets in base.netlist.cells[index][2].values()
                                      for net in nets]:
            if net in base.key and base.key[net] not in self.base_net:
                self.base_net[base.key[net]] = net
                self.base_by_value.setdefault(self.base_values[net], []).append(net)
        self.new_registers = new_registers
        self.added = {}
        self.nets = {}
        self.reused = set()
        self.proved = 0
        self.inverters = 0
        self.connections = []
        self.rewired = []
        self.moved_pins = []
        self.layout_endpoints = base.endpoints()
        self.rectify(sorted(changed))
        self.substituted = self.substitute(sorted(set(changed) - set(self.rectified)))
        for endpoint in sorted(set(changed) - self.substituted):
            if endpoint in self.rectified:
                self.rewired.append((endpoint, self.rectified[endpoint]))
            else:
                self.rewired.append((endpoint, self.realize(eco.endpoints_map[endpoint])))

    # SUBSTITUTION
    # Where the ECO puts a new signal t in the place of a base signal s (t with the new inputs
    # held computes s), the base gates that read s and serve changed registers alone are moved
    # onto t, so their cones need no copy. Every register that those gates serve is proved
    # against the ECO before the move is taken.
    def reach(self, index, memo):
        if index in memo:
            return memo[index]
        memo[index] = None
        netlist = self.base.netlist
        kind, _, pins = netlist.cells[index]
        found = set()
        for pin in self.cells.kind(kind)["outputs"]:
            for net in pins.get(pin, []):
                if net in netlist.outputs:
                    found.add(("port", net))
                for reader, reader_pin in netlist.readers.get(net, []):
                    reader_kind, reader_name, _ = netlist.cells[reader]
                    if self.cells.combinational(reader_kind):
                        further = self.reach(reader, memo)
                        if further is None:
                            return None
                        found |= further
                    else:
                        flop = self.cells.kind(reader_kind)["flop"]
                        found.add((register_name(reader_name) if flop else reader_name, reader_pin))
                if len(found) > 64:
                    return None
        memo[index] = found
        return found

    def readers(self, net):
        netlist = self.base.netlist
        found = []
        nets = [net]
        while nets:
            current = nets.pop()
            for reader, pin in netlist.readers.get(current, []):
                kind, _, pins = netlist.cells[reader]
                if is_repeater(kind):
                    nets.extend(each for output in self.cells.kind(kind)["outputs"] for each in pins.get(output, []))
                else:
                    found.append((reader, pin))
        return found

    def substitute(self, endpoints):
        layout = self.base
        netlist = layout.netlist
        eco = self.eco
        targets = {endpoint for endpoint in endpoints
                   if endpoint in self.layout_endpoints and endpoint[0] not in self.new_registers}
        cone = set()
        for endpoint in targets:
            stack = [eco.endpoints_map[endpoint]]
            while stack:
                net = stack.pop()
                if net in cone or net not in eco.netlist.driver or net in eco.leaf:
                    continue
                cone.add(net)
                kind, _, pins = eco.netlist.cells[eco.netlist.driver[net][0]]
                stack.extend(pins[pin][0] for pin in self.cells.kind(kind)["inputs"] if pin in pins)
        held = {leaf: bool(value) for leaf, value in self.held.items()}
        candidates = sorted((len(self.touched_cone(net)), net) for net in cone if net in self.touched)
        memo = {}
        done = set()
        for _, target in candidates:
            if not targets - done:
                break
            for source in self.base_by_value.get(self.eco_values.get(target), [])[:4]:
                verdict, _ = self.prover.solve([(eco, target, held), (layout, source, {})], "(distinct {0} {1})")
                if verdict != "unsat":
                    continue
                pins = []
                affected = set()
                for reader, pin in self.readers(source):
                    kind, name, _ = netlist.cells[reader]
                    if self.cells.combinational(kind):
                        served = self.reach(reader, memo)
                    else:
                        owner = register_name(name) if self.cells.kind(kind)["flop"] else name
                        served = {(owner, pin)}
                    if served and served <= targets - done:
                        pins.append((reader, pin))
                        affected |= served
                if not pins:
                    continue
                replaced = {(reader, pin): 0 for reader, pin in pins}
                proved = True
                for endpoint in sorted(affected):
                    base_net = self.layout_endpoints[endpoint]
                    terms = [(eco, target, {}), (eco, eco.endpoints_map[endpoint], {}), (layout, base_net, {}, replaced)]
                    if (self.endpoint_cell(endpoint), endpoint[1]) in replaced:
                        terms[2] = (eco, target, {})
                    verdict, _ = self.prover.solve(terms, "(distinct {1} {2})")
                    if verdict != "unsat":
                        proved = False
                        break
                if not proved:
                    continue
                reference = self.realize(target)
                for reader, pin in pins:
                    self.moved_pins.append((database_name(netlist.cells[reader][1]), pin, reference))
                done |= affected
                self.proved += len(affected)
                break
        return done

    def endpoint_cell(self, endpoint):
        for index, (kind, name, _) in enumerate(self.base.netlist.cells):
            if not self.cells.combinational(kind):
                owner = register_name(name) if self.cells.kind(kind)["flop"] else name
                if owner == endpoint[0]:
                    return index
        return None

    # ECO cells between a net and the untouched nets it reads
    def touched_cone(self, net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found or current not in self.touched or current not in self.eco.netlist.driver:
                continue
            found.add(current)
            kind, _, pins = self.eco.netlist.cells[self.eco.netlist.driver[current][0]]
            stack.extend(pins[pin][0] for pin in self.cells.kind(kind)["inputs"] if pin in pins)
        return found

    # RECTIFICATION
    # A register of the base whose new next state reads one new input v (held at 0 in the base)
    # needs no copy of its cone when the change is a term v & c on its base next state d, with c
    # a base net or the AND of two: d | (v & c), d & !(v & c) or d ^ (v & c). The solver gives
    # patterns on which the ECO differs from the base, since random ones seldom hit a decode, and
    # proves the form found on them.
    def rectify(self, endpoints):
        layout_endpoints = self.layout_endpoints
        chosen = {}
        patterns = {}
        count = 0
        for endpoint in endpoints:
            if endpoint not in layout_endpoints or endpoint[0] in self.new_registers:
                continue
            eco_net = self.eco.endpoints_map[endpoint]
            variables = self.eco.support(eco_net) & set(self.held)
            if len(variables) != 1 or self.held[next(iter(variables))] != 0:
                continue
            variable = next(iter(variables))
            terms = [(self.eco, eco_net, {variable: True}), (self.base, layout_endpoints[endpoint], {})]
            found = 0
            for seed in range(16):
                verdict, model = self.prover.solve(terms, "(distinct {0} {1})", seed)
                if verdict != "sat":
                    break
                for leaf, value in model.items():
                    patterns.setdefault(leaf, 0)
                    if value:
                        patterns[leaf] |= 1 << count
                count += 1
                found += 1
            if found:
                chosen[endpoint] = (variable, eco_net, layout_endpoints[endpoint])
        if not chosen:
            return

        # Values on the random patterns and on the solver's, side by side; the ECO with its new
        # inputs active.
        active = {leaf: MASK for leaf in self.held}
        wide = lambda first, second: first | ((second & ((1 << count) - 1)) << WIDTH)
        eco_random = self.eco.simulate(active)
        eco_found = self.eco.simulate(active, count, patterns)
        base_found = self.base.simulate({}, count, patterns)
        signature = {net: wide(self.base_values[net], base_found[net]) for net in self.base_net.values()}
        by_signature = {}
        for net in sorted(signature):
            by_signature.setdefault(signature[net], []).append(net)
        total = (1 << (WIDTH + count)) - 1

        for endpoint, (variable, eco_net, base_net) in sorted(chosen.items()):
            old = wide(self.base_values[base_net], base_found[base_net])
            new = wide(eco_random[eco_net], eco_found[eco_net])
            delta = old ^ new
            if not new & ~old & total:
                form = "and"
            elif not old & ~new & total:
                form = "or"
            else:
                form = "xor"
            candidates = [[net] for net in by_signature.get(delta, [])[:4]]
            if not candidates:
                cover = sorted((bin(value).count("1"), net) for net, value in signature.items()
                               if value & delta == delta and value != total)[:300]
                for i, (_, first) in enumerate(cover):
                    for _, second in cover[i + 1:]:
                        if signature[first] & signature[second] == delta:
                            candidates.append([first, second])
                            if len(candidates) >= 8:
                                break
                    if len(candidates) >= 8:
                        break
            for nets in candidates:
                terms = [(self.eco, eco_net, {})] + [(self.base, net, {}) for net in [base_net] + nets]
                term = "(and %s %s)" % (smt_name(variable), " ".join("{%d}" % (i + 2) for i in range(len(nets))))
                formula = {"or": "(or {1} %s)", "and": "(and {1} (not %s))", "xor": "(xor {1} %s)"}[form] % term
                verdict, _ = self.prover.solve(terms, "(distinct {0} %s)" % formula)
                if verdict == "unsat":
                    self.proved += 1
                    self.rectified[endpoint] = self.patch_cells(form, variable, base_net, nets)
                    break

    def patch_cells(self, form, variable, base_net, nets):
        leaf_net = next(net for net, name in self.eco.leaf.items() if name == variable)
        sources = [self.realize(leaf_net)] + [("base", self.base_reference(net)) for net in nets]
        old = ("base", self.base_reference(base_net))
        self.patches += 1
        name = "patch_%d" % self.patches
        if form == "or":
            kind = "sky130_fd_sc_hd__a21o_1" if len(sources) == 2 else "sky130_fd_sc_hd__a31o_1"
            output = "X"
            pins = list(zip(["A1", "A2", "A3"], sources)) + [("B1", old)]
        elif form == "and" and len(sources) == 2:
            kind = "sky130_fd_sc_hd__a21boi_0"
            output = "Y"
            pins = list(zip(["A1", "A2"], sources)) + [("B1_N", old)]
        else:
            term = ("new", "eco_net_%s_term" % name)
            gate = "sky130_fd_sc_hd__and2_1" if len(sources) == 2 else "sky130_fd_sc_hd__and3_1"
            self.added[name + "_term"] = gate
            self.connections.append((self.cell_name(name + "_term"), "X", term))
            for pin, source in zip(["A", "B", "C"], sources):
                self.connections.append((self.cell_name(name + "_term"), pin, source))
            kind = {"and": "sky130_fd_sc_hd__and2b_1", "xor": "sky130_fd_sc_hd__xor2_1"}[form]
            output = "X"
            pins = [("A_N", term), ("B", old)] if form == "and" else [("A", old), ("B", term)]
        self.added[name] = kind
        result = ("new", "eco_net_%s" % name)
        self.connections.append((self.cell_name(name), output, result))
        for pin, source in pins:
            self.connections.append((self.cell_name(name), pin, source))
        return result

    # A base net goes to the layout by its port or by the pin of the cell that drives it.
    def base_reference(self, net):
        netlist = self.base.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            raise ValueError("base net %s has no driver" % net)
        index, pin = netlist.driver[net]
        kind, name, pins = netlist.cells[index]
        return ("pin", database_name(name), bits(pin, pins[pin])[pins[pin].index(net)], family(kind))

    # A base net that computes the same as an ECO net that reads none of the ECO's inputs, or its
    # complement, which then costs an inverter.
    def functional_match(self, net):
        if net in self.touched or net not in self.eco.netlist.driver or net not in self.eco_values:
            return None
        if not self.cells.combinational(self.eco.netlist.cells[self.eco.netlist.driver[net][0]][0]):
            return None
        value = self.eco_values[net]
        for inverted, wanted in ((False, value), (True, value ^ MASK)):
            for candidate in self.base_by_value.get(wanted, [])[:4]:
                if self.prover.equal(self.eco, net, self.base, candidate, inverted):
                    self.proved += 1
                    return candidate, inverted
        return None

    def cell_name(self, name):
        return database_name(name) if register_name(name) in self.new_registers else new_cell_name(name)

    def realize(self, net):
        if net in self.nets:
            return self.nets[net]
        key = self.eco.key.get(net)
        netlist = self.eco.netlist
        match = self.functional_match(net) if key not in self.base_net else (self.base_net[key], False)
        if match and not match[1]:
            self.reused.add(net)
            reference = ("base", self.base_reference(match[0]))
        elif match:
            self.reused.add(net)
            self.inverters += 1
            name = "inverter_%d" % self.inverters
            reference = ("new", name + "_out")
            self.added[name] = "sky130_fd_sc_hd__inv_1"
            self.connections.append((self.cell_name(name), "Y", reference))
            self.connections.append((self.cell_name(name), "A", ("base", self.base_reference(match[0]))))
        elif net in ("1'b0", "1'b1"):
            reference = ("tie", net[-1])
        elif net in netlist.inputs:
            reference = ("base", [("port", net)])
        elif net not in netlist.driver:
            raise ValueError("ECO net %s has no driver" % net)
        else:
            index, pin = netlist.driver[net]
            kind, name, pins = netlist.cells[index]
            if not self.cells.combinational(kind) and register_name(name) not in self.new_registers:
                raise ValueError("ECO net %s comes from %s, which the base lacks" % (net, name))
            reference = ("new", new_net_name(net))
            self.nets[net] = reference
            if name not in self.added:
                self.added[name] = kind
                cell = self.cells.kind(kind)
                for other, nets in pins.items():
                    if other in cell["outputs"]:
                        for bit, each in zip(bits(other, nets), nets):
                            self.nets[each] = ("new", new_net_name(each))
                            self.connections.append((self.cell_name(name), bit, self.nets[each]))
                if self.cells.combinational(kind):
                    for other in sorted(cell["inputs"]):
                        if other in pins:
                            self.connections.append((self.cell_name(name), other, self.realize(pins[other][0])))
        self.nets[net] = reference
        return reference


def new_cell_name(name):
    return "eco_" + re.sub(r"\W", "_", name.lstrip("\\")).strip("_")


# The database keeps the brackets of an escaped Verilog name behind backslashes.
def database_name(name):
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def new_net_name(net):
    net = net.lstrip("\\").strip()
    if re.fullmatch(r"_\d+_", net):
        return "eco_net_" + net.strip("_")
    return net


# TCL
def tcl_word(text):
    return "{%s}" % text if re.search(r"[\s\[\]$\\;\"{}]", text) or not text else text


def tcl_reference(reference):
    kind, value = reference
    if kind == "base":
        return "{base {%s}}" % " ".join(tcl_word(str(part)) for part in value)
    return "{%s %s}" % (kind, tcl_word(value))


def main():
    parser = argparse.ArgumentParser(description="Registers whose next state the ECO netlist changes, and their cones")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--layout", required=True, help="netlist of the base revision's routed database")
    parser.add_argument("--tie", action="append", default=[], help="PORT=0|1 that makes the ECO the base")
    parser.add_argument("--out", required=True, help="Tcl file of the patch for the layout")
    args = parser.parse_args()

    library = Library(args.lib)
    # The layout's scan flops are read with their scan enable low.
    for cell in library.cells.values():
        if cell["flop"] and cell.get("data") is None and {"D", "SCD", "SCE"} <= cell["inputs"]:
            cell["data"] = "D"
    cells = Cells(library)
    keys = {}
    base = Design(Netlist(args.base, library), cells, keys)
    eco = Design(Netlist(args.eco, library), cells, keys)
    layout = Design(Netlist(args.layout, library), cells, keys)

    # NEW VARIABLES
    def registers(design):
        return {register_name(name): (kind, name) for kind, name, _ in design.netlist.cells if cells.kind(kind)["flop"]}

    base_registers = registers(base)
    eco_registers = registers(eco)
    removed = sorted(set(base_registers) - set(eco_registers))
    if removed:
        raise ValueError("the ECO netlist drops registers: %s" % " ".join(removed))
    new_registers = {name: eco_registers[name] for name in sorted(set(eco_registers) - set(base_registers))}
    held = {}
    for name, (kind, _) in new_registers.items():
        reset = cells.kind(kind)["reset"]
        held["reg:%s/Q" % name] = MASK if reset == 1 else 0
        held["reg:%s/Q_N" % name] = 0 if reset == 1 else MASK
    for tie in args.tie:
        port, value = tie.split("=")
        if port not in eco.netlist.inputs or value not in ("0", "1"):
            raise ValueError("tie %s names no input of the ECO netlist or no value" % tie)
        held["port:" + port] = MASK if value == "1" else 0

    # CHANGED ENDPOINTS
    # An endpoint has changed when its cone reaches a new register or a tied port, or when it
    # computes otherwise than the base with those held; clocks are left to the layout.
    eco_endpoints = eco.endpoints()
    base_endpoints = base.endpoints()
    eco.endpoints_map = eco_endpoints
    touched = {net for net, name in eco.leaf.items() if name in held}
    for index in eco.order:
        kind, _, pins = eco.netlist.cells[index]
        cell = cells.kind(kind)
        if any(pins[pin][0] in touched for pin in cell["inputs"] if pin in pins):
            touched.update(net for pin in cell["outputs"] for net in pins.get(pin, []))
    eco_values = eco.simulate(held)
    base_values = base.simulate({})
    base_names = {}
    for register, (_, name) in base_registers.items():
        base_names[register] = name
    changed = set()
    reasons = {}
    for endpoint, net in eco_endpoints.items():
        owner, pin = endpoint
        if pin == "CLK":
            continue
        if endpoint not in base_endpoints:
            if owner not in new_registers:
                raise ValueError("endpoint %s/%s is new but not on a new register" % endpoint)
            changed.add(endpoint)
            reasons[endpoint] = "new register"
        elif net in touched:
            changed.add(endpoint)
            reasons[endpoint] = "reads the ECO's inputs"
        elif eco_values.get(net, 0) != base_values.get(base_endpoints[endpoint], 0):
            changed.add(endpoint)
            reasons[endpoint] = "computes otherwise"
    for endpoint in changed:
        if endpoint[0] == "port":
            raise ValueError("output port %s changes, which the layout ECO does not patch" % endpoint[1])

    # CONES
    patch = Patch(layout, eco, cells, changed, new_registers, touched, (eco_values, layout.simulate({})), held)
    flops = {}
    for register, (kind, name) in new_registers.items():
        clock = eco_endpoints[(register, "CLK")]
        if clock in eco.netlist.inputs:
            root = ("port", clock)
        else:
            index, pin = eco.netlist.driver[clock]
            root = ("gate", eco.netlist.cells[index][1])
        flops[register] = (kind, name, root)

    with open(args.out, "w") as out:
        out.write("set eco_registers {\n")
        for register, (kind, name, root) in flops.items():
            root_name = root[1] if root[0] == "port" else database_name(root[1])
            out.write("  {%s %s {%s %s}}\n" % (tcl_word(database_name(name)), kind, root[0], tcl_word(root_name)))
        out.write("}\nset eco_cells {\n")
        for name, kind in sorted(patch.added.items()):
            if register_name(name) not in new_registers:
                out.write("  {%s %s}\n" % (new_cell_name(name), kind))
        out.write("}\nset eco_connections {\n")
        for cell, pin, reference in patch.connections:
            out.write("  {%s %s %s}\n" % (tcl_word(cell), tcl_word(pin), tcl_reference(reference)))
        out.write("}\nset eco_endpoints {\n")
        for (owner, pin), reference in patch.rewired:
            name = eco_registers[owner][1] if owner in new_registers else base_names.get(owner, owner)
            out.write("  {%s %s %s}\n" % (tcl_word(database_name(name)), tcl_word(pin), tcl_reference(reference)))
        for name, pin, reference in patch.moved_pins:
            out.write("  {%s %s %s}\n" % (tcl_word(name), tcl_word(pin), tcl_reference(reference)))
        out.write("}\n")

    print("ECO cones: %d endpoints, %d changed" % (len(eco_endpoints), len(changed)))
    for endpoint in sorted(changed):
        print("  %-48s %-10s %s" % (endpoint + (reasons[endpoint],)))
    print("ECO cones: %d registers served by %d base pins moved onto new signals" % (
        len(patch.substituted), len(patch.moved_pins)))
    for name, pin, reference in patch.moved_pins:
        print("  %s/%s to %s" % (name, pin, reference[1] if reference[0] == "new" else reference))
    print("ECO cones: %d registers patched on their base next state, %d new registers, %d new gates, "
          "%d base nets reused (%d proved by the solver in %d queries)" % (
              len(patch.rectified), len(new_registers), len(patch.added) - len(new_registers), len(patch.reused),
              patch.proved, patch.prover.queries))
    for name, kind in sorted(patch.added.items()):
        print("  %-32s %s" % (kind, name.lstrip("\\")))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("eco cones failed: %s" % error)
        sys.exit(2)
