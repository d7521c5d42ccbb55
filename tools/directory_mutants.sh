#!/bin/sh
# Compares the RTL of the directory or of the slice with the netlist of a mutated copy under
# eqcheck, one mutant at a time.
# Usage: tools/directory_mutants.sh BUILD TOP "RTL FILES" "LIBERTY FILES" MUTANT...
# TOP is tc_directory or tc_slice. MUTANT names tests/cases/directory_mutant_MUTANT.sed, which
# is applied to both directory files. The mutated RTL is synthesized with its registers kept,
# and each comparison runs in BUILD/eqcheck_TOP_MUTANT with eqcheck's exit code left in result.
# The script exits 0 only when every mutant is proved equal.
set -e
build=$(realpath "$1")
top=$2
rtl=$3
libs=$4
shift 4

lib_args=""
lib_list=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

status=0
for mutant in "$@"; do
  work=$build/eqcheck_${top}_$mutant
  rm -rf "$work"
  mkdir -p "$work/in/mutant"
  mutated=""
  for file in $rtl; do
    case $file in
      */tc_directory.sv|*/tc_directory_entry.sv)
        sed -f tests/cases/directory_mutant_$mutant.sed "$file" > "$work/in/mutant/$(basename "$file")"
        mutated="$mutated $work/in/mutant/$(basename "$file")" ;;
      *)
        mutated="$mutated $file" ;;
    esac
  done
  if cmp -s rtl/tc_directory_entry.sv "$work/in/mutant/tc_directory_entry.sv" \
     && cmp -s rtl/tc_directory.sv "$work/in/mutant/tc_directory.sv"; then
    echo "mutant $mutant: the script changed nothing"
    exit 1
  fi

  # Golden from the RTL, candidate from synthesis of the mutated RTL
  nice -n 19 gatesyn ref --top "$top" $lib_args -o "$work/in/golden.v" --findings "$work/in/golden.findings" \
    $rtl > "$work/ref.log" 2>&1
  nice -n 19 gatesyn --top "$top" $lib_args --same-polarity --registers keep --threads 2 \
    --stages "$work/in/stages" -o "$work/in/mutant.v" $mutated > "$work/synth.log" 2>&1

  cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: reset
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: 2
budget_wall_s: ${PROOF_WALL_S:-600}
report_json: 'report.json'
trace_vcd: 'difference.vcd'
log_file: 'eqcheck.log'
JOB

  code=0
  (cd "$work" && nice -n 19 eqcheck --config job.yaml > run.log 2>&1) || code=$?
  echo "$code" > "$work/result"
  echo "$top mutant $mutant: eqcheck exit $code"
  grep -E 'Verdict|Found difference for' "$work/run.log" || tail -n 3 "$work/run.log"
  [ "$code" -eq 0 ] || status=1
done
exit $status
