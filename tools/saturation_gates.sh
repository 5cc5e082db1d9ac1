#!/bin/sh
# Counter saturation simulation of a netlist
set -eu
cd "$(dirname "$0")/.."

out=${1:?usage: saturation_gates.sh OUT_DIR NETLIST}
netlist=${2:?usage: saturation_gates.sh OUT_DIR NETLIST}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
simulator=${SIMULATOR:-poppy sim}
time_limit=${SATURATION_TIME_LIMIT:-2400}
start=${SATURATION_START:-x}
top=sketch_engine

# Map the start state to the simulator's options
# The start is set in the sequential tables of the cells, which only the netlist has.
# The SRAM models are plain arrays and start at X from every start.
case $start in
  x) start_options= ;;
  ones) start_options="-initreg 1" ;;
  random:*[!0-9]* | random:) start_options=bad ;;
  random:*) start_options="-initreg $start" ;;
  *) start_options=bad ;;
esac
if [ "$start_options" = bad ]; then
  echo "saturation: unknown start $start, expected x, ones or random:SEED"
  echo "SATURATION FAIL (start $start)"
  exit 1
fi

# Refuse a missing netlist
if [ ! -s "$netlist" ]; then
  echo "saturation: no netlist at $netlist"
  echo "SATURATION FAIL (no netlist)"
  exit 1
fi
rm -rf "$out/cells" "$out/saturation.log" "$out/start.log"
mkdir -p "$out/cells"

# Write the scenario and the expected reports from the model
python3 tests/saturation/scenario.py "$out/scenario.txt" --rows "${ROWS:-6}"

# Name the kit's cell models for each threshold voltage in the netlist
# The kit ships models for the R cells only, and the L and SL cells share their functions.
# Turn the QN flops' models round to store the data true and invert it at the pin. As
# shipped they store it inverted, so a start of ones would load 0 into every register.
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" \
      -e 's/altos_dff (int_fwire_IQN, notifier, \([A-Za-z_]*\), int_fwire_d, xcr_0);/wire int_fwire_data, int_fwire_stored; not (int_fwire_data, int_fwire_d); altos_dff (int_fwire_stored, notifier, \1, int_fwire_data, xcr_0); not (int_fwire_IQN, int_fwire_stored);/' \
      "$model" > "$out/cells/$vt.$(basename "$model")"
  done
done
ls "$out"/cells/*.v | sed 's/^/-v /' > "$out/files.f"
cat tests/saturation/gates.f >> "$out/files.f"
echo "$netlist" >> "$out/files.f"
echo "saturation: $(wc -l < "$out/files.f") files, netlist $netlist, start $start"

# Read every register before the first clock edge
# A start that the simulator ignored would run as from X and could still pass.
python3 tests/saturation/start_probe.py "$netlist" "$out/start_probe.sv" --top $top
status=0
$simulator -f "$out/files.f" "$out/start_probe.sv" --top saturation_start --seed 1 --threads 1 --build-threads 2 \
  --timescale 1ns/1ps -nospecify +incdir+tb $start_options +start="$start" > "$out/start.log" 2>&1 || status=$?
grep '^start:' "$out/start.log" | sed 's/^/saturation: /' || true
if [ "$status" -ne 0 ] || [ "$(grep -E '^START (PASS|FAIL)' "$out/start.log" | tail -n 1)" != "START PASS" ]; then
  grep -iE 'error|fatal' "$out/start.log" | head -n 5 || true
  echo "saturation: the registers do not hold the start $start, log in $out/start.log"
  echo "SATURATION FAIL (start $start not taken)"
  exit 1
fi

# Run without delays, scan inputs held at 0 by the bench
# The time limit is wall time. The bench's own watchdog counts cycles and does
# not fire when the simulation only runs slowly.
echo "saturation: $simulator, top saturation_tb, start $start, limit $time_limit s"
echo "saturation: netlist $netlist, start $start" > "$out/saturation.log"
begin=$(date +%s)
status=0
timeout --kill-after=60 "$time_limit" $simulator -f "$out/files.f" --top saturation_tb --seed 1 --threads 1 \
  --build-threads 2 --timescale 1ns/1ps -nospecify $start_options +incdir+tb +scenario="$out/scenario.txt" \
  >> "$out/saturation.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - begin ))
echo "saturation: wall time $seconds s, start $start, simulator exit $status" >> "$out/saturation.log"

# Pass only on the bench's last line
grep -E '^(saturation|BENCH FAIL)' "$out/saturation.log" || true
echo "saturation: log in $out/saturation.log"
if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/saturation.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "SATURATION PASS (start $start)"
else
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "saturation: stopped at the limit of $time_limit s"
  fi
  grep -iE 'error|fatal' "$out/saturation.log" | head -n 5 || true
  echo "SATURATION FAIL (start $start, simulator exit $status)"
  exit 1
fi
