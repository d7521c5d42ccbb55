#!/bin/sh
# Proves a netlist of the flow equal to the RTL with eqcheck.
# Usage: tools/equivalence.sh TOP BUILD STAGE "RTL FILES" "LIBERTY FILES" [NAME "CELL:PIN[:WIDTH] ..."]
# STAGE is synth (BUILD/synth.v), or place or final (BUILD/STAGE.v, scan held off).
# The proof runs in BUILD/equiv_STAGE, or in BUILD/equiv_NAME. Each CELL:PIN
# given is left out of the comparison in both designs: the pin of every
# instance of the macro CELL is tied to WIDTH (default 1) zeros, or a clock
# pin to clk.
set -e
top=$1
build=$(realpath "$2")
stage=$3
rtl=$4
libs=$5
work=$build/equiv_${6:-$stage}
cut=${7:-}
rm -rf "$work"
mkdir -p "$work/in"

lib_args=""
lib_list=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# The placed and routed netlists have scan chains that the RTL lacks: scan_en is
# held low and scan_out, which the RTL ties low, leaves both designs.
scan_args=""
constants=""
if [ "$stage" = place ] || [ "$stage" = final ]; then
  scan_args="--remove-port scan_out"
  constants="constants: {scan_en: 0}"
  python3 - "$build/$stage.v" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*scan_out\);", ");", text, count=1)
text, outputs = re.subn(r"\boutput \[5:0\] scan_out;", "wire [5:0] scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("scan_out not found in the netlist")
open(sys.argv[2], "w").write(text)
PY
else
  cp "$build/synth.v" "$work/in/netlist.v"
fi

gatesyn ref --top "$top" $lib_args $scan_args -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl

# The synthesis stages guide the proof where the build has them. A netlist
# changed after synthesis, such as a metal-only change, goes without them: with
# the unchanged design's stages the metal slice's proof ended without an answer
# at its budget, and without them it passes in seconds.
hints=""
if [ -d "$build/stages" ]; then
  cp -r "$build/stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

if [ -n "$cut" ]; then
  python3 - "$work/in/ref.v" "$work/in/netlist.v" $cut <<'PY'
import re, sys
files, cuts = sys.argv[1:3], [(item.split(":") + ["1"])[:3] for item in sys.argv[3:]]
for path in files:
    text = open(path).read()
    for cell, pin, width in cuts:
        tie = "clk" if pin == "clk" else f"{{{width}{{1'b0}}}}"
        def tied(match):
            body, count = re.subn(r"\." + pin + r"\((\{[^}]*\}|[^()]*)\)", "." + pin + "(" + tie + ")", match.group(0))
            if count != 1:
                sys.exit(f"{path}: pin {pin} of an instance of {cell} not found once")
            return body
        text, instances = re.subn(r"\b" + cell + r"\s[^;]*?\);", tied, text, flags=re.S)
        if not instances:
            sys.exit(f"{path}: no instance of {cell}")
        print(f"{path}: {cell}:{pin} left out at {instances} instances")
    open(path, "w").write(text)
PY
fi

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
$hints
threads: ${NUM_THREADS:-8}
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
