#!/usr/bin/env python3
"""What one spare gate adds to a path at SS when a fix takes it from a cluster some distance away."""
import argparse
import gzip
import re
import sys


def read_cell(path, cell, pin):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"spare cost: {cell} is not in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    capacitance = re.search(rf'pin \({pin}\)\s*{{[^}}]*?capacitance : ([0-9.]+);', body)
    if not capacitance:
        sys.exit(f"spare cost: no input capacitance of {cell}/{pin} in {path}")
    tables = []
    for arc in re.finditer(rf'related_pin : "{pin}";(.*?)(?=related_pin|\Z)', body, re.S):
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(rf'{kind} \(\w+\) {{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \((.*?)\);',
                              arc.group(1), re.S)
            if table:
                slews = [float(value) for value in table.group(1).split(",")]
                loads = [float(value) for value in table.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(3))]
                tables.append((slews, loads, rows))
    if len(tables) != 2:
        sys.exit(f"spare cost: {cell}/{pin} has {len(tables)} delay tables in {path}, not a rise and a fall")
    return float(capacitance.group(1)), tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i, j = bracket(slews, slew), bracket(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def delay(tables, slew, load):
    return sum(lookup(table, slew, load) for table in tables) / len(tables)


# One gate taken from a cluster d um away: the path's driver takes a wire of d to the gate, whose output
# runs d back to the old load. Each wire adds its Elmore delay; the driver and the gate see the wire's load.
def cost(gate, driver, distance, wire_r, wire_c, slew):
    gate_cap, gate_tables = gate
    load_cap, driver_tables = driver
    wire_cap = wire_c * distance
    wire_res = wire_r * distance
    driver_extra = delay(driver_tables, slew, wire_cap + gate_cap) - delay(driver_tables, slew, load_cap)
    in_wire = wire_res * (wire_cap / 2 + gate_cap)
    in_gate = delay(gate_tables, slew, wire_cap + load_cap)
    out_wire = wire_res * (wire_cap / 2 + load_cap)
    return driver_extra + in_wire + in_gate + out_wire


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--driver", nargs=3, metavar=("LIB", "CELL", "PIN"), required=True,
                        help="the path's driver before the fix, with the input pin of its delay arc")
    parser.add_argument("--gate", nargs=4, action="append", metavar=("NAME", "LIB", "CELL", "PIN"), required=True)
    parser.add_argument("--distance", type=float, nargs="+", required=True, help="um from the path to the cluster")
    parser.add_argument("--wire-rc", required=True, help="the platform's Tcl file with set_wire_rc -signal")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew in ps")
    args = parser.parse_args()
    rc = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", open(args.wire_rc).read())
    if not rc:
        sys.exit(f"spare cost: no set_wire_rc -signal line in {args.wire_rc}")
    wire_r, wire_c = float(rc.group(1)), float(rc.group(2))
    driver = read_cell(*args.driver)
    print("gate," + ",".join(f"{distance:g} um" for distance in args.distance))
    for name, lib, cell, pin in args.gate:
        gate = read_cell(lib, cell, pin)
        print(name + "," + ",".join(f"{cost(gate, driver, distance, wire_r, wire_c, args.slew):.1f}"
                                    for distance in args.distance))


if __name__ == "__main__":
    main()
