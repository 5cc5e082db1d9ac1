#!/bin/sh
# Build and run the unit testbenches with Verilator
set -eu
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/units}
row_update=${ROW_UPDATE:-rtl/row_update.sv}
mkdir -p "$build"

# Build the row update saturation bench
echo "unit: building row_update_saturation_tb from $row_update"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module row_update_saturation_tb \
  rtl/sketch_pkg.sv rtl/clock_gate.sv rtl/sram_256x256.sv "$row_update" \
  tests/units/models/ICGx1_ASAP7_75t_L.v tests/units/models/fakeram7_256x256.v \
  tests/units/row_update_saturation_tb.sv \
  --Mdir "$build/row_update_saturation" -o sim > "$build/row_update_saturation.build.log" 2>&1 || {
  tail -n 20 "$build/row_update_saturation.build.log"
  echo "UNIT FAIL build"
  exit 1
}

# Run it and pass only on its last line
echo "unit: running row_update_saturation_tb"
"$build/row_update_saturation/sim" | tee "$build/row_update_saturation.log"
last=$(grep -v '^- ' "$build/row_update_saturation.log" | tail -n 1)
if [ "$last" = "UNIT PASS" ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi
