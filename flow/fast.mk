# The 1.1 GHz grade: the changed RTL (eco/eco.mk's patched copy) synthesized,
# placed and routed afresh against 909 ps by the stages of both levels, on
# release 1.0's floorplans, in build/fast. Each target tc_slice_fast-STAGE or
# tc_cluster_fast-STAGE runs the level's own target tc_slice-STAGE or
# tc_cluster-STAGE with the grade's sources, constraints and settings.

TC_SLICE_FAST_BUILD := build/fast/tc_slice
TC_CLUSTER_FAST_BUILD := build/fast/tc_cluster
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

TC_SLICE_FAST_VARS = TC_SLICE_BUILD=$(TC_SLICE_FAST_BUILD) \
  TC_SLICE_RTL="$(call design_files,designs/tc_slice_fast.json)" \
  TC_SLICE_SDC=constraints/tc_slice_fast_func.sdc \
  TC_SLICE_SDC_ALL="constraints/tc_slice_fast_func.sdc constraints/tc_slice_fast_shift.sdc constraints/tc_slice_fast_interface.sdc" \
  TC_SLICE_SETTINGS=flow/tc_slice_fast/setup.tcl TC_SLICE_SIGNOFF=signoff/tc_slice_fast.toml \
  TC_SLICE_PICTURE_NAME=tc_slice_fast

# the shift mode's constraints are those of release 1.0
TC_CLUSTER_FAST_VARS = TC_CLUSTER_BUILD=$(TC_CLUSTER_FAST_BUILD) \
  TC_CLUSTER_RTL="$(call design_files,designs/tc_cluster_fast.json)" \
  TC_CLUSTER_SDC=constraints/tc_cluster_fast_func.sdc \
  TC_CLUSTER_SDC_ALL="constraints/tc_cluster_fast_func.sdc constraints/tc_cluster_shift.sdc" \
  TC_CLUSTER_SETTINGS=flow/tc_cluster_fast/setup.tcl TC_CLUSTER_SIGNOFF=signoff/tc_cluster_fast.toml \
  TC_CLUSTER_PICTURE_NAME=tc_cluster_fast

tc_slice_fast-%: eco-src
	@$(MAKE) --no-print-directory tc_slice-$* $(TC_SLICE_FAST_VARS)

tc_cluster_fast-%: eco-src
	@$(MAKE) --no-print-directory tc_cluster-$* $(TC_SLICE_FAST_VARS) $(TC_CLUSTER_FAST_VARS)

# The grade's own checks: floorplan targets, equivalence and sign-off's early
# checks on the placed slice, which CI runs, and the drop-in check against
# release 1.0's changed slice. A clean checkout has no layout of that version,
# so CI takes the frozen slice's placed layout, whose outline, pins and SRAMs
# the change kept.
.PHONY: tc_slice_fast-ci
tc_slice_fast-ci: tc_slice_fast-place tc_slice_fast-check tc_slice_fast-equiv tc_slice_fast-equiv-place \
  tc_slice_fast-early tc_slice-place
	@$(MAKE) --no-print-directory dropin-slice DROPIN_SLICE_REF=$(TC_SLICE_BUILD)/place.def \
	  DROPIN_SLICE_DEF=$(TC_SLICE_FAST_BUILD)/place.def DROPIN_DIR=build/checks-fast/dropin-ci

# Scan, four-state and drop-in checks on the grade's final layouts, with
# outputs in build/checks-fast. The grade's RTL is that of the version with
# the late change.
.PHONY: fast-checks flat-fast
fast-checks: eco-src
	$(MAKE) --no-print-directory checks dropin CHECKS_DIR=build/checks-fast \
	  SCAN_SLICE_NETLIST=$(TC_SLICE_FAST_BUILD)/final.v SCAN_CLUSTER_NETLIST=$(TC_CLUSTER_FAST_BUILD)/final.v \
	  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_fast.json)" \
	  FOURSTATE_CLUSTER_RTL="$(call design_files,designs/tc_cluster_fast.json)" \
	  FOURSTATE_SLICE_NETLIST=$(TC_SLICE_FAST_BUILD)/synth.v \
	  DROPIN_SLICE_DEF=$(TC_SLICE_FAST_BUILD)/final.def DROPIN_CLUSTER_DEF=$(TC_CLUSTER_FAST_BUILD)/final.def

# Flat timing, clock arrivals and floorplan targets of the grade, every slice
# instance on the grade slice's netlist and parasitics, against the grade's
# constraints
FLAT_FAST_DIR ?= build/flat-fast
flat-fast:
	@$(MAKE) --no-print-directory $(FLAT_GOALS) FLAT_DIR=$(FLAT_FAST_DIR) FLAT_SIGNOFF_CLUSTER=tc_cluster_fast FLAT_SIGNOFF_SLICE=tc_slice_fast FLAT_CLUSTER_BUILD=$(TC_CLUSTER_FAST_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_FAST_BUILD) FLAT_SLICE_RESERVE_UM2=0 FLAT_SDC_func=constraints/tc_cluster_fast_func.sdc \
	  TC_SLICE_SETTINGS=flow/tc_slice_fast/setup.tcl TC_CLUSTER_SETTINGS=flow/tc_cluster_fast/setup.tcl
