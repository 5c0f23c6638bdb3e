"""Print the [power] feed points of the block: both ends of every met5 strap of each supply.

The chip's met5 grid continues the block's west-to-east met5 straps beyond its west and east
edges, so each strap is fed at its two ends. Reads the final DEF.
"""
import re
import sys

STRAP = re.compile(r"(?:ROUTED|NEW) met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def feed_points(def_path):
    points = {}
    net = None
    units = None
    in_special = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special and line.lstrip().startswith("- "):
                net = line.split()[1]
            elif in_special and net:
                match = STRAP.search(line)
                if match:
                    x0, y0, x1, y1 = (int(value) / units for value in match.groups()[1:])
                    if y0 != y1:
                        sys.exit(f"{def_path}: met5 strap of {net} at x {x0} is not west to east")
                    points.setdefault(net, []).append((x0, x1, y0))
    if units is None or not points:
        sys.exit(f"{def_path}: no met5 straps found")
    # Only the straps that cross the whole block reach its edges; the macros' own straps end
    # inside it. Each feed point sits 1 um inside the strap's end.
    west = min(x0 for straps in points.values() for x0, _, _ in straps)
    east = max(x1 for straps in points.values() for _, x1, _ in straps)
    ends = {}
    for net, straps in points.items():
        for x0, x1, y in straps:
            if x0 == west and x1 == east:
                ends.setdefault(net, []).extend([(x0 + 1.0, y), (x1 - 1.0, y)])
    return ends


def main():
    points = feed_points(sys.argv[1])
    for net in sorted(points):
        rows = ", ".join(f'["met5", {x:.2f}, {y:.2f}]' for x, y in points[net])
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
