#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

SHARE_BOUNDS = (0.01, 0.03)
REACH_LIMIT = 30.0
TIGHT_REACH_LIMIT = 15.0
SHOWN = 10

USED_LINE = re.compile(r"spare: used (\S+)(?: .*)?")  # the name, then what it carries
REMAP_LINE = re.compile(r"remap: (\S+) (is carried by|has no carrier)(.*)")
REMAP_COUNT = re.compile(r"remap: ([0-9]+) logic cells removed by setup repair.*")
PHYSICAL_ONLY = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}
LVT_SUFFIX = "_ASAP7_75t_L"
SLVT_SUFFIX = "_ASAP7_75t_SL"
FLOP_CLOCK = "CLK"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Master prefixes of each kind
KIND_MASTERS = {
    "inv": ("INV",), "buf": ("BUF", "HB"), "nand2": ("NAND2",), "nor2": ("NOR2",), "and2": ("AND2",),
    "or2": ("OR2",), "aoi21": ("AOI21",), "oai21": ("OAI21",), "aoi22": ("AOI22",), "oai22": ("OAI22",),
    "xor2": ("XOR2",), "xnor2": ("XNOR2",), "sdf": ("SDF",), "tiehi": ("TIEHI",), "tielo": ("TIELO",),
}
TIES = ("tiehi", "tielo")


class Problems:
    def __init__(self):
        self.groups = defaultdict(list)

    def add(self, group, text):
        self.groups[group].append(text)

    def count(self):
        return sum(len(texts) for texts in self.groups.values())

    def report(self):
        for texts in self.groups.values():
            for text in texts[:SHOWN]:
                print(f"spares: FAIL {text}")
            if len(texts) > SHOWN:
                print(f"spares: FAIL and {len(texts) - SHOWN} more like the above")


def finish(problems):
    problems.report()
    count = problems.count()
    print("spares: PASS" if count == 0 else f"spares: FAIL ({count} problems)")
    sys.exit(1 if count else 0)


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


# LEF
def read_lefs(paths, problems):
    sizes, classes, directions = {}, {}, {}
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            problems.add("input", f"cannot read LEF {path} ({error.strerror})")
            continue
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif pin is None and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif pin is None and words[0] == "SIZE":
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        problems.add("unparsed", f"{path} gives {macro} an unreadable size: {line.strip()}")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, classes, directions


# DEF
def parse_component(tokens):
    name, master = unescape(tokens[1]), tokens[2]
    for status in ("FIXED", "PLACED", "COVER"):
        if status in tokens:
            at = tokens.index(status)
            if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                raise ValueError
            if tokens[at + 5] not in ORIENTS:
                raise ValueError
            return name, (master, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5], status)
    return name, (master, None, None, None, "UNPLACED")


def parse_connections(words, pins):
    """Read the ( inst pin ) pairs of a net line; '+' when its attributes begin, ';' at its end."""
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            if close < index + 3:
                raise ValueError
            pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index = close + 1
        elif word in ("+", ";"):
            return word
        else:
            raise ValueError
    return None


def read_def(path, problems, prefix, kept_nets=frozenset()):
    units = None
    components = {}
    nets = {}
    declared, ended = {}, set()
    section = None
    tokens = []
    net = None
    net_pins = []
    net_count = 0
    in_attributes = False

    def unparsed(number, line):
        problems.add("unparsed", f"{path} line {number} cannot be parsed: {line.strip()[:80]}")

    def close_net():
        nonlocal net_count
        net_count += 1
        if net in kept_nets or any(inst.startswith(prefix) for inst, _ in net_pins):
            nets[net] = list(net_pins)

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            # Routing of a net is skipped line by line up to its closing semicolon.
            if in_attributes:
                if line.rstrip().endswith(";"):
                    in_attributes = False
                    close_net()
                    net = None
                continue

            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS":
                    try:
                        units = int(words[3])
                    except (IndexError, ValueError):
                        unparsed(number, line)
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        unparsed(number, line)
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if tokens or net is not None:
                    unparsed(number, line)
                tokens, net = [], None
                ended.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                if not tokens and words[0] != "-":
                    unparsed(number, line)
                    continue
                tokens.extend(words)
                if not words[-1].endswith(";"):
                    continue
                if tokens[-1] != ";":
                    tokens[-1:] = [tokens[-1][:-1], ";"]
                try:
                    name, component = parse_component(tokens)
                    components[name] = component
                except (IndexError, ValueError):
                    unparsed(number, line)
                tokens = []
                continue

            # NETS
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    unparsed(number, line)
                    continue
                net, net_pins = unescape(words[1]), []
                words = words[2:]
            if words and words[-1] != ";" and words[-1].endswith(";"):
                words[-1:] = [words[-1][:-1], ";"]
            try:
                mark = parse_connections(words, net_pins)
            except ValueError:
                unparsed(number, line)
                net = None
                continue
            if mark is None:
                continue
            if mark == "+" and words[-1] != ";":
                in_attributes = True
                continue
            close_net()
            net = None

    if units is None:
        problems.add("section", f"{path} has no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            problems.add("section", f"{path} has no {name} section")
        elif name not in ended:
            problems.add("section", f"{path} has no END {name}")
    if "COMPONENTS" in ended and declared["COMPONENTS"] != len(components):
        problems.add("section", f"{path} declares {declared['COMPONENTS']} components and holds {len(components)}")
    if "NETS" in ended and declared["NETS"] != net_count:
        problems.add("section", f"{path} declares {declared['NETS']} nets and holds {net_count}")
    return units or 1000, components, nets if "NETS" in ended else None


# TIGHT CELLS AND ECO LOG
def read_tight_cells(path, problems):
    cells = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        problems.add("input", f"cannot read tight cells {path} ({error.strerror})")
        return cells
    with handle:
        rows = csv.reader(handle)
        header = [field.strip() for field in next(rows, [])]
        if header != ["cell", "class", "net", "x_um", "y_um"]:
            problems.add("input", f"{path} does not begin with the header cell,class,net,x_um,y_um")
            return cells
        for number, row in enumerate(rows, 2):
            if not row:
                continue
            if len(row) != 5 or not all(field.strip() for field in row[:3]):
                problems.add("unparsed", f"{path} line {number} cannot be parsed: {','.join(row)[:80]}")
                continue
            cells.append((unescape(row[0].strip()), row[1].strip(), unescape(row[2].strip())))
    if not cells:
        problems.add("input", f"{path} lists no cells")
    return cells


def read_remap_logs(paths, problems):
    """Each logic cell that setup repair removed, with the cells that carry its function after it."""
    carried = {}
    for path in paths:
        removed = listed = None
        try:
            with open(path, errors="replace") as handle:
                for line in handle:
                    line = line.strip()
                    match = REMAP_LINE.fullmatch(line)
                    if match:
                        listed = (listed or 0) + 1
                        if match.group(2) == "is carried by":
                            carried[unescape(match.group(1))] = [unescape(name) for name in match.group(3).split()]
                        continue
                    match = REMAP_COUNT.fullmatch(line)
                    if match:
                        removed = (removed or 0) + int(match.group(1))
        except OSError as error:
            problems.add("input", f"cannot read remap log {path} ({error.strerror})")
            continue
        if removed is None:
            problems.add("input", f"{path} has no count of the logic cells that setup repair removed")
        elif removed != (listed or 0):
            problems.add("unparsed", f"{path} counts {removed} removed logic cells and lists {listed or 0}")
    return carried


# A tight cell that repair removed is judged by the cells that carry its function in the DEF: the one
# driver of its output net, else the cells that the remap logs name for it, followed through later stages.
def carriers(name, carried, components, path=frozenset()):
    if name in components:
        return [name]
    if name not in carried or name in path or not carried[name]:
        return None
    found = []
    for cell in carried[name]:
        cells = carriers(cell, carried, components, path | {name})
        if cells is None:
            return None
        found += [cell for cell in cells if cell not in found]
    return found


def stand_ins(tight_cells, components, nets, directions, carried):
    by_driver, by_log, unmapped = {}, {}, []
    for name, _, net in tight_cells:
        if name in components:
            continue
        drivers = [inst for inst, pin in nets.get(net, []) if inst in components
                   and directions.get(components[inst][0], {}).get(pin) == "OUTPUT"]
        if len(drivers) == 1:
            by_driver[name] = drivers
            continue
        cells = carriers(name, carried, components)
        if cells:
            by_log[name] = cells
        else:
            unmapped.append((name, net))
    return by_driver, by_log, unmapped


def read_eco_log(path, problems):
    listed = []
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = USED_LINE.fullmatch(line.strip())
                if match:
                    listed.append(unescape(match.group(1)))
    except OSError as error:
        problems.add("input", f"cannot read ECO log {path} ({error.strerror})")
        return None
    return listed


# SPARES
def place(components, sizes, units, problems):
    """Centre and box of every placed component, in um."""
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        problems.add("lef", f"no LEF size for {len(unknown)} masters: {' '.join(unknown[:SHOWN])}")
    centres = {}
    unplaced = []
    for name, (master, x, y, orient, _) in components.items():
        if master not in sizes:
            continue
        if x is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / units, y / units
        centres[name] = (left + width / 2, bottom + height / 2, left, bottom, left + width, bottom + height)
    if unplaced:
        problems.add("unparsed", f"{len(unplaced)} components have no placement: {' '.join(unplaced[:SHOWN])}")
    return centres


def group_spares(components, centres, prefix, problems):
    spare_name = re.compile(re.escape(prefix) + r"([0-9]+)_([a-z0-9]+(?:_slvt)?)_([0-9]+)")
    spares = {}
    for name, (master, *_, status) in components.items():
        if not name.startswith(prefix):
            continue
        match = spare_name.fullmatch(name)
        kind = match.group(2) if match else ""
        base = kind.removesuffix("_slvt")
        if base not in KIND_MASTERS or (base in TIES and kind != base):
            problems.add("name", f"{name} is not a spare name of a known kind")
            continue
        slvt = kind != base
        if not master.startswith(KIND_MASTERS[base]) or not master.endswith(SLVT_SUFFIX if slvt else LVT_SUFFIX):
            problems.add("name", f"{name} is {master}, which is not {'an SLVT' if slvt else 'an LVT'} {base}")
            continue
        if name in centres:
            spares[name] = (int(match.group(1)), kind, master, status)
    return spares


def kind_order(kind):
    return list(KIND_MASTERS).index(kind.removesuffix("_slvt")), kind


def cluster_mix(spares, centres):
    """The LVT mix that most clusters hold, the clusters that hold it, and each cluster's centre."""
    members = defaultdict(list)
    for name, (cluster, *_) in spares.items():
        members[cluster].append(name)
    counts = {cluster: Counter(spares[name][1] for name in names) for cluster, names in members.items()}

    # When two counts are equally common the larger is taken, so a doubtful kind leaves clusters incomplete.
    mix = {}
    lvt_kinds = {kind for tally in counts.values() for kind in tally if not kind.endswith("_slvt")}
    for kind in sorted(lvt_kinds, key=kind_order):
        tally = Counter(held[kind] for held in counts.values())
        usual = max(tally, key=lambda count: (tally[count], count))
        if usual:
            mix[kind] = usual
    complete = {cluster for cluster, held in counts.items() if all(held[kind] >= count for kind, count in mix.items())}
    with_slvt = {cluster for cluster, held in counts.items() if any(kind.endswith("_slvt") for kind in held)}

    centre = {}
    for cluster, names in members.items():
        left = min(centres[name][2] for name in names)
        bottom = min(centres[name][3] for name in names)
        right = max(centres[name][4] for name in names)
        top = max(centres[name][5] for name in names)
        centre[cluster] = ((left + right) / 2, (bottom + top) / 2)
    return members, mix, complete, with_slvt, centre


# TIES AND LOADS
class Wiring:
    def __init__(self, nets, components, directions, spares):
        self.nets = nets
        self.components = components
        self.directions = directions
        self.spares = spares
        self.pin_nets = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst in spares:
                    self.pin_nets[(inst, pin)].append(net)
        self.ties = defaultdict(dict)
        for name, (cluster, kind, master, _) in spares.items():
            if kind in TIES:
                for pin, way in directions.get(master, {}).items():
                    if way == "OUTPUT":
                        self.ties[cluster][(name, pin)] = kind

    def drives(self, inst, pin):
        if inst == "PIN" or inst not in self.components:
            return True
        return self.directions.get(self.components[inst][0], {}).get(pin, "OUTPUT") != "INPUT"

    def issues(self, name):
        cluster, kind, master, _ = self.spares[name]
        flop = kind.removesuffix("_slvt") == "sdf"
        found = []
        for pin, way in sorted(self.directions.get(master, {}).items()):
            on = self.pin_nets.get((name, pin), [])
            if len(on) > 1:
                found.append(("tied", f"{pin} is on {len(on)} nets ({' '.join(on)})"))
            elif way == "INPUT":
                drivers = [(inst, other) for inst, other in self.nets[on[0]] if self.drives(inst, other)] if on else []
                low_only = flop and pin == FLOP_CLOCK
                wanted = {key for key, tie in self.ties[cluster].items() if tie == "tielo" or not low_only}
                if not drivers:
                    found.append(("floating", f"input {pin} is floating"))
                elif len(drivers) > 1 or drivers[0] not in wanted:
                    need = "the tie-low" if low_only else "a tie cell"
                    found.append(("tied", f"input {pin} is on {on[0]}, not driven by {need} of cluster {cluster}"))
            elif way == "OUTPUT" and on:
                others = [(inst, other) for inst, other in self.nets[on[0]] if (inst, other) != (name, pin)]
                if kind not in TIES:
                    if others:
                        found.append(("loaded", f"output {pin} is loaded ({on[0]}, {len(others)} other pins)"))
                    continue
                strangers = [(inst, other) for inst, other in others if inst not in self.spares
                             or self.spares[inst][0] != cluster or self.spares[inst][1] in TIES]
                if strangers:
                    inst, other = strangers[0]
                    found.append(("loaded", f"{pin} on {on[0]} drives {inst} {other}, outside the spares of cluster {cluster}"))
        return found


# NEAREST CLUSTER
class Nearest:
    """Nearest point in Manhattan distance, searched ring by ring over a square grid."""

    def __init__(self, points):
        self.points = points
        self.buckets = defaultdict(list)
        if not points:
            return
        xs = [x for x, _, _ in points]
        ys = [y for _, y, _ in points]
        span = max(max(xs) - min(xs), max(ys) - min(ys), 1.0)
        self.step = span / max(1, int(math.sqrt(len(points))))
        for point in points:
            self.buckets[self.bucket(point[0], point[1])].append(point)
        columns = [column for column, _ in self.buckets]
        rows = [row for _, row in self.buckets]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def bucket(self, x, y):
        return math.floor(x / self.step), math.floor(y / self.step)

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for offset in range(-radius, radius + 1):
            yield column + offset, row - radius
            yield column + offset, row + radius
        for offset in range(-radius + 1, radius):
            yield column - radius, row + offset
            yield column + radius, row + offset

    def query(self, x, y):
        if not self.points:
            return None
        column, row = self.bucket(x, y)
        low_column, high_column, low_row, high_row = self.bounds
        reach = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best = None
        for radius in range(reach + 1):
            for key in self.ring(column, row, radius):
                for point_x, point_y, label in self.buckets.get(key, ()):
                    distance = abs(point_x - x) + abs(point_y - y)
                    if best is None or distance < best[0]:
                        best = (distance, label)
            if best is not None and best[0] <= radius * self.step:
                break
        return best


def report_reach(cells, points, what, scope, limit, problems):
    """The farthest of the cells (name, x, y, label) from its nearest point; over the limit, if one is given, fails."""
    nearest = Nearest(points)
    distances = []
    for name, x, y, label in cells:
        distance, cluster = nearest.query(x, y)
        distances.append((distance, label, cluster))
    distances.sort(key=lambda entry: -entry[0])
    distance, label, cluster = distances[0]
    bound = f" (limit {limit:g} um)" if limit else ""
    print(f"spares: farthest {what} {label}, {distance:.1f} um from {scope} (cluster {cluster}){bound}")
    if not limit:
        return
    for distance, label, cluster in distances:
        if distance <= limit:
            break
        problems.add(what, f"{label} is {distance:.1f} um from {scope} (cluster {cluster}), over {limit:g} um")


def read_mix(words, slvt, problems):
    """The kinds of a mix in the settings' form, kind, master and count in turn."""
    if slvt and not words:
        return []
    if not words or len(words) % 3:
        problems.add("input", f"the {'fast ' if slvt else ''}mix '{' '.join(words)[:80]}' is not kind, master and count in turn")
        return []
    kinds = []
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if kind not in KIND_MASTERS or kind in TIES or not count.isdigit():
            problems.add("input", f"the {'fast ' if slvt else ''}mix names {kind} {master} {count}, not a spare gate and count")
            continue
        kind = f"{kind}_slvt" if slvt else kind
        if kind not in kinds:
            kinds.append(kind)
    return kinds


def report_kind_reach(kind, cells, what, spares, centres, used, problems, planned):
    """The farthest of the cells from the nearest unused spare of one kind."""
    held = [name for name, (_, other, *_) in spares.items() if other == kind]
    free = [(*centres[name][:2], name) for name in held if name not in used]
    if not held:
        print(f"spares: reach of {kind} not given, the DEF holds no {kind} spare")
        if planned:
            problems.add("kind", f"the mix names {kind}, and the DEF holds no {kind} spare")
        return
    if not free:
        print(f"spares: reach of {kind} none, all {len(held)} {kind} spares are used")
        return
    nearest = Nearest(free)
    farthest = None
    for _, x, y, label in cells:
        distance, spare = nearest.query(x, y)
        if farthest is None or distance > farthest[0]:
            farthest = (distance, label, spare)
    distance, label, spare = farthest
    print(f"spares: reach of {kind} {distance:.1f} um, from {what} {label} to {spare} "
          f"({len(free)} of {len(held)} unused)")


def write_list(path, spares, centres, used, problems):
    try:
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cell", "kind", "master", "cluster", "x_um", "y_um", "used"])
            for name in sorted(spares, key=lambda name: (spares[name][0], name)):
                cluster, kind, master, _ = spares[name]
                writer.writerow([name, kind, master, cluster, f"{centres[name][2]:.3f}", f"{centres[name][3]:.3f}",
                                 "yes" if name in used else "no"])
    except OSError as error:
        problems.add("input", f"cannot write {path} ({error.strerror})")


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of a placed or final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-prefix", required=True, help="start of every spare cell's name")
    parser.add_argument("--tight-cells", required=True, help="CSV cell,class,net,x_um,y_um of the tight path classes")
    parser.add_argument("--remap-logs", nargs="+", required=True,
                        help="logs of the stages that repair setup, whose remap lines name the cells that carry each removed cell")
    parser.add_argument("--eco-log", help="log of a metal-only ECO, whose 'spare: used NAME' lines name the spares it took")
    parser.add_argument("--mix", nargs="+", required=True,
                        help="the LVT spare mix of the settings (spare_mix): kind, master, count in turn")
    parser.add_argument("--fast-mix", nargs="*", required=True,
                        help="the SLVT spare mix of the settings (spare_fast_mix), which may be empty")
    parser.add_argument("--write-list", help="CSV of every spare, for the hand-off")
    args = parser.parse_args()
    eco = args.eco_log is not None
    problems = Problems()
    prefix = args.spare_prefix
    if not prefix:
        problems.add("input", "the spare prefix is empty")
        finish(problems)

    # INPUTS
    sizes, classes, directions = read_lefs(args.lef, problems)
    tight_cells = read_tight_cells(args.tight_cells, problems)
    carried = read_remap_logs(args.remap_logs, problems)
    try:
        units, components, nets = read_def(args.def_file, problems, prefix, frozenset(net for _, _, net in tight_cells))
    except OSError as error:
        problems.add("input", f"cannot read DEF {args.def_file} ({error.strerror})")
        finish(problems)
    listed = read_eco_log(args.eco_log, problems) if eco else []
    if listed is None:
        finish(problems)

    # CLUSTERS AND MIX
    centres = place(components, sizes, units, problems)
    spares = group_spares(components, centres, prefix, problems)
    if not spares:
        problems.add("none", "no spare cells found")
        finish(problems)
    members, mix, complete, with_slvt, centre = cluster_mix(spares, centres)
    kinds = Counter(kind for _, kind, _, _ in spares.values())
    print(f"spares: {len(members)} clusters, {len(with_slvt)} with SLVT gates")
    print(f"spares: mix of a complete cluster {', '.join(f'{kind} {count}' for kind, count in mix.items())}; "
          f"{len(complete)} of {len(members)} clusters complete")
    print(f"spares: {len(spares)} cells, {', '.join(f'{kind} {kinds[kind]}' for kind in sorted(kinds, key=kind_order))}")
    loose = [name for name, (*_, status) in spares.items() if status != "FIXED"]
    if loose:
        print(f"spares: {len(loose)} spares are not FIXED: {' '.join(loose[:SHOWN])}")

    # SHARE OF STANDARD-CELL AREA
    cell_area = spare_area = 0.0
    logic = []
    for name, (master, *_) in components.items():
        kind = classes.get(master, "")
        if master not in sizes or kind.startswith("BLOCK") or kind in PHYSICAL_ONLY or master.startswith("DECAP"):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if name in spares:
            spare_area += width * height
        elif name in centres and not name.startswith(prefix):
            logic.append((name, *centres[name][:2], name))
    share = spare_area / cell_area if cell_area else 0.0
    low, high = SHARE_BOUNDS
    print(f"spares: {spare_area:.2f} um2, {100 * share:.2f}% of standard-cell area {cell_area:.2f} um2 "
          f"(bounds {100 * low:g}% to {100 * high:g}%)")
    if not low <= share <= high:
        problems.add("share", f"spares take {100 * share:.2f}% of standard-cell area, outside {100 * low:g}% to {100 * high:g}%")

    # TIES AND LOADS
    for name in listed:
        if name not in spares:
            problems.add("log", f"the ECO log names {name}, which is not a spare of the DEF")
    listed = set(listed)
    used = set(listed)
    if nets is None:
        print("spares: ties and loads not judged, the DEF has no NETS")
    else:
        wiring = Wiring(nets, components, directions, spares)
        idle = []
        for name in spares:
            found = wiring.issues(name)
            if name in listed:
                if not found:
                    idle.append(name)
                continue
            if not found:
                continue
            used.add(name)
            if eco:
                problems.add("unlisted", f"{name} is used but not in the log ({found[0][1]})")
                continue
            for group, text in found:
                problems.add(group, f"{name} {text}")
        unlisted = len(spares) - len(listed & spares.keys())
        connected = len(used - listed)
        if eco:
            print(f"spares: the ECO log names {len(listed)} spares, and {connected} of the other {unlisted} are connected")
        else:
            print(f"spares: {unlisted - connected} of {unlisted} spares tied and unloaded")
        if idle:
            print(f"spares: {len(idle)} spares in the log are still tied and unloaded: {' '.join(sorted(idle)[:SHOWN])}")

    # REACH
    # After an ECO only clusters left whole can serve the next fix, and their reach is a figure, not a limit.
    if eco:
        serving = complete - {spares[name][0] for name in used if name in spares}
        scope, lacking = "an unused complete cluster", "no complete cluster is left unused"
    else:
        serving = complete
        scope, lacking = "a complete cluster", "no complete cluster"
    points = [(*centre[cluster], cluster) for cluster in sorted(serving)]
    slvt_points = [(*centre[cluster], cluster) for cluster in sorted(serving & with_slvt)]

    if not logic:
        problems.add("reach", "no standard logic cells found")
    elif not points and eco:
        print(f"spares: {lacking}, so no reach is given")
    elif not points:
        problems.add("reach", lacking)
    else:
        report_reach(logic, points, "logic cell", scope, None if eco else REACH_LIMIT, problems)

    by_driver, by_log, unmapped = stand_ins(tight_cells, components, nets or {}, directions, carried)
    for cells, how in ((by_driver, "the driver of its net now"), (by_log, "the cells that carry it in the remap logs")):
        if cells:
            shown = " ".join(f"{old}>{'+'.join(new)}" for old, new in list(cells.items())[:SHOWN])
            print(f"spares: {len(cells)} tight cells replaced by repair, each judged by {how}: {shown}")
    for name, net in unmapped:
        problems.add("unmapped", f"tight cell {name} is gone, its net {net} has no single driver, and the remap "
                                 f"logs name no cell of the DEF in its place")
    tight = []
    for name, group, _ in tight_cells:
        # An unmapped cell has failed above.
        judged_cells = [name] if name in components else by_driver.get(name) or by_log.get(name) or []
        for judged in judged_cells:
            if judged not in centres:
                problems.add("tight", f"tight cell {judged} has no place to judge")
                continue
            label = f"{judged} ({group})" if judged == name else f"{judged} ({group}, in place of {name})"
            tight.append((judged, *centres[judged][:2], label))
    if tight:
        classes_held = Counter(group for _, group, _ in tight_cells)
        print(f"spares: tight cells {', '.join(f'{group} {count}' for group, count in sorted(classes_held.items()))}")
        if not slvt_points and eco:
            print(f"spares: {lacking} with SLVT gates, so no tight reach is given")
        elif not slvt_points:
            problems.add("tight", f"{lacking} with SLVT gates")
        else:
            report_reach(tight, slvt_points, "tight cell", f"{scope} with SLVT gates",
                         None if eco else TIGHT_REACH_LIMIT, problems)

    # REACH BY KIND
    # What is left for the next fix, kind by kind: the farthest logic cell from an unused spare of each LVT
    # kind, and the farthest tight cell from one of each SLVT kind.
    planned = read_mix(args.mix, False, problems) + read_mix(args.fast_mix, True, problems)
    present = [kind for kind in sorted(kinds, key=kind_order) if kind not in TIES and kind not in planned]
    for kind in sorted(planned, key=kind_order) + present:
        slvt = kind.endswith("_slvt")
        cells, what = (tight, "tight cell") if slvt else (logic, "logic cell")
        if not cells:
            print(f"spares: reach of {kind} not given, no {what}s to judge")
            continue
        report_kind_reach(kind, cells, what, spares, centres, used, problems, kind in planned)

    if args.write_list:
        write_list(args.write_list, spares, centres, used, problems)
    finish(problems)


if __name__ == "__main__":
    main()
