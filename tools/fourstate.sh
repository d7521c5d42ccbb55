#!/bin/bash
# Four-state runs of a testbench under poppy, one a seed. A run passes when
# poppy exits 0 and its log ends the bench on FOURSTATE PASS with no error.
# usage: tools/fourstate.sh OUT_DIR NAME TOP "SEEDS" FILE...
set -u -o pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 OUT_DIR NAME TOP \"SEEDS\" FILE..." >&2
  exit 2
fi
out=$1
name=$2
top=$3
seeds=$4
shift 4
poppy=${POPPY:-poppy}
threads=${FOURSTATE_THREADS:-4}

command -v "$poppy" > /dev/null || { echo "FAIL $poppy is not installed"; exit 1; }
for file in "$@"; do
  [ -f "$file" ] || { echo "FAIL $file is missing"; exit 1; }
done
mkdir -p "$out"
printf '%s\n' "+incdir+tests" "$@" > "$out/$name.f"

status=0
for seed in $seeds; do
  log=$out/$name.seed$seed.log
  start=$(date +%s.%N)
  "$poppy" sim -f "$out/$name.f" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads" \
    > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  if [ $code -eq 0 ] && grep -q '^FOURSTATE PASS$' "$log" && ! grep -q -e '^ERROR' -e '^FATAL' "$log"; then
    echo "PASS $name seed $seed, $seconds s: $(grep "^$top:" "$log")"
  else
    echo "FAIL $name seed $seed, $seconds s, exit $code, see $log"
    grep -e '^ERROR' -e '^FATAL' -e "^$top:" "$log" | head -n 8
    status=1
  fi
done
exit $status
