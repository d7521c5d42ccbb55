#!/usr/bin/env bash
# Checks of every landing (make ci), side by side within CI_JOBS threads
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/steps.sh

budget=${CI_JOBS:-15}
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Threads of the sign-off command's function checks. Its bench builds compile
# with at most four jobs. The cluster's function checks take 1,050 s at -j 4
# beside the rest of CI; at -j 3 the whole schedule ends earlier, because the
# thread they leave lets a bench build run beside the layouts.
cluster_function=3
slice_function=3
benches=2

# function_check NAME CONFIG CHECKS THREADS NEEDS, at most the budget's threads
function_check() {
  local jobs=$(($4 < budget ? $4 : budget))
  step "$1" "$jobs" "$5" signoff run "signoff/$2.toml" --only "$3" -j "$jobs" --out "$out/$2.function"
}

# Steps by priority. The builds of the slice and of the patched sources that
# several steps read come first, so that no two steps build one target. Two
# layout steps do not fit in 15 threads together, so they run one at a time
# beside the function checks. The cluster's function checks and the
# derivative's benches, the longest steps (1,050 s and 934 s on a fresh clone
# without load, most of the benches' time in compiling), start at once.
step tools 1 "" $make tools-check
step sources 1 "" $make eco-src lp-src metal-src half-src
step slice-place $layout "" $make tc_slice-place NUM_THREADS=$layout
function_check cluster-function tc_cluster lock,design,bench,coverage,mutants $cluster_function ""
step half-benches $benches sources $make half-sim SIM_JOBS=$benches
step slice-views $layout slice-place $make tc_slice-final tc_slice-views NUM_THREADS=$layout
step square-flow $layout slice-views,sources $make tc_cluster_square-ci NUM_THREADS=$layout
step slice-fast-flow $layout slice-place,sources $make tc_slice_fast-ci NUM_THREADS=$layout
step slice-lp-flow $layout slice-place,sources $make tc_slice_lp-ci NUM_THREADS=$layout
step slice-spare-flow $layout slice-place,sources $make tc_slice_spare-ci NUM_THREADS=$layout
step slice-half-flow $layout sources $make tc_slice_half-ci NUM_THREADS=$layout
step slice-flow $layout slice-place $make tc_slice-ci NUM_THREADS=$layout
step cluster-flow $layout slice-views $make tc_cluster-ci NUM_THREADS=$layout
function_check slice-function tc_slice lock,design,bench,coverage,mutants $slice_function ""
step metal-benches $benches sources $make metal-sim SIM_JOBS=$benches
step lp-benches $benches sources $make lp-sim SIM_JOBS=$benches
step benches $benches "" $make sim SIM_JOBS=$benches
function_check cluster-eco-function tc_cluster_eco lock,design,bench $benches sources
function_check cluster-fast-function tc_cluster_fast lock,design,bench $benches sources
function_check cluster-lp-function tc_cluster_lp lock,design,bench $benches sources
function_check slice-eco-function tc_slice_eco lock,design,bench $benches sources
function_check slice-fast-function tc_slice_fast lock,design,bench $benches sources
function_check slice-lp-function tc_slice_lp lock,design,bench $benches sources
function_check cluster-spare-function tc_cluster_spare lock,design,bench $benches sources
function_check slice-spare-function tc_slice_spare lock,design,bench $benches sources
function_check cluster-metal-function tc_cluster_metal lock,design,bench $benches sources
function_check slice-metal-function tc_slice_metal lock,design,bench $benches sources
function_check square-function tc_cluster_square lock,design $benches sources
function_check cluster-half-function tc_cluster_half lock,design,bench $benches sources
function_check slice-half-function tc_slice_half lock,design,bench $benches sources

# a step's lines: its last lines, more of them when it failed
show() {
  echo "=== $1"
  echo "$3"
  if [ "$2" -eq 1 ]; then
    tail -n 3 "$out/$1.log"
  else
    tail -n 40 "$out/$1.log"
  fi
}

run_steps
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
