#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
STITCH = re.compile(r"scan: chain (\d+) has (\d+) flops")


# LEF PIN DIRECTIONS

def read_outputs(lefs):
    outputs = {}
    for lef in lefs:
        macro = pin = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# NETLIST

def tokens(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    return TOKEN.findall(text)


def parse(path):
    words = tokens(path)
    position = 0

    def take():
        nonlocal position
        word = words[position]
        position += 1
        return word

    def peek():
        return words[position] if position < len(words) else ""

    def net():
        name = take()
        if peek() == "[":
            take()
            bit = take()
            if peek() == ":":
                raise ValueError(f"part select of {name} is not handled")
            take()
            name = f"{name.rstrip()}[{bit}]"
        return name.rstrip()

    def expression():
        if peek() == "{":
            take()
            nets = []
            while True:
                nets.extend(expression())
                if take() == "}":
                    return nets
        return [net()]

    inputs = set()
    instances = {}
    assigns = {}
    while position < len(words):
        word = take()
        if word in ("module", "wire"):
            while take() != ";":
                pass
        elif word == "endmodule":
            break
        elif word in ("input", "output", "inout"):
            high = low = None
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
            names = []
            while peek() != ";":
                name = take()
                if name != ",":
                    names.append(name.rstrip())
            take()
            if word == "input":
                for name in names:
                    if high is None:
                        inputs.add(name)
                    else:
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
        elif word == "assign":
            target = net()
            take()
            assigns[target] = net()
            take()
        else:
            cell = word
            name = take().rstrip()
            take()
            pins = {}
            while peek() != ")":
                if take() == ".":
                    pin = take()
                    take()
                    pins[pin] = [] if peek() == ")" else expression()
                    take()
                if peek() == ",":
                    take()
            take()
            take()
            if name in instances:
                raise ValueError(f"{name} is declared twice")
            instances[name] = (cell, pins)
    return inputs, instances, assigns


# TRACE

def is_constant(net):
    return "'" in net


def trace(index, inputs, instances, assigns, drivers, scan_cells, nets):
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if not is_constant(net):
            nets.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if is_constant(net):
            return flops[::-1], inversions, f"reaches the constant {net}"
        if net in inputs:
            if net != f"scan_in[{index}]":
                return flops[::-1], inversions, f"starts at the port {net}"
            return flops[::-1], inversions, None
        if net not in drivers:
            return flops[::-1], inversions, f"reaches the undriven net {net}"
        name, pin = drivers[net]
        if name in seen:
            return flops[::-1], inversions, f"loops at {name}"
        seen.add(name)
        cell, pins = instances[name]
        if cell in scan_cells and pin in ("QN", "Q"):
            flops.append(name)
            inversions += pin == "QN"
            if len(pins.get("SI", [])) != 1:
                return flops[::-1], inversions, f"reaches {name}, whose SI pin is open"
            net = pins["SI"][0]
        elif re.match(r"(BUF|HB)", cell) and len(pins.get("A", [])) == 1:
            net = pins["A"][0]
        elif cell.startswith("INV") and len(pins.get("A", [])) == 1:
            inversions += 1
            net = pins["A"][0]
        else:
            return flops[::-1], inversions, f"reaches {cell} {name} (pin {pin})"


def clock_port(net, inputs, instances, assigns, drivers):
    for _ in range(64):
        net = assigns.get(net, net)
        if net in inputs:
            return net
        if net not in drivers:
            return "?"
        cell, pins = instances[drivers[net][0]]
        source = pins.get("CLK") if cell.startswith("ICG") else pins.get("A")
        if not source or len(source) != 1:
            return "?"
        net = source[0]
    return "?"


# LOGS

def read_lengths(path):
    with open(path) as stream:
        return {int(match.group(1)): int(match.group(2)) for match in STITCH.finditer(stream.read())}


def read_used(path, faults):
    used = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] != ["spare:", "used"]:
                continue
            if len(words) < 4:
                faults.append(f"the ECO log has an unparsed line: {line.strip()}")
            else:
                used.add(words[2].lstrip("\\"))
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stitch-log", help="the stitching stage's log; its chain lengths must agree")
    parser.add_argument("--eco-log", help="the ECO stage's log; its used spare flops may be in chains, and its chain lengths must agree")
    parser.add_argument("--package", required=True, help="SystemVerilog package of lengths and polarities")
    parser.add_argument("--spare-prefix", required=True, help="start of the names of spare flops, which are on no chain unless the ECO log lists them")
    args = parser.parse_args()
    if not args.spare_prefix:
        sys.exit("scan: the spare prefix is empty")

    outputs = read_outputs(args.lef)
    inputs, instances, assigns = parse(args.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"scan: no LEF macro for {cell} ({name})")
        for pin in outputs[cell]:
            for net in pins.get(pin, []):
                drivers[net] = (name, pin)
    scan_cells = {cell for cell, pins in instances.values() if "SI" in pins}
    faults = []

    # ECO LOG
    # A spare flop that the ECO log lists as used counts as a chain's own flop from here on.
    used = set()
    if args.eco_log:
        used = read_used(args.eco_log, faults)
        names = {name.lstrip("\\") for name in instances}
        for name in sorted(used):
            if not name.startswith(args.spare_prefix):
                faults.append(f"the ECO log lists {name} as a used spare, but its name lacks {args.spare_prefix}")
            elif name not in names:
                faults.append(f"the ECO log lists {name}, which the netlist lacks")
    used_flops = {name for name, (cell, _) in instances.items() if cell in scan_cells and name.lstrip("\\") in used}
    spares = {name for name, (cell, _) in instances.items()
              if cell in scan_cells and name.lstrip("\\").startswith(args.spare_prefix)} - used_flops
    count = sum(1 for name in inputs if name.startswith("scan_in["))
    if count == 0:
        sys.exit("scan: the netlist has no scan_in port")

    # The ECO log's lengths count the used spare flops. The stitching log's count only the chains' own
    # flops, so they are held against each chain without its used spare flops.
    planned = {}
    stitched = {}
    if args.eco_log:
        planned = read_lengths(args.eco_log)
        if args.stitch_log:
            stitched = read_lengths(args.stitch_log)
    elif args.stitch_log:
        planned = read_lengths(args.stitch_log)
    source = "the ECO log" if args.eco_log else "the stitching log"

    lengths = []
    inverts = []
    on_chain = set()
    used_on_chain = []
    chain_nets = []
    print(f"{'chain':>5}  {'clock':<9} {'flops':>6}  {'inverts':<7}  first and last flop")
    for index in range(count):
        nets = set()
        flops, inversions, fault = trace(index, inputs, instances, assigns, drivers, scan_cells, nets)
        chain_nets.append(nets)
        clock = "?"
        if flops:
            clock = clock_port(instances[flops[-1]][1]["CLK"][0], inputs, instances, assigns, drivers)
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        print(f"{index:>5}  {clock:<9} {len(flops):>6}  {'yes' if inversions % 2 else 'no':<7}  {ends}")
        on_chain.update(flops)
        for name in flops:
            if name in spares:
                faults.append(f"spare flop {name} is in chain {index}")
            elif name in used_flops:
                used_on_chain.append((name, index, clock))
        length = len(flops)
        if fault:
            faults.append(f"chain {index} is broken: walking back from scan_out[{index}], it {fault} after {len(flops)} flops")
            # The bench still runs on a broken chain, with the planned length and one inversion a flop.
            length = planned.get(index, length)
            inversions = length
        elif index in planned and planned[index] != len(flops):
            faults.append(f"chain {index} has {len(flops)} flops, {source} says {planned[index]}")
        # A chain that holds an unlisted spare flop has failed already. Whether that spare counts against
        # the stitching log depends on how it got there, so the chain is not compared.
        own = sum(1 for name in flops if name not in used_flops)
        if not fault and index in stitched and not spares.intersection(flops) and stitched[index] != own:
            faults.append(f"chain {index} has {own} flops besides used spares, the stitching log says {stitched[index]}")
        if length == 0:
            faults.append(f"chain {index} has no flops")
        lengths.append(length)
        inverts.append(inversions % 2)

    if (args.stitch_log or args.eco_log) and sorted(planned) != list(range(count)):
        faults.append(f"{source} lists chains {sorted(planned)}, the netlist has {count}")
    if args.eco_log and args.stitch_log and sorted(stitched) != list(range(count)):
        faults.append(f"the stitching log lists chains {sorted(stitched)}, the netlist has {count}")
    # A spare flop whose SI loads a chain's net is off the path of the trace but still in the chain.
    spares_off_chain = 0
    for name in sorted(spares - on_chain):
        scan_input = instances[name][1].get("SI", [])
        chains = [index for index, nets in enumerate(chain_nets) if scan_input and scan_input[0] in nets]
        if chains:
            faults.append(f"spare flop {name} is in chain {chains[0]} through its SI pin (net {scan_input[0]})")
        else:
            spares_off_chain += 1

    scan_flops = [name for name, (cell, _) in instances.items() if cell in scan_cells and name not in spares]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        faults.append(f"{len(off_chain)} of {len(scan_flops)} scan flops are on no chain, such as {off_chain[0]}")
    print(f"scan: {len(scan_flops)} scan flops, {len(on_chain - spares)} on {count} chains, longest {max(lengths)}")
    if spares_off_chain:
        print(f"scan: {spares_off_chain} spare flops on no chain")
    for name, index, clock in used_on_chain:
        print(f"scan: used spare flop {name} is in chain {index}")
        leaf = clock_port(instances[name][1]["CLK"][0], inputs, instances, assigns, drivers)
        if leaf != clock:
            faults.append(f"used spare flop {name} is clocked from {leaf}, chain {index} from {clock}")

    with open(args.package, "w") as stream:
        stream.write("package scan_chains;\n")
        stream.write(f"  localparam int CHAINS = {count};\n")
        stream.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        stream.write(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        stream.write("endpackage\n")

    for fault in faults:
        print(f"scan: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
