# Stages of the tc_cluster top: synthesis, floorplan with power grid, placement,
# clock tree, repair, routing and the GDS, with their checks, on the views of the
# hardened slice from flow/flow.mk. A stage is redone when the content of its
# inputs changes; stamps hold the hashes.

# The slice's views and the tool commands come with flow/flow.mk
ifndef TC_SLICE_BUILD
include flow/flow.mk
endif

TC_CLUSTER_BUILD := build/tc_cluster
TC_CLUSTER_DESIGN := design.json
TC_CLUSTER_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TC_CLUSTER_DESIGN)"))["files"]))')
TC_CLUSTER_SDC := constraints/tc_cluster_func.sdc
TC_CLUSTER_SDC_ALL := $(TC_CLUSTER_SDC) constraints/tc_cluster_shift.sdc

# Cells as in the slice, LVT and RVT at the slow corner; the slices enter by
# their views, as black boxes in synthesis
TC_CLUSTER_VT := L R
TC_CLUSTER_BLOCKS := tc_slice
TC_CLUSTER_SLICE_BUILD ?= $(TC_SLICE_BUILD)
TC_CLUSTER_SLICE_VIEWS ?= $(TC_SLICE_VIEWS)
TC_CLUSTER_LIBS := $(call asap7_cell_libs,$(TC_CLUSTER_VT)) $(TC_CLUSTER_SLICE_BUILD)/tc_slice_SS.lib
TC_CLUSTER_LEFS := $(call asap7_cell_lefs,$(TC_CLUSTER_VT)) $(TC_CLUSTER_SLICE_BUILD)/tc_slice.lef
TC_CLUSTER_DONT_USE := $(TC_SLICE_DONT_USE)

# A grade of the cluster may set its own settings over flow/tc_cluster/setup.tcl
TC_CLUSTER_SETTINGS ?=
tc_cluster_env = DESIGN_TOP=tc_cluster BUILD_DIR=$(TC_CLUSTER_BUILD) LEVEL_SETTINGS="$(TC_CLUSTER_SETTINGS)" \
  VT_FLAVOURS="$(TC_CLUSTER_VT)" MACRO_MASTERS="" BLOCKS="$(TC_CLUSTER_BLOCKS)" BLOCK_DIR=$(TC_CLUSTER_SLICE_BUILD) \
  SDC_FILES="$(TC_CLUSTER_SDC)" DONT_USE_CELLS="$(TC_CLUSTER_DONT_USE)"

# The clock tree takes SLVT cells, whose views join from the clock stage on
TC_CLUSTER_CLOCK_VT := SL
tc_cluster_clocked_env = $(tc_cluster_env) VT_FLAVOURS="$(TC_CLUSTER_VT) $(TC_CLUSTER_CLOCK_VT)"
TC_CLUSTER_CLOCK_LEFS := $(foreach vt,$(TC_CLUSTER_CLOCK_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The routed cluster: database, netlist, parasitics and the GDS, merged by
# KLayout with the cells' own layout and the routed slice's GDS, which brings
# the SRAMs as its own empty cells
TC_CLUSTER_FINAL := $(addprefix $(TC_CLUSTER_BUILD)/final.,odb def v spef gds)
TC_CLUSTER_SLICE_GDS := $(TC_CLUSTER_SLICE_BUILD)/final.gds
TC_CLUSTER_GDS := $(foreach vt,$(TC_CLUSTER_VT) $(TC_CLUSTER_CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(TC_CLUSTER_SLICE_GDS)

# Views of the routed cluster for the level above, written as the slice's are:
# the abstract and a timing model at each corner from its extracted
# parasitics, and the port constraints of each mode
TC_CLUSTER_CORNERS := SS TT FF
TC_CLUSTER_VIEWS := $(TC_CLUSTER_BUILD)/tc_cluster.lef \
  $(foreach corner,$(TC_CLUSTER_CORNERS),$(TC_CLUSTER_BUILD)/tc_cluster_$(corner).lib)
TC_CLUSTER_PORT_SDCS := $(foreach mode,$(VIEW_MODES),$(TC_CLUSTER_BUILD)/tc_cluster_ports_$(mode).sdc)

# A version of the cluster with another floorplan names its own floorplan
# script and floorplan check
TC_CLUSTER_FLOORPLAN_SCRIPT ?= flow/tc_cluster/floorplan.tcl
TC_CLUSTER_CHECK_SCRIPT ?= flow/tc_cluster/check_floorplan.tcl

# A grade's settings come with the scripts beside them, and the files that
# they source from elsewhere
TC_CLUSTER_GRADE_FILES := $(if $(TC_CLUSTER_SETTINGS),$(sort $(TC_CLUSTER_SETTINGS) $(wildcard $(dir $(TC_CLUSTER_SETTINGS))*.tcl)))
TC_CLUSTER_SOURCED ?=
TC_CLUSTER_LAYOUT_COMMON := flow/lib/common.tcl flow/tc_cluster/setup.tcl $(TC_CLUSTER_GRADE_FILES) $(TC_CLUSTER_SOURCED) flow/tc_cluster/scan.tcl \
  flow/lib/scan.tcl $(TC_CLUSTER_SDC_ALL) $(TC_CLUSTER_SLICE_VIEWS) tools/tools.mk tools/stage.tcl

.PHONY: tc_cluster-synth tc_cluster-floorplan tc_cluster-place tc_cluster-clock tc_cluster-repair \
  tc_cluster-groute tc_cluster-route tc_cluster-final tc_cluster-views tc_cluster-check tc_cluster-early \
  tc_cluster-picture tc_cluster-route-picture tc_cluster-ci
tc_cluster-synth: $(TC_CLUSTER_BUILD)/synth.v
tc_cluster-floorplan: $(TC_CLUSTER_BUILD)/floorplan.odb
tc_cluster-place: $(TC_CLUSTER_BUILD)/place.odb
tc_cluster-clock: $(TC_CLUSTER_BUILD)/clock.odb
tc_cluster-repair: $(TC_CLUSTER_BUILD)/repair.odb
tc_cluster-groute: $(TC_CLUSTER_BUILD)/groute.odb
tc_cluster-route: $(TC_CLUSTER_BUILD)/route.odb
tc_cluster-final: $(TC_CLUSTER_FINAL)
tc_cluster-views: $(TC_CLUSTER_VIEWS)
tc_cluster-ci: tc_cluster-place tc_cluster-check tc_cluster-early

# synthesis, the spine flat and each slice a black box
$(TC_CLUSTER_BUILD)/synth.stamp: $(TC_CLUSTER_SLICE_VIEWS) FORCE
	@STAMP_TEXT="$(TC_CLUSTER_VT) $(TC_CLUSTER_DONT_USE) $(TC_CLUSTER_BLOCKS) $(TC_CLUSTER_RTL)" \
	  flow/stamp.sh $@ $(TC_CLUSTER_RTL) $(TC_CLUSTER_SDC_ALL) $(TC_CLUSTER_SLICE_VIEWS) tools/synth.tcl tools/tools.mk

$(TC_CLUSTER_BUILD)/synth.v: $(TC_CLUSTER_BUILD)/synth.stamp
	$(tc_cluster_env) SYNTH_DIR=$(TC_CLUSTER_BUILD) SYNTH_LIBS="$(TC_CLUSTER_LIBS)" SYNTH_LEFS="$(TC_CLUSTER_LEFS)" \
	  SYNTH_BLACKBOXES="$(TC_CLUSTER_BLOCKS)" RTL_FILES="$(TC_CLUSTER_RTL)" \
	  $(call timed,$(TC_CLUSTER_BUILD)/synth,$(call SYNTHESIZE,$(TC_CLUSTER_BUILD)))

# floorplan, pins, power grid and scan swap
$(TC_CLUSTER_BUILD)/floorplan.stamp: $(TC_CLUSTER_BUILD)/synth.v FORCE
	@flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/synth.v $(TC_CLUSTER_FLOORPLAN_SCRIPT) flow/tc_cluster/pdn.tcl \
	  $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_BUILD)/floorplan.odb: $(TC_CLUSTER_BUILD)/floorplan.stamp
	$(tc_cluster_env) $(call timed,$(TC_CLUSTER_BUILD)/floorplan,$(call LAYOUT_STAGE,$(TC_CLUSTER_FLOORPLAN_SCRIPT),$(LAYOUT_CHECKS_FLOORPLAN)))

# global placement in the spine strip, scan stitching, repair and detailed placement
$(TC_CLUSTER_BUILD)/place.stamp: $(TC_CLUSTER_BUILD)/floorplan.odb FORCE
	@flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/floorplan.odb flow/tc_cluster/place.tcl $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_BUILD)/place.odb: $(TC_CLUSTER_BUILD)/place.stamp
	$(tc_cluster_env) $(call timed,$(TC_CLUSTER_BUILD)/place,$(call LAYOUT_STAGE,flow/tc_cluster/place.tcl,$(LAYOUT_CHECKS_PLACE),reachable))

# Clock structure: root buffer, trunk and balanced tree placed by the script,
# local trees behind each slice's leaf buffer
$(TC_CLUSTER_BUILD)/clock.stamp: $(TC_CLUSTER_BUILD)/place.odb FORCE
	@STAMP_TEXT="$(TC_CLUSTER_CLOCK_VT)" flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/place.odb flow/tc_cluster/clock.tcl \
	  flow/tc_cluster/clock_report.tcl $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_BUILD)/clock.odb: $(TC_CLUSTER_BUILD)/clock.stamp
	$(tc_cluster_clocked_env) $(call timed,$(TC_CLUSTER_BUILD)/clock,$(call LAYOUT_STAGE,flow/tc_cluster/clock.tcl,$(LAYOUT_CHECKS_CLOCK)))

# repair at both corners against the tree, the port budgets read off it
$(TC_CLUSTER_BUILD)/repair.stamp: $(TC_CLUSTER_BUILD)/clock.odb FORCE
	@flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/clock.odb flow/tc_cluster/repair.tcl flow/tc_cluster/clock_report.tcl \
	  $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_BUILD)/repair.odb: $(TC_CLUSTER_BUILD)/repair.stamp
	$(tc_cluster_clocked_env) $(call timed,$(TC_CLUSTER_BUILD)/repair,$(call LAYOUT_STAGE,flow/tc_cluster/repair.tcl,$(LAYOUT_CHECKS_CLOCK)))

# global routing and repair on the routes, without the router's cures against
# crosstalk into and over the slices
$(TC_CLUSTER_BUILD)/groute.stamp: $(TC_CLUSTER_BUILD)/repair.odb FORCE
	@STAMP_TEXT="quiet_blocks" flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/repair.odb flow/tc_cluster/groute.tcl flow/lib/groute.tcl \
	  flow/tc_cluster/clock_report.tcl $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_BUILD)/groute.odb: $(TC_CLUSTER_BUILD)/groute.stamp
	$(tc_cluster_clocked_env) $(call timed,$(TC_CLUSTER_BUILD)/groute,$(call LAYOUT_STAGE,flow/tc_cluster/groute.tcl,$(LAYOUT_CHECKS_CLOCK),quiet_blocks))

# detailed routing up to M7
$(TC_CLUSTER_BUILD)/route.stamp: $(TC_CLUSTER_BUILD)/groute.odb FORCE
	@flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/groute.odb flow/tc_cluster/route.tcl flow/lib/route.tcl $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_BUILD)/route.odb: $(TC_CLUSTER_BUILD)/route.stamp
	$(tc_cluster_clocked_env) $(call timed,$(TC_CLUSTER_BUILD)/route,$(call LAYOUT_STAGE,flow/tc_cluster/route.tcl,$(LAYOUT_CHECKS_ROUTE),quiet_blocks))

# fill, the final database, its parasitics and timing on extracted wires, then
# the GDS
$(TC_CLUSTER_BUILD)/final.stamp: $(TC_CLUSTER_BUILD)/route.odb $(TC_CLUSTER_SLICE_GDS) FORCE
	@flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/route.odb $(TC_CLUSTER_SLICE_GDS) flow/tc_cluster/finish.tcl \
	  flow/lib/finish.tcl flow/tc_cluster/clock_report.tcl flow/merge_gds.py $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_FINAL) &: $(TC_CLUSTER_BUILD)/final.stamp
	$(tc_cluster_clocked_env) $(call timed,$(TC_CLUSTER_BUILD)/final,$(call LAYOUT_STAGE,flow/tc_cluster/finish.tcl,$(LAYOUT_CHECKS_ROUTE),quiet_blocks))
	$(call timed,$(TC_CLUSTER_BUILD)/gds,$(MERGE_GDS) -rd def=$(TC_CLUSTER_BUILD)/final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TC_CLUSTER_LEFS) $(TC_CLUSTER_CLOCK_LEFS))" \
	  -rd gds="$(TC_CLUSTER_GDS)" -rd top=tc_cluster -rd out=$(TC_CLUSTER_BUILD)/final.gds)

# abstract and timing views, each corner in a session of its own on the
# slice's views of that corner
$(TC_CLUSTER_BUILD)/views.stamp: $(TC_CLUSTER_BUILD)/final.odb $(TC_CLUSTER_BUILD)/final.spef FORCE
	@STAMP_TEXT="final $(TC_CLUSTER_CORNERS) $(VIEW_MODES)" flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/final.odb \
	  $(TC_CLUSTER_BUILD)/final.spef flow/lib/views.tcl $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_VIEWS) $(TC_CLUSTER_PORT_SDCS) &: $(TC_CLUSTER_BUILD)/views.stamp
	$(foreach corner,$(TC_CLUSTER_CORNERS),$(call view_session,$(TC_CLUSTER_BUILD),tc_cluster,$(corner),,final,$(TC_CLUSTER_BUILD)/final.spef,\
	  $(tc_cluster_clocked_env));)

# floorplan and scan targets on the placed cluster
TC_CLUSTER_SPARE_CHECK ?=
tc_cluster-check: $(TC_CLUSTER_BUILD)/place.odb
	$(tc_cluster_env) $(TC_CLUSTER_SPARE_CHECK) CHECK_DEF=$(TC_CLUSTER_BUILD)/place.def \
	  $(call timed,$(TC_CLUSTER_BUILD)/check,$(call LAYOUT_SCRIPT,$(TC_CLUSTER_CHECK_SCRIPT)))

# sign-off's early checks on the placed cluster
TC_CLUSTER_SIGNOFF ?= signoff/tc_cluster.toml
tc_cluster-early: $(TC_CLUSTER_BUILD)/place.odb
	signoff run $(TC_CLUSTER_SIGNOFF) -j $(NUM_THREADS) --early $(TC_CLUSTER_BUILD)/place.def

# picture of the placed cluster for the documents, rows about one pixel tall
# as for the slice
TC_CLUSTER_PICTURE_NAME ?= tc_cluster
TC_CLUSTER_PICTURE_WIDTH ?= 3200
tc_cluster-picture: $(TC_CLUSTER_BUILD)/place.odb
	PICTURE_LEFS="$(TC_CLUSTER_LEFS)" PICTURE_DEF=$(TC_CLUSTER_BUILD)/place.def PICTURE=doc/images/$(TC_CLUSTER_PICTURE_NAME)_place.png PICTURE_WIDTH=$(TC_CLUSTER_PICTURE_WIDTH) \
	  $(call timed,$(TC_CLUSTER_BUILD)/picture,$(call PICTURE,flow/picture.tcl))

# picture of the routed cluster, with its wires
tc_cluster-route-picture: $(TC_CLUSTER_FINAL)
	PICTURE_LEFS="$(TC_CLUSTER_LEFS) $(TC_CLUSTER_CLOCK_LEFS)" PICTURE_DEF=$(TC_CLUSTER_BUILD)/final.def \
	  PICTURE=doc/images/$(TC_CLUSTER_PICTURE_NAME)_route.png PICTURE_WIDTH=$(TC_CLUSTER_PICTURE_WIDTH) PICTURE_WIRES=1 \
	  $(call timed,$(TC_CLUSTER_BUILD)/route_picture,$(call PICTURE,flow/picture.tcl))
