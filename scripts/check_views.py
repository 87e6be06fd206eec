#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

OPTIMISM_LIMIT_PS = 2.0
NOMINAL_LATENCY_PS = 310.0  # tree window at SS, clk_core and clk_otn
TREE_CLOCKS = ("clk_core", "clk_otn")
CLOCKS = ("clk_core", "clk_otn", "clk_reg")
NEIGHBOUR_CELL = "DFFHQNx2_ASAP7_75t_L"
NEIGHBOUR_LOAD_FF = 0.5  # about the D pin of that register
SESSION_TIMEOUT_S = 1800
TCL = Path(__file__).with_name("check_views.tcl")

# PORT GROUPS
# Name, direction, ports, clock of each bit, budgets in func as (max, min). Shift mode holds every port to
# 1600 ps max and 0 min on its own clock; the scan ports are timed in shift mode only.
SCAN_CLOCKS = ["clk_core"] * 8 + ["clk_otn", "clk_reg"]
GROUPS = [
    ("odu", "in", ["odu_data", "odu_valid", "odu_frame"], "clk_otn", (450, 40)),
    ("shim_request", "in", ["shim_request"], "clk_core", (480, 0)),
    ("shim_out", "out", ["shim_block", "shim_valid"], "clk_core", (400, 0)),
    ("reg_in", "in", ["reg_req", "reg_write", "reg_addr", "reg_wdata"], "clk_reg", (1600, 0)),
    ("reg_out", "out", ["reg_ack", "reg_rdata"], "clk_reg", (1600, 0)),
    ("scan_in", "in", ["scan_in"], SCAN_CLOCKS, None),
    ("scan_out", "out", ["scan_out"], SCAN_CLOCKS, None),
]
SHIFT_BUDGET = (1600, 0)
# scan_en reaches all three domains, so it takes a delay against each clock.
SCAN_ENABLE = "scan_en"

BLOCK_LINES = re.compile(r"^(create_clock|set_clock_uncertainty|set_timing_derate|set sram_cells) ")
REFERENCE = re.compile(r"^\s*# (\S+) reaches \S+ at ([0-9.]+) ps early and ([0-9.]+) ps late\.$")


def fail(message):
    sys.exit(f"FAIL views: {message}")


def block_ports(netlist):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                bits = None if high is None else list(range(int(low), int(high) + 1))
                ports[name] = (direction, bits)
            elif ports and line.strip().startswith("wire"):
                break
    if not ports:
        fail(f"no port declarations in {netlist}")
    return ports


def bit_names(name, bits):
    return [(name, None)] if bits is None else [(name, bit) for bit in bits]


def net(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def group_members(ports, mode):
    members = []
    seen = set()
    for name, direction, patterns, clocks, budget in GROUPS:
        if mode == "func" and budget is None:
            continue
        bits = []
        for port in patterns:
            if port not in ports:
                fail(f"the block has no port {port}")
            bits += bit_names(port, ports[port][1])
            seen.add(port)
        bit_clocks = clocks if isinstance(clocks, list) else [clocks] * len(bits)
        if len(bit_clocks) != len(bits):
            fail(f"group {name} has {len(bits)} bits for {len(bit_clocks)} clocks")
        members.append((name, direction, list(zip(bits, bit_clocks)), budget if mode == "func" else SHIFT_BUDGET))
    return members


def write_wrapper(path, ports):
    lines = [f"module views_top ({', '.join(ports)});"]
    for name, (direction, bits) in ports.items():
        width = "" if bits is None else f"[{bits[-1]}:{bits[0]}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines += [f"  gfe u_gfe ({connections});", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def references(constraints):
    found = {}
    with open(constraints) as handle:
        for line in handle:
            match = REFERENCE.match(line)
            if match:
                clock, early, late = match.groups()
                found[clock] = (float(early) + float(late)) / 2
    missing = [clock for clock in CLOCKS if clock not in found]
    if missing:
        fail(f"{constraints} gives no latency for {', '.join(missing)}")
    return found


def neighbour_latency(constraints, corner):
    latency = references(constraints)
    if corner == "ss":
        for clock in TREE_CLOCKS:
            latency[clock] = NOMINAL_LATENCY_PS
    return latency


def braced(names):
    return "{" + " ".join(names) + "}"


def port_list(bits):
    return braced(net(port, bit) for port, bit in bits)


def write_constraints(path, block_constraints, ports, members, latency, mode, model, clock_driver):
    lines = ["# CLOCKS AND DERATES OF THE BLOCK"]
    with open(block_constraints) as handle:
        lines += [line.rstrip() for line in handle if BLOCK_LINES.match(line)]
    lines += ["set_propagated_clock [all_clocks]",
              "set_clock_groups -asynchronous " + " ".join(f"-group {clock}" for clock in CLOCKS)]

    # NEIGHBOURS
    # A neighbour register drives each input through its own cell and takes its share of the cycle after
    # its clock; a neighbour register loads each output. The clock ports have no driver.
    driven = [name for name, (direction, _) in ports.items() if direction == "input" and name not in CLOCKS]
    lines += ["# NEIGHBOURS",
              f"set_driving_cell -lib_cell {NEIGHBOUR_CELL} -from_pin CLK -pin QN [get_ports {braced(driven)}]",
              f"set_load {NEIGHBOUR_LOAD_FF} [all_outputs]"]
    if model and clock_driver:
        lines.append(f"set_driving_cell -lib_cell {clock_driver} [get_ports {braced(CLOCKS)}]")
    for name, direction, bits, (most, least) in members:
        by_clock = {}
        for (port, bit), clock in bits:
            by_clock.setdefault(clock, []).append((port, bit))
        for clock, clock_bits in by_clock.items():
            base = latency[clock]
            if direction == "in":
                lines += [f"set_input_delay -clock {clock} -max {base + most:.1f} [get_ports {port_list(clock_bits)}]",
                          f"set_input_delay -clock {clock} -min {base + least:.1f} [get_ports {port_list(clock_bits)}]"]
            else:
                lines += [f"set_output_delay -clock {clock} -max {most - base:.1f} [get_ports {port_list(clock_bits)}]",
                          f"set_output_delay -clock {clock} -min {least - base:.1f} [get_ports {port_list(clock_bits)}]"]

    if mode == "func":
        lines += [f"set_case_analysis 0 [get_ports {{{SCAN_ENABLE} scan_in*}}]",
                  "set_false_path -to [get_ports scan_out*]"]
    else:
        most, least = SHIFT_BUDGET
        for clock in CLOCKS:
            lines += [f"set_input_delay -clock {clock} -max {latency[clock] + most:.1f} -add_delay [get_ports {SCAN_ENABLE}]",
                      f"set_input_delay -clock {clock} -min {latency[clock] + least:.1f} -add_delay [get_ports {SCAN_ENABLE}]"]
    path.write_text("\n".join(lines) + "\n")


def write_groups(path, members, mode):
    entries = []
    for name, direction, bits, _ in members:
        ports = port_list(bit for bit, _ in bits)
        entries.append(f"  {name} {'from' if direction == 'in' else 'to'} {ports}")
    if mode == "shift":
        entries.append(f"  {SCAN_ENABLE} from {SCAN_ENABLE}")
    path.write_text("set groups {\n" + "\n".join(entries) + "\n}\n")


def nominal_voltage(library):
    with open(library) as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"{library} has no nom_voltage")


def session(work, libs, model, args):
    environment = {"VIEW_WORK": str(work), "VIEW_LIBS": " ".join(libs), "VIEW_MODEL": model or "",
                   "VIEW_NETLIST": args.netlist, "VIEW_SPEF": args.spef}
    log = work / "timer.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run([args.timer, "-no_init", "-no_splash", "-exit", str(TCL)], stdout=handle,
                                    stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                    timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return f"{work}: timed out after {SESSION_TIMEOUT_S} s"
    if result.returncode != 0:
        return f"{work}: the timer exited with {result.returncode}, see {log}"
    text = log.read_text()
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        return f"{work}: {errors[0]}"
    return None


def read_slack(work):
    path = work / "slack.csv"
    if not path.exists():
        fail(f"{path} was not written")
    slack = {}
    for line in path.read_text().splitlines()[1:]:
        group, setup, hold = line.split(",")
        slack[group] = (setup, hold)
    return slack


def main():
    parser = argparse.ArgumentParser(description="Time the block's models in a small top against its flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the plain constraints gfe_MODE_CORNER.sdc")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "LIB"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="the timer's command, which takes the usual session options and a script")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--model-clock-driver", help="a bad input: drive the model's clock ports through this cell")
    args = parser.parse_args()

    if shutil.which(args.timer) is None:
        fail(f"the timer {args.timer} is not on the PATH")
    for path in [args.netlist, args.spef] + [model for _, _, model in args.model]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    ports = block_ports(args.netlist)
    corner_libs = {"ss": args.slow_libs, "ff": args.fast_libs}
    failures = []

    # SESSIONS
    # One corner in each session, the model and the flat netlist apart.
    runs = []
    for mode, corner, model in args.model:
        if corner not in corner_libs or mode not in ("func", "shift"):
            fail(f"unknown mode or corner: {mode} {corner}")
        expected = nominal_voltage(corner_libs[corner][0])
        voltage = nominal_voltage(model)
        if voltage != expected:
            failures.append(f"{mode} {corner}: {model} is made at {voltage} V, the {corner} cells at {expected} V")
        block_constraints = Path(args.constraints) / f"gfe_{mode}_{corner}.sdc"
        if not block_constraints.is_file():
            fail(f"{block_constraints} is missing")
        members = group_members(ports, mode)
        latency = neighbour_latency(block_constraints, corner)
        for view, view_model in (("model", model), ("flat", None)):
            work = Path(args.work) / f"{mode}_{corner}_{view}"
            work.mkdir(parents=True, exist_ok=True)
            if view_model:
                write_wrapper(work / "views_top.v", ports)
            write_constraints(work / "views_top.sdc", block_constraints, ports, members, latency, mode, view_model,
                              args.model_clock_driver)
            write_groups(work / "groups.tcl", members, mode)
            runs.append((mode, corner, view, work, corner_libs[corner], view_model))
        print(f"{mode} {corner}: neighbours at " + ", ".join(f"{clock} {latency[clock]:.1f}" for clock in CLOCKS) + " ps")

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda run: session(run[3], run[4], run[5], args), runs))
    errors = [outcome for outcome in outcomes if outcome]
    if errors:
        fail("; ".join(errors))

    # COMPARISON
    table = []
    for mode, corner, _ in args.model:
        model = read_slack(Path(args.work) / f"{mode}_{corner}_model")
        flat = read_slack(Path(args.work) / f"{mode}_{corner}_flat")
        for group in flat:
            for index, check in enumerate(("setup", "hold")):
                model_slack, flat_slack = model.get(group, ("", ""))[index], flat[group][index]
                if model_slack == "" or flat_slack == "":
                    failures.append(f"{mode} {corner} {group} {check}: no path in the "
                                    + ("model" if model_slack == "" else "flat netlist"))
                    continue
                difference = float(model_slack) - float(flat_slack)
                table.append((mode, corner, group, check, float(model_slack), float(flat_slack), difference))
                if difference > OPTIMISM_LIMIT_PS:
                    failures.append(f"{mode} {corner} {group} {check}: model {float(model_slack):.1f} ps, flat "
                                    f"{float(flat_slack):.1f} ps, {difference:.1f} ps optimistic (limit {OPTIMISM_LIMIT_PS} ps)")

    print(f"{'mode':6} {'corner':6} {'group':13} {'check':6} {'model':>9} {'flat':>9} {'diff':>7}")
    for mode, corner, group, check, model_slack, flat_slack, difference in table:
        print(f"{mode:6} {corner:6} {group:13} {check:6} {model_slack:9.1f} {flat_slack:9.1f} {difference:7.1f}")
    with open(Path(args.work) / "comparison.csv", "w") as handle:
        handle.write("mode,corner,group,check,model_ps,flat_ps,difference_ps\n")
        for row in table:
            handle.write(",".join(str(value) if isinstance(value, str) else f"{value:.2f}" for value in row) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"views: {len(table)} checks, no model more than {OPTIMISM_LIMIT_PS} ps optimistic")


if __name__ == "__main__":
    main()
