#!/bin/sh
set -eu

if [ $# -ne 3 ] || [ -z "${EQUIV_LIBS:-}" ]; then
  echo "usage: EQUIV_LIBS='STD.lib.. MACRO.lib..' $0 NETLIST STAGES WORK" >&2
  exit 1
fi
netlist=$1
stages=$2
work=$3
here=$(dirname "$0")
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
rtl=${EQUIV_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

for input in "$netlist" "$stages" $EQUIV_LIBS $rtl; do
  if [ ! -e "$input" ]; then
    echo "eqcheck: missing input $input" >&2
    exit 1
  fi
done

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the netlist, so both copies lose them.
lib_options=""
for lib in $EQUIV_LIBS; do
  lib_options="$lib_options --lib $lib"
done
if ! gatesyn ref --top "$top" $lib_options --remove-port scan_out \
    -o "$work/in/reference.v" --findings "$work/in/reference.findings" $rtl > "$work/reference.log" 2>&1; then
  tail -20 "$work/reference.log" >&2
  exit 1
fi

# An x in the RTL (a read past the end of an array, say) leaves synthesis free to pick any value, and the
# check then has to accept any value there too.
golden_x=free
if grep -E "^(x|undriven|full_case|parallel_case) " "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# NETLIST
perl -0pe '
  s{(module\s+\Q'"$top"'\E\s*\()(.*?)(\);)}{ my ($head, $ports, $tail) = ($1, $2, $3);
    $ports =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$head$ports$tail" }se;
  s{^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)}{$1wire$2}m;
' "$netlist" > "$work/in/netlist.v"
if grep -q "output.*scan_out" "$work/in/netlist.v"; then
  echo "eqcheck: scan_out is still a port of the netlist copy" >&2
  exit 1
fi
cp -r "$stages" "$work/in/stages"

# JOB
liberty=""
for lib in $EQUIV_LIBS; do
  cp "$lib" "$work/in/"
  liberty="$liberty${liberty:+, }in/$(basename "$lib")"
done
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$liberty|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET:-1800}|" \
    "$here/gfe.job.in" > "$work/job.yaml"

# CHECK
# Only exit 0 is a proof; 2 (no answer) and above fail as well.
cd "$work"
eqcheck --config job.yaml
