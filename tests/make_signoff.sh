#!/usr/bin/env bash
# Every level and version rebuilt, signed off and checked (make signoff)
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/steps.sh

budget=${SIGNOFF_THREADS:-15}

# A clean checkout's build link may point at a folder not made yet
mkdir -p "$(readlink -m build)"
out=build/make_signoff
rm -rf "$out"
mkdir -p "$out"

# Threads of a sign-off run and of the project's checks, which run at four
# by default (CHECKS_THREADS, FLAT_THREADS)
signoff_threads=4
check_threads=4

# A cluster's sign-off run needs more memory than a slice's: the low-power
# version's whole runs peaked at 9.0 GB at the cluster and 6.2 GB at the
# slice. At most SIGNOFF_HEAVY cluster runs go at once. Release 1.3's run
# took two and waited on them for an hour; three used under 28 GB.
heavy_budget=${SIGNOFF_HEAVY:-3}

# Options of the sign-off runs. SIGNOFF_FLAGS go to every run but those of
# the configurations in SIGNOFF_RELEASE, which run with --release instead. A
# release passes SIGNOFF_FLAGS=--record, so that the runs write their figures
# to runs/signoff.csv, and names its new configurations in SIGNOFF_RELEASE,
# whose figures runs/signoff.csv must already hold: a release run compares
# them with the record and cannot write it.
read -ra signoff_flags <<< "${SIGNOFF_FLAGS:-}"
release_configs=" ${SIGNOFF_RELEASE:-} "

# sign_off NAME CONFIG NEEDS
sign_off() {
  if [[ $release_configs == *" $2 "* ]]; then
    step "$1" $signoff_threads "$3" signoff run "signoff/$2.toml" -j $signoff_threads --release
  else
    step "$1" $signoff_threads "$3" signoff run "signoff/$2.toml" -j $signoff_threads "${signoff_flags[@]}"
  fi
  case $2 in
    tc_cluster*) heavy[$1]=1 ;;
  esac
}

# Steps by priority. Only one layout step fits in the budget at a time, so the
# layouts come first and run back to back, with one sign-off run beside them.
# The cluster runs, at about 28 minutes each, are the longest chain, so they
# take free threads ahead of the slice runs and the checks. The changed
# version's layouts are the reference of the grade's, the low-power and the
# spare version's frozen and drop-in checks, so those steps wait for them too.
step sources 1 "" $make eco-src lp-src metal-src half-src

step slice-layout $layout sources $make tc_slice-final tc_slice-views NUM_THREADS=$layout
step eco-slice-layout $layout slice-layout \
  $make tc_slice_eco-final tc_slice_eco-views tc_slice_eco-share NUM_THREADS=$layout
step cluster-layout $layout slice-layout $make tc_cluster-final tc_cluster-views NUM_THREADS=$layout
step eco-cluster-layout $layout cluster-layout,eco-slice-layout \
  $make tc_cluster_eco-synth tc_cluster_eco-final tc_cluster_eco-views NUM_THREADS=$layout
step fast-slice-layout $layout sources $make tc_slice_fast-final tc_slice_fast-views NUM_THREADS=$layout
step lp-slice-layout $layout sources $make tc_slice_lp-final tc_slice_lp-views NUM_THREADS=$layout
step fast-cluster-layout $layout fast-slice-layout $make tc_cluster_fast-final tc_cluster_fast-views NUM_THREADS=$layout
step lp-cluster-layout $layout lp-slice-layout $make tc_cluster_lp-final tc_cluster_lp-views NUM_THREADS=$layout
step square-layout $layout eco-slice-layout $make tc_cluster_square-final tc_cluster_square-views NUM_THREADS=$layout
step spare-slice-layout $layout sources $make tc_slice_spare-final tc_slice_spare-views NUM_THREADS=$layout
step spare-cluster-layout $layout spare-slice-layout $make tc_cluster_spare-final tc_cluster_spare-views NUM_THREADS=$layout
step metal-slice-layout $layout sources $make tc_slice_metal-final tc_slice_metal-views NUM_THREADS=$layout
step metal-cluster-layout $layout metal-slice-layout $make tc_cluster_metal-final tc_cluster_metal-views NUM_THREADS=$layout
step half-slice-layout $layout sources $make tc_slice_half-final tc_slice_half-views NUM_THREADS=$layout
step half-cluster-layout $layout half-slice-layout $make tc_cluster_half-final tc_cluster_half-views NUM_THREADS=$layout

layouts=slice-layout,cluster-layout,eco-slice-layout,eco-cluster-layout,fast-slice-layout,fast-cluster-layout
layouts+=,lp-slice-layout,lp-cluster-layout,square-layout,spare-slice-layout,spare-cluster-layout
layouts+=,metal-slice-layout,metal-cluster-layout,half-slice-layout,half-cluster-layout
step handoff 1 "$layouts" $make handoff
step square-slice-views 1 handoff,square-layout $make square-slice-views

# A cluster's levels check reads its slice's whole run
sign_off cluster-signoff tc_cluster cluster-layout,slice-signoff
sign_off eco-cluster-signoff tc_cluster_eco eco-cluster-layout,eco-slice-signoff
sign_off square-signoff tc_cluster_square square-layout,eco-slice-signoff
sign_off fast-cluster-signoff tc_cluster_fast fast-cluster-layout,fast-slice-signoff,eco-cluster-layout
sign_off lp-cluster-signoff tc_cluster_lp lp-cluster-layout,lp-slice-signoff,eco-cluster-layout
sign_off spare-cluster-signoff tc_cluster_spare spare-cluster-layout,spare-slice-signoff,eco-cluster-layout
sign_off metal-cluster-signoff tc_cluster_metal metal-cluster-layout,metal-slice-signoff,eco-cluster-layout
sign_off half-cluster-signoff tc_cluster_half half-cluster-layout,half-slice-signoff
sign_off slice-signoff tc_slice slice-layout
sign_off eco-slice-signoff tc_slice_eco eco-slice-layout
sign_off fast-slice-signoff tc_slice_fast fast-slice-layout,eco-slice-layout
sign_off lp-slice-signoff tc_slice_lp lp-slice-layout,eco-slice-layout
sign_off spare-slice-signoff tc_slice_spare spare-slice-layout,eco-slice-layout
sign_off metal-slice-signoff tc_slice_metal metal-slice-layout,eco-slice-layout
sign_off half-slice-signoff tc_slice_half half-slice-layout

# project checks on the routed layouts
step checks $check_threads slice-layout,cluster-layout $make checks CHECKS_THREADS=$check_threads \
  SCAN_SLICE_NETLIST=build/tc_slice/final.v SCAN_CLUSTER_NETLIST=build/tc_cluster/final.v
step fast-checks $check_threads fast-slice-layout,fast-cluster-layout,eco-slice-layout,eco-cluster-layout \
  $make fast-checks CHECKS_THREADS=$check_threads
step lp-checks $check_threads lp-slice-layout,lp-cluster-layout,eco-slice-layout,eco-cluster-layout \
  $make lp-checks CHECKS_THREADS=$check_threads
step spare-checks $check_threads spare-slice-layout,spare-cluster-layout,eco-slice-layout,eco-cluster-layout \
  $make spare-checks CHECKS_THREADS=$check_threads
step metal-checks $check_threads metal-slice-layout,metal-cluster-layout,eco-slice-layout,eco-cluster-layout \
  $make metal-checks tc_slice_metal-check tc_slice_metal-equiv metal-mutants CHECKS_THREADS=$check_threads \
  NUM_THREADS=$check_threads
step eco-checks $check_threads eco-slice-layout,eco-cluster-layout $make eco-checks CHECKS_THREADS=$check_threads
step square-checks $check_threads square-layout,eco-slice-layout $make square-checks CHECKS_THREADS=$check_threads
step half-checks $check_threads half-slice-layout,half-cluster-layout $make half-checks half-mutants CHECKS_THREADS=$check_threads

# flat timing across both levels; the clock check reads the parasitics of
# both levels' sign-off runs
step flat $check_threads slice-layout,cluster-layout,slice-signoff,cluster-signoff \
  $make flat flat-clock-flow FLAT_THREADS=$check_threads
step flat-eco $check_threads eco-slice-layout,eco-cluster-layout,eco-slice-signoff,eco-cluster-signoff \
  $make flat-eco FLAT_GOALS="flat flat-clock-flow" FLAT_THREADS=$check_threads
step flat-fast $check_threads fast-slice-layout,fast-cluster-layout,fast-slice-signoff,fast-cluster-signoff \
  $make flat-fast FLAT_GOALS="flat flat-clock-flow" FLAT_THREADS=$check_threads
step flat-lp $check_threads lp-slice-layout,lp-cluster-layout,lp-slice-signoff,lp-cluster-signoff \
  $make flat-lp FLAT_GOALS="flat flat-clock-flow" FLAT_THREADS=$check_threads
step flat-spare $check_threads spare-slice-layout,spare-cluster-layout,spare-slice-signoff,spare-cluster-signoff \
  $make flat-spare FLAT_GOALS="flat flat-clock-flow" FLAT_THREADS=$check_threads
step flat-metal $check_threads metal-slice-layout,metal-cluster-layout,metal-slice-signoff,metal-cluster-signoff \
  $make flat-metal FLAT_GOALS="flat flat-clock-flow" FLAT_THREADS=$check_threads
step flat-square $check_threads square-layout,eco-slice-layout,eco-slice-signoff,square-signoff \
  $make flat-square FLAT_GOALS="flat flat-clock-flow" FLAT_THREADS=$check_threads
step flat-half $check_threads half-slice-layout,half-cluster-layout,half-slice-signoff,half-cluster-signoff \
  $make flat-half FLAT_GOALS="flat flat-clock-flow" FLAT_THREADS=$check_threads

# A sign-off run passes on SIGNOFF PASS alone. OPEN and PARTIAL exit 0 too,
# so a cluster still runs on a slice's open run, but neither is a pass.
verdict() {
  grep '^SIGNOFF ' "$out/$1.log" | tail -n 1
}

passes() {
  [ "${code[$1]}" -eq 0 ] || return 1
  case $1 in
    *-signoff) [[ $(verdict "$1") == "SIGNOFF PASS"* ]] ;;
  esac
}

# summary line, with a sign-off run's verdict or why a step did not run
show() {
  local log=$out/$1.log detail=
  case $1 in
    *-signoff) detail=$(verdict "$1") ;;
  esac
  [ -n "$detail" ] || detail=$(grep -m 1 '^not run: ' "$log")
  echo "$3${detail:+: $detail}, see $log" | tee -a "$out/summary.txt"
}

run_steps
echo "make signoff: $failed of ${#order[@]} steps failed" | tee -a "$out/summary.txt"
[ "$failed" -eq 0 ]
