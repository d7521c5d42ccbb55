# Hand-off views of both levels, before and after the late change, in the
# 1.1 GHz grade, the low-power, spare and metal versions, and of the square
# cluster:
# layout, abstract, timing models, netlist, parasitics, constraints by mode,
# port budgets and pin order, copied or derived from the stages of
# flow/flow.mk and flow/cluster.mk in build/handoff/LEVEL, from those of the
# change in build/handoff/eco/LEVEL, from those of the grade in
# build/handoff/fast/LEVEL, from those of the low-power version in
# build/handoff/lp/LEVEL, from those of the spare and metal versions in
# build/handoff/spare/LEVEL and build/handoff/metal/LEVEL, and from those of
# the square in build/handoff/square/tc_cluster, and from those of the
# half-capacity derivative in build/handoff/half/LEVEL.

HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := tc_slice tc_cluster
HANDOFF_SETS := $(HANDOFF_LEVELS) $(addprefix eco/,$(HANDOFF_LEVELS)) $(addprefix fast/,$(HANDOFF_LEVELS)) \
  $(addprefix lp/,$(HANDOFF_LEVELS)) $(addprefix spare/,$(HANDOFF_LEVELS)) $(addprefix metal/,$(HANDOFF_LEVELS)) \
  square/tc_cluster $(addprefix half/,$(HANDOFF_LEVELS))

# Each set's constraints, level, build and corners. The slice's mode
# constraints read its port budgets from a file beside them. The change leaves
# constraints/ as it is, so both versions at 1.0 GHz and the square take the
# same constraints. The low-power patch gives the low-power, spare and metal
# slices the port budgets of their own clusters, and the derivative's patch
# its own, so those sets come from the patched copies. The grade has its own,
# and shares the cluster's shift mode.
HANDOFF_SDC_tc_slice := $(TC_SLICE_SDC_ALL)
HANDOFF_SDC_tc_cluster := $(TC_CLUSTER_SDC_ALL)
HANDOFF_SDC_eco/tc_slice := $(TC_SLICE_SDC_ALL)
HANDOFF_SDC_eco/tc_cluster := $(TC_CLUSTER_SDC_ALL)
HANDOFF_SDC_fast/tc_slice := constraints/tc_slice_fast_func.sdc constraints/tc_slice_fast_shift.sdc \
  constraints/tc_slice_fast_interface.sdc
HANDOFF_SDC_fast/tc_cluster := constraints/tc_cluster_fast_func.sdc constraints/tc_cluster_shift.sdc
HANDOFF_SDC_lp/tc_slice := $(TC_SLICE_SDC_ALL)
HANDOFF_SDC_lp/tc_cluster := $(TC_CLUSTER_SDC_ALL)
HANDOFF_SDC_spare/tc_slice := $(TC_SLICE_SDC_ALL)
HANDOFF_SDC_spare/tc_cluster := $(TC_CLUSTER_SDC_ALL)
HANDOFF_SDC_metal/tc_slice := $(TC_SLICE_SDC_ALL)
HANDOFF_SDC_metal/tc_cluster := $(TC_CLUSTER_SDC_ALL)
HANDOFF_SDC_square/tc_cluster := $(TC_CLUSTER_SDC_ALL)
HANDOFF_SDC_half/tc_slice := $(TC_SLICE_SDC_ALL)
HANDOFF_SDC_half/tc_cluster := $(TC_CLUSTER_SDC_ALL)
handoff_sdc_dir = $(if $(filter half/%,$(1)),$(HALF_SRC)/constraints,$(if $(filter lp/% spare/% metal/%,$(1)),$(LP_SRC)/constraints,constraints))
HANDOFF_CORNERS_tc_slice := $(TC_SLICE_CORNERS)
HANDOFF_CORNERS_tc_cluster := $(TC_CLUSTER_CORNERS)
HANDOFF_BUILD_tc_slice := $(TC_SLICE_BUILD)
HANDOFF_BUILD_tc_cluster := $(TC_CLUSTER_BUILD)
HANDOFF_BUILD_eco/tc_slice := $(TC_SLICE_ECO_BUILD)
HANDOFF_BUILD_eco/tc_cluster := $(TC_CLUSTER_ECO_BUILD)
HANDOFF_BUILD_fast/tc_slice := $(TC_SLICE_FAST_BUILD)
HANDOFF_BUILD_fast/tc_cluster := $(TC_CLUSTER_FAST_BUILD)
HANDOFF_BUILD_lp/tc_slice := $(TC_SLICE_LP_BUILD)
HANDOFF_BUILD_lp/tc_cluster := $(TC_CLUSTER_LP_BUILD)
HANDOFF_BUILD_spare/tc_slice := $(TC_SLICE_SPARE_BUILD)
HANDOFF_BUILD_spare/tc_cluster := $(TC_CLUSTER_SPARE_BUILD)
HANDOFF_BUILD_metal/tc_slice := $(TC_SLICE_METAL_BUILD)
HANDOFF_BUILD_metal/tc_cluster := $(TC_CLUSTER_METAL_BUILD)
HANDOFF_BUILD_square/tc_cluster := $(TC_CLUSTER_SQUARE_BUILD)
HANDOFF_BUILD_half/tc_slice := build/half/tc_slice
HANDOFF_BUILD_half/tc_cluster := build/half/tc_cluster
HANDOFF_TITLE_tc_slice := tc_slice
HANDOFF_TITLE_tc_cluster := tc_cluster
HANDOFF_TITLE_eco/tc_slice := tc_slice after the clamp-to-border change
HANDOFF_TITLE_eco/tc_cluster := tc_cluster after the clamp-to-border change
HANDOFF_TITLE_fast/tc_slice := tc_slice_fast, the slice's 1.1 GHz grade
HANDOFF_TITLE_fast/tc_cluster := tc_cluster_fast, the cluster's 1.1 GHz grade
HANDOFF_TITLE_lp/tc_slice := tc_slice_lp, the slice's low-power version
HANDOFF_TITLE_lp/tc_cluster := tc_cluster_lp, the cluster's low-power version
HANDOFF_TITLE_spare/tc_slice := tc_slice_spare, the slice's spare version
HANDOFF_TITLE_spare/tc_cluster := tc_cluster_spare, the cluster's spare version
HANDOFF_TITLE_metal/tc_slice := tc_slice_metal, the spare slice with the read-sharing control in metal
HANDOFF_TITLE_metal/tc_cluster := tc_cluster_metal, the spare cluster with the metal slice
HANDOFF_TITLE_square/tc_cluster := tc_cluster_square, the cluster after the change on the square floorplan
HANDOFF_TITLE_half/tc_slice := tc_slice_half, the half-capacity slice
HANDOFF_TITLE_half/tc_cluster := tc_cluster_half, the cluster of half-capacity slices

handoff_copy = @mkdir -p $(@D) && cp $< $@

# Budgets: the clock and the port delays of one mode, as the views' session
# resolved them, with the reference register that stands for the mean clock
# arrival
define handoff_budgets
	@mkdir -p $(@D)
	@{ echo "# Port budgets of $(1) in $(2) mode, generated by flow/handoff.mk from $<,"; \
	  echo "# which flow/lib/views.tcl resolves from $(1)_$(2).sdc on the routed layout at SS."; \
	  echo "# External delays in ps, counted from the clock at the reference pin, the register whose"; \
	  echo "# arrival is nearest the mean clock arrival at the level's registers."; \
	  grep -E '^(create_clock|set_clock_uncertainty|set_case_analysis|set_(input|output)_delay) ' $<; } > $@.tmp
	@test $$(grep -c '^set_input_delay ' $@.tmp) -gt 0 && test $$(grep -c '^set_output_delay ' $@.tmp) -gt 0 \
	  || { echo "handoff: no port delays in $<"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
endef

# $(call handoff_set,SET,LEVEL): the copies and derived files of one level in
# one version
define handoff_set
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(2).gds $(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS_$(2)),$(2)_$(corner).lib) $(2).v $(2).spef $(notdir $(HANDOFF_SDC_$(1))) \
  $(foreach mode,$(VIEW_MODES),$(2)_budgets_$(mode).sdc) $(2)_pins.txt)

$(HANDOFF_DIR)/$(1)/$(2).gds: $(HANDOFF_BUILD_$(1))/final.gds
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(2).v: $(HANDOFF_BUILD_$(1))/final.v
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(2).spef: $(HANDOFF_BUILD_$(1))/final.spef
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(2).lef: $(HANDOFF_BUILD_$(1))/$(2).lef
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(2)_%.lib: $(HANDOFF_BUILD_$(1))/$(2)_%.lib
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(2)_%.sdc: $(call handoff_sdc_dir,$(1))/$(2)_%.sdc
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1)/$(2)_budgets_%.sdc: $(HANDOFF_BUILD_$(1))/$(2)_ports_%.sdc flow/handoff.mk
	$$(call handoff_budgets,$(2),$$*)

$(HANDOFF_DIR)/$(1)/$(2)_pins.txt: $(HANDOFF_BUILD_$(1))/final.def flow/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/pin_order.py --design $(2) $$< $$@

# Every file with its size, checksum and source
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $$(HANDOFF_FILES_$(1)) flow/handoff.mk
	@{ echo "# Hand-off views of $(HANDOFF_TITLE_$(1)), generated by make handoff (flow/handoff.mk)."; \
	  echo "# The routed layout: GDS, abstract LEF, Liberty by corner, netlist and SPEF from the final"; \
	  echo "# stage, the mode constraints, the port budgets and the pin order. bytes sha256 file"; \
	  cd $(HANDOFF_DIR)/$(1) && for file in $$(notdir $$(HANDOFF_FILES_$(1))); do \
	    echo "$$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -c1-64) $$$$file"; done; } > $$@.tmp
	@mv $$@.tmp $$@
endef

$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_set,$(set),$(notdir $(set)))))

# make handoff-tc_slice, handoff-eco-tc_cluster and so on
handoff_target = handoff-$(subst /,-,$(1))
.PHONY: handoff $(foreach set,$(HANDOFF_SETS),$(call handoff_target,$(set)))
handoff: $(foreach set,$(HANDOFF_SETS),$(call handoff_target,$(set)))
$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_target,$(set)): $(HANDOFF_DIR)/$(set)/MANIFEST.txt ; @cat $$<))
