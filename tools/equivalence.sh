#!/bin/sh
# Proves a netlist of the flow equal to the RTL with eqcheck.
# Usage: tools/equivalence.sh TOP BUILD STAGE "RTL FILES" "LIBERTY FILES"
# STAGE is synth (BUILD/synth.v) or place (BUILD/place.v, scan held off).
set -e
top=$1
build=$(realpath "$2")
stage=$3
rtl=$4
libs=$5
work=$build/equiv_$stage
rm -rf "$work"
mkdir -p "$work/in"

lib_args=""
lib_list=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# The placed netlist has scan chains that the RTL lacks: scan_en is held low and
# scan_out, which the RTL ties low, leaves both designs.
scan_args=""
constants=""
if [ "$stage" = place ]; then
  scan_args="--remove-port scan_out"
  constants="constants: {scan_en: 0}"
  python3 - "$build/place.v" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*scan_out\);", ");", text, count=1)
text, outputs = re.subn(r"\boutput \[5:0\] scan_out;", "wire [5:0] scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("scan_out not found in the placed netlist")
open(sys.argv[2], "w").write(text)
PY
else
  cp "$build/synth.v" "$work/in/netlist.v"
fi

gatesyn ref --top "$top" $lib_args $scan_args -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl
cp -r "$build/stages" "$work/in/stages"

# An x of the RTL (such as a read past the end of an array that no reachable
# state makes) may then take any value in the netlist.
golden_x=free
if grep -q '^x ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
ignored_cells: ['TAPCELL*']
mode: replace
reset: {rst_n: 0}
reset_cycles: 4
$constants
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: ${NUM_THREADS:-8}
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
