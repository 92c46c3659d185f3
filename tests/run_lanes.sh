#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_lanes.sh
# Sustained rates at another lane count
# ----------------------------------------------------------------------
#
# Usage: tests/run_lanes.sh [-j JOBS] LANES [CASE ...]

set -euo pipefail

cd "$(dirname "$0")/.."

jobs=3
while getopts "j:" option; do
  case $option in
    j) jobs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 1 ] || { echo "usage: $0 [-j JOBS] LANES [CASE ...]"; exit 2; }
lanes=$1
shift
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(workload incompressible)

build=build/lanes$lanes
mkdir -p "$build"

# ----------------------------------------------------------------------
# Cases and design at this lane count
# ----------------------------------------------------------------------

python3 tests/cases/gen_cases.py --lanes "$lanes" --out "$build/cases" "${cases[@]}"

# The bench may not override parameters, so the top's default is changed in a copy.
sed -E "s/(parameter int LANES = )6\b/\1$lanes/" rtl/zfa_top.sv > "$build/zfa_top.sv"
grep -q "parameter int LANES = $lanes\b" "$build/zfa_top.sv" || {
  echo "rtl/zfa_top.sv: no LANES default of 6 to change"
  exit 1
}

python3 - "$build" <<'EOF'
import glob, json, sys

build = sys.argv[1]
design = json.load(open("designs/zfa_top.json"))
files = []
for name in design["files"] + design["bench"]["files"]:
    for match in sorted(glob.glob(name)):
        match = f"{build}/zfa_top.sv" if match == "rtl/zfa_top.sv" else match
        if match not in files:
            files.append(match)
open(f"{build}/files.f", "w").write("\n".join(files) + "\n")
EOF

# ----------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module zfa_tb \
  --Mdir "$build/obj" -o bench -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -f "$build/files.f" > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "bench build failed; see $build/build.log"
    exit 1
  }

status=0
for name in "${cases[@]}"; do
  log=$build/run.$name.log
  "$build/obj/bench" +verilator+seed+1 "+test=$name" "+cases=$build/cases" +period_ns=1 > "$log" 2>&1 || true
  last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^FIGURE lanes $lanes$" "$log"; then
    echo "$name: FAIL at $lanes lanes; see $log"
    grep -m 3 '^ERROR' "$log" || true
    status=1
  fi
  grep '^FIGURE' "$log" | sed "s/^/$name: /"
done
exit $status
