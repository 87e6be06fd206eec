#!/usr/bin/env python3
import argparse
import os
import sys
import time

HEADER = "epoch mem_used_mb load_1min host_busy_pct tree_pct other_pct top_other"


def fail(text):
    print(f"host_sample: {text}", file=sys.stderr)
    sys.exit(1)


# PROC READERS
def host_ticks():
    """Busy and total ticks of all CPUs together."""
    with open("/proc/stat") as handle:
        fields = [int(value) for value in handle.readline().split()[1:9]]
    idle = fields[3] + fields[4]  # idle and iowait
    total = sum(fields)
    return total - idle, total


def memory_used_mb():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0])
    return (values["MemTotal"] - values["MemAvailable"]) // 1024


def load_1min():
    with open("/proc/loadavg") as handle:
        return float(handle.read().split()[0])


def process_stat(pid):
    """Name, state, parent, start time, own ticks and reaped children's ticks, or None once gone."""
    try:
        with open(f"/proc/{pid}/stat") as handle:
            text = handle.read()
    except OSError:
        return None
    name = text[text.index("(") + 1:text.rindex(")")]
    fields = text[text.rindex(")") + 2:].split()
    return {
        "name": name.replace(" ", "_"),
        "state": fields[0],
        "parent": int(fields[1]),
        "start": int(fields[19]),
        "own": int(fields[11]) + int(fields[12]),
        "children": int(fields[13]) + int(fields[14]),
    }


def processes():
    found = {}
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            stat = process_stat(int(entry))
            if stat is not None:
                found[int(entry)] = stat
    return found


def tree_of(root, table):
    below = {}
    for pid, stat in table.items():
        below.setdefault(stat["parent"], []).append(pid)
    tree, waiting = set(), [root]
    while waiting:
        pid = waiting.pop()
        if pid in table and pid not in tree:
            tree.add(pid)
            waiting.extend(below.get(pid, ()))
    return tree


def root_alive(root, start):
    stat = process_stat(root)
    return stat is not None and stat["start"] == start and stat["state"] not in ("Z", "X")


# SHARES
# A process that ended since the last sample is charged to its parent, and to the parent's side, once the
# parent reaps it: the parent's children ticks then grow by the whole life of the child, so what was
# already counted of the child at the last sample is taken off the parent again.
def shares(before, after, tree):
    used = {True: 0, False: 0}
    own = {}
    for pid, stat in after.items():
        old = before["table"].get(pid)
        if old is not None and old["start"] != stat["start"]:
            old = None
        delta = stat["own"] - (old["own"] if old else 0)
        delta += stat["children"] - (old["children"] if old else 0)
        used[pid in tree] += delta
        own[pid] = delta
    for pid, old in before["table"].items():
        stat = after.get(pid)
        if stat is None or stat["start"] != old["start"]:
            parent = old["parent"]
            used[parent in tree if parent in after else parent in before["tree"]] -= old["own"] + old["children"]
            if parent in own:
                own[parent] -= old["own"] + old["children"]
    return max(used[True], 0), max(used[False], 0), own


def sample(root, previous):
    busy, total = host_ticks()
    table = processes()
    tree = tree_of(root, table) if root in table else previous["tree"] & table.keys()
    current = {"busy": busy, "total": total, "table": table, "tree": tree}
    span = max(total - previous["total"], 1)
    tree_ticks, other_ticks, own = shares(previous, table, tree)
    top = "-"
    others = [(ticks, pid) for pid, ticks in own.items() if pid not in tree]
    if others:
        ticks, pid = max(others)
        if 100.0 * ticks / span > previous["top_over"]:
            top = f"{table[pid]['name']}:{pid}:{100.0 * ticks / span:.1f}"
    line = (f"{int(time.time())} {memory_used_mb()} {load_1min():.2f} {100.0 * (busy - previous['busy']) / span:.1f} "
            f"{100.0 * tree_ticks / span:.1f} {100.0 * other_ticks / span:.1f} {top}")
    current["top_over"] = previous["top_over"]
    return line, current


def main():
    parser = argparse.ArgumentParser(description="Sample the host's memory, load and CPU shares while a run lasts.")
    parser.add_argument("--pid", type=int, required=True, help="root of the run's process tree; sampling stops when it exits")
    parser.add_argument("--out", required=True, help="file that each sample line is appended to")
    parser.add_argument("--every", type=float, default=15.0, help="seconds between samples")
    parser.add_argument("--top-over", type=float, default=3.0,
                        help="percent of the host above which the busiest other process is named")
    args = parser.parse_args()
    if args.every <= 0:
        fail(f"--every must be above 0 s, not {args.every:g}")

    # INPUTS
    root = process_stat(args.pid)
    if root is None or root["state"] in ("Z", "X"):
        fail(f"no running process {args.pid}")
    try:
        handle = open(args.out, "a", buffering=1)
    except OSError as error:
        fail(f"cannot write {args.out} ({error.strerror})")

    # SAMPLES
    # The root is polled every second, so a last, shorter interval is written as soon as it exits.
    with handle:
        if handle.tell() == 0:
            print(HEADER, file=handle)
        busy, total = host_ticks()
        table = processes()
        state = {"busy": busy, "total": total, "table": table, "tree": tree_of(args.pid, table),
                 "top_over": args.top_over}
        alive = True
        while alive:
            deadline = time.monotonic() + args.every
            while alive and time.monotonic() < deadline:
                time.sleep(min(1.0, max(deadline - time.monotonic(), 0.0)))
                alive = root_alive(args.pid, root["start"])
            line, state = sample(args.pid, state)
            print(line, file=handle)


if __name__ == "__main__":
    main()
