# Steps run side by side within a thread budget, for tests/ci.sh and tests/make_signoff.sh

# Each step's make runs one recipe at a time, at the step's own thread count
unset MAKEFLAGS MFLAGS
make="make --no-print-directory"

# A layout stage repeats exactly only at the thread count of the releases
layout=8

declare -a order=()
declare -A threads=() heavy=() needs=() command=() state=() code=() started=() ended=() by_pid=()

# step NAME THREADS NEEDS COMMAND...: NEEDS are the steps, comma-separated,
# whose builds this one reads. A script may then set heavy[NAME], the step's
# share of heavy_budget, for steps that need much memory.
step() {
  local name=$1
  order+=("$name")
  threads[$name]=$2
  heavy[$name]=0
  needs[$name]=${3//,/ }
  shift 3
  command[$name]=$(printf '%q ' "$@")
  state[$name]=waiting
}

start() {
  local name=$1 note=
  ( eval "${command[$name]}" ) > "$out/$name.log" 2>&1 &
  by_pid[$!]=$name
  state[$name]=running
  started[$name]=$SECONDS
  free=$((free - threads[$name]))
  heavy_free=$((heavy_free - heavy[$name]))
  running=$((running + 1))
  [ "${heavy[$name]}" -eq 0 ] || note=", ${heavy[$name]} heavy"
  echo "$SECONDS s: start $name, ${threads[$name]} threads$note" >> "$out/schedule.txt"
}

finish() {
  local name=$1
  if [ "${state[$name]}" = running ]; then
    free=$((free + threads[$name]))
    heavy_free=$((heavy_free + heavy[$name]))
    running=$((running - 1))
  else
    started[$name]=$SECONDS
  fi
  code[$name]=$2
  state[$name]=ended
  ended[$name]=$SECONDS
  echo "$SECONDS s: end $name, exit $2" >> "$out/schedule.txt"
}

# A step passes on exit 0; a script that asks more of some steps redefines this
passes() {
  [ "${code[$1]}" -eq 0 ]
}

passed=0
failed=0
shown=0

# Verdicts in the order of the steps, each as soon as it and those before it
# ended, as lines of the script's own function show NAME PASSED LINE
report() {
  local name line
  while [ "$shown" -lt "${#order[@]}" ]; do
    name=${order[$shown]}
    [ "${state[$name]}" = ended ] || break
    line="$name ($((ended[$name] - started[$name])) s)"
    if passes "$name"; then
      passed=$((passed + 1))
      show "$name" 1 "ok   $line"
    else
      failed=$((failed + 1))
      show "$name" 0 "FAIL $line"
    fi
    shown=$((shown + 1))
  done
}

# Starts every step that is ready and fits, in the order of the steps; one of
# more threads or heavy steps than the budget runs alone. A step waits for the
# builds it needs, and fails unrun when one of them failed.
schedule() {
  local name need ready
  for name in "${order[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    ready=1
    for need in ${needs[$name]}; do
      case ${state[$need]:-}:${code[$need]:-} in
        ended:0) ;;
        ended:*)
          echo "not run: it needs the build of $need, which failed" > "$out/$name.log"
          finish "$name" 1
          ready=0
          break ;;
        *) ready=0 ;;
      esac
    done
    if [ "$ready" -eq 1 ] && { { [ "${threads[$name]}" -le "$free" ] && [ "${heavy[$name]}" -le "$heavy_free" ]; } \
      || [ "$running" -eq 0 ]; }; then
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

# Every step to its end, within budget threads in the folder out
run_steps() {
  local name pid status
  set -m
  trap 'stop; exit 130' INT TERM
  free=$budget
  heavy_free=${heavy_budget:-0}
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
}
