#!/usr/bin/env python3
import argparse
import re
import sys

# BUMP MODEL
# One bump of each rail every 50 um in both directions, VSS half a pitch west of VDD, as in the floorplan's
# IR estimate. A bump feeds its grid at every point under its 16 um pad where an M9 strap of its net
# crosses an M8 strap of the same net.
PITCH = 50.0
PAD = 16.0
X_OFFSETS = {"VDD": PITCH / 2, "VSS": 0.0}


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not corners:
        sys.exit(f"{path}: no units or die area, so this is no layout")
    units = float(units.group(1))
    die = [float(value) / units for value in corners.groups()]
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS section, so the grid is not built yet")
    straps = {(net, layer): [] for net in X_OFFSETS for layer in ("M8", "M9")}
    wire = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+\d+(?:\s+\+\s+SHAPE\s+\S+)?"
                      r"\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+\d+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)")
    for block in re.split(r"^\s*-\s+", section.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in X_OFFSETS:
            continue
        for layer, x1, y1, x2, y2 in wire.findall(block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if layer == "M9" and x1 == x2:
                low, high = sorted((float(y1), float(y2)))
                straps[net, layer].append((float(x1) / units, low / units, high / units))
            elif layer == "M8" and y1 == y2:
                low, high = sorted((float(x1), float(x2)))
                straps[net, layer].append((float(y1) / units, low / units, high / units))
    return die, straps


def feed_points(die, straps):
    x0, y0, x1, y1 = die
    points = {}
    for net, offset in X_OFFSETS.items():
        found = []
        bump_y = y0 + PITCH / 2
        while bump_y < y1:
            bump_x = x0 + offset + PITCH / 2
            while bump_x < x1:
                for x, bottom, top in straps[net, "M9"]:
                    if abs(x - bump_x) > PAD / 2:
                        continue
                    for y, left, right in straps[net, "M8"]:
                        if abs(y - bump_y) <= PAD / 2 and bottom <= y <= top and left <= x <= right:
                            found.append((x, y))
                bump_x += PITCH
            bump_y += PITCH
        if not found:
            sys.exit(f"no M9 and M8 straps of {net} cross under any bump pad")
        points[net] = sorted(set(found))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()
    die, straps = read_def(args.def_file)
    points = feed_points(die, straps)
    lines = ["[power.sources]"]
    for net, found in points.items():
        lines.append(f"{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in found]
        lines.append("]")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(", ".join(f"{net}: {len(found)} points" for net, found in points.items()))


if __name__ == "__main__":
    main()
