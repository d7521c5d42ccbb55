#!/usr/bin/env bash
# Checks of every landing (make ci): the function checks of both levels, the
# benches with their bound gate checks, the function checks of both levels
# with the late change applied and of the 1.1 GHz grade, the slice flow
# through placement with its equivalence proofs, the cluster through
# placement, the grade's slice through placement with its proofs and its
# drop-in check, and the early sign-off checks of each.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - start)) s)"
    tail -n 3 "$out/$name.log"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "$out/$name.log"
  fi
}

step tools make --no-print-directory tools-check
step slice-function signoff run signoff/tc_slice.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/tc_slice.function"
step cluster-function signoff run signoff/tc_cluster.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/tc_cluster.function"
step benches make --no-print-directory sim
step eco-source make --no-print-directory eco-src
step slice-eco-function signoff run signoff/tc_slice_eco.toml --only lock,design,bench -j "$jobs" --out "$out/tc_slice_eco.function"
step cluster-eco-function signoff run signoff/tc_cluster_eco.toml --only lock,design,bench -j "$jobs" --out "$out/tc_cluster_eco.function"
step slice-fast-function signoff run signoff/tc_slice_fast.toml --only lock,design,bench -j "$jobs" --out "$out/tc_slice_fast.function"
step cluster-fast-function signoff run signoff/tc_cluster_fast.toml --only lock,design,bench -j "$jobs" --out "$out/tc_cluster_fast.function"
step slice-flow make --no-print-directory tc_slice-ci
step cluster-flow make --no-print-directory tc_cluster-ci
step slice-fast-flow make --no-print-directory tc_slice_fast-ci

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
