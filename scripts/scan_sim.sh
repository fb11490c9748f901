#!/usr/bin/env bash
# Scan shift of one netlist in Icarus: usage scan_sim.sh NETLIST WORK_DIR CELL_MODELS
set -u

netlist=$1
work=$2
models=$3
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
start=$(date +%s)

# Chains and the shift netlist. A broken chain still goes to the simulation,
# which then shows where its pattern went.
python3 "$here/scripts/scan_chains.py" "$netlist" --hex "$work/chains.hex" --order "$work/chains.txt" \
  --prune "$work/shift_netlist.v" --models "$models" > "$work/chains.log" 2>&1
chains_status=$?
grep -v '^chain ' "$work/chains.log"
test -s "$work/chains.hex" && test -s "$work/shift_netlist.v" || { echo "SCAN FAIL"; exit 1; }

rm -f "$work/shift.vvp"
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb "$models" "$work/shift_netlist.v" \
  "$here/tb/scan_shift_tb.sv" > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; echo "SCAN FAIL"; exit 1; }

vvp -n "$work/shift.vvp" +chains="$work/chains.hex" > "$work/shift.log" 2>&1
sim_status=$?
grep -E '^chains? ' "$work/shift.log"
echo "scan shift of $(basename "$netlist"): $(( $(date +%s) - start )) s"

verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$work/shift.log" | tail -n 1)
if [ $chains_status -ne 0 ] || [ $sim_status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
