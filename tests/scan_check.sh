#!/bin/bash
# Scan shift check of one netlist: trace its chains, shift a random pattern
# through all of them in Verilator, and compare what comes out with the trace.
# usage: tests/scan_check.sh OUT_DIR TOP CHAINS LIMIT CELL_MODELS NETLIST [BLOCK_NETLIST...]
set -u -o pipefail

if [ $# -lt 6 ]; then
  echo "usage: $0 OUT_DIR TOP CHAINS LIMIT CELL_MODELS NETLIST [BLOCK_NETLIST...]" >&2
  exit 2
fi
out=$1
top=$2
chains=$3
limit=$4
cells=$5
shift 5
netlists=("$@")

verilator=${VERILATOR:-verilator}
threads=${SCAN_THREADS:-4}
period_ns=${SCAN_PERIOD_NS:-10}
seed=${SCAN_SEED:-1}
# the clock gate and SRAM models, SCAN_MODELS where a version has another SRAM
read -r -a models <<< "${SCAN_MODELS:-tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv}"

for file in "$cells" "${netlists[@]}" "${models[@]}"; do
  [ -f "$file" ] || { echo "FAIL $file is missing"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
status=0

# what the clock gates and pinless cells need, then the chains as stitched
python3 tests/scan_chains.py models --netlist "${netlists[@]}" --cells "$cells" "${models[@]}" \
  --clock-gate ICGx1_ASAP7_75t_R --output "$out/cells_extra.v" || exit 1
python3 tests/scan_chains.py trace --top "$top" --netlist "${netlists[@]}" \
  --cells "$cells" "${models[@]}" "$out/cells_extra.v" \
  --chains "$chains" --limit "$limit" --output "$out/chains.json" | tee "$out/trace.log" || status=1
[ -s "$out/chains.json" ] || exit 1

# The simulation runs even when the trace fails, so that both verdicts show.
python3 tests/scan_chains.py wrapper --top "$top" --netlist "${netlists[0]}" --output "$out/scan_dut.v" || exit 1
longest=$(python3 -c 'import json, sys; print(max(c["length"] for c in json.load(open(sys.argv[1]))["chains"]))' \
  "$out/chains.json") || exit 1

start=$(date +%s)
if ! "$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$threads" --top-module scan_shift_tb -GCHAINS="$chains" \
    -Mdir "$out/obj" tests/scan_shift_tb.sv "$out/scan_dut.v" "${netlists[@]}" "$cells" \
    "${models[@]}" "$out/cells_extra.v" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL the shift simulation did not build, see $out/build.log"
  exit 1
fi
built=$(date +%s)

# random flop contents at the start, flushed by the first pass
if ! "$out/obj/Vscan_shift_tb" +cycles=$((longest + 512)) +period_ns="$period_ns" +stream="$out/stream.txt" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/sim.log" 2>&1; then
  tail -n 20 "$out/sim.log"
  echo "FAIL the shift simulation stopped, see $out/sim.log"
  exit 1
fi
python3 tests/scan_chains.py judge --chains "$out/chains.json" --stream "$out/stream.txt" \
  | tee "$out/judge.log" || status=1
echo "build $((built - start)) s, simulation and judgement $(($(date +%s) - built)) s"

if [ $status -eq 0 ]; then
  echo "SCAN PASS $top"
else
  echo "SCAN FAIL $top"
fi
exit $status
