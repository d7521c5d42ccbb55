# The half-capacity derivative's cluster, tc_cluster_half: eight half slices in
# one row of a strip of about 4:1 with the spine and its spare islands,
# placed, routed and checked afresh by the cluster's own stages in
# build/half/tc_cluster. Each target tc_cluster_half-STAGE runs tc_cluster-STAGE
# with the derivative's sources, constraints and settings on the half slice's
# views, which these targets only read.

TC_CLUSTER_HALF_BUILD := build/half/tc_cluster
TC_CLUSTER_HALF_SETTINGS := flow/tc_cluster_half/setup.tcl

# the settings and the scripts that the stages source, which every stage's
# stamp takes in; reports and checks stay out
TC_CLUSTER_HALF_LAYOUT_FILES := $(TC_CLUSTER_HALF_SETTINGS) flow/tc_cluster_half/spares.tcl flow/tc_cluster_spare/spares.tcl \
  flow/tc_cluster_half/scan_input_hold.tcl \
  flow/tc_cluster_spare/setup.tcl flow/tc_cluster_lp/setup.tcl flow/lib/spares.tcl

# The slice's views and GDS. Each is named to make with -o, so that no target
# here rebuilds the slice; a missing one stops the stage that reads it.
TC_CLUSTER_HALF_SLICE_VIEWS := $(TC_SLICE_HALF_BUILD)/tc_slice.lef \
  $(foreach corner,$(TC_SLICE_CORNERS),$(TC_SLICE_HALF_BUILD)/tc_slice_$(corner).lib)
TC_CLUSTER_HALF_SLICE_FILES := $(TC_CLUSTER_HALF_SLICE_VIEWS) $(TC_SLICE_HALF_BUILD)/final.gds

# Floorplan check bounds of the spine's islands: count, the farthest a row
# site of the strip may lie from one in um, and the strip's box, the die's
# width as the floorplan made it up to the top of the strip's 81 rows
HALF_CLUSTER_ISLANDS := 13
HALF_CLUSTER_DISTANCE := 40
half_cluster_width = $(shell awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(1)/floorplan.def 2> /dev/null)
HALF_CLUSTER_REGION = 0 0 $(call half_cluster_width,$(TC_CLUSTER_HALF_BUILD)) 23.0
half_cluster_check = CHECK_SPARES=$(1)/spares.tsv CHECK_SPARE_ISLANDS=$(HALF_CLUSTER_ISLANDS) \
  CHECK_SPARE_DISTANCE=$(HALF_CLUSTER_DISTANCE) CHECK_SPARE_REGION="$(HALF_CLUSTER_REGION)"

TC_CLUSTER_HALF_VARS = TC_CLUSTER_BUILD=$(TC_CLUSTER_HALF_BUILD) \
  TC_CLUSTER_RTL="$(call design_files,designs/tc_cluster_half.json)" \
  TC_CLUSTER_SDC=$(HALF_CONSTRAINTS)/tc_cluster_func.sdc \
  TC_CLUSTER_SDC_ALL="$(addprefix $(HALF_CONSTRAINTS)/,tc_cluster_func.sdc tc_cluster_shift.sdc)" \
  TC_CLUSTER_SLICE_BUILD=$(TC_SLICE_HALF_BUILD) TC_CLUSTER_SLICE_VIEWS="$(TC_CLUSTER_HALF_SLICE_VIEWS)" \
  TC_CLUSTER_SETTINGS=$(TC_CLUSTER_HALF_SETTINGS) TC_CLUSTER_GRADE_FILES="$(TC_CLUSTER_HALF_LAYOUT_FILES)" \
  TC_CLUSTER_SIGNOFF=signoff/tc_cluster_half.toml \
  TC_CLUSTER_PICTURE_NAME=tc_cluster_half TC_CLUSTER_PICTURE_WIDTH=1400 \
  TC_CLUSTER_SPARE_CHECK='$(call half_cluster_check,$(TC_CLUSTER_HALF_BUILD))'

tc_cluster_half-%: half-src
	@$(MAKE) --no-print-directory tc_cluster-$* $(TC_CLUSTER_HALF_VARS) $(addprefix -o ,$(TC_CLUSTER_HALF_SLICE_FILES))

# Hold at FF with derates on the strip's classes of path, slice by slice:
# the ports against each slice, the spine registers of its leaf against it,
# the spine near the clock's corner against each leaf, and the L2 inputs'
# hold cells, at the first clock tree and on the final layout
# (HALF_HOLD_STAGES), which the target only reads
HALF_HOLD_STAGES ?= clock final
.PHONY: tc_cluster_half-hold-classes half-hold-classes
tc_cluster_half-hold-classes: half-src
	@$(MAKE) --no-print-directory half-hold-classes $(TC_CLUSTER_HALF_VARS)

half-hold-classes:
	$(foreach stage,$(HALF_HOLD_STAGES),$(tc_cluster_clocked_env) HOLD_STAGE=$(stage) \
	  $(call timed,$(TC_CLUSTER_BUILD)/hold_classes_$(stage),$(call LAYOUT_SCRIPT,flow/tc_cluster_half/hold_classes.tcl)) \
	  && cat $(TC_CLUSTER_BUILD)/$(stage).hold_classes.txt;)

# Flat timing, clock arrivals, SLVT share and the floorplan checks of both
# levels with their spare plans, every slice instance on the half slice's
# netlist and parasitics
FLAT_HALF_DIR ?= build/flat-half
.PHONY: flat-half
flat-half: half-src
	@$(MAKE) --no-print-directory $(FLAT_GOALS) FLAT_DIR=$(FLAT_HALF_DIR) FLAT_SIGNOFF_CLUSTER=tc_cluster_half FLAT_SIGNOFF_SLICE=tc_slice_half FLAT_CLUSTER_BUILD=$(TC_CLUSTER_HALF_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_HALF_BUILD) FLAT_SLICE_RESERVE_UM2=0 FLAT_MACRO=$(TC_SLICE_HALF_MACROS) \
	  FLAT_SDC_func=$(HALF_CONSTRAINTS)/tc_cluster_func.sdc FLAT_SDC_shift=$(HALF_CONSTRAINTS)/tc_cluster_shift.sdc \
	  $(TC_SLICE_HALF_VARS) $(TC_CLUSTER_HALF_VARS)

# The floorplan check's spare part on its bad inputs, made from the half
# cluster's final layout and plan: a spare moved, one resized, one taken off
# its tie and a spare flop behind a clock gate, each the one fault found
.PHONY: half-cluster-spare-bad
half-cluster-spare-bad: half-src
	@$(MAKE) --no-print-directory spare-check-bad SPARE_CHECK_LEVEL=cluster \
	  SPARE_CHECK_DEF=$(TC_CLUSTER_HALF_BUILD)/final.def SPARE_CHECK_PLAN=$(TC_CLUSTER_HALF_BUILD)/spares.tsv \
	  SPARE_CHECK_BAD=$(TC_CLUSTER_HALF_BUILD)/spare-check-bad SPARE_CHECK_BLOCK_DIR=$(TC_SLICE_HALF_BUILD) \
	  SPARE_CHECK_ISLANDS=$(HALF_CLUSTER_ISLANDS) SPARE_CHECK_DISTANCE=$(HALF_CLUSTER_DISTANCE) \
	  SPARE_CHECK_REGION="$(HALF_CLUSTER_REGION)" $(TC_CLUSTER_HALF_VARS)
