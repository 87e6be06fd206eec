#!/usr/bin/env python3
import argparse
import csv
import os
import statistics
import subprocess
import sys
import tempfile

CLOCKS = ("clk_core", "clk_otn")
MAX_LATENCY = 350.0
PORT_WINDOW = (270.0, 350.0)
MAX_SKEW = 80.0
MAX_OFFSET = 100.0
LISTED_TOLERANCE = 15.0

# Ports with a budget against clk_core or clk_otn. Their first and last registers are the port registers.
INPUT_PORTS = "odu_* shim_request*"
OUTPUT_PORTS = "shim_block* shim_valid*"

EXTRACT = r"""
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $env(CHECK_NETLIST)
link_design $env(CHECK_TOP)
set clock_tree_built 1
read_sdc $env(CHECK_SDC)
read_spef $env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set port_registers {}
foreach cell [get_fanout -from [get_ports {%(inputs)s}] -flat -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports {%(outputs)s}] -flat -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

foreach clock {%(clocks)s} {
  set head "($clock ^) r "
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %%f:%%f early late] != 2} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    puts "SINK $clock [get_full_name $pin] [expr {($early + $late) / 2.0}] [dict exists $port_registers $cell]"
  }
}
""" % {"inputs": INPUT_PORTS, "outputs": OUTPUT_PORTS, "clocks": " ".join(CLOCKS)}


def extract(args):
    environment = dict(os.environ, CHECK_LIBS=" ".join(args.libs), CHECK_NETLIST=args.netlist,
                       CHECK_TOP=args.top, CHECK_SDC=args.sdc, CHECK_SPEF=args.spef)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(EXTRACT)
    try:
        result = subprocess.run([args.timer, "-no_init", "-exit", script.name], env=environment,
                                capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"clock tree: the timer stopped with exit code {result.returncode}")
    rows = []
    for line in result.stdout.splitlines():
        if line.startswith("SINK "):
            _, clock, sink, latency, port = line.split()
            rows.append({"clock": clock, "sink": sink, "latency_ps": float(latency), "port_register": port == "1"})
    return rows


def read_table(path):
    with open(path, newline="") as handle:
        return [{"clock": row["clock"], "sink": row["sink"], "latency_ps": float(row["latency_ps"]),
                 "port_register": row["port_register"] in ("1", "true", "True")} for row in csv.DictReader(handle)]


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["clock", "sink", "latency_ps", "port_register"])
        writer.writeheader()
        for row in rows:
            writer.writerow(dict(row, port_register=int(row["port_register"])))


def read_offsets(path):
    offsets = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            offsets[row["sink"]] = float(row["offset_ps"])
    return offsets


def check(rows, offsets):
    failures = []
    lines = []
    sinks = {row["sink"]: row for row in rows}
    for sink in offsets:
        if sink not in sinks:
            failures.append(f"listed sink {sink} is not on the clk_core or clk_otn tree")

    for clock in CLOCKS:
        own = [row for row in rows if row["clock"] == clock]
        if not own:
            failures.append(f"{clock}: no sinks found")
            continue
        plain = [row["latency_ps"] for row in own if row["sink"] not in offsets]
        mean = statistics.fmean(plain)
        skew = max(plain) - min(plain)
        ports = [row["latency_ps"] for row in own if row["port_register"]]
        lines.append(f"{clock}: {len(own)} sinks, {len(offsets.keys() & {row['sink'] for row in own})} with an offset, "
                     f"latency {min(row['latency_ps'] for row in own):.1f} to {max(row['latency_ps'] for row in own):.1f} ps, "
                     f"mean without offsets {mean:.1f} ps, skew without offsets {skew:.1f} ps")
        if ports:
            lines.append(f"{clock}: {len(ports)} port registers, {min(ports):.1f} to {max(ports):.1f} ps")
        else:
            failures.append(f"{clock}: no port registers found")

        late = [row for row in own if row["latency_ps"] > MAX_LATENCY]
        for row in late[:10]:
            failures.append(f"{row['sink']}: latency {row['latency_ps']:.1f} ps over {MAX_LATENCY:.0f}")
        if len(late) > 10:
            failures.append(f"{clock}: {len(late) - 10} more sinks over {MAX_LATENCY:.0f} ps")

        outside = [row for row in own if row["port_register"] and not PORT_WINDOW[0] <= row["latency_ps"] <= PORT_WINDOW[1]]
        for row in outside[:10]:
            failures.append(f"{row['sink']}: port register at {row['latency_ps']:.1f} ps, outside "
                            f"{PORT_WINDOW[0]:.0f} to {PORT_WINDOW[1]:.0f}")
        if len(outside) > 10:
            failures.append(f"{clock}: {len(outside) - 10} more port registers outside the window")

        if skew > MAX_SKEW:
            failures.append(f"{clock}: skew among sinks without an offset is {skew:.1f} ps, over {MAX_SKEW:.0f}")

        for row in own:
            if row["sink"] not in offsets:
                continue
            listed = offsets[row["sink"]]
            measured = row["latency_ps"] - mean
            lines.append(f"{row['sink']}: listed {listed:+.1f} ps, measured {measured:+.1f} ps")
            if abs(listed) > MAX_OFFSET:
                failures.append(f"{row['sink']}: listed offset {listed:+.1f} ps is over {MAX_OFFSET:.0f}")
            if abs(measured) > MAX_OFFSET:
                failures.append(f"{row['sink']}: offset {measured:+.1f} ps is over {MAX_OFFSET:.0f}")
            if abs(measured - listed) > LISTED_TOLERANCE:
                failures.append(f"{row['sink']}: offset {measured:+.1f} ps is {abs(measured - listed):.1f} ps "
                                f"from its listed {listed:+.1f}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Check insertion delay, skew and scheduled offsets of the extracted clock trees.")
    parser.add_argument("--offsets", required=True, help="the committed offset list")
    parser.add_argument("--table", help="read sink latencies from this CSV instead of timing the layout")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--libs", nargs="+")
    parser.add_argument("--top", default="gfe")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--write-table", help="keep the extracted latencies in this CSV")
    args = parser.parse_args()

    if args.table:
        rows = read_table(args.table)
    else:
        for name in ("netlist", "spef", "sdc", "libs"):
            if not getattr(args, name):
                parser.error(f"--{name} is needed unless --table is given")
        rows = extract(args)
        if args.write_table:
            write_table(args.write_table, rows)

    lines, failures = check(rows, read_offsets(args.offsets))
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock tree: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
