#!/usr/bin/env python3
import argparse
import re
import sys

HOLD_AREA_LIMIT = 0.10
SLVT_COUNT_LIMIT = 0.35

# Hold repair names every buffer it adds hold<N>.
HOLD_NAME = re.compile(r"hold[0-9]+")
SLVT_MASTER = re.compile(r".*_ASAP7_75t_SL")
PHYSICAL_ONLY = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if inside and len(words) >= 3 and words[0] == "-":
                components.append((words[1].replace("\\", ""), words[2]))
    if not inside:
        sys.exit(f"cell share: {path} has no COMPONENTS section")
    return components


def main():
    parser = argparse.ArgumentParser(description="Check the hold-buffer share of cell area and the SLVT share of cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-limit-pct", type=float, default=100 * HOLD_AREA_LIMIT,
                        help="hold buffers must stay under this share of cell area (a speed grade's own bar)")
    args = parser.parse_args()
    hold_limit = args.hold_limit_pct / 100

    sizes, classes = read_lef_sizes(args.lef)
    components = read_components(args.def_file)
    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        sys.exit(f"cell share: no LEF size for {' '.join(unknown[:10])}")

    cell_area = hold_area = 0.0
    cells = slvt = holds = 0
    for name, master in components:
        kind = classes.get(master, "")
        if kind.startswith("BLOCK") or kind in PHYSICAL_ONLY or master.startswith("DECAP"):
            continue
        cells += 1
        cell_area += sizes[master]
        if HOLD_NAME.fullmatch(name):
            holds += 1
            hold_area += sizes[master]
        if SLVT_MASTER.fullmatch(master):
            slvt += 1
    if cells == 0:
        sys.exit("cell share: no standard cells found")

    hold_share = hold_area / cell_area
    slvt_share = slvt / cells
    print(f"standard cells: {cells}, {cell_area:.1f} um2")
    print(f"hold buffers: {holds}, {hold_area:.1f} um2, {100 * hold_share:.2f}% of cell area (limit under {100 * hold_limit:g}%)")
    print(f"SLVT cells: {slvt}, {100 * slvt_share:.2f}% of cells (limit {100 * SLVT_COUNT_LIMIT:.0f}%)")
    failures = []
    if hold_share >= hold_limit:
        failures.append(f"hold buffers take {100 * hold_share:.2f}% of cell area")
    if slvt_share > SLVT_COUNT_LIMIT:
        failures.append(f"SLVT cells are {100 * slvt_share:.2f}% of cells")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"cell share: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
