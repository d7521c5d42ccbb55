# The square derivative, tc_cluster_square: the cluster with the changed RTL
# (eco/eco.mk's patched copy) on a floorplan of two rows of four slices, each
# slice the signed-off changed slice's routed layout and views, in
# build/square. Each target tc_cluster_square-STAGE runs the cluster's own
# target tc_cluster-STAGE with the square's floorplan, settings and the
# changed slice's views.

TC_CLUSTER_SQUARE_BUILD := build/square/tc_cluster

# the square's settings and the scripts that its stages source, which every
# stage's stamp takes in; its reports and checks stay out
TC_CLUSTER_SQUARE_LAYOUT_FILES := flow/tc_cluster_square/setup.tcl flow/tc_cluster_square/floorplan.tcl \
  flow/tc_cluster_square/pdn.tcl flow/tc_cluster_fast/scan_enable_drive.tcl

TC_CLUSTER_SQUARE_VARS = TC_CLUSTER_BUILD=$(TC_CLUSTER_SQUARE_BUILD) \
  TC_CLUSTER_RTL="$(call design_files,designs/tc_cluster_square.json)" \
  TC_CLUSTER_SDC=$(ECO_SRC)/constraints/tc_cluster_func.sdc \
  TC_CLUSTER_SDC_ALL="$(ECO_SRC)/constraints/tc_cluster_func.sdc $(ECO_SRC)/constraints/tc_cluster_shift.sdc" \
  TC_CLUSTER_SLICE_BUILD=$(TC_SLICE_ECO_BUILD) TC_CLUSTER_SLICE_VIEWS="$(TC_SLICE_ECO_VIEWS)" \
  TC_CLUSTER_SETTINGS=flow/tc_cluster_square/setup.tcl TC_CLUSTER_SIGNOFF=signoff/tc_cluster_square.toml \
  TC_CLUSTER_GRADE_FILES="$(TC_CLUSTER_SQUARE_LAYOUT_FILES)" \
  TC_CLUSTER_FLOORPLAN_SCRIPT=flow/tc_cluster_square/floorplan.tcl \
  TC_CLUSTER_CHECK_SCRIPT=flow/tc_cluster_square/check_floorplan.tcl \
  TC_CLUSTER_PICTURE_NAME=tc_cluster_square TC_CLUSTER_PICTURE_WIDTH=1400

tc_cluster_square-%: eco-src
	@$(MAKE) --no-print-directory tc_cluster-$* $(TC_CLUSTER_SQUARE_VARS)

# Flat timing of the square: the changed slice's netlist and parasitics in
# every place
TC_CLUSTER_SQUARE_FLAT_VARS = FLAT_CLUSTER_BUILD=$(TC_CLUSTER_SQUARE_BUILD) FLAT_SLICE_BUILD=$(TC_SLICE_ECO_BUILD) \
  FLAT_SDC_func=$(ECO_SRC)/constraints/tc_cluster_func.sdc FLAT_SDC_shift=$(ECO_SRC)/constraints/tc_cluster_shift.sdc

# The square's slices must be the changed slice as handed off: the views that
# its stages, its sign-off and flat timing read, by checksum, and the slice
# in its routed layout and GDS. The check reads built files only, so it never
# starts a stage.
SQUARE_VIEWS_DIR := build/square-views-check
SQUARE_VIEWS_HANDOFF ?= $(HANDOFF_DIR)/eco/tc_slice

# $(call square_slice_check,HANDOFF): the check against one hand-off folder
square_slice_check = python3 flow/check_slice_views.py --cell tc_slice --handoff $(1) \
  --signoff signoff/tc_cluster_square.toml --build $(SQUARE_VIEWS_DIR)/build_views.txt \
  --flat $(SQUARE_VIEWS_DIR)/flat_views.txt --def $(TC_CLUSTER_SQUARE_BUILD)/final.def \
  --gds $(TC_CLUSTER_SQUARE_BUILD)/final.gds

.PHONY: square-slice-files square-slice-views square-slice-views-bad

# The slice's files that the cluster's stages and flat timing read with the
# square's variables, one a line
square-slice-files:
	@mkdir -p $(SQUARE_VIEWS_DIR)
	@printf '%s\n' $(sort $(TC_CLUSTER_SLICE_VIEWS) $(TC_CLUSTER_SLICE_GDS) \
	  $(filter $(TC_CLUSTER_SLICE_BUILD)/%,$(TC_CLUSTER_LIBS) $(TC_CLUSTER_LEFS)) \
	  $(foreach corner,$(TC_CLUSTER_CORNERS),$(TC_CLUSTER_SLICE_BUILD)/tc_slice_$(corner).lib)) \
	  > $(SQUARE_VIEWS_DIR)/build_views.txt
	@printf '%s\n' $(sort $(FLAT_SLICE_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(FLAT_SLICE_SPEF_$(corner)))) \
	  > $(SQUARE_VIEWS_DIR)/flat_views.txt

square-slice-views:
	@$(MAKE) --no-print-directory square-slice-files $(TC_CLUSTER_SQUARE_VARS) $(TC_CLUSTER_SQUARE_FLAT_VARS)
	@$(call square_slice_check,$(SQUARE_VIEWS_HANDOFF)) > $(SQUARE_VIEWS_DIR)/report.txt; \
	  code=$$?; cat $(SQUARE_VIEWS_DIR)/report.txt; exit $$code

# the check against a copy of the hand-off whose abstract has the clock pin on
# another layer, which it must fail
SQUARE_VIEWS_BAD := $(SQUARE_VIEWS_DIR)/bad
square-slice-views-bad:
	@$(MAKE) --no-print-directory square-slice-files $(TC_CLUSTER_SQUARE_VARS) $(TC_CLUSTER_SQUARE_FLAT_VARS)
	@rm -rf $(SQUARE_VIEWS_BAD) && mkdir -p $(SQUARE_VIEWS_BAD)
	ln -s $(abspath $(wildcard $(SQUARE_VIEWS_HANDOFF)/*)) $(SQUARE_VIEWS_BAD)/
	rm $(SQUARE_VIEWS_BAD)/tc_slice.lef
	sed -f tests/cases/tc_slice_lef_pin_layer.sed $(SQUARE_VIEWS_HANDOFF)/tc_slice.lef > $(SQUARE_VIEWS_BAD)/tc_slice.lef
	! cmp -s $(SQUARE_VIEWS_HANDOFF)/tc_slice.lef $(SQUARE_VIEWS_BAD)/tc_slice.lef
	@$(call square_slice_check,$(SQUARE_VIEWS_BAD)) > $(SQUARE_VIEWS_BAD)/report.txt 2>&1; \
	  code=$$?; cat $(SQUARE_VIEWS_BAD)/report.txt; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL: sign-off macro tc_slice lef: ' $(SQUARE_VIEWS_BAD)/report.txt \
	    && grep -q '^FAIL: tc_slice pins in .*/clk ' $(SQUARE_VIEWS_BAD)/report.txt; \
	  then echo "slice views check fails on the moved clock pin, as it must"; \
	  else echo "slice views check missed the moved clock pin"; exit 1; fi

# Hold at FF on the fill stages' paths to their slices and on the fill bus
# between columns 1 and 2, at the first clock tree and on the final layout
.PHONY: tc_cluster-hold-classes
tc_cluster-hold-classes: $(TC_CLUSTER_BUILD)/clock.odb $(TC_CLUSTER_FINAL)
	$(foreach stage,clock final,$(tc_cluster_clocked_env) HOLD_STAGE=$(stage) \
	  $(call timed,$(TC_CLUSTER_BUILD)/hold_classes_$(stage),$(call LAYOUT_SCRIPT,flow/tc_cluster_square/hold_classes.tcl)) \
	  && cat $(TC_CLUSTER_BUILD)/$(stage).hold_classes.txt;)

# Flat timing, clock arrivals, SLVT share and floorplan targets of the square,
# every slice instance on the changed slice's netlist and parasitics (four of
# them mirrored, which the flat netlist and parasitics do not see), against
# the patched constraints of make eco-src. The cluster's floorplan check is
# the square's.
FLAT_SQUARE_DIR ?= build/flat-square
FLAT_SQUARE_VARS = $(TC_CLUSTER_SQUARE_VARS) $(TC_CLUSTER_SQUARE_FLAT_VARS) FLAT_DIR=$(FLAT_SQUARE_DIR) \
  FLAT_SLICE_RESERVE_UM2=0 FLAT_SIGNOFF_CLUSTER=tc_cluster_square FLAT_SIGNOFF_SLICE=tc_slice_eco

.PHONY: flat-square flat-budgets-square square-checks
flat-square:
	@$(MAKE) --no-print-directory $(FLAT_GOALS) $(FLAT_SQUARE_VARS)

# the square's share of each slice port group against the slice's budgets
flat-budgets-square:
	@$(MAKE) --no-print-directory flat-budgets $(FLAT_SQUARE_VARS)

# Scan shift through all 50 chains of the routed square on the changed
# slice's routed netlist, and the four-state runs of the changed RTL and the
# changed slice's synthesized netlist, with outputs in build/checks-square
SQUARE_CHECKS_VARS = CHECKS_DIR=build/checks-square \
  SCAN_SLICE_NETLIST=$(TC_SLICE_ECO_BUILD)/final.v SCAN_CLUSTER_NETLIST=$(TC_CLUSTER_SQUARE_BUILD)/final.v \
  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_eco.json)" \
  FOURSTATE_CLUSTER_RTL="$(call design_files,designs/tc_cluster_square.json)" \
  FOURSTATE_SLICE_NETLIST=$(TC_SLICE_ECO_BUILD)/synth.v

square-checks: eco-src
	$(MAKE) --no-print-directory checks $(SQUARE_CHECKS_VARS)

# Each check of the square on a bad input from tests/cases, which passes only
# when the check fails for the expected reason: the square's floorplan check
# on the placed square with a south slice turned to R0 and with column 3
# moved past the 10 um channel, the slice's floorplan check on the changed
# slice with a west SRAM turned, and flat-bad's inputs made from the square's
# files
SQUARE_BAD := build/square-bad
SQUARE_BAD_DEF ?= $(TC_CLUSTER_SQUARE_BUILD)/place.def
SQUARE_BAD_SLICE_DEF ?= $(TC_SLICE_ECO_BUILD)/final.def

# $(call square_bad_check,CASE,DEF,TARGET,DEF_VARIABLE,PATTERN,CHECK): the
# floorplan check of TARGET on DEF as tests/cases/CASE.sed edits it, in
# SQUARE_BAD/CASE, which must fail with a line that matches PATTERN
square_bad_check = sed -f tests/cases/$(1).sed $(2) > $(SQUARE_BAD)/$(1).def; \
  cmp -s $(2) $(SQUARE_BAD)/$(1).def && { echo "tests/cases/$(1).sed left $(2) unchanged"; exit 1; }; \
  $(MAKE) --no-print-directory $(3) $(FLAT_SQUARE_VARS) FLAT_DIR=$(SQUARE_BAD)/$(1) $(4)=$(SQUARE_BAD)/$(1).def \
    > $(SQUARE_BAD)/$(1).log 2>&1; \
  $(call flat_expect,$(SQUARE_BAD)/$(1)/$(subst -,_,$(subst final-,,$(3))).log,$(5),$(6))

.PHONY: square-bad square-bad-turned square-bad-moved square-bad-slice square-bad-flat
square-bad: square-bad-turned square-bad-moved square-bad-slice square-bad-flat

square-bad-turned:
	@mkdir -p $(SQUARE_BAD)
	@$(call square_bad_check,tc_cluster_square_turned,$(SQUARE_BAD_DEF),final-floorplan-cluster,FLAT_CLUSTER_DEF,\
	  '^FAIL: u_slice3 is R0. not MX$$',square floorplan check)

# the wide channel must be the only fault
square-bad-moved:
	@mkdir -p $(SQUARE_BAD)
	@$(call square_bad_check,tc_cluster_square_moved,$(SQUARE_BAD_DEF),final-floorplan-cluster,FLAT_CLUSTER_DEF,\
	  '^FAIL: channel of 10.368 um between columns 2 and 3$$',square floorplan check)
	@grep -q '^check_floorplan: 1 faults' $(SQUARE_BAD)/tc_cluster_square_moved/floorplan_cluster.log \
	  || { echo "square floorplan check found more than the wide channel"; exit 1; }

square-bad-slice:
	@mkdir -p $(SQUARE_BAD)
	@$(call square_bad_check,tc_slice_flipped_sram,$(SQUARE_BAD_SLICE_DEF),final-floorplan-slice,FLAT_SLICE_DEF,\
	  '^FAIL: g_bank.*0.* in the west column is R0. not MY$$',slice floorplan check)

square-bad-flat:
	@$(MAKE) --no-print-directory flat-bad $(FLAT_SQUARE_VARS) FLAT_DIR=$(SQUARE_BAD)/flat FLAT_BAD_LEAF_NET=clock_net_leaf_3
