#!/bin/sh
# Equivalence of a netlist with the RTL
set -eu

if [ $# -ne 5 ]; then
    echo "usage: $0 RTL_LIST NETLIST STAGES LIBERTY_LIST WORK" >&2
    exit 2
fi

rtl_list=$1
netlist=$2
stages=$3
liberty_list=$4
work=$(realpath -m "$5")
top=sketch_engine
root=$(pwd)

# Copy every input below the resolved work folder
# eqcheck refuses paths through links and inputs that lie in its own folder.
echo "eqcheck: preparing $work"
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the reference without the scan outputs, which the RTL ties low until the flow stitches chains
echo "eqcheck: writing the reference"
libs=""
for lib in $(cat "$liberty_list"); do libs="$libs --lib $lib"; done
files=$(grep -v '^#' "$rtl_list" | sed "s|^\([^/]\)|$root/\1|")
defines=""
for define in ${RTL_DEFINES:-}; do defines="$defines -D $define"; done
gatesyn ref --top $top $libs $defines --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" $files

# Copy the netlist without its scan outputs
echo "eqcheck: copying $netlist"
python3 tools/eqcheck/strip_ports.py "$netlist" $top scan_out > "$work/in/net.v"
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for lib in $(cat "$liberty_list"); do printf "%s'%s'" "$separator" "$lib"; separator=", "; done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    if [ -d "$work/in/stages" ]; then echo "hints: ['in/stages']"; fi
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: 4"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

# Run the check; only exit 0 is a proof
echo "eqcheck: running"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "eqcheck: equivalent" ;;
    1) echo "eqcheck: NOT equivalent (see $work/eqcheck.log)" ;;
    *) echo "eqcheck: no answer, exit $status (see $work/eqcheck.log)" ;;
esac
exit $status
