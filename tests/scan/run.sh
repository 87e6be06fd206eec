#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/scan/run.sh --build DIR --netlist FILE --spare-prefix PREFIX [--stitch-log FILE] [--eco-log FILE] [--break si|se|spare|spare-si|eco-spare|eco-spare-listed]"
build=""
netlist=""
spare_prefix=""
stitch_log=""
eco_log=""
break_pin=""
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2;;
    --netlist) netlist=$2; shift 2;;
    --spare-prefix) spare_prefix=$2; shift 2;;
    --stitch-log) stitch_log=$2; shift 2;;
    --eco-log) eco_log=$2; shift 2;;
    --break) break_pin=$2; shift 2;;
    *) echo "$usage" >&2; exit 2;;
  esac
done
[ -n "$build" ] && [ -n "$netlist" ] && [ -n "$spare_prefix" ] || { echo "$usage" >&2; exit 2; }
case $break_pin in ""|si|se|spare|spare-si|eco-spare|eco-spare-listed) ;; *) echo "$usage" >&2; exit 2;; esac

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)

if [ -z "${SCAN_SIM:-}" ]; then
  echo "scan: SCAN_SIM is not set, so nothing was simulated" >&2
  exit 2
fi
if [ -z "${LEFS:-}" ]; then
  echo "scan: LEFS is not set, so pin directions are unknown" >&2
  exit 2
fi
for file in "$netlist" ${stitch_log:+"$stitch_log"} ${eco_log:+"$eco_log"}; do
  [ -f "$file" ] || { echo "scan: $file is missing" >&2; exit 1; }
done
platform=${PLATFORM:-$FLOW_HOME/platforms/asap7}

# CELL MODELS
# The kit models only its RVT cells, so run-time copies are renamed to the LVT names that the netlist
# uses (and to the SLVT names too where a speed grade's netlist has SLVT cells), and the clock gate comes
# from models/. Each flop gets 10 ps from clock to output, because with zero delay a flop behind clock
# buffers can take its neighbour's new value (Icarus does so).
cells="$build/cells"
rm -rf "$cells"
mkdir -p "$cells"
flavours=L
if grep -q '_ASAP7_75t_SL\b' "$netlist"; then
  flavours="L SL"
fi
for flavour in $flavours; do
  for model in "$platform"/verilog/stdcell/asap7sc7p5t_*.v "$platform"/verilog/stdcell/empty.v; do
    awk '/^module ICGx1_ASAP7_75t_R[ (]/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' "$model" \
      | sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" -e 's/^\tbuf (\(QN\?\), /\tbuf #0.01 (\1, /' \
      > "$cells/$(basename "$model" .v)_$flavour.v"
  done
done
grep -q 'buf #0.01 (QN' "$cells"/asap7sc7p5t_SEQ_*_L.v || { echo "scan: no flop model took the clock-to-output delay" >&2; exit 1; }

# BAD INPUT
# The middle scan flop of the netlist that is not a spare, in file order, gets its SI or SE pin tied low
# in a copy. With spare it is renamed as a spare flop, and with spare-si a spare flop is added whose SI
# is on the net that drives that flop's SI. With eco-spare a spare flop is stitched in front of it, on
# its clock and scan enable, as the ECO stitches a used spare, and the ECO log of the copy is the given
# one (or the stitching log) with that chain one flop longer. It leaves the spare out of the log, and
# eco-spare-listed lists it.
if [ -n "$break_pin" ]; then
  broken="$build/broken.v"
  base_log=""
  case $break_pin in
    eco-spare*)
      base_log=${eco_log:-$stitch_log}
      [ -n "$base_log" ] || { echo "scan: $break_pin needs a stitching or ECO log" >&2; exit 2; }
      eco_log="$build/eco.log";;
  esac
  # shellcheck disable=SC2086
  python3 - "$netlist" "$broken" "$break_pin" "$spare_prefix" "$base_log" "$eco_log" $LEFS <<'EOF'
import bisect
import re
import sys

source, target, mode, prefix, base_log, eco_log = sys.argv[1:7]
lefs = sys.argv[7:]
pin = "SE" if mode == "se" else "SI"
text = open(source).read()
flops = list(re.finditer(r"\n\s*(SDF\S+)\s+(\S+)\s*\(", text))
starts = [flop.start() for flop in flops]
pins = []
for match in re.finditer(r"\." + pin + r"\(([^()]*)\)", text):
    owner = bisect.bisect_left(starts, match.start()) - 1
    if owner < 0:
        sys.exit(f"scan: a {pin} pin comes before the first scan flop")
    if not flops[owner].group(2).lstrip("\\").startswith(prefix):
        pins.append((match, flops[owner]))
if not pins:
    sys.exit(f"scan: the netlist has no {pin} pin")
chosen, flop = pins[len(pins) // 2]
owner = flop.group(2)
spare = next(f"{prefix}0_sdf_{n}" for n in range(len(flops) + 1)
             if not re.search(r"\s" + re.escape(f"{prefix}0_sdf_{n}") + r"\s", text))
if mode == "spare":
    print(f"scan: bad input, {owner} renamed to {spare}")
    text = text[:flop.start(2)] + spare + text[flop.end(2):]
elif mode == "spare-si":
    print(f"scan: bad input, {spare} added with its SI on {chosen.group(1)}")
    end = text.rindex("endmodule")
    cell = f" {flop.group(1)} {spare} (.CLK(1'b0), .D(1'b0), .SE(1'b0), .SI({chosen.group(1)}), .QN());\n"
    text = text[:end] + cell + text[end:]
elif mode.startswith("eco-spare"):
    sys.path.insert(0, "tests/scan")
    import chains

    inputs, instances, assigns = chains.parse(source)
    outputs = chains.read_outputs(lefs)
    drivers = {net: (name, pin) for name, (cell, pins) in instances.items()
               for pin in outputs.get(cell, ()) for net in pins.get(pin, [])}
    scan_cells = {cell for cell, pins in instances.values() if "SI" in pins}
    count = sum(1 for name in inputs if name.startswith("scan_in["))
    index = next((k for k in range(count)
                  if owner in chains.trace(k, inputs, instances, assigns, drivers, scan_cells, set())[0]), None)
    if index is None:
        sys.exit(f"scan: {owner} is on no chain")
    lengths = chains.read_lengths(base_log)
    if index not in lengths:
        sys.exit(f"scan: {base_log} gives no length for chain {index}")
    lengths[index] += 1

    connections = text[flop.end():text.index(");", flop.end())]
    clock = re.search(r"\.CLK\(([^()]*)\)", connections)
    enable = re.search(r"\.SE\(([^()]*)\)", connections)
    if not clock or not enable:
        sys.exit(f"scan: {owner} has no CLK or SE pin")
    net = f"{spare}_qn"
    if re.search(r"\s" + re.escape(net) + r"\s", text):
        sys.exit(f"scan: the netlist has a net {net} already")
    listed = mode == "eco-spare-listed"
    print(f"scan: bad input, {spare} stitched into chain {index} in front of {owner}, "
          + ("listed as used" if listed else "not listed as used"))
    end = text.rindex("endmodule")
    cell = (f" {flop.group(1)} {spare} (.CLK({clock.group(1)}), .D(1'b0), .SE({enable.group(1)}),"
            f" .SI({chosen.group(1)}), .QN({net}));\n")
    text = text[:end] + cell + text[end:]
    text = text[:chosen.start()] + f".SI({net})" + text[chosen.end():]
    first_wire = re.search(r"\n\s*wire\s", text)
    if not first_wire:
        sys.exit("scan: the netlist declares no wire")
    text = text[:first_wire.start()] + f"\n wire {net};" + text[first_wire.start():]

    with open(base_log) as stream:
        used = [line for line in stream if line.split()[:2] == ["spare:", "used"]]
    with open(eco_log, "w") as stream:
        stream.writelines(used)
        if listed:
            stream.write(f"spare: used {spare} scan_check_spare\n")
        for chain, length in sorted(lengths.items()):
            stream.write(f"scan: chain {chain} has {length} flops\n")
else:
    print(f"scan: bad input, {pin} of {owner} tied to 1'b0 in place of {chosen.group(1)}")
    text = text[:chosen.start()] + f".{pin}(1'b0)" + text[chosen.end():]
open(target, "w").write(text)
EOF
  netlist=$broken
fi

# CHAINS
status=0
# shellcheck disable=SC2086
python3 tests/scan/chains.py --netlist "$netlist" --lef $LEFS ${stitch_log:+--stitch-log "$stitch_log"} \
  ${eco_log:+--eco-log "$eco_log"} --spare-prefix "$spare_prefix" --package "$build/scan_chains.sv" || status=1
[ -f "$build/scan_chains.sv" ] || exit 1

# SHIFT
{
  ls "$cells"/*.v
  ls models/*.v
  echo "$build/scan_chains.sv"
  echo "$netlist"
  echo tests/scan/scan_tb.sv
} > "$build/files.f"
log="$build/scan.log"
start=$(date +%s)
simulation=0
# shellcheck disable=SC2086
$SCAN_SIM "$build/files.f" > "$log" 2>&1 || simulation=$?
seconds=$(( $(date +%s) - start ))

# RESULT
grep '^scan:' "$log" || true
if [ "$simulation" -ne 0 ]; then
  echo "scan: the simulation exited with $simulation after $seconds s, last lines of $log:"
  tail -15 "$log"
  exit 1
fi
if ! grep -q '^scan: PASS$' "$log"; then
  grep -q '^scan: FAIL$' "$log" || { echo "scan: the bench ended without a result, see $log"; tail -15 "$log"; }
  exit 1
fi
echo "scan: $seconds s"
exit $status
