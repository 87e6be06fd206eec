#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/scan/run.sh --build DIR --netlist FILE --spare-prefix PREFIX [--stitch-log FILE] [--break si|se|spare|spare-si]"
build=""
netlist=""
spare_prefix=""
stitch_log=""
break_pin=""
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2;;
    --netlist) netlist=$2; shift 2;;
    --spare-prefix) spare_prefix=$2; shift 2;;
    --stitch-log) stitch_log=$2; shift 2;;
    --break) break_pin=$2; shift 2;;
    *) echo "$usage" >&2; exit 2;;
  esac
done
[ -n "$build" ] && [ -n "$netlist" ] && [ -n "$spare_prefix" ] || { echo "$usage" >&2; exit 2; }
case $break_pin in ""|si|se|spare|spare-si) ;; *) echo "$usage" >&2; exit 2;; esac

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
for file in "$netlist" ${stitch_log:+"$stitch_log"}; do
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
# is on the net that drives that flop's SI.
if [ -n "$break_pin" ]; then
  broken="$build/broken.v"
  python3 - "$netlist" "$broken" "$break_pin" "$spare_prefix" <<'EOF'
import bisect
import re
import sys

source, target, mode, prefix = sys.argv[1:5]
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
  --spare-prefix "$spare_prefix" --package "$build/scan_chains.sv" || status=1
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
