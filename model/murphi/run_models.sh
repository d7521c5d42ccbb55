#!/usr/bin/env bash
# Build and run the protocol models, then see each rule's check fail once

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
budget=${MODEL_THREADS:-8}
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

# The generator spends most of its 20 s per checker in malloc. jemalloc, where
# it is installed (libjemalloc2), brings that to about 6 s and the same output.
allocator=$(ldconfig -p 2>/dev/null | awk '$1 == "libjemalloc.so.2" { print $NF; exit }')

# Tasks, run side by side within $budget threads. Each task builds its
# checker on one thread, then runs it on its own thread count.
names=()
declare -A model settings expected threads phase pid

add_task() {
  names+=("$1")
  model[$1]=$2
  settings[$1]=$3
  expected[$1]=$4
  threads[$1]=$(( $5 < budget ? $5 : budget ))
  phase[$1]=waiting
}

# The half-capacity model is the pipeline model with HALF_CAPACITY set.
add_model() {
  local name=$1 count=$2
  case $name in
    slice_pipeline_half) add_task "$name" slice_pipeline HALF_CAPACITY=true "" "$count" ;;
    *) add_task "$name" "$name" "" "" "$count" ;;
  esac
}

# Switch one rule (or several) off and expect the named failure. Further
# settings narrow the inputs to the failure named. Mutants run on one thread,
# so that the search meets the same error first in every run. The pipeline
# mutants run with a FIFO of one entry, where the two-brick counterexamples
# are reached in a third of the states or fewer.
add_mutant() {
  local base=$1 rules=$2 text=$3 narrowing=${4:-}
  local name=${base}_no_$(echo "$rules" | tr 'A-Z ' 'a-z_')
  local extra="" rule
  if [ -n "${model[$name]+set}" ]; then
    name=${name}_narrowed
  fi
  case $base in
    slice_pipeline) extra=FIFO_DEPTH=1 ;;
    slice_pipeline_half) extra="HALF_CAPACITY=true FIFO_DEPTH=1" ;;
  esac
  for rule in $rules; do
    extra="$extra $rule=false"
  done
  extra="$extra $narrowing"
  case $base in
    messages) add_task "$name" messages "$extra" "$text" 1 ;;
    *) add_task "$name" slice_pipeline "$extra" "$text" 1 ;;
  esac
}

# Deadlock detection differs: the message model treats a state with no rule
# left as a deadlock, the pipeline model also a state whose every clock leaves
# it unchanged.
deadlock_mode() {
  case $1 in
    messages) echo stuck ;;
    *) echo stuttering ;;
  esac
}

# Write the task's source, with each setting's constant changed in place.
write_source() {
  local name=$1 source=$here/${model[$1]}.m
  if [ -z "${settings[$name]}" ]; then
    echo "$source"
    return 0
  fi
  local target=$build/$name.m setting constant value
  cp "$source" "$target" || return 1
  for setting in ${settings[$name]}; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: [a-z0-9]*;" "$target"; then
      echo "switch $constant not found in ${model[$name]}.m" > "$build/$name.gen.log"
      return 1
    fi
    sed -i "s/^  $constant: [a-z0-9]*;/  $constant: $value;/" "$target" || return 1
  done
  echo "$target"
}

build_task() {
  local name=$1 source
  source=$(write_source "$name") &&
  LD_PRELOAD=$allocator rumur --threads "${threads[$name]}" \
        --deadlock-detection "$(deadlock_mode "${model[$name]}")" --pack-state off \
        --output "$build/$name.c" "$source" >> "$build/$name.gen.log" 2>&1 &&
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
     > "$build/$name.cc.log" 2>&1
}

summary() {
  local name=$1
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tr -s ' \t' ' ')
  echo "${states# } (wall $(cat "$build/$name.seconds") s)"
}

# Run a checker under the time limit and judge its report.
run_task() {
  local name=$1 start end code found
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  end=$(date +%s)
  echo $((end - start)) > "$build/$name.seconds"
  found=$(grep -m1 -A2 'error trace for' "$build/$name.log" | tail -n1 | sed 's/^[[:space:]]*//')
  if [ $code -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
  elif [ -n "${expected[$name]}" ]; then
    if [ $code -ne 0 ] && echo "$found" | grep -qF "${expected[$name]}"; then
      echo "PASS $name: fails as expected ($found, $(summary "$name"))"
    else
      echo "FAIL $name: expected \"${expected[$name]}\", got \"${found:-no error}\""
    fi
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "FAIL $name: $found"
    echo "     trace in $build/$name.log"
  elif ! grep -qE '^[[:space:]]*[0-9]+ states, ' "$build/$name.log"; then
    echo "FAIL $name: no state count in the checker's report"
  else
    echo "PASS $name: $(summary "$name")"
  fi
}

if [ "$what" != mutants ]; then
  add_model messages 4
  add_model slice_pipeline 3
  add_model slice_pipeline_half 1
fi

if [ "$what" != models ]; then
  add_mutant slice_pipeline VALID_AFTER_WRITE "slot that no longer holds its brick"
  add_mutant slice_pipeline HOLD_MATCHES "lost a slot and allocates its brick again"
  add_mutant slice_pipeline HOLD_STALE "a held slot keeps the brick of its requests"
  add_mutant slice_pipeline STALE_STATE "reads data fetched before it"
  add_mutant slice_pipeline SPARE_OWN_MATCHES "a held slot keeps the brick of its requests"
  add_mutant slice_pipeline RELEASE_AT_CROSSBAR "uniform brick lost its value"
  add_mutant slice_pipeline FORWARD_ALLOCATION "one live entry per brick"
  add_mutant slice_pipeline HOLD_SECOND_MISS "one entry per brick awaits a fill"

  add_mutant slice_pipeline_half "RECOMPARE_SECOND KEPT_HITS_REFERENCED" "one live entry per brick"
  add_mutant slice_pipeline_half "RECOMPARE_SECOND KEPT_HITS_REFERENCED" \
    "a held slot keeps the brick of its requests" "OVERLAPPING_BOXES=false INVALIDATIONS=0"
  add_mutant slice_pipeline_half SPLIT_PAIRS "deadlock"
  add_mutant slice_pipeline_half RECOMPARE_SECOND "deadlock" \
    "OVERLAPPING_BOXES=false INVALIDATIONS=0"

  add_mutant messages CLOSE_ON_INVALIDATE "fetched before an invalidation"
  add_mutant messages FIRST_BEAT_COMPARE "fill beat out of order at the slice"
  add_mutant messages L2_DONE_BEFORE_RESET_END "whose fill L2 still owes"
  add_mutant messages HOLD_SECOND_MISS "one entry per key awaits a fill"
fi

# Runs start longest first by the last run's time (list order when there is
# none) as threads free up. A run waits for the ones before it to start, so
# that the long models are not held back by short checks. Builds take any
# free thread.
order=()
while read -r name; do
  order+=("$name")
done < <(
  for index in "${!names[@]}"; do
    name=${names[$index]}
    seconds=$(cat "$build/$name.seconds" 2>/dev/null || echo 0)
    echo "$seconds $index $name"
  done | sort -k1,1nr -k2,2n | cut -d' ' -f3)

begin=$(date +%s)
: > "$build/schedule.log"
free=$budget
left=${#names[@]}
while [ "$left" -gt 0 ]; do
  for name in "${names[@]}"; do
    case ${phase[$name]} in
      building|running)
        if ! kill -0 "${pid[$name]}" 2>/dev/null; then
          wait "${pid[$name]}"
          code=$?
          if [ "${phase[$name]}" = building ]; then
            free=$((free + 1))
            phase[$name]=built
            if [ $code -ne 0 ]; then
              reason="generation or compilation failed, see $build/$name.gen.log and $build/$name.cc.log"
              if grep -q '^switch ' "$build/$name.gen.log" 2>/dev/null; then
                reason=$(head -n1 "$build/$name.gen.log")
              fi
              echo "FAIL $name: $reason" > "$build/$name.result"
              phase[$name]=done
              left=$((left - 1))
            fi
          else
            free=$((free + ${threads[$name]}))
            echo "$(($(date +%s) - begin)) s: $name done" >> "$build/schedule.log"
            phase[$name]=done
            left=$((left - 1))
          fi
        fi
        ;;
    esac
  done
  held=false
  for name in "${order[@]}"; do
    case ${phase[$name]} in
      waiting)
        [ "$free" -ge 1 ] || break
        rm -f "$build/$name.result" "$build/$name.gen.log" "$build/$name.seconds"
        build_task "$name" &
        pid[$name]=$!
        phase[$name]=building
        free=$((free - 1))
        held=true
        ;;
      building)
        held=true
        ;;
      built)
        [ "$held" = false ] || continue
        [ "$free" -ge "${threads[$name]}" ] || break
        run_task "$name" > "$build/$name.result" &
        pid[$name]=$!
        phase[$name]=running
        echo "$(($(date +%s) - begin)) s: $name on ${threads[$name]} threads" >> "$build/schedule.log"
        free=$((free - ${threads[$name]}))
        ;;
    esac
  done
  [ "$left" -gt 0 ] && sleep 1
done

passed=0
failed=0
for name in "${names[@]}"; do
  if [ -s "$build/$name.result" ] && head -n1 "$build/$name.result" | grep -q '^PASS '; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  if [ -s "$build/$name.result" ]; then
    cat "$build/$name.result"
  else
    echo "FAIL $name: no result"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
