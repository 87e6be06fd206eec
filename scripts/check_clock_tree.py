#!/usr/bin/env python3
import argparse
import collections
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
TIMER_LIMIT = 1800

# Ports with a budget against clk_core or clk_otn. Their first and last flip-flops are the port registers.
INPUT_PORTS = "odu_* shim_request*"
OUTPUT_PORTS = "shim_block* shim_valid*"

# Macro masters and their instance counts
MACROS = {"fakeram_256x64": 16, "fakeregfile_32x46": 6, "fakeram7_64x28": 1}

# Macro clock pins expected on each clock
MACRO_PINS = {("clk_core", "clk"): 17, ("clk_core", "rclk"): 6, ("clk_otn", "wclk"): 6}

KINDS = {"flop": "flip-flop", "macro": "macro", "gate": "clock gate"}
FIELDS = ["clock", "sink", "kind", "latency_ps", "port_register"]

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

proc latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Report a pin on every checked clock that reaches it, or once without a clock if none does
proc report_sink {pin kind} {
  set found 0
  foreach clock $::env(CHECK_CLOCKS) {
    set time [latency $pin $clock]
    if {$time ne ""} {
      puts "SINK $clock $kind 0 [get_full_name $pin] $time"
      set found 1
    }
  }
  return $found
}

# PORT REGISTERS
set port_registers {}
foreach cell [get_fanout -from [get_ports $env(CHECK_INPUTS)] -flat -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports $env(CHECK_OUTPUTS)] -flat -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

# FLIP-FLOPS
foreach clock $env(CHECK_CLOCKS) {
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {$master in $env(CHECK_MACROS) || [string match ICG* $master]} continue
    set port [dict exists $port_registers [get_full_name $cell]]
    puts "SINK $clock flop $port [get_full_name $pin] [latency $pin $clock]"
  }
}

# MACROS
# The macro views hold no flip-flop group, so all_registers misses some of their clock pins (wclk).
# Take the pins that the Liberty view marks as clocks on every instance of each master instead.
foreach master $env(CHECK_MACROS) {
  set cells [get_cells -quiet -filter "ref_name == $master"]
  puts "MACRO $master [llength $cells]"
  if {![llength $cells]} continue
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1"] {
    if {![report_sink $pin macro]} {
      puts "SINK - macro 0 [get_full_name $pin]"
    }
  }
}

# CLOCK GATES
# A gate on another clock (clk_reg) is not this check's, so only a gate that no clock reaches is reported.
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
    if {[report_sink $pin gate]} continue
    with_output_to_variable text [list report_arrival $pin]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:[-0-9.]+} $text]} {
      puts "SINK - gate 0 [get_full_name $pin]"
    }
  }
}
puts "END"
"""


def start_timer(args, libs, spef):
    environment = dict(os.environ, CHECK_LIBS=" ".join(libs), CHECK_NETLIST=args.netlist, CHECK_TOP=args.top,
                       CHECK_SDC=args.sdc, CHECK_SPEF=spef, CHECK_CLOCKS=" ".join(CLOCKS),
                       CHECK_INPUTS=INPUT_PORTS, CHECK_OUTPUTS=OUTPUT_PORTS, CHECK_MACROS=" ".join(MACROS))
    # Files rather than pipes, so that one session never waits on the other's full pipe
    output, errors = tempfile.TemporaryFile("w+"), tempfile.TemporaryFile("w+")
    process = subprocess.Popen([args.timer, "-no_init", "-threads", str(args.threads), "-exit", args.script],
                               env=environment, stdout=output, stderr=errors, text=True)
    return process, output, errors


def finish_timer(corner, process, output, errors):
    try:
        process.wait(timeout=TIMER_LIMIT)
    except subprocess.TimeoutExpired:
        process.kill()
        sys.exit(f"clock tree: the {corner} timer took over {TIMER_LIMIT} s")
    output.seek(0)
    errors.seek(0)
    output = output.read()
    lines = output.splitlines()
    if process.returncode != 0 or "END" not in lines:
        sys.stderr.write(output[-3000:] + errors.read()[-3000:])
        sys.exit(f"clock tree: the {corner} timer stopped early (exit code {process.returncode})")

    rows = []
    masters = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            masters[fields[1]] = int(fields[2])
        elif fields[:1] == ["SINK"]:
            rows.append({"clock": fields[1], "kind": KINDS[fields[2]], "port_register": fields[3] == "1",
                         "sink": fields[4], "latency_ps": float(fields[5]) if len(fields) > 5 else None})
    return rows, masters


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            sys.exit(f"clock tree: {path} has columns {reader.fieldnames}, expected {FIELDS}")
        for number, row in enumerate(reader, 2):
            if row["kind"] not in KINDS.values() or row["port_register"] not in ("0", "1"):
                sys.exit(f"clock tree: {path} line {number} has kind '{row['kind']}' "
                         f"and port_register '{row['port_register']}'")
            try:
                latency = float(row["latency_ps"])
            except ValueError:
                latency = None
            rows.append({"clock": row["clock"], "sink": row["sink"], "kind": row["kind"],
                         "latency_ps": latency, "port_register": row["port_register"] == "1"})
    return rows


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            latency = "" if row["latency_ps"] is None else f"{row['latency_ps']:.1f}"
            writer.writerow(dict(row, latency_ps=latency, port_register=int(row["port_register"])))


def read_offsets(path):
    offsets = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            offsets[row["sink"]] = float(row["offset_ps"])
    return offsets


def listed_failures(rows, limit, text, total_text):
    failures = [text(row) for row in rows[:limit]]
    if len(rows) > limit:
        failures.append(total_text(len(rows) - limit))
    return failures


def check(rows, offsets, corner, slow, masters=None):
    failures = []
    summary = []
    notes = []

    for row in rows:
        if row["latency_ps"] is None:
            where = f" on {row['clock']}" if row["clock"] in CLOCKS else ""
            failures.append(f"{row['kind']} {row['sink']}{where}: unreadable latency")
        elif row["clock"] not in CLOCKS:
            failures.append(f"{row['kind']} {row['sink']}: clock {row['clock']} is not checked here")
    rows = [row for row in rows if row["latency_ps"] is not None and row["clock"] in CLOCKS]

    # Macro counts
    if masters is not None:
        for master, expected in MACROS.items():
            if masters.get(master, 0) != expected:
                failures.append(f"{masters.get(master, 0)} instances of {master}, expected {expected}")
    found = collections.Counter((row["clock"], row["sink"].rsplit("/", 1)[-1]) for row in rows if row["kind"] == "macro")
    for key in sorted(found.keys() | MACRO_PINS.keys()):
        if found[key] != MACRO_PINS.get(key, 0):
            failures.append(f"{key[0]}: {found[key]} macro {key[1]} pins with a latency, expected {MACRO_PINS.get(key, 0)}")

    if slow:
        for sink in offsets.keys() - {row["sink"] for row in rows}:
            failures.append(f"listed sink {sink} is not on the clk_core or clk_otn tree")

    for clock in CLOCKS:
        own = [row for row in rows if row["clock"] == clock]
        count = collections.Counter(row["kind"] for row in own)
        flops = [row for row in own if row["kind"] == "flip-flop"]
        if not flops:
            failures.append(f"{clock}: no flip-flops found")
            continue

        # Nominal latency and skew
        # Clock gates sit upstream of their flip-flops and are timed by their enable check, so they are held to
        # the insertion limit only. Left in, they would set the skew by their place in the tree, not by its balance.
        # The nominal latency is the flip-flop mean, as in the port budgets of the constraints.
        nominal = statistics.fmean(row["latency_ps"] for row in flops if row["sink"] not in offsets)
        balanced = sorted((row for row in own if row["kind"] != "clock gate" and row["sink"] not in offsets),
                          key=lambda row: row["latency_ps"])
        skew = balanced[-1]["latency_ps"] - balanced[0]["latency_ps"]
        ports = [row["latency_ps"] for row in flops if row["port_register"]]
        summary.append([clock, corner, count["flip-flop"], count["macro"], count["clock gate"],
                        min(row["latency_ps"] for row in own), max(row["latency_ps"] for row in own), nominal, skew,
                        min(ports, default=None), max(ports, default=None)])

        late = [row for row in own if row["latency_ps"] > MAX_LATENCY]
        failures += listed_failures(
            late, 10, lambda row: f"{row['kind']} {row['sink']}: latency {row['latency_ps']:.1f} ps over {MAX_LATENCY:.0f}",
            lambda more: f"{clock}: {more} more sinks over {MAX_LATENCY:.0f} ps")

        if skew > MAX_SKEW:
            first, last = balanced[0], balanced[-1]
            failures.append(f"{clock}: skew among sinks without an offset is {skew:.1f} ps, over {MAX_SKEW:.0f}, "
                            f"from {first['kind']} {first['sink']} at {first['latency_ps']:.1f} ps "
                            f"to {last['kind']} {last['sink']} at {last['latency_ps']:.1f} ps")

        # The listed offsets are slow-corner figures. At the fast corner the measured move is reported
        # beside them, and held to nothing.
        if not slow:
            for row in own:
                if row["sink"] in offsets:
                    notes.append(f"{row['sink']}: listed {offsets[row['sink']]:+.1f} ps at SS, "
                                 f"measured {row['latency_ps'] - nominal:+.1f} ps at FF")
            continue

        # The port window is a slow-corner figure, so the fast corner is not held to it.
        if not ports:
            failures.append(f"{clock}: no port registers found")
        outside = [row for row in flops if row["port_register"] and not PORT_WINDOW[0] <= row["latency_ps"] <= PORT_WINDOW[1]]
        failures += listed_failures(
            outside, 10, lambda row: f"{row['sink']}: port register at {row['latency_ps']:.1f} ps, outside "
                                     f"{PORT_WINDOW[0]:.0f} to {PORT_WINDOW[1]:.0f}",
            lambda more: f"{clock}: {more} more port registers outside the window")

        for row in own:
            if row["sink"] not in offsets:
                continue
            listed = offsets[row["sink"]]
            measured = row["latency_ps"] - nominal
            notes.append(f"{row['sink']}: listed {listed:+.1f} ps, measured {measured:+.1f} ps")
            if abs(listed) > MAX_OFFSET:
                failures.append(f"{row['sink']}: listed offset {listed:+.1f} ps is over {MAX_OFFSET:.0f}")
            if abs(measured) > MAX_OFFSET:
                failures.append(f"{row['sink']}: offset {measured:+.1f} ps is over {MAX_OFFSET:.0f}")
            if abs(measured - listed) > LISTED_TOLERANCE:
                failures.append(f"{row['sink']}: offset {measured:+.1f} ps is {abs(measured - listed):.1f} ps "
                                f"from its listed {listed:+.1f}")
    return summary, notes, [f"{corner}: {failure}" for failure in failures]


def print_summary(summary):
    header = ["clock", "corner", "flip-flops", "macros", "gates", "min", "max", "mean", "skew", "port min", "port max"]
    print("Latencies in ps. Min and max cover every sink, the mean the flip-flops and the skew the flip-flops and "
          "macros, both without an offset.")
    print("".join(f"{name:>11}" for name in header))
    for line in summary:
        print("".join(f"{value:>11}" if isinstance(value, (str, int)) else
                      f"{'-':>11}" if value is None else f"{value:>11.1f}" for value in line))


def main():
    parser = argparse.ArgumentParser(description="Check insertion delay, skew and scheduled offsets of the extracted clock trees.")
    parser.add_argument("--offsets", required=True, help="the committed offset list")
    parser.add_argument("--table", help="read slow-corner sink latencies from this CSV instead of timing the layout")
    parser.add_argument("--netlist")
    parser.add_argument("--sdc")
    parser.add_argument("--slow-libs", "--libs", nargs="+", dest="slow_libs")
    parser.add_argument("--slow-spef", "--spef", dest="slow_spef")
    parser.add_argument("--fast-libs", nargs="+")
    parser.add_argument("--fast-spef")
    parser.add_argument("--top", default="gfe")
    parser.add_argument("--timer", help="the timer's command, which takes the usual session options and a script")
    parser.add_argument("--threads", type=int, default=2, help="per corner")
    parser.add_argument("--write-table", help="keep the latencies in this CSV, with the corner added to the name")
    args = parser.parse_args()

    offsets = read_offsets(args.offsets)
    if args.table:
        summary, notes, failures = check(read_table(args.table), offsets, "slow", True)
    else:
        for name in ("netlist", "sdc", "slow_libs", "slow_spef", "timer"):
            if not getattr(args, name):
                parser.error(f"--{name.replace('_', '-')} is needed unless --table is given")
        if bool(args.fast_libs) != bool(args.fast_spef):
            parser.error("--fast-libs and --fast-spef go together")
        corners = {"slow": (args.slow_libs, args.slow_spef)}
        if args.fast_libs:
            corners["fast"] = (args.fast_libs, args.fast_spef)

        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
            script.write(EXTRACT)
        args.script = script.name
        started = {}
        try:
            for corner, files in corners.items():
                started[corner] = start_timer(args, *files)
            results = {corner: finish_timer(corner, *session) for corner, session in started.items()}
        finally:
            for process, _, _ in started.values():
                if process.poll() is None:
                    process.kill()
            os.unlink(script.name)

        summary, notes, failures = [], [], []
        for corner, (rows, masters) in results.items():
            if args.write_table:
                stem, extension = os.path.splitext(args.write_table)
                write_table(f"{stem}_{corner}{extension or '.csv'}", rows)
            corner_summary, corner_notes, corner_failures = check(rows, offsets, corner, corner == "slow", masters)
            summary += corner_summary
            notes += corner_notes
            failures += corner_failures
        summary.sort(key=lambda line: (line[0], line[1] != "slow"))

    print_summary(summary)
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock tree: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
