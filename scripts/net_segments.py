#!/usr/bin/env python3
"""Routed segments of named nets from a DEF, one 'x1 y1 x2 y2' line each in DEF units, for the layout picture."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    if not wanted:
        sys.exit("segments: no net names given")

    found = {}
    net = None
    in_nets = False
    with open(args.def_file, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                net = name if name in wanted else None
                if net:
                    found[net] = []
                continue
            if net is None or "RECT" in text:
                continue
            points = POINT.findall(text)
            if len(points) < 2:
                continue
            x, y = points[0]
            for next_x, next_y in points[1:]:
                next_x = x if next_x == "*" else next_x
                next_y = y if next_y == "*" else next_y
                found[net].append((int(x), int(y), int(next_x), int(next_y)))
                x, y = next_x, next_y
    missing = sorted(wanted - found.keys())
    if missing:
        sys.exit(f"segments: {len(missing)} nets not in the DEF: {' '.join(missing[:5])}")
    empty = sorted(name for name, segments in found.items() if not segments)
    if empty:
        sys.exit(f"segments: {len(empty)} nets have no routed segment: {' '.join(empty[:5])}")
    with open(args.out, "w") as out:
        for segments in found.values():
            for segment in segments:
                out.write(" ".join(str(value) for value in segment) + "\n")
    print(f"segments: {sum(len(s) for s in found.values())} segments of {len(found)} nets")


if __name__ == "__main__":
    main()
