#!/usr/bin/env bash
# Checks of every landing (make ci), side by side within CI_JOBS threads
set -uo pipefail
cd "$(dirname "$0")/.."

budget=${CI_JOBS:-15}
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Each step's make runs one recipe at a time, at the step's own thread count
unset MAKEFLAGS MFLAGS
make="make --no-print-directory"

# A layout stage repeats exactly only at the thread count of the releases
layout=8

# Threads of the sign-off command's function checks. Its bench builds compile
# with at most four jobs, and the cluster's function checks took 844 s at -j 3,
# 681 s at -j 4 and 678 s at -j 8.
cluster_function=4
slice_function=3
benches=2

declare -a order=()
declare -A threads=() needs=() command=() state=() code=() started=() ended=() by_pid=()

# step NAME THREADS NEEDS COMMAND...: NEEDS are the steps, comma-separated,
# whose builds this one reads
step() {
  local name=$1
  order+=("$name")
  threads[$name]=$2
  needs[$name]=${3//,/ }
  shift 3
  command[$name]=$(printf '%q ' "$@")
  state[$name]=waiting
}

# function_check NAME CONFIG CHECKS THREADS NEEDS, at most the budget's threads
function_check() {
  local jobs=$(($4 < budget ? $4 : budget))
  step "$1" "$jobs" "$5" signoff run "signoff/$2.toml" --only "$3" -j "$jobs" --out "$out/$2.function"
}

# Steps by priority. The builds of the slice and of the patched sources that
# several steps read come first, so that no two steps build one target. Two
# layout steps do not fit in 15 threads together, so they run one at a time,
# the longest first, beside the function checks.
step tools 1 "" $make tools-check
step eco-source 1 "" $make eco-src
step slice-place $layout "" $make tc_slice-place NUM_THREADS=$layout
step slice-views $layout slice-place $make tc_slice-final tc_slice-views NUM_THREADS=$layout
function_check cluster-function tc_cluster lock,design,bench,coverage,mutants $cluster_function ""
step square-flow $layout slice-views,eco-source $make tc_cluster_square-ci NUM_THREADS=$layout
step slice-fast-flow $layout slice-place,eco-source $make tc_slice_fast-ci NUM_THREADS=$layout
step slice-flow $layout slice-place $make tc_slice-ci NUM_THREADS=$layout
step cluster-flow $layout slice-views $make tc_cluster-ci NUM_THREADS=$layout
function_check slice-function tc_slice lock,design,bench,coverage,mutants $slice_function ""
step benches $benches "" $make sim SIM_JOBS=$benches
function_check cluster-eco-function tc_cluster_eco lock,design,bench $benches eco-source
function_check cluster-fast-function tc_cluster_fast lock,design,bench $benches eco-source
function_check slice-eco-function tc_slice_eco lock,design,bench $benches eco-source
function_check slice-fast-function tc_slice_fast lock,design,bench $benches eco-source
function_check square-function tc_cluster_square lock,design $benches eco-source

start() {
  local name=$1
  ( eval "${command[$name]}" ) > "$out/$name.log" 2>&1 &
  by_pid[$!]=$name
  state[$name]=running
  started[$name]=$SECONDS
  free=$((free - threads[$name]))
  running=$((running + 1))
  echo "$SECONDS s: start $name, ${threads[$name]} threads" >> "$out/schedule.txt"
}

finish() {
  local name=$1
  if [ "${state[$name]}" = running ]; then
    free=$((free + threads[$name]))
    running=$((running - 1))
  else
    started[$name]=$SECONDS
  fi
  code[$name]=$2
  state[$name]=ended
  ended[$name]=$SECONDS
  echo "$SECONDS s: end $name, exit $2" >> "$out/schedule.txt"
}

passed=0
failed=0
shown=0

# Verdicts in the order of the steps, each as soon as it and those before it ended
report() {
  local name
  while [ "$shown" -lt "${#order[@]}" ]; do
    name=${order[$shown]}
    [ "${state[$name]}" = ended ] || break
    echo "=== $name"
    if [ "${code[$name]}" -eq 0 ]; then
      passed=$((passed + 1))
      echo "ok   $name ($((ended[$name] - started[$name])) s)"
      tail -n 3 "$out/$name.log"
    else
      failed=$((failed + 1))
      echo "FAIL $name ($((ended[$name] - started[$name])) s)"
      tail -n 40 "$out/$name.log"
    fi
    shown=$((shown + 1))
  done
}

# Starts every step that is ready and fits, in the order of the steps; one of
# more threads than the budget runs alone. A step waits for the builds it
# needs, and fails unrun when one of them failed.
schedule() {
  local name need ready
  for name in "${order[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    ready=1
    for need in ${needs[$name]}; do
      case ${state[$need]}:${code[$need]:-} in
        ended:0) ;;
        ended:*)
          echo "not run: it needs the build of $need, which failed" > "$out/$name.log"
          finish "$name" 1
          ready=0
          break ;;
        *) ready=0 ;;
      esac
    done
    if [ "$ready" -eq 1 ] && { [ "${threads[$name]}" -le "$free" ] || [ "$running" -eq 0 ]; }; then
      start "$name"
    fi
  done
}

# Each step runs in a process group of its own, which a stopped run takes down
stop() {
  local pid
  for pid in "${!by_pid[@]}"; do
    [ "${state[${by_pid[$pid]}]}" = running ] && kill -- "-$pid" 2> /dev/null
  done
}
set -m
trap 'stop; exit 130' INT TERM

free=$budget
running=0
while :; do
  schedule
  report
  [ "$running" -gt 0 ] || break
  wait -n -p pid
  status=$?
  finish "${by_pid[$pid]}" "$status"
done

# a step left waiting names a need that is no step
for name in "${order[@]}"; do
  if [ "${state[$name]}" = waiting ]; then
    echo "not run: it needs ${needs[$name]}, of which one is no step" > "$out/$name.log"
    finish "$name" 1
  fi
done
report

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
