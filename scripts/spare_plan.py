#!/usr/bin/env python3
"""Derive the spare cells' reach, grid pitch, area and leakage from the cell Liberty."""
import argparse
import math
import re
import sys

SLEW_AIM = 0.71      # ns, the ECO script's own slew aim
SETUP_KEPT = 0.30    # ns, setup slack kept at ss in both revisions
PERIOD = 12.12       # ns, clk at 82.5 MHz


def cell_blocks(text, names):
    blocks = {}
    for name in names:
        start = text.find(f'cell ("sky130_fd_sc_hd__{name}")')
        if start < 0:
            sys.exit(f"spare plan: no cell {name} in the Liberty")
        depth = 0
        for i in range(text.index("{", start), len(text)):
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
                if depth == 0:
                    blocks[name] = text[start:i]
                    break
    return blocks


def numbers(line):
    return [float(v) for v in re.findall(r"-?\d+\.\d+(?:[eE]-?\d+)?|-?\d+", line)]


def table(block, kind):
    match = re.search(kind + r' \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\(([^;]*)\);', block)
    if not match:
        sys.exit(f"spare plan: no {kind} table")
    slews = numbers(match.group(1))
    loads = numbers(match.group(2))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        sys.exit(f"spare plan: {kind} table does not parse")
    return slews, loads, rows


def lookup(tab, slew, load):
    slews, loads, rows = tab

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2
    i = bracket(slews, slew)
    j = bracket(loads, load)
    s = (slew - slews[i]) / (slews[i + 1] - slews[i])
    t = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - s) * (1 - t) * rows[i][j] + s * (1 - t) * rows[i + 1][j]
            + (1 - s) * t * rows[i][j + 1] + s * t * rows[i + 1][j + 1])


def pin_capacitance(block, pin):
    match = re.search(r'pin \("' + pin + r'"\) \{(.*?)\n        \}', block, re.S)
    if not match:
        sys.exit(f"spare plan: no pin {pin}")
    return float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", match.group(1)).group(1))


def output_arc(block):
    """The worse of rise and fall for transition and delay, as functions of slew and load."""
    tables = {kind: table(block, kind) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

    def slew(s, c):
        return max(lookup(tables["rise_transition"], s, c), lookup(tables["fall_transition"], s, c))

    def delay(s, c):
        return max(lookup(tables["cell_rise"], s, c), lookup(tables["cell_fall"], s, c))
    return slew, delay


def far_slew(driver_slew, length, wire_r, wire_c, load):
    """Slew at the far end: the driver's, widened by the wire's Elmore delay (ln 9 of it)."""
    elmore = wire_r * length * (wire_c * length / 2 + load)
    return math.hypot(driver_slew, math.log(9) * elmore)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="cell Liberty at the slow corner")
    parser.add_argument("--typical", required=True, help="cell Liberty at the typical corner, for leakage")
    parser.add_argument("--wire-r", type=float, required=True, help="kohm per um")
    parser.add_argument("--wire-c", type=float, required=True, help="pF per um")
    parser.add_argument("--def", dest="def_file", help="a placed DEF, whose spare cells are counted by group")
    parser.add_argument("--full", nargs="*", default=[], help="names of the full groups' sites")
    args = parser.parse_args()

    slow_text = open(args.slow).read()
    typical_text = open(args.typical).read()
    buffers = ["buf_2", "buf_4", "buf_6", "buf_8"]
    slow = cell_blocks(slow_text, buffers + ["nand2_2"])

    # REACH OF A SPARE BUFFER
    # The longest wire that a buffer drives into the next spare buffer with the far end at the
    # aim, from an input slew at the aim.
    print(f"Reach at {SLEW_AIM} ns (ss, wire {args.wire_r * 1e3:.3f} ohm/um and {args.wire_c * 1e3:.3f} fF/um)")
    print(f"{'buffer':8} {'reach um':>9} {'delay ns':>9} {'ns/mm':>6}")
    reach = {}
    for name in buffers:
        slew, delay = output_arc(slow[name])
        load = pin_capacitance(slow[name], "A")
        length = 0.0
        while True:
            trial = length + 10
            cap = args.wire_c * trial + load
            if far_slew(slew(SLEW_AIM, cap), trial, args.wire_r, args.wire_c, load) > SLEW_AIM:
                break
            length = trial
        cap = args.wire_c * length + load
        hop = delay(SLEW_AIM, cap) + args.wire_r * length * (args.wire_c * length / 2 + load)
        reach[name] = length
        print(f"{name:8} {length:9.0f} {hop:9.3f} {hop / length * 1e3:6.2f}")

    # GRID PITCH
    # A spare taken into a path for a fix not yet known adds the wire there and back to it. The
    # detour, driven by a nand2_2, may add a tenth of the clock period and must end within the aim.
    slew, delay = output_arc(slow["nand2_2"])
    load = pin_capacitance(slow["nand2_2"], "A")
    budget = PERIOD / 10
    detour = 0.0
    while True:
        trial = detour + 10
        cap = args.wire_c * trial + load
        extra = delay(SLEW_AIM, cap) - delay(SLEW_AIM, load) + args.wire_r * trial * (args.wire_c * trial / 2 + load)
        if extra > budget or far_slew(slew(SLEW_AIM, cap), trial, args.wire_r, args.wire_c, load) > SLEW_AIM:
            break
        detour = trial
    cap = args.wire_c * detour + load
    print(f"Grid: a nand2_2 detour of {detour:.0f} um adds {delay(SLEW_AIM, cap) - delay(SLEW_AIM, load):.2f} ns "
          f"(budget {budget:.2f} ns) with a far slew of "
          f"{far_slew(slew(SLEW_AIM, cap), detour, args.wire_r, args.wire_c, load):.2f} ns at ss; a point half a pitch "
          f"away in x and y lies a pitch away, so the pitch is {detour / 2:.0f} um")

    # AREA AND LEAKAGE
    # Spares are named spare_GROUP_NN and spare_GROUP_tie; full groups by site name, grid groups
    # spare_grid_*, the rest buffer groups.
    if args.def_file:
        groups = {}
        inside = False
        for line in open(args.def_file):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (spare_(\S+)_(?:\d+|tie)) sky130_fd_sc_hd__(\S+)", line) if inside else None
            if match:
                groups.setdefault(match.group(2), []).append(match.group(3))
        if not groups:
            sys.exit("spare plan: no spare cells in the DEF")
        kinds = sorted({kind for cells in groups.values() for kind in cells})
        typical = cell_blocks(typical_text, kinds)
        area = {k: float(re.search(r"\barea\s*:\s*([0-9.]+)", typical[k]).group(1)) for k in kinds}
        leak = {k: float(re.search(r"cell_leakage_power\s*:\s*([0-9.eE-]+)", typical[k]).group(1)) for k in kinds}
        unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9a-zA-Z]+)', typical_text).group(1)
        classes = {}
        for group, cells in groups.items():
            kind = "full" if group in args.full else "grid" if group.startswith("grid_") else "buffer"
            entry = classes.setdefault(kind, [0, 0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += len(cells)
            entry[2] += sum(area[c] for c in cells)
            entry[3] += sum(leak[c] for c in cells)
        print(f"{'groups':8} {'count':>5} {'cells':>6} {'area um2':>9} {'leakage ' + unit:>12}  (typical corner)")
        total = [0, 0, 0.0, 0.0]
        for kind in ("full", "buffer", "grid"):
            if kind not in classes:
                continue
            entry = classes[kind]
            print(f"{kind:8} {entry[0]:5d} {entry[1]:6d} {entry[2]:9.1f} {entry[3]:12.3f}")
            total = [a + b for a, b in zip(total, entry)]
        print(f"{'total':8} {total[0]:5d} {total[1]:6d} {total[2]:9.1f} {total[3]:12.3f}")
        for group in args.full:
            if group not in groups:
                sys.exit(f"spare plan: no full group {group} in the DEF")
            print(f"full group {group}: " + " ".join(f"{k}x{groups[group].count(k)}" for k in sorted(set(groups[group]))))


if __name__ == "__main__":
    main()
