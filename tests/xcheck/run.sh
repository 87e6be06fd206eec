#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/xcheck/run.sh BUILD_DIR [--edit RTL_FILE SED_EXPRESSION]"
build=${1:?$usage}
shift
edit_file=""
edit_expression=""
if [ $# -gt 0 ]; then
  [ "$1" = --edit ] && [ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }
  edit_file=$2
  edit_expression=$3
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)

if [ -z "${XCHECK_SIM:-}" ]; then
  echo "xcheck: XCHECK_SIM is not set, so nothing was simulated" >&2
  exit 2
fi

# FILES
# A patched copy of the design (an ECO's) is checked by naming its design description.
design=${XCHECK_DESIGN:-design.json}
mapfile -t files < <(
  ls models/*.v
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  echo tests/xcheck/xcheck_tb.sv
)
missing=0
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: $file is missing" >&2
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

# BAD INPUT
# A copy of one RTL file, edited by sed, takes its place in the list. rtl/ itself is never touched.
if [ -n "$edit_file" ]; then
  mkdir -p "$build/edited"
  copy="$build/edited/$(basename "$edit_file")"
  sed -e "$edit_expression" "$edit_file" > "$copy"
  if cmp -s "$edit_file" "$copy"; then
    echo "xcheck: '$edit_expression' changes nothing in $edit_file" >&2
    exit 2
  fi
  echo "xcheck: simulating an edited copy of $edit_file"
  diff "$edit_file" "$copy" | sed 's/^/  /' || true
  for i in "${!files[@]}"; do
    [ "${files[$i]}" = "$edit_file" ] && files[$i]=$copy
  done
fi
printf '%s\n' "${files[@]}" > "$build/files.f"

# RUN
log="$build/xcheck.log"
start=$(date +%s)
status=0
# shellcheck disable=SC2086
$XCHECK_SIM "$build/files.f" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# RESULT
grep '^xcheck:' "$log" || true
if [ "$status" -ne 0 ]; then
  echo "xcheck: the simulation exited with $status after $seconds s, last lines of $log:"
  tail -15 "$log"
  exit 1
fi
if ! grep -q '^xcheck: PASS$' "$log"; then
  grep -q '^xcheck: FAIL$' "$log" || { echo "xcheck: the bench ended without a result, see $log"; tail -15 "$log"; }
  exit 1
fi
echo "xcheck: $seconds s"
