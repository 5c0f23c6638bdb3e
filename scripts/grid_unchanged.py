"""Compare the supply nets' special wiring of two DEFs, layer by layer; any difference fails."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
args = parser.parse_args()


def special_shapes(path):
    shapes = Counter()
    net = None
    inside = False
    with open(path) as found:
        for line in found:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                return shapes
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
                continue
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*?)\s*;?\s*$", line)
            if match and net:
                layer, shape = match.groups()
                shapes[(net, layer, " ".join(shape.split()))] += 1
            elif line.strip() and not line.strip().startswith(("+ USE", ";", "+ SHAPE")) and net:
                sys.exit(f"grid check: unparsed line in {path}: {line.strip()}")
    sys.exit(f"grid check: {path} has no SPECIALNETS section")


base = special_shapes(args.base)
eco = special_shapes(args.eco)
if not base:
    sys.exit(f"grid check: no special wiring in {args.base}")
layers = sorted({layer for _, layer, _ in base} | {layer for _, layer, _ in eco})
failed = False
for layer in layers:
    old = Counter({key: count for key, count in base.items() if key[1] == layer})
    new = Counter({key: count for key, count in eco.items() if key[1] == layer})
    missing = sum((old - new).values())
    added = sum((new - old).values())
    print(f"grid check: {layer:6s} {sum(old.values()):7d} shapes in the base, {missing} missing and {added} added in the ECO")
    failed |= bool(missing or added)
if failed:
    sys.exit("grid check: FAIL, the supply wiring differs")
print("grid check: the supply wiring is the base's on every layer")
