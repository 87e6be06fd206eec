#!/usr/bin/env python3
"""Print the hold classes that scripts/hold_classes.tcl wrote as one table, a row per class.

Endpoint files give the failing endpoints at FF in each mode (count and total negative slack in ns) and
the endpoints under the 8 ps margin of hold repair (count);
buffer files give the hold buffers of a stage (count and area in um2), those of an earlier stage apart.
"""
import argparse
import csv
import sys

CLASSES = ["buffer_macro", "descriptor_macro", "regfile_write", "regfile_read", "macro_read", "reg_to_reg",
           "scan_hop", "port"]
ENDPOINT_COLUMNS = [("failing", "fast", "func FF <0"), ("failing", "shift_fast", "shift FF <0"),
                    ("within_margin", "fast", "func FF <8"), ("within_margin", "shift_fast", "shift FF <8")]


def read(path):
    rows = list(csv.DictReader(open(path)))
    if not rows or set(rows[0]) != {"kind", "scene", "class", "count", "value"}:
        sys.exit(f"hold table: {path} is not a hold class file")
    for row in rows:
        if row["class"] not in CLASSES + ["-"]:
            sys.exit(f"hold table: {path} has an unknown class {row['class']}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    header = ["class"]
    columns = []
    for path in args.files:
        rows = read(path)
        kinds = {row["kind"] for row in rows}
        name = path.rsplit("/", 1)[-1].removesuffix(".csv")
        if "failing" in kinds:
            for kind, scene, title in ENDPOINT_COLUMNS:
                values = {row["class"]: (int(row["count"]), float(row["value"]) / 1000) for row in rows
                          if row["kind"] == kind and row["scene"] == scene}
                if set(values) != set(CLASSES):
                    sys.exit(f"hold table: {path} lacks classes for {kind} {scene}")
                header.append(title)
                if kind == "failing":
                    columns.append({cls: f"{n} ({tns:.1f})" for cls, (n, tns) in values.items()})
                else:
                    columns.append({cls: f"{n}" for cls, (n, tns) in values.items()})
        else:
            total = {cls: [0, 0.0] for cls in CLASSES}
            for row in rows:
                if row["kind"].startswith("buffers_") and row["class"] in total:
                    total[row["class"]][0] += int(row["count"])
                    total[row["class"]][1] += float(row["value"])
            header.append(f"{name} buffers (um2)")
            columns.append({cls: f"{n} ({area:.1f})" for cls, (n, area) in total.items()})
            columns[-1]["total"] = f"{sum(n for n, _ in total.values())} ({sum(a for _, a in total.values()):.1f})"
    widths = [max(len(h), 16) for h in header]
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    for cls in CLASSES + ["total"]:
        cells = [cls] + [column.get(cls, "-") for column in columns]
        print("  ".join(c.ljust(w) for c, w in zip(cells, widths)))


if __name__ == "__main__":
    main()
