# The metal version's synthesized slice, which sign-off proves the ECO's
# netlist against, and the cluster with the metal slice.

# The patched RTL synthesized as the spare slice's was
TC_SLICE_METAL_SYNTH_BUILD := build/metal/tc_slice_synth
.PHONY: tc_slice_metal-synth
tc_slice_metal-synth: metal-src
	@$(MAKE) --no-print-directory tc_slice-synth TC_SLICE_BUILD=$(TC_SLICE_METAL_SYNTH_BUILD) \
	  TC_SLICE_RTL="$(call design_files,designs/tc_slice_metal.json)" \
	  TC_SLICE_SDC=$(LP_CONSTRAINTS)/tc_slice_func.sdc \
	  TC_SLICE_SDC_ALL="$(addprefix $(LP_CONSTRAINTS)/,tc_slice_func.sdc tc_slice_shift.sdc tc_slice_interface.sdc)"

# The cluster with the metal slice: the spare cluster's routed top as it is,
# with the metal slice's views in all eight places, its GDS merged with the
# metal slice's, and its own views. build/spare is only read.

TC_CLUSTER_METAL_BUILD := build/metal/tc_cluster
TC_CLUSTER_METAL_START := $(TC_CLUSTER_SPARE_BUILD)
TC_CLUSTER_METAL_FINAL := $(addprefix $(TC_CLUSTER_METAL_BUILD)/final.,odb def v spef gds)
TC_CLUSTER_METAL_SLICE_VIEWS := $(TC_SLICE_METAL_BUILD)/tc_slice.lef \
  $(foreach corner,$(TC_SLICE_CORNERS),$(TC_SLICE_METAL_BUILD)/tc_slice_$(corner).lib)
TC_CLUSTER_METAL_VIEWS := $(TC_CLUSTER_METAL_BUILD)/tc_cluster.lef \
  $(foreach corner,$(TC_CLUSTER_CORNERS),$(TC_CLUSTER_METAL_BUILD)/tc_cluster_$(corner).lib)
TC_CLUSTER_METAL_PORT_SDCS := $(foreach mode,$(VIEW_MODES),$(TC_CLUSTER_METAL_BUILD)/tc_cluster_ports_$(mode).sdc)

tc_cluster_metal_env = DESIGN_TOP=tc_cluster BUILD_DIR=$(TC_CLUSTER_METAL_BUILD) \
  LEVEL_SETTINGS="$(TC_CLUSTER_SPARE_SETTINGS)" VT_FLAVOURS="$(TC_CLUSTER_VT) $(TC_CLUSTER_CLOCK_VT)" \
  MACRO_MASTERS="" BLOCKS="$(TC_CLUSTER_BLOCKS)" BLOCK_DIR=$(TC_SLICE_METAL_BUILD) \
  SDC_FILES="$(LP_CONSTRAINTS)/tc_cluster_func.sdc" DONT_USE_CELLS="$(TC_CLUSTER_DONT_USE)"
TC_CLUSTER_METAL_LEFS := $(call asap7_cell_lefs,$(TC_CLUSTER_VT)) $(TC_CLUSTER_CLOCK_LEFS) $(TC_SLICE_METAL_BUILD)/tc_slice.lef
TC_CLUSTER_METAL_GDS := $(foreach vt,$(TC_CLUSTER_VT) $(TC_CLUSTER_CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(TC_SLICE_METAL_BUILD)/final.gds
TC_CLUSTER_METAL_COMMON := flow/lib/common.tcl flow/tc_cluster/setup.tcl flow/tc_cluster_lp/setup.tcl \
  $(TC_CLUSTER_SPARE_SETTINGS) flow/lib/views.tcl flow/merge_gds.py $(LP_CONSTRAINTS)/tc_cluster_func.sdc \
  $(LP_CONSTRAINTS)/tc_cluster_shift.sdc tools/tools.mk tools/stage.tcl

.PHONY: tc_cluster_metal-final tc_cluster_metal-views
tc_cluster_metal-final: $(TC_CLUSTER_METAL_FINAL)
tc_cluster_metal-views: $(TC_CLUSTER_METAL_VIEWS)

# The top's database, netlist and parasitics are the spare cluster's; only the
# GDS takes the metal slice's layout
$(TC_CLUSTER_METAL_BUILD)/final.stamp: FORCE
	@flow/stamp.sh $@ $(addprefix $(TC_CLUSTER_METAL_START)/final.,odb def v spef) $(TC_SLICE_METAL_BUILD)/final.gds \
	  $(TC_SLICE_METAL_BUILD)/tc_slice.lef $(TC_CLUSTER_METAL_COMMON)

$(TC_CLUSTER_METAL_FINAL) &: $(TC_CLUSTER_METAL_BUILD)/final.stamp
	cp $(addprefix $(TC_CLUSTER_METAL_START)/final.,odb def v spef) $(TC_CLUSTER_METAL_BUILD)/
	$(call timed,$(TC_CLUSTER_METAL_BUILD)/gds,$(MERGE_GDS) -rd def=$(TC_CLUSTER_METAL_BUILD)/final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TC_CLUSTER_METAL_LEFS))" \
	  -rd gds="$(TC_CLUSTER_METAL_GDS)" -rd top=tc_cluster -rd out=$(TC_CLUSTER_METAL_BUILD)/final.gds)

# abstract and timing views, each corner in a session of its own on the
# metal slice's views of that corner
$(TC_CLUSTER_METAL_BUILD)/views.stamp: $(TC_CLUSTER_METAL_FINAL) FORCE
	@STAMP_TEXT="final $(TC_CLUSTER_CORNERS) $(VIEW_MODES)" flow/stamp.sh $@ $(TC_CLUSTER_METAL_BUILD)/final.odb \
	  $(TC_CLUSTER_METAL_BUILD)/final.spef $(TC_CLUSTER_METAL_SLICE_VIEWS) $(TC_CLUSTER_METAL_COMMON)

$(TC_CLUSTER_METAL_VIEWS) $(TC_CLUSTER_METAL_PORT_SDCS) &: $(TC_CLUSTER_METAL_BUILD)/views.stamp
	$(foreach corner,$(TC_CLUSTER_CORNERS),$(call view_session,$(TC_CLUSTER_METAL_BUILD),tc_cluster,$(corner),,final,$(TC_CLUSTER_METAL_BUILD)/final.spef,\
	  $(tc_cluster_metal_env));)

# Checks of the metal version. The floorplan check holds the metal slice to
# the spare slice's plan, less the spare pins that the change rewired.
METAL_SLICE_CHECK = '$(call spare_slice_check,$(TC_SLICE_SPARE_BUILD),$(TC_SLICE_METAL_BUILD)/spares_used.tsv)'
METAL_CLUSTER_CHECK = '$(call spare_cluster_check,$(TC_CLUSTER_SPARE_BUILD))'

.PHONY: tc_slice_metal-check metal-checks flat-metal metal-bad
tc_slice_metal-check:
	@$(MAKE) --no-print-directory final-floorplan-slice FLAT_DIR=build/checks-metal FLAT_SLICE_DEF=$(TC_SLICE_METAL_BUILD)/final.def \
	  FLAT_SLICE_RESERVE_UM2=0 TC_SLICE_SETTINGS=$(TC_SLICE_SPARE_SETTINGS) TC_SLICE_BUILD=$(TC_SLICE_METAL_BUILD) \
	  TC_SLICE_SPARE_CHECK=$(METAL_SLICE_CHECK)

# Scan through every chain, four-state runs of the patched RTL and the
# synthesized patched slice, and the drop-in check, in build/checks-metal
metal-checks: metal-src
	$(MAKE) --no-print-directory checks dropin CHECKS_DIR=build/checks-metal \
	  SCAN_SLICE_NETLIST=$(TC_SLICE_METAL_BUILD)/final.v SCAN_CLUSTER_NETLIST=$(TC_CLUSTER_METAL_BUILD)/final.v \
	  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_metal.json)" \
	  FOURSTATE_CLUSTER_RTL="$(call design_files,designs/tc_cluster_metal.json)" \
	  FOURSTATE_SLICE_NETLIST=$(TC_SLICE_METAL_SYNTH_BUILD)/synth.v \
	  DROPIN_SLICE_DEF=$(TC_SLICE_METAL_BUILD)/final.def DROPIN_CLUSTER_DEF=$(TC_CLUSTER_METAL_BUILD)/final.def

# Flat timing with the metal slice in all eight places, and the floorplan
# checks of both levels
FLAT_METAL_DIR ?= build/flat-metal
flat-metal: metal-src
	@$(MAKE) --no-print-directory flat FLAT_DIR=$(FLAT_METAL_DIR) FLAT_CLUSTER_BUILD=$(TC_CLUSTER_METAL_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_METAL_BUILD) FLAT_SLICE_RESERVE_UM2=0 \
	  FLAT_SDC_func=$(LP_CONSTRAINTS)/tc_cluster_func.sdc FLAT_SDC_shift=$(LP_CONSTRAINTS)/tc_cluster_shift.sdc \
	  TC_SLICE_SETTINGS=$(TC_SLICE_SPARE_SETTINGS) TC_CLUSTER_SETTINGS=$(TC_CLUSTER_SPARE_SETTINGS) \
	  TC_SLICE_SPARE_CHECK=$(METAL_SLICE_CHECK) TC_CLUSTER_SPARE_CHECK=$(METAL_CLUSTER_CHECK)

# The checks on their bad inputs, made from the metal version's files, the
# ECO stage's own bad inputs, and the spare part of the floorplan check on the
# metal slice
metal-bad: metal-src
	$(MAKE) --no-print-directory scan-bad fourstate-bad dropin-bad CHECKS_DIR=build/checks-metal \
	  SCAN_SLICE_NETLIST=$(TC_SLICE_METAL_BUILD)/final.v \
	  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_metal.json)" FOURSTATE_BAD_SOURCE=$(METAL_SRC)/rtl \
	  DROPIN_SLICE_REF=$(TC_SLICE_METAL_BUILD)/final.def DROPIN_CLUSTER_REF=$(TC_CLUSTER_METAL_BUILD)/final.def
	$(MAKE) --no-print-directory flat-bad FLAT_DIR=$(FLAT_METAL_DIR) FLAT_CLUSTER_BUILD=$(TC_CLUSTER_METAL_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_METAL_BUILD) \
	  FLAT_SDC_func=$(LP_CONSTRAINTS)/tc_cluster_func.sdc FLAT_SDC_shift=$(LP_CONSTRAINTS)/tc_cluster_shift.sdc
	$(MAKE) --no-print-directory spare-check-bad SPARE_CHECK_LEVEL=slice SPARE_CHECK_DEF=$(TC_SLICE_METAL_BUILD)/final.def \
	  SPARE_CHECK_PLAN=$(TC_SLICE_SPARE_BUILD)/spares.tsv SPARE_CHECK_USED=$(TC_SLICE_METAL_BUILD)/spares_used.tsv \
	  SPARE_CHECK_BAD=build/checks-metal/spare-bad TC_SLICE_SETTINGS=$(TC_SLICE_SPARE_SETTINGS)
	$(MAKE) --no-print-directory tc_slice_metal-bad tc_cluster_metal-same-bad METAL_SPARE_GOAL=

# The metal cluster's top layout is the spare cluster's: database, DEF,
# netlist and parasitics equal byte for byte. The bad input is a copy of the
# metal cluster's files with one component of the DEF moved by one site.
METAL_CLUSTER_SAME := final.def final.v final.spef final.odb
METAL_SAME_BAD := build/checks-metal/same-bad
metal_cluster_same = for file in $(METAL_CLUSTER_SAME); do cmp $(TC_CLUSTER_SPARE_BUILD)/$$file $(1)/$$file || exit 1; done

.PHONY: tc_cluster_metal-same tc_cluster_metal-same-bad
tc_cluster_metal-same:
	@$(call metal_cluster_same,$(TC_CLUSTER_METAL_BUILD)); \
	  echo "the metal cluster's top layout equals the spare cluster's ($(METAL_CLUSTER_SAME))"

tc_cluster_metal-same-bad:
	@rm -rf $(METAL_SAME_BAD) && mkdir -p $(METAL_SAME_BAD)
	@cp $(addprefix $(TC_CLUSTER_METAL_BUILD)/,$(METAL_CLUSTER_SAME)) $(METAL_SAME_BAD)/
	@python3 tests/cases/spare_moved.py $(TC_CLUSTER_METAL_BUILD)/final.def $(METAL_SAME_BAD)/final.def
	@if ( $(call metal_cluster_same,$(METAL_SAME_BAD)) ) > $(METAL_SAME_BAD).log 2>&1; \
	  then echo "the comparison missed the moved component"; exit 1; \
	  else cat $(METAL_SAME_BAD).log; echo "the comparison fails on the moved component, as it must"; fi
