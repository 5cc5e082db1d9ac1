#!/bin/sh
# Counter saturation simulation of the RTL
set -eu
cd "$(dirname "$0")/.."

out=${1:?usage: saturation.sh OUT_DIR [RTL_ROOT]}
rtl_root=${2:-.}
simulator=${SIMULATOR:-poppy sim}
mkdir -p "$out"

# Write the scenario and the expected reports from the model
python3 tests/saturation/scenario.py "$out/scenario.txt" --rows "${ROWS:-6}"

# List the RTL of the design description, then the models and the bench
# RTL_DEFINES holds NAME=VALUE words, such as the row count of a derivative.
design=${DESIGN:-design.json}
: > "$out/files.f"
for define in ${RTL_DEFINES:-}; do
  echo "+define+$define" >> "$out/files.f"
done
python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' \
  "$rtl_root" "$design" >> "$out/files.f"
cat tests/saturation/files.f >> "$out/files.f"
echo "saturation: $(wc -l < "$out/files.f") files, RTL from $rtl_root"

# Run and pass only on the bench's last line
echo "saturation: $simulator, top saturation_tb"
start=$(date +%s)
status=0
$simulator -f "$out/files.f" --top saturation_tb --seed 1 --threads 1 --build-threads 2 --timescale 1ns/1ps \
  +incdir+tb +scenario="$out/scenario.txt" > "$out/saturation.log" 2>&1 || status=$?
grep -E '^(saturation|BENCH FAIL)' "$out/saturation.log" || true
echo "saturation: $(( $(date +%s) - start )) s, log in $out/saturation.log"
if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/saturation.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "SATURATION PASS"
else
  grep -iE 'error|fatal' "$out/saturation.log" | head -n 5 || true
  echo "SATURATION FAIL (simulator exit $status)"
  exit 1
fi
