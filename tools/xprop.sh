#!/bin/sh
# Reset simulation from unknown state
set -eu
cd "$(dirname "$0")/.."

out=${1:?usage: xprop.sh OUT_DIR [RTL_ROOT]}
rtl_root=${2:-.}
simulator=${SIMULATOR:-poppy sim}
mkdir -p "$out"

# List the RTL of the design description, then the models and the bench
# RTL_DEFINES holds NAME=VALUE words, such as the row count of a derivative.
design=${DESIGN:-design.json}
: > "$out/files.f"
for define in ${RTL_DEFINES:-}; do
  echo "+define+$define" >> "$out/files.f"
done
python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' \
  "$rtl_root" "$design" >> "$out/files.f"
cat tests/xprop/files.f >> "$out/files.f"
echo "xprop: $(wc -l < "$out/files.f") files, RTL from $rtl_root"

# Run four-state from X and pass only on the bench's last line
echo "xprop: $simulator, top reset_x_tb"
start=$(date +%s)
status=0
$simulator -f "$out/files.f" --top reset_x_tb --seed 1 --threads 1 --build-threads 2 --timescale 1ns/1ps > "$out/reset_x.log" 2>&1 || status=$?
grep '^xprop:' "$out/reset_x.log" || true
echo "xprop: $(( $(date +%s) - start )) s, log in $out/reset_x.log"
if [ "$status" -eq 0 ] && [ "$(grep -E '^XPROP (PASS|FAIL)' "$out/reset_x.log" | tail -n 1)" = "XPROP PASS" ]; then
  echo "XPROP PASS"
else
  grep -E "ERROR|Error|error" "$out/reset_x.log" | head -n 5 || true
  echo "XPROP FAIL (simulator exit $status)"
  exit 1
fi
