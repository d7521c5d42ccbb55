#!/bin/sh
# Writes one SymbiYosys job to WORK.sby and runs it at the lowest priority, in WORK.
# Usage: tests/proofs/run.sh WORK MODE DEPTH TOP "READ OPTIONS" FILE...
# MODE is prove, bmc or cover, and DEPTH counts solver steps, two to a clock cycle.
# PROOF_ENGINE names the engine (smtbmc yices by default). The exit code is that of sby:
# 0 for a pass, 2 for a failed assertion.
set -e
work=$(realpath -m "$1")
mode=$2
depth=$3
top=$4
options=$5
shift 5

names=""
for file in "$@"; do
  [ -f "$file" ] || { echo "$file is missing"; exit 1; }
  names="$names $(basename "$file")"
done

mkdir -p "$(dirname "$work")"
rm -rf "$work"
{
  echo "[options]"
  echo "mode $mode"
  echo "depth $depth"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "${PROOF_ENGINE:-smtbmc yices}"
  echo
  echo "[script]"
  echo "read_slang $options --top $top$names"
  echo "prep -top $top"
  echo
  echo "[files]"
  for file in "$@"; do
    realpath "$file"
  done
} > "$work.sby"

code=0
nice -n 19 sby -f "$work.sby" > "$work.log" 2>&1 || code=$?
grep -E 'Assert failed|Reached cover|Unreached cover|returned|summary: successful|DONE' "$work.log" || tail -n 20 "$work.log"
exit $code
