#!/bin/sh
# Scan shift simulation of the final netlist
set -eu
cd "$(dirname "$0")/.."

out=${1:?usage: scan_sim.sh OUT_DIR NETLIST [CHAIN_TABLE]}
netlist=${2:?usage: scan_sim.sh OUT_DIR NETLIST [CHAIN_TABLE]}
chain_table=${3:-}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
simulator=${SIMULATOR:-poppy sim}
mkdir -p "$out/cells"
failed=0

# Trace the chains in the netlist
start=$(date +%s)
python3 scripts/scan_chains.py "$netlist" --include "$out/traced_chains.svh" || failed=1
if [ -n "$chain_table" ]; then
  echo "scan: expecting the chains of $chain_table"
  cp "$chain_table" "$out/scan_chains.svh"
else
  cp "$out/traced_chains.svh" "$out/scan_chains.svh"
fi

# Name the kit's cell models for each threshold voltage in the netlist
# The kit ships models for the R cells only, and the L and SL cells share their functions.
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$model" > "$out/cells/$vt.$(basename "$model")"
  done
done
ls "$out"/cells/*.v | sed 's/^/-v /' > "$out/files.f"
cat tests/scan/files.f >> "$out/files.f"
echo "$netlist" >> "$out/files.f"

# Shift through every chain from X
echo "scan: $simulator, top scan_shift_tb, $netlist"
status=0
$simulator -f "$out/files.f" --top scan_shift_tb --seed 1 --threads 1 --build-threads 2 --timescale 1ns/1ps -nospecify \
  +incdir+"$out" > "$out/scan_shift.log" 2>&1 || status=$?
grep '^scan:' "$out/scan_shift.log" || true
echo "scan: $(( $(date +%s) - start )) s, log in $out/scan_shift.log"
if [ "$status" -ne 0 ] || [ "$(grep -E '^SCAN (PASS|FAIL)' "$out/scan_shift.log" | tail -n 1)" != "SCAN PASS" ]; then
  grep -iE 'error|fatal' "$out/scan_shift.log" | head -n 5 || true
  failed=1
fi
if [ "$failed" -eq 0 ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL (simulator exit $status)"
  exit 1
fi
