#!/usr/bin/env bash
set -euo pipefail

build=${1:?usage: tests/run_bench.sh BUILD_DIR [+test=NAME ...]}
shift
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

period=${PERIOD_NS:-0.8889}
jobs=${JOBS:-6}
# A patched copy of the design (an ECO's) is run by naming its design description.
design=${BENCH_DESIGN:-design.json}
export design

# RUNS AND FILES
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["design"]))["bench"]["plusargs"]))')
fi
python3 - > "$build/files.f" <<'EOF'
import glob, json, os
design = json.load(open(os.environ["design"]))
files = sorted(glob.glob("models/*.v")) + design["files"] + design["bench"]["files"]
print("\n".join(files))
EOF

# The simulator's own command line lives with the tool settings.
if [ -z "${BENCH_SIM:-}" ]; then
  BENCH_SIM=$(printf 'show:\n\t@echo $(BENCH_SIM)\n' | make -s --no-print-directory -f tools/tools.mk -f - show)
fi
if [ -z "$BENCH_SIM" ]; then
  echo "run_bench: BENCH_SIM is not set and tools/tools.mk gives none" >&2
  exit 2
fi

# BUILD
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module gfe_tb -j "$jobs" -Mdir "$build/verilator" -o gfe_tb -f "$build/files.f" \
  > "$build/verilator_build.log" 2>&1 || { tail -30 "$build/verilator_build.log"; exit 1; }

# RUNS
run_one() {
  local simulator=$1 plusargs=$2 name log start status
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  log="$build/$simulator/$name.log"
  mkdir -p "$build/$simulator"
  start=$(date +%s.%N)
  status=0
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/verilator/gfe_tb" $plusargs +period_ns="$period" > "$log" 2>&1 || status=$?
  else
    # shellcheck disable=SC2086
    $BENCH_SIM "$build/files.f" $plusargs +period_ns="$period" > "$log" 2>&1 || status=$?
  fi
  local seconds last
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator adds its own report lines, each starting with "- ", after $finish
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-10s %-22s PASS %6.1f s %s\n' "$simulator" "$plusargs" "$seconds" \
      "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf '%-10s %-22s FAIL %6.1f s %s\n' "$simulator" "$plusargs" "$seconds" \
      "$(grep -h -m1 -i 'BENCH FAIL\|error' "$log" || echo "exit $status, last line: $last")"
  fi
}
export -f run_one
export build period BENCH_SIM

for simulator in verilator sim; do
  printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$0" "$1"' "$simulator" {}
done | tee "$build/summary.txt"

total=$(grep -c . "$build/summary.txt")
failed=$(grep -c ' FAIL ' "$build/summary.txt" || true)
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
