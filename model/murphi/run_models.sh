#!/usr/bin/env bash
# Build and run the protocol models, then see each rule's check fail once

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
threads=2
limit=300
what=${1:-all}

case $what in
  all|models|mutants) ;;
  *) echo "usage: $0 [all|models|mutants]" >&2; exit 2 ;;
esac

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "FAIL: no C compiler (cc) for the generated checkers" >&2
  exit 1
fi
mkdir -p "$build" || exit 1

passed=0
failed=0

# Build one model. Deadlock detection differs: the message model treats a
# state with no rule left as a deadlock, the pipeline model also a state whose
# every clock leaves it unchanged.
build_model() {
  local name=$1 source=$2 deadlock=$3
  rumur --threads "$threads" --deadlock-detection "$deadlock" --pack-state off \
        --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1 &&
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
     > "$build/$name.cc.log" 2>&1
}

deadlock_mode() {
  case $1 in
    messages*) echo stuck ;;
    *) echo stuttering ;;
  esac
}

# Run a checker under the time limit. Prints the status line and the figures.
run_checker() {
  local name=$1
  local start end
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  local code=$?
  end=$(date +%s)
  echo $((end - start)) > "$build/$name.seconds"
  return $code
}

summary() {
  local name=$1
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tr -s ' \t' ' ')
  echo "${states# } (wall $(cat "$build/$name.seconds") s)"
}

check_model() {
  local name=$1 source=$here/$1.m
  if ! build_model "$name" "$source" "$(deadlock_mode "$name")"; then
    echo "FAIL $name: generation or compilation failed, see $build/$name.gen.log and $build/$name.cc.log"
    failed=$((failed + 1))
    return
  fi
  run_checker "$name"
  local code=$?
  if [ $code -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=$((failed + 1))
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "FAIL $name: $(grep -m1 -A2 'error trace for' "$build/$name.log" | tail -n1 | sed 's/^[[:space:]]*//')"
    echo "     trace in $build/$name.log"
    failed=$((failed + 1))
  elif ! grep -qE '^[[:space:]]*[0-9]+ states, ' "$build/$name.log"; then
    echo "FAIL $name: no state count in the checker's report"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(summary "$name")"
    passed=$((passed + 1))
  fi
}

# Switch one rule off and expect the named failure.
check_mutant() {
  local model=$1 rule=$2 expected=$3
  local name=${model}_no_$(echo "$rule" | tr 'A-Z' 'a-z')
  if ! grep -q "^  $rule: true;" "$here/$model.m"; then
    echo "FAIL $name: switch $rule not found in $model.m"
    failed=$((failed + 1))
    return
  fi
  sed "s/^  $rule: true;/  $rule: false;/" "$here/$model.m" > "$build/$name.m"
  if ! build_model "$name" "$build/$name.m" "$(deadlock_mode "$model")"; then
    echo "FAIL $name: generation or compilation failed"
    failed=$((failed + 1))
    return
  fi
  run_checker "$name"
  local code=$?
  local found
  found=$(grep -m1 -A2 'error trace for' "$build/$name.log" | tail -n1 | sed 's/^[[:space:]]*//')
  if [ $code -eq 124 ]; then
    echo "FAIL $name: no counterexample within $limit s"
    failed=$((failed + 1))
  elif [ $code -ne 0 ] && echo "$found" | grep -qF "$expected"; then
    echo "PASS $name: fails as expected ($found, $(summary "$name"))"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected \"$expected\", got \"${found:-no error}\""
    failed=$((failed + 1))
  fi
}

if [ "$what" != mutants ]; then
  check_model messages
  check_model slice_pipeline
fi

if [ "$what" != models ]; then
  check_mutant messages CLOSE_ON_INVALIDATE "fetched before an invalidation"
  check_mutant messages HOLD_SECOND_MISS "one entry per key awaits a fill"
  check_mutant messages FIRST_BEAT_COMPARE "fill beat out of order at the slice"
  check_mutant messages L2_DONE_BEFORE_RESET_END "whose fill L2 still owes"

  check_mutant slice_pipeline FORWARD_ALLOCATION "one live entry per brick"
  check_mutant slice_pipeline SPARE_OWN_MATCHES "a held slot keeps the brick of its requests"
  check_mutant slice_pipeline REQUALIFY_MATCHES "reads data fetched before it"
  check_mutant slice_pipeline STALE_STATE "reads data fetched before it"
  check_mutant slice_pipeline HOLD_SECOND_MISS "one entry per brick awaits a fill"
  check_mutant slice_pipeline RELEASE_AT_CROSSBAR "uniform brick lost its value"
  check_mutant slice_pipeline VALID_AFTER_WRITE "slot that no longer holds its brick"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
