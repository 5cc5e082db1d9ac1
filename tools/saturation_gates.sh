#!/bin/sh
# Counter saturation simulation of a netlist
set -eu
cd "$(dirname "$0")/.."

out=${1:?usage: saturation_gates.sh OUT_DIR NETLIST}
netlist=${2:?usage: saturation_gates.sh OUT_DIR NETLIST}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
simulator=${SIMULATOR:-poppy sim}
time_limit=${SATURATION_TIME_LIMIT:-2400}

# Refuse a missing netlist
if [ ! -s "$netlist" ]; then
  echo "saturation: no netlist at $netlist"
  echo "SATURATION FAIL (no netlist)"
  exit 1
fi
rm -rf "$out/cells" "$out/saturation.log"
mkdir -p "$out/cells"

# Write the scenario and the expected reports from the model
python3 tests/saturation/scenario.py "$out/scenario.txt"

# Name the kit's cell models for each threshold voltage in the netlist
# The kit ships models for the R cells only, and the L and SL cells share their functions.
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$model" > "$out/cells/$vt.$(basename "$model")"
  done
done
ls "$out"/cells/*.v | sed 's/^/-v /' > "$out/files.f"
cat tests/saturation/gates.f >> "$out/files.f"
echo "$netlist" >> "$out/files.f"
echo "saturation: $(wc -l < "$out/files.f") files, netlist $netlist"

# Run four-state from X without delays, scan inputs held at 0 by the bench
# The time limit is wall time. The bench's own watchdog counts cycles and does
# not fire when the simulation only runs slowly.
echo "saturation: $simulator, top saturation_tb, limit $time_limit s"
start=$(date +%s)
status=0
timeout --kill-after=60 "$time_limit" $simulator -f "$out/files.f" --top saturation_tb --seed 1 --threads 1 \
  --build-threads 2 --timescale 1ns/1ps -nospecify +incdir+tb +scenario="$out/scenario.txt" \
  > "$out/saturation.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "saturation: wall time $seconds s, simulator exit $status" >> "$out/saturation.log"

# Pass only on the bench's last line
grep -E '^(saturation|BENCH FAIL)' "$out/saturation.log" || true
echo "saturation: log in $out/saturation.log"
if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/saturation.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "SATURATION PASS"
else
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "saturation: stopped at the limit of $time_limit s"
  fi
  grep -iE 'error|fatal' "$out/saturation.log" | head -n 5 || true
  echo "SATURATION FAIL (simulator exit $status)"
  exit 1
fi
