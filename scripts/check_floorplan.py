#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = (0.42, 0.48)        # cells and taps over the core less macros and halos, as placement starts
CROWDED = 0.70                    # the same after placement and repair, past which routing fails
LEAST_CHANNEL_UM = 300.0          # middle channel between macros that face across it, for the image bus
TOP_LAYER = "met4"
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CHAINS = 8
TURNS = {"W", "E", "FW", "FE"}

SIDES = {
    "west": [r"chan_.*", r"img_in_.*"],
    "east": [r"img_out_.*", r"res_.*"],
    "north": [r"ring_.*", r"clk", r"ring_clk", r"rst_n", r"ring_rst_n", r"test_mode", r"scan_en",
              r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
}


class Faults:
    def __init__(self):
        self.items = []

    def add(self, kind, text):
        self.items.append(f"{kind}: {text}")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "boxes": []}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["boxes"].append(tuple(float(w) for w in words[1:5]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": defaultdict(set)}
    section = None
    record = ""
    for line in open(path):
        stripped = line.strip()
        if not stripped:
            continue
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:2] + numbers[-2:]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design.setdefault("rows", []).append((x, y, x + count * step))
            elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) ", stripped):
                section = stripped.split()[0]
                record = ""
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        record += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, record = record.strip(), ""
        if section == "COMPONENTS":
            read_component(design, text)
        elif section == "PINS":
            read_pin(design, text)
        elif section == "NETS":
            read_net(design, text)
        elif section == "SPECIALNETS":
            name = text.split()[1]
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", text):
                design["special_layers"][layer].add(name)
        elif section == "BLOCKAGES":
            if text.startswith("- PLACEMENT"):
                numbers = [float(n) for n in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)[0]]
                design["blockages"].append({"soft": "+ SOFT" in text, "box": numbers})
    scale = design["dbu"]
    design["die"] = [v / scale for v in design["die"]]
    rows = design.get("rows")
    if rows:
        # rows are cut round the macros, so their extent is the core; a row is 2.72 um tall
        design["core"] = [min(r[0] for r in rows) / scale, min(r[1] for r in rows) / scale,
                          max(r[2] for r in rows) / scale, max(r[1] for r in rows) / scale + 2.72]
    else:
        design["core"] = design["die"]
    for component in design["components"].values():
        if component["location"]:
            component["location"] = tuple(v / scale for v in component["location"])
        component["halo"] = [v / scale for v in component["halo"]]
    for pin in design["pins"].values():
        if pin["location"]:
            pin["location"] = tuple(v / scale for v in pin["location"])
    for blockage in design["blockages"]:
        blockage["box"] = [v / scale for v in blockage["box"]]
    return design


def read_component(design, text):
    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
    name, master = unescape(match.group(1)), match.group(2)
    placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text)
    design["components"][name] = {
        "master": master,
        "location": (float(placed.group(2)), float(placed.group(3))) if placed else None,
        "orient": placed.group(4) if placed else None,
        "halo": [float(v) for v in halo.groups()] if halo else [0.0] * 4,
    }


def read_pin(design, text):
    name = re.match(r"-\s+(\S+)", text).group(1)
    layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
    placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    net = re.search(r"\+\s+NET\s+(\S+)", text)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
    special = "+ SPECIAL" in text or (net and net.group(1) in ("VDD", "VSS"))
    design["pins"][unescape(name)] = {
        "net": unescape(net.group(1)) if net else None,
        "layer": layer.group(1) if layer else None,
        "location": (float(placed.group(2)), float(placed.group(3))) if placed else None,
        "special": bool(special),
        "direction": direction.group(1) if direction else None,
    }


def read_net(design, text):
    name = unescape(re.match(r"-\s+(\S+)", text).group(1))
    body = text.split("+", 1)[0]
    terms = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text)
    design["nets"][name] = {"terms": terms, "layers": layers}


def unescape(name):
    return name.replace("\\", "")


# PLAN
def read_plan(path):
    text = open(path).read()
    plan = {}
    for key in ("plan_north", "plan_south", "plan_pin_gap_after", "plan_blocked_gaps", "plan_halo"):
        start = re.search(r"^set ::%s " % key, text, re.M).end()
        if text[start] != "{":
            plan[key] = text[start:].split()[0]
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        plan[key] = text[start + 1:end]
    # each band entry is a wrapper, the side its port 0 faces and the end of its address pins
    plan["plan_north"] = plan["plan_north"].split()
    plan["plan_south"] = plan["plan_south"].split()
    for band in ("plan_north", "plan_south"):
        if len(plan[band]) % 3:
            raise SystemExit(f"plan: {band} is not a list of wrapper, facing and address entries")
    plan["plan_blocked_gaps"] = re.findall(r"\{(\S+) (\S+)\}", plan["plan_blocked_gaps"])
    return plan


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# GEOMETRY
def place_point(x, y, width, height, orient):
    # DEF orientations; the result is inside the placed box, from its lower left corner
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_size(master, orient):
    width, height = master["size"]
    return (height, width) if orient in TURNS else (width, height)


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = placed_size(master, component["orient"])
    x, y = component["location"]
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wrapper_of(name):
    return re.split(r"[./]", name)[0]


# CHECKS
def check_macros(design, masters, plan, faults):
    macros = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            macros[wrapper_of(name)] = (name, component, master)
    wanted = {}
    for band, channel in (("plan_north", "south"), ("plan_south", "north")):
        entries = plan[band]
        for wrapper, facing, address in zip(entries[0::3], entries[1::3], entries[2::3]):
            wanted[wrapper] = (facing, address, channel)
    for wrapper, (facing, address, channel) in wanted.items():
        if wrapper not in macros:
            faults.add("macro", f"{wrapper} has no macro in the layout")
            continue
        name, component, master = macros[wrapper]
        turned = component["orient"] in TURNS
        if turned != (facing != "channel"):
            state = "turned a quarter" if turned else "unturned"
            faults.add("orientation", f"{name} stands {component['orient']} ({state}), against the plan")
            continue
        width, height = placed_size(master, component["orient"])
        data = master["pins"]["din0[0]"]["boxes"][0]
        addr = master["pins"]["addr0[0]"]["boxes"][0]
        data_x, data_y = place_point((data[0] + data[2]) / 2, (data[1] + data[3]) / 2, *master["size"], component["orient"])
        addr_x, addr_y = place_point((addr[0] + addr[2]) / 2, (addr[1] + addr[3]) / 2, *master["size"], component["orient"])
        if turned:
            side = "west" if data_x < width / 2 else "east"
            end = "south" if addr_y < height / 2 else "north"
            if side != facing or end != channel:
                faults.add("orientation", f"{name} has port 0 facing {side} and its address at the {end} end, "
                           f"the plan wants {facing} and {channel}")
        else:
            side = "south" if data_y < height / 2 else "north"
            end = "west" if addr_x < width / 2 else "east"
            if side != channel or end != address:
                faults.add("orientation", f"{name} has port 0 facing {side} and its address at the {end} corner, "
                           f"the plan wants {channel} and {address}")
    return macros


def check_channel(design, masters, plan, macros, faults):
    north = [box_of(macros[w][1], masters) for w in plan["plan_north"][0::3] if w in macros]
    south = [box_of(macros[w][1], masters) for w in plan["plan_south"][0::3] if w in macros]
    least = None
    for top in north:
        for bottom in south:
            if top[0] < bottom[2] and bottom[0] < top[2]:
                height = top[1] - bottom[3]
                least = height if least is None else min(least, height)
    if least is None or least < LEAST_CHANNEL_UM:
        faults.add("channel", f"the middle channel is {least} um at its lowest, against {LEAST_CHANNEL_UM}")
    return least


def utilization_of(design, masters):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    halo_area = 0.0
    cell_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            box = box_of(component, masters)
            halo = max(component["halo"])
            # only the part of the halo inside the core takes room from the cells
            outer = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                     min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
            macro_area += (box[2] - box[0]) * (box[3] - box[1])
            halo_area += (outer[2] - outer[0]) * (outer[3] - outer[1]) - (box[2] - box[0]) * (box[3] - box[1])
        else:
            width, height = master["size"]
            cell_area += width * height
    free = core_area - macro_area - halo_area
    return cell_area / free, cell_area, free


def check_utilization(start, design, masters, faults):
    starting = None
    if start:
        starting, _, _ = utilization_of(start, masters)
        if not UTILIZATION[0] <= starting <= UTILIZATION[1]:
            faults.add("utilization", f"{starting:.1%} as placement starts, against "
                       f"{UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")
    placed, cell_area, free = utilization_of(design, masters)
    if placed > CROWDED:
        faults.add("utilization", f"{placed:.1%} as placed, past {CROWDED:.0%}")
    return starting, placed, cell_area, free


def feeds_flops_only(inst, design, masters):
    # a flop's own hold multiplexer: every load of its output, through repeaters, is a flop's D pin
    index = design.setdefault("index", {})
    if not index:
        for net_name, net in design["nets"].items():
            for term in net["terms"]:
                index.setdefault(term[0], []).append(net_name)
    nets = [n for n in index.get(inst, []) if output_pin(inst, n, design, masters)]
    loads = 0
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for term in design["nets"][net]["terms"]:
            if term[0] == inst or output_pin(term[0], net, design, masters):
                continue
            if term[0] == "PIN":
                return False
            kind = design["components"][term[0]]["master"]
            if re.search(r"__(buf|clkbuf|inv|clkinv|dly|clkdly)", kind):
                nets.extend(n for n in index.get(term[0], []) if output_pin(term[0], n, design, masters))
                continue
            if term[1] != "D" or not is_flop(kind):
                return False
            loads += 1
    return loads > 0


def output_pin(inst, net, design, masters):
    if inst == "PIN":
        return False
    master = masters[design["components"][inst]["master"]]
    return any(term[0] == inst and master["pins"].get(term[1], {}).get("direction") == "OUTPUT"
               for term in design["nets"][net]["terms"])


def check_keepouts(design, masters, macros, faults):
    halos = []
    for name, component, master in macros.values():
        box = box_of(component, masters)
        # the halo turns with the macro; the widest side is taken all round
        halo = max(component["halo"])
        halos.append((name, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]))
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    in_halo = 0
    in_gap = defaultdict(int)
    suspects = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or not component["location"]:
            continue
        box = box_of(component, masters)
        for macro, halo in halos:
            if overlap(box, halo):
                in_halo += 1
                if in_halo <= 5:
                    faults.add("halo", f"{name} lies in the halo of {macro}")
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        kind = component["master"]
        if any(b[0] <= middle[0] <= b[2] and b[1] <= middle[1] <= b[3] for b in soft):
            # flops at the macro pins, their ties, taps and the repeaters of repair may stand there
            if not re.search(r"__(s?df|sedf|tapvpwrvgnd|conb|buf|clkbuf|inv|clkinv|dly)", kind):
                suspects.append((name, kind))
    for name, kind in suspects:
        if not feeds_flops_only(name, design, masters):
            in_gap[kind] += 1
    if in_halo > 5:
        faults.add("halo", f"{in_halo} cells in all lie in macro halos")
    if in_gap:
        listed = ", ".join(f"{count} {kind}" for kind, count in sorted(in_gap.items(), key=lambda i: -i[1])[:6])
        faults.add("gap", f"{sum(in_gap.values())} logic cells stand in accumulator gaps ({listed})")
    return len(soft)


def check_pins(design, plan, macros, masters, faults):
    die = design["die"]
    gap = None
    north = plan["plan_north"][0::3]
    after = plan["plan_pin_gap_after"]
    if after in macros and after in north and north.index(after) + 1 < len(north):
        following = north[north.index(after) + 1]
        if following in macros:
            gap = (box_of(macros[after][1], masters)[2], box_of(macros[following][1], masters)[0])
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        wanted = [side for side, patterns in SIDES.items() if any(re.fullmatch(p, name) for p in patterns)]
        if not wanted:
            faults.add("pin side", f"{name} has no side in the plan")
            continue
        if not pin["location"]:
            faults.add("pin side", f"{name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != wanted[0]:
            faults.add("pin side", f"{name} is on the {side} side, the plan wants {wanted[0]}")
        elif side == "north" and gap and not gap[0] <= x <= gap[1]:
            faults.add("pin side", f"{name} is not over the gap after {after}")
        if LAYERS.index(pin["layer"]) > LAYERS.index(TOP_LAYER):
            faults.add("layers", f"pin {name} is on {pin['layer']}")


def check_layers(design, settings, faults):
    for key in ("MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        layer = settings.get(key)
        if layer is None or LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            faults.add("layers", f"{key} is {layer}, signals must stay on met1 to {TOP_LAYER}")
    high = [name for name, net in design["nets"].items()
            if any(layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_LAYER) for layer in net["layers"])]
    if high:
        faults.add("layers", f"{len(high)} signal nets are routed above {TOP_LAYER}, first {high[0]}")
    above = design["special_layers"].get("met5", set()) - {"VDD", "VSS"}
    if above:
        faults.add("layers", f"special nets other than the supplies on met5: {sorted(above)}")


# SCAN
def connectivity(design, masters):
    pins_of = defaultdict(dict)
    driver = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            if inst == "PIN":
                pins_of["PIN"][pin] = net_name
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net_name] = ("PIN", pin)
                continue
            pins_of[inst][pin] = net_name
            master = masters.get(design["components"].get(inst, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net_name] = (inst, pin)
    return pins_of, driver


def trace_back(net, design, pins_of, driver, follow_gates):
    # through buffers, inverters and, for clocks, clock gates, to a port or a cell output
    for _ in range(64):
        if net not in driver:
            return None
        inst, pin = driver[net]
        if inst == "PIN":
            return ("PIN", pin)
        kind = design["components"][inst]["master"]
        if re.search(r"__(buf|clkbuf|inv|clkinv|dly|clkdly)", kind):
            net = pins_of[inst].get("A")
            continue
        if follow_gates and re.search(r"__s?dlclkp", kind):
            net = pins_of[inst].get("CLK")
            continue
        return (inst, pin)
    return None


def flop_domain(inst, design, pins_of, driver):
    source = trace_back(pins_of[inst].get("CLK"), design, pins_of, driver, True)
    return source[1] if source and source[0] == "PIN" else None


def is_flop(kind):
    return re.search(r"__s?e?df", kind) is not None


def first_stage(inst, design, pins_of, driver):
    source = trace_back(pins_of[inst].get("D"), design, pins_of, driver, False)
    if source is None:
        return False
    origin, _ = source
    if origin == "PIN":
        return False
    kind = design["components"][origin]["master"]
    if "__conb" in kind and "RESET_B" in pins_of[inst]:
        return True
    if is_flop(kind):
        return flop_domain(origin, design, pins_of, driver) != flop_domain(inst, design, pins_of, driver)
    return False


def next_link(net, end, loads, pins_of, design, flops):
    # the scan input or scan_out reached from this net through repair buffers and inverter pairs
    frontier = [net]
    reached = set()
    while frontier:
        current = frontier.pop()
        if current in reached:
            continue
        reached.add(current)
        if current == end:
            return end
        for inst, pin in loads.get(current, []):
            if pin == "SCD":
                flops.append(inst)
                return pins_of[inst].get("Q")
            kind = design["components"][inst]["master"]
            if pin == "A" and re.search(r"__(buf|clkbuf|inv|clkinv|dly|clkdly)", kind):
                output = pins_of[inst].get("X") or pins_of[inst].get("Y")
                if output:
                    frontier.append(output)
    return None


def check_chains(design, masters, faults):
    pins_of, driver = connectivity(design, masters)
    loads = defaultdict(list)
    for inst, pins in pins_of.items():
        if inst == "PIN":
            continue
        for pin, net in pins.items():
            loads[net].append((inst, pin))
    lengths = []
    for chain in range(CHAINS):
        start = pins_of["PIN"].get(f"scan_in[{chain}]")
        end = pins_of["PIN"].get(f"scan_out[{chain}]")
        flops = []
        net = start
        seen = set()
        while net is not None and net != end and net not in seen:
            seen.add(net)
            net = next_link(net, end, loads, pins_of, design, flops)
        if start is None or net != end:
            faults.add("chains", f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            lengths.append(0)
            continue
        wanted = "clk" if chain < CHAINS - 1 else "ring_clk"
        strangers = [f for f in flops if flop_domain(f, design, pins_of, driver) != wanted]
        if strangers:
            faults.add("chains", f"chain {chain} is on {wanted} but holds {len(strangers)} other flops, first {strangers[0]}")
        if flops and first_stage(flops[-1], design, pins_of, driver):
            faults.add("synchronizer", f"chain {chain} ends on {flops[-1]}, a synchronizer's first stage")
        lengths.append(len(flops))
    flops = [n for n, c in design["components"].items() if is_flop(c["master"])]
    plain = [n for n in flops if not re.search(r"__s(e?)df", design["components"][n]["master"])]
    if plain:
        faults.add("chains", f"{len(plain)} flops are not scan flops, first {plain[0]}")
    if sum(lengths) != len(flops):
        faults.add("chains", f"the chains hold {sum(lengths)} of {len(flops)} flops")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", help="the floorplan DEF, for the starting utilization")
    parser.add_argument("def_file")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    start = read_def(args.start) if args.start else None
    plan = read_plan(args.plan)
    settings = read_config(args.config)
    faults = Faults()

    used = {c["master"] for c in design["components"].values()}
    if start:
        used |= {c["master"] for c in start["components"].values()}
    missing = sorted(used - set(masters))
    if missing:
        print(f"FLOORPLAN CHECK FAILED: no LEF for {', '.join(missing[:5])}")
        return 1

    macros = check_macros(design, masters, plan, faults)
    channel = check_channel(design, masters, plan, macros, faults)
    starting, utilization, cell_area, free = check_utilization(start, design, masters, faults)
    blockages = check_keepouts(design, masters, macros, faults)
    check_pins(design, plan, macros, masters, faults)
    check_layers(design, settings, faults)
    lengths = check_chains(design, masters, faults)

    die = design["die"]
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {(die[2] - die[0]) * (die[3] - die[1]) / 1e6:.3f} mm2")
    if starting is not None:
        print(f"utilization {starting:.1%} as placement starts")
    print(f"cells {cell_area:.0f} um2 over {free:.0f} um2 free: utilization {utilization:.1%} as placed")
    channel = "none" if channel is None else f"{channel:.1f}"
    print(f"macros {len(macros)}, middle channel at least {channel} um, soft blockages {blockages}")
    print(f"scan chains {len(lengths)}: " + " ".join(str(n) for n in lengths))
    for fault in faults.items:
        print(fault)
    print("FLOORPLAN CHECK " + ("FAILED" if faults.items else "PASSED"))
    return 1 if faults.items else 0


if __name__ == "__main__":
    sys.exit(main())
