# The cluster with the changed slices: the frozen routed cluster on the
# changed slice's views, repaired only where it fails, then filled and merged
# with the changed slice's GDS, and its own views, as flow/cluster.mk makes
# them for the frozen cluster. The frozen build is only read.

TC_CLUSTER_ECO_BUILD := build/eco/tc_cluster

# The routed cluster before fill is the start, timed on the parasitics of its
# own final stage, which adds only fill
TC_CLUSTER_ECO_START := $(TC_CLUSTER_BUILD)/route.odb
TC_CLUSTER_ECO_START_SPEF := $(TC_CLUSTER_BUILD)/final.spef
TC_CLUSTER_ECO_FINAL := $(addprefix $(TC_CLUSTER_ECO_BUILD)/final.,odb def v spef gds)
tc_cluster_eco_env = $(tc_cluster_clocked_env) BUILD_DIR=$(TC_CLUSTER_ECO_BUILD) BLOCK_DIR=$(TC_SLICE_ECO_BUILD)
TC_CLUSTER_ECO_LAYOUT_COMMON := $(filter-out $(TC_CLUSTER_SLICE_VIEWS),$(TC_CLUSTER_LAYOUT_COMMON)) $(TC_SLICE_ECO_VIEWS)

# The patched RTL, for the synthesized netlist that sign-off proves the
# layout's against; only the package of the spine changes, not its logic
TC_CLUSTER_ECO_DESIGN := designs/tc_cluster_eco.json
TC_CLUSTER_ECO_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TC_CLUSTER_ECO_DESIGN)"))["files"]))')
TC_CLUSTER_ECO_LIBS := $(call asap7_cell_libs,$(TC_CLUSTER_VT)) $(TC_SLICE_ECO_BUILD)/tc_slice_SS.lib
tc_cluster_eco_synth_env = $(tc_cluster_env) BUILD_DIR=$(TC_CLUSTER_ECO_BUILD) BLOCK_DIR=$(TC_SLICE_ECO_BUILD)

TC_CLUSTER_ECO_LEFS := $(call asap7_cell_lefs,$(TC_CLUSTER_VT)) $(TC_SLICE_ECO_BUILD)/tc_slice.lef $(TC_CLUSTER_CLOCK_LEFS)
TC_CLUSTER_ECO_GDS := $(filter-out $(TC_CLUSTER_SLICE_GDS),$(TC_CLUSTER_GDS)) $(TC_SLICE_ECO_BUILD)/final.gds

TC_CLUSTER_ECO_VIEWS := $(TC_CLUSTER_ECO_BUILD)/tc_cluster.lef \
  $(foreach corner,$(TC_CLUSTER_CORNERS),$(TC_CLUSTER_ECO_BUILD)/tc_cluster_$(corner).lib)
TC_CLUSTER_ECO_PORT_SDCS := $(foreach mode,$(VIEW_MODES),$(TC_CLUSTER_ECO_BUILD)/tc_cluster_ports_$(mode).sdc)

.PHONY: tc_cluster_eco-synth tc_cluster_eco-route tc_cluster_eco-final tc_cluster_eco-views
tc_cluster_eco-synth: $(TC_CLUSTER_ECO_BUILD)/synth.v
tc_cluster_eco-route: $(TC_CLUSTER_ECO_BUILD)/route.odb
tc_cluster_eco-final: $(TC_CLUSTER_ECO_FINAL)
tc_cluster_eco-views: $(TC_CLUSTER_ECO_VIEWS)

# synthesis of the patched RTL as the frozen cluster's, each slice a black box
$(TC_CLUSTER_ECO_BUILD)/synth.stamp: $(TC_SLICE_ECO_VIEWS) eco-src FORCE
	@STAMP_TEXT="$(TC_CLUSTER_VT) $(TC_CLUSTER_DONT_USE) $(TC_CLUSTER_BLOCKS) $(TC_CLUSTER_ECO_RTL)" \
	  flow/stamp.sh $@ $(TC_CLUSTER_ECO_RTL) $(TC_CLUSTER_SDC_ALL) $(TC_SLICE_ECO_VIEWS) tools/synth.tcl tools/tools.mk

$(TC_CLUSTER_ECO_BUILD)/synth.v: $(TC_CLUSTER_ECO_BUILD)/synth.stamp
	$(tc_cluster_eco_synth_env) SYNTH_DIR=$(TC_CLUSTER_ECO_BUILD) SYNTH_LIBS="$(TC_CLUSTER_ECO_LIBS)" \
	  SYNTH_LEFS="$(filter-out $(TC_CLUSTER_CLOCK_LEFS),$(TC_CLUSTER_ECO_LEFS))" SYNTH_BLACKBOXES="$(TC_CLUSTER_BLOCKS)" \
	  RTL_FILES="$(TC_CLUSTER_ECO_RTL)" $(call timed,$(TC_CLUSTER_ECO_BUILD)/synth,$(call SYNTHESIZE,$(TC_CLUSTER_ECO_BUILD)))

# Timing on the changed views and the repair, on the frozen cluster, which
# the stage reads as frozen.odb. The cluster's database holds the frozen
# slice's abstract, so the changed one must match it first.
$(TC_CLUSTER_ECO_BUILD)/route.stamp: $(TC_CLUSTER_ECO_START) $(TC_CLUSTER_ECO_START_SPEF) $(TC_SLICE_ECO_VIEWS) \
  tc_slice_eco-lef FORCE
	@flow/stamp.sh $@ $(TC_CLUSTER_ECO_START) $(TC_CLUSTER_ECO_START_SPEF) flow/tc_cluster_eco/route.tcl \
	  flow/tc_cluster/clock_report.tcl $(TC_CLUSTER_ECO_LAYOUT_COMMON)

$(TC_CLUSTER_ECO_BUILD)/route.odb: $(TC_CLUSTER_ECO_BUILD)/route.stamp
	ln -sfn $(abspath $(TC_CLUSTER_ECO_START)) $(TC_CLUSTER_ECO_BUILD)/frozen.odb
	$(tc_cluster_eco_env) ECO_FROZEN_SPEF=$(TC_CLUSTER_ECO_START_SPEF) \
	  $(call timed,$(TC_CLUSTER_ECO_BUILD)/route,$(call LAYOUT_STAGE,flow/tc_cluster_eco/route.tcl,$(LAYOUT_CHECKS_ROUTE),quiet_blocks))

# fill, the final database, parasitics and the GDS, by the cluster's own final
# stage, with the changed slice's GDS in the merge
$(TC_CLUSTER_ECO_BUILD)/final.stamp: $(TC_CLUSTER_ECO_BUILD)/route.odb $(TC_SLICE_ECO_BUILD)/final.gds FORCE
	@flow/stamp.sh $@ $(TC_CLUSTER_ECO_BUILD)/route.odb $(TC_SLICE_ECO_BUILD)/final.gds flow/tc_cluster/finish.tcl \
	  flow/lib/finish.tcl flow/tc_cluster/clock_report.tcl flow/merge_gds.py $(TC_CLUSTER_ECO_LAYOUT_COMMON)

$(TC_CLUSTER_ECO_FINAL) &: $(TC_CLUSTER_ECO_BUILD)/final.stamp
	$(tc_cluster_eco_env) $(call timed,$(TC_CLUSTER_ECO_BUILD)/final,$(call LAYOUT_STAGE,flow/tc_cluster/finish.tcl,$(LAYOUT_CHECKS_ROUTE),quiet_blocks))
	$(call timed,$(TC_CLUSTER_ECO_BUILD)/gds,$(MERGE_GDS) -rd def=$(TC_CLUSTER_ECO_BUILD)/final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TC_CLUSTER_ECO_LEFS))" \
	  -rd gds="$(TC_CLUSTER_ECO_GDS)" -rd top=tc_cluster -rd out=$(TC_CLUSTER_ECO_BUILD)/final.gds)

# abstract and timing views, each corner in a session of its own on the
# changed slice's views of that corner
$(TC_CLUSTER_ECO_BUILD)/views.stamp: $(TC_CLUSTER_ECO_BUILD)/final.odb $(TC_CLUSTER_ECO_BUILD)/final.spef FORCE
	@STAMP_TEXT="final $(TC_CLUSTER_CORNERS) $(VIEW_MODES)" flow/stamp.sh $@ $(TC_CLUSTER_ECO_BUILD)/final.odb \
	  $(TC_CLUSTER_ECO_BUILD)/final.spef flow/lib/views.tcl $(TC_CLUSTER_ECO_LAYOUT_COMMON)

$(TC_CLUSTER_ECO_VIEWS) $(TC_CLUSTER_ECO_PORT_SDCS) &: $(TC_CLUSTER_ECO_BUILD)/views.stamp
	$(foreach corner,$(TC_CLUSTER_CORNERS),$(call view_session,$(TC_CLUSTER_ECO_BUILD),tc_cluster,$(corner),,final,$(TC_CLUSTER_ECO_BUILD)/final.spef,\
	  $(tc_cluster_eco_env));)
