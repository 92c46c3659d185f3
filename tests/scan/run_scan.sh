#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_scan.sh
# Traces and shifts every scan chain of one level
# ----------------------------------------------------------------------
#
# run_scan.sh LEVEL NETLIST REPORT CELLS BUILD THREADS [REFERENCE]
# LEVEL is zfa_lane or zfa_top. At the top each lane is replaced by
# tests/scan/zfa_lane_stub.sv, one flip-flop a chain. Each chain of
# REFERENCE, a netlist of an earlier stage, must hold the same
# flip-flops in the same order.

set -uo pipefail

cd "$(dirname "$0")/../.."

level=$1
netlist=$2
report=$3
cells=$4
build=$5
threads=$6
reference=${7:-}

case $level in
  zfa_lane) shell=scan_lane_shell; blocks=() ;;
  zfa_top)  shell=scan_top_shell;  blocks=(tests/scan/zfa_lane_stub.sv) ;;
  *)        echo "run_scan: unknown level $level"; exit 2 ;;
esac

for file in "$netlist" "$report" "$cells" ${reference:+"$reference"}; do
  test -s "$file" || { echo "run_scan: $file is missing or empty"; exit 1; }
done
mkdir -p "$build"

models=("$cells" tb/models/*.sv tests/scan/clock_gates.sv "${blocks[@]}")

# Fill and taps have neither pins nor models, and the top's final netlist
# holds about three million of them.
grep -Ev '^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\s*$' "$netlist" > "$build/netlist.v"

# ----------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------

python3 tests/scan/chains.py --netlist "$build/netlist.v" --report "$report" \
  ${reference:+--reference "$reference"} --models "${models[@]}" --table "$build/chains.txt" \
  | tee "$build/trace.txt"
trace=${PIPESTATUS[0]}

# ----------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------

printf '%s\n' "${models[@]}" "$build/netlist.v" "tests/scan/$shell.sv" tests/scan/scan_tb.sv > "$build/files.f"
chains=$(awk 'NR == 1 { print $2 }' "$build/chains.txt")
start=$(date +%s)
/usr/bin/time -o "$build/sim.time" -f '%M' \
  tools/scan_sim.sh "$build" "$build/files.f" "$shell" "$chains" "$build/chains.txt" "$threads" \
  > "$build/sim.log" 2>&1
sim=$?
grep -v '^\s*$' "$build/sim.log" | tail -n $((chains + 8))
peak=$(tail -n 1 "$build/sim.time" 2>/dev/null | grep -E '^[0-9]+$')
echo "$level: shift simulation exit $sim after $(( $(date +%s) - start )) s, peak $(( ${peak:-0} / 1024 )) MB"

if [ "$trace" -ne 0 ] || [ "$sim" -ne 0 ] || ! grep -q '^scan: PASS' "$build/sim.log"; then
  echo "$level: scan FAIL"
  exit 1
fi
echo "$level: scan PASS"
