# The spare version: the low-power design with spare islands at both levels,
# placed, routed and checked afresh by the stages of both levels in
# build/spare. Each target tc_slice_spare-STAGE or tc_cluster_spare-STAGE runs
# the level's own target with the version's settings. Sources and constraints
# are the low-power version's.

SPARE_BUILD ?= build/spare
TC_SLICE_SPARE_BUILD := $(SPARE_BUILD)/tc_slice
TC_CLUSTER_SPARE_BUILD := $(SPARE_BUILD)/tc_cluster
TC_SLICE_SPARE_SETTINGS ?= flow/tc_slice_spare/setup.tcl
TC_CLUSTER_SPARE_SETTINGS ?= flow/tc_cluster_spare/setup.tcl

# Floorplan check bounds: islands and the distance in um from any row site to
# the nearest one, in the slice everywhere and in the cluster within the spine
# strip, whose box the check reads from the strip's rows
SPARE_SLICE_ISLANDS := 27
SPARE_SLICE_DISTANCE := 20
SPARE_CLUSTER_ISLANDS := 15
SPARE_CLUSTER_DISTANCE := 40
SPARE_CLUSTER_REGION := 0 0 815.184 23.0
spare_slice_check = CHECK_SPARES=$(1)/spares.tsv CHECK_SPARE_ISLANDS=$(SPARE_SLICE_ISLANDS) \
  CHECK_SPARE_DISTANCE=$(SPARE_SLICE_DISTANCE) $(if $(2),CHECK_SPARE_USED=$(2))
spare_cluster_check = CHECK_SPARES=$(1)/spares.tsv CHECK_SPARE_ISLANDS=$(SPARE_CLUSTER_ISLANDS) \
  CHECK_SPARE_DISTANCE=$(SPARE_CLUSTER_DISTANCE) CHECK_SPARE_REGION="$(SPARE_CLUSTER_REGION)"

# $(call spare_slice_vars,BUILD,NAME) and $(call spare_cluster_vars,BUILD,NAME[,SETTINGS]):
# a version with the spare islands, its sources by its design file NAME.json
# and the low-power version's constraints; a cluster may name settings of its
# own over the spare cluster's
spare_slice_vars = TC_SLICE_BUILD=$(1) \
  TC_SLICE_RTL="$(call design_files,designs/$(2).json)" \
  TC_SLICE_SDC=$(LP_CONSTRAINTS)/tc_slice_func.sdc \
  TC_SLICE_SDC_ALL="$(addprefix $(LP_CONSTRAINTS)/,tc_slice_func.sdc tc_slice_shift.sdc tc_slice_interface.sdc)" \
  TC_SLICE_SETTINGS=$(TC_SLICE_SPARE_SETTINGS) TC_SLICE_SOURCED="flow/tc_slice_lp/setup.tcl flow/lib/spares.tcl" \
  TC_SLICE_SIGNOFF=signoff/$(2).toml TC_SLICE_PICTURE_NAME=$(2) \
  TC_SLICE_SPARE_CHECK='$(call spare_slice_check,$(1))'

spare_cluster_vars = TC_CLUSTER_BUILD=$(1) \
  TC_CLUSTER_RTL="$(call design_files,designs/$(2).json)" \
  TC_CLUSTER_SDC=$(LP_CONSTRAINTS)/tc_cluster_func.sdc \
  TC_CLUSTER_SDC_ALL="$(addprefix $(LP_CONSTRAINTS)/,tc_cluster_func.sdc tc_cluster_shift.sdc)" \
  TC_CLUSTER_SETTINGS=$(or $(3),$(TC_CLUSTER_SPARE_SETTINGS)) \
  TC_CLUSTER_SOURCED="$(strip flow/tc_cluster_lp/setup.tcl flow/lib/spares.tcl $(if $(3),$(TC_CLUSTER_SPARE_SETTINGS)))" \
  TC_CLUSTER_SIGNOFF=signoff/$(2).toml \
  TC_CLUSTER_PICTURE_NAME=$(2) TC_CLUSTER_PICTURE_WIDTH=1400 \
  TC_CLUSTER_SPARE_CHECK='$(call spare_cluster_check,$(1))'

TC_SLICE_SPARE_VARS = $(call spare_slice_vars,$(TC_SLICE_SPARE_BUILD),tc_slice_spare)
TC_CLUSTER_SPARE_VARS = $(call spare_cluster_vars,$(TC_CLUSTER_SPARE_BUILD),tc_cluster_spare)

tc_slice_spare-%: lp-src
	@$(MAKE) --no-print-directory tc_slice-$* $(TC_SLICE_SPARE_VARS)

tc_cluster_spare-%: lp-src
	@$(MAKE) --no-print-directory tc_cluster-$* $(TC_SLICE_SPARE_VARS) $(TC_CLUSTER_SPARE_VARS)

# The version's own checks in CI: the placed slice with its floorplan check,
# which holds the spares to their plan, equivalence with the RTL, sign-off's
# early checks and the drop-in check against release 1.0's changed slice,
# whose placed layout stands in for the routed one, as for the low-power
# version
.PHONY: tc_slice_spare-ci spare-checks flat-spare spare-bad
tc_slice_spare-ci: tc_slice_spare-place tc_slice_spare-check tc_slice_spare-equiv tc_slice_spare-equiv-place \
  tc_slice_spare-early tc_slice-place
	@$(MAKE) --no-print-directory dropin-slice DROPIN_SLICE_REF=$(TC_SLICE_BUILD)/place.def \
	  DROPIN_SLICE_DEF=$(TC_SLICE_SPARE_BUILD)/place.def DROPIN_DIR=build/checks-spare/dropin-ci
	@$(MAKE) --no-print-directory spare-check-bad $(call spare_bad_vars,slice,$(TC_SLICE_SPARE_BUILD),place)

# the floorplan check's spare part on its bad inputs, at one level and stage
spare_bad_vars = SPARE_CHECK_LEVEL=$(1) SPARE_CHECK_DEF=$(2)/$(3).def SPARE_CHECK_PLAN=$(2)/spares.tsv \
  SPARE_CHECK_BAD=build/checks-spare/spare-bad-$(3) $(TC_SLICE_SPARE_VARS) \
  $(if $(filter cluster,$(1)),SPARE_CHECK_BLOCK_DIR=$(TC_SLICE_SPARE_BUILD) $(TC_CLUSTER_SPARE_VARS))

# Scan through every chain with the spare flops in it, four-state and drop-in
# checks on the version's final layouts, with outputs in build/checks-spare
spare-checks: lp-src
	$(MAKE) --no-print-directory checks dropin CHECKS_DIR=build/checks-spare \
	  SCAN_SLICE_NETLIST=$(TC_SLICE_SPARE_BUILD)/final.v SCAN_CLUSTER_NETLIST=$(TC_CLUSTER_SPARE_BUILD)/final.v \
	  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_spare.json)" \
	  FOURSTATE_CLUSTER_RTL="$(call design_files,designs/tc_cluster_spare.json)" \
	  FOURSTATE_SLICE_NETLIST=$(TC_SLICE_SPARE_BUILD)/synth.v \
	  DROPIN_SLICE_DEF=$(TC_SLICE_SPARE_BUILD)/final.def DROPIN_CLUSTER_DEF=$(TC_CLUSTER_SPARE_BUILD)/final.def

# Flat timing, clock arrivals and the floorplan checks with the spare plans,
# every slice instance on the spare slice's netlist and parasitics
FLAT_SPARE_DIR ?= build/flat-spare
flat-spare: lp-src
	@$(MAKE) --no-print-directory $(FLAT_GOALS) FLAT_DIR=$(FLAT_SPARE_DIR) FLAT_SIGNOFF_CLUSTER=tc_cluster_spare FLAT_SIGNOFF_SLICE=tc_slice_spare FLAT_CLUSTER_BUILD=$(TC_CLUSTER_SPARE_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_SPARE_BUILD) FLAT_SLICE_RESERVE_UM2=0 \
	  FLAT_SDC_func=$(LP_CONSTRAINTS)/tc_cluster_func.sdc FLAT_SDC_shift=$(LP_CONSTRAINTS)/tc_cluster_shift.sdc \
	  TC_SLICE_SETTINGS=$(TC_SLICE_SPARE_SETTINGS) TC_CLUSTER_SETTINGS=$(TC_CLUSTER_SPARE_SETTINGS) \
	  TC_SLICE_SPARE_CHECK='$(call spare_slice_check,$(TC_SLICE_SPARE_BUILD))' \
	  TC_CLUSTER_SPARE_CHECK='$(call spare_cluster_check,$(TC_CLUSTER_SPARE_BUILD))'

# The version's checks on their bad inputs from tests/cases, made from its own
# files, as for the low-power version, and the spare part of the floorplan
# check on a spare moved, one resized and one taken off its tie
spare-bad: lp-src
	$(MAKE) --no-print-directory scan-bad fourstate-bad dropin-bad CHECKS_DIR=build/checks-spare \
	  SCAN_SLICE_NETLIST=$(TC_SLICE_SPARE_BUILD)/final.v \
	  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_spare.json)" FOURSTATE_BAD_SOURCE=$(LP_SRC)/rtl \
	  DROPIN_SLICE_REF=$(TC_SLICE_SPARE_BUILD)/final.def DROPIN_CLUSTER_REF=$(TC_CLUSTER_SPARE_BUILD)/final.def
	$(MAKE) --no-print-directory flat-bad FLAT_DIR=$(FLAT_SPARE_DIR) FLAT_SIGNOFF_CLUSTER=tc_cluster_spare FLAT_SIGNOFF_SLICE=tc_slice_spare FLAT_CLUSTER_BUILD=$(TC_CLUSTER_SPARE_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_SPARE_BUILD) \
	  FLAT_SDC_func=$(LP_CONSTRAINTS)/tc_cluster_func.sdc FLAT_SDC_shift=$(LP_CONSTRAINTS)/tc_cluster_shift.sdc
	$(MAKE) --no-print-directory spare-check-bad $(call spare_bad_vars,slice,$(TC_SLICE_SPARE_BUILD),final)
	$(MAKE) --no-print-directory spare-check-bad $(call spare_bad_vars,cluster,$(TC_CLUSTER_SPARE_BUILD),final)
