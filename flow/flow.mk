# Stages of the tc_slice partition: synthesis, floorplan, placement and their checks.
# A stage is redone when the content of its inputs changes; stamps hold the hashes.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 8

include tools/tools.mk

# Pictures of a layout come from OpenROAD's viewer, drawn offscreen
PICTURE = env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1)

TC_SLICE_BUILD := build/tc_slice
TC_SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tc_slice.json"))["files"]))')
TC_SLICE_SDC := constraints/tc_slice_func.sdc
TC_SLICE_SDC_ALL := $(TC_SLICE_SDC) constraints/tc_slice_shift.sdc constraints/tc_slice_interface.sdc

# Cells and views at the slow corner, LVT and RVT. SLVT stays out while timing
# closes without it; the specification allows it on up to 32% of the cells.
TC_SLICE_VT := L R
TC_SLICE_MACROS := fakeram_256x64
asap7_lib_name = $(if $(filter SL,$(1)),SLVT,$(1)VT)
asap7_cell_libs = $(foreach vt,$(1), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(call asap7_lib_name,$(vt))_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(call asap7_lib_name,$(vt))_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(call asap7_lib_name,$(vt))_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(call asap7_lib_name,$(vt))_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(call asap7_lib_name,$(vt))_SS_nldm_220123.lib)
asap7_cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TC_SLICE_LIBS := $(call asap7_cell_libs,$(TC_SLICE_VT)) \
  $(foreach macro,$(TC_SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TC_SLICE_LEFS := $(call asap7_cell_lefs,$(TC_SLICE_VT)) \
  $(foreach macro,$(TC_SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Flops without a scan twin, latches and scan flops stay out of synthesis; the
# weakest cells stay out as the platform keeps them out, for pin access.
TC_SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

# Views for the cluster: the abstract, and a timing model at each corner, each
# corner in a session of its own so that no view takes another's delays. They
# come from the routed slice with its extracted parasitics.
TC_SLICE_VIEW_STAGE := final
TC_SLICE_VIEW_SPEF := $(TC_SLICE_BUILD)/final.spef
TC_SLICE_CORNERS := SS TT FF
TC_SLICE_VIEWS := $(TC_SLICE_BUILD)/tc_slice.lef $(foreach corner,$(TC_SLICE_CORNERS),$(TC_SLICE_BUILD)/tc_slice_$(corner).lib)

# The slow corner's session also writes the port constraints of each mode as
# the timer resolves them, for the hand-off's budgets
VIEW_MODES := func shift
TC_SLICE_PORT_SDCS := $(foreach mode,$(VIEW_MODES),$(TC_SLICE_BUILD)/tc_slice_ports_$(mode).sdc)

# $(call view_session,BUILD,TOP,CORNER,INSERTION,STAGE,SPEF,ENV): the views of
# one level at one corner, from flow/lib/views.tcl; the slow corner also
# writes the abstract and the port constraints
view_session = $(7) VIEW_STAGE=$(5) VIEW_CORNER=$(3) VIEW_INSERTION_PS="$(4)" $(if $(6),VIEW_SPEF=$(6)) \
  $(if $(filter SS,$(3)),VIEW_LEF=$(1)/$(2).lef VIEW_BUDGET_MODES="$(VIEW_MODES)") \
  $(call timed,$(1)/views_$(3),$(call LAYOUT_STAGE,flow/lib/views.tcl,$(LAYOUT_CHECKS_VIEWS)))

# Clock insertion delay of the slice from its clock pin to its registers, in ps
# by corner, for views of a stage without a tree, such as the placed slice
# (the plan's 200 ps at SS, scaled to TT and FF as the slice's clock-to-output
# delays scale, 1 : 0.65 : 0.45, gave SS:200 TT:130 FF:90). Empty: views
# from a stage after the tree carry the tree's own delay.
TC_SLICE_INSERTION_PS :=
tc_slice_insertion = $(patsubst $(1):%,%,$(filter $(1):%,$(TC_SLICE_INSERTION_PS)))

export PLATFORM_DIR NUM_THREADS
# A grade of the slice may set its own settings over flow/tc_slice/setup.tcl
TC_SLICE_SETTINGS ?=
tc_slice_env = DESIGN_TOP=tc_slice BUILD_DIR=$(TC_SLICE_BUILD) LEVEL_SETTINGS="$(TC_SLICE_SETTINGS)" \
  VT_FLAVOURS="$(TC_SLICE_VT)" MACRO_MASTERS="$(TC_SLICE_MACROS)" \
  SDC_FILES="$(TC_SLICE_SDC)" DONT_USE_CELLS="$(TC_SLICE_DONT_USE)"

# The clock tree takes SLVT cells, whose views join from the clock stage on
TC_SLICE_CLOCK_VT := SL
tc_slice_clocked_env = $(tc_slice_env) VT_FLAVOURS="$(TC_SLICE_VT) $(TC_SLICE_CLOCK_VT)"
TC_SLICE_CLOCK_LEFS := $(foreach vt,$(TC_SLICE_CLOCK_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The routed slice: database, netlist, parasitics and the GDS, merged by
# KLayout with the cells' own layout
TC_SLICE_FINAL := $(addprefix $(TC_SLICE_BUILD)/final.,odb def v spef gds)
TC_SLICE_GDS := $(foreach vt,$(TC_SLICE_VT) $(TC_SLICE_CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_GDS = klayout -zz -r flow/merge_gds.py

# A grade's settings come with the scripts beside them, and the files that they source from elsewhere
TC_SLICE_GRADE_FILES := $(if $(TC_SLICE_SETTINGS),$(sort $(TC_SLICE_SETTINGS) $(wildcard $(dir $(TC_SLICE_SETTINGS))*.tcl)))
TC_SLICE_SOURCED ?=
TC_SLICE_LAYOUT_COMMON := flow/lib/common.tcl flow/tc_slice/setup.tcl $(TC_SLICE_GRADE_FILES) $(TC_SLICE_SOURCED) flow/tc_slice/scan.tcl flow/lib/scan.tcl \
  $(TC_SLICE_SDC_ALL) tools/tools.mk tools/stage.tcl

.PHONY: tc_slice-synth tc_slice-floorplan tc_slice-place tc_slice-clock tc_slice-repair tc_slice-groute \
  tc_slice-route tc_slice-final tc_slice-views tc_slice-check tc_slice-equiv \
  tc_slice-equiv-place tc_slice-early tc_slice-picture tc_slice-route-picture tc_slice-ci
tc_slice-synth: $(TC_SLICE_BUILD)/synth.v
tc_slice-floorplan: $(TC_SLICE_BUILD)/floorplan.odb
tc_slice-place: $(TC_SLICE_BUILD)/place.odb
tc_slice-clock: $(TC_SLICE_BUILD)/clock.odb
tc_slice-repair: $(TC_SLICE_BUILD)/repair.odb
tc_slice-groute: $(TC_SLICE_BUILD)/groute.odb
tc_slice-route: $(TC_SLICE_BUILD)/route.odb
tc_slice-final: $(TC_SLICE_FINAL)
tc_slice-views: $(TC_SLICE_VIEWS)
tc_slice-ci: tc_slice-place tc_slice-check tc_slice-equiv tc_slice-equiv-place tc_slice-early

# synthesis
$(TC_SLICE_BUILD)/synth.stamp: FORCE
	@STAMP_TEXT="$(TC_SLICE_VT) $(TC_SLICE_DONT_USE) $(TC_SLICE_RTL)" \
	  flow/stamp.sh $@ $(TC_SLICE_RTL) $(TC_SLICE_SDC_ALL) tools/synth.tcl tools/tools.mk

$(TC_SLICE_BUILD)/synth.v: $(TC_SLICE_BUILD)/synth.stamp
	$(tc_slice_env) SYNTH_DIR=$(TC_SLICE_BUILD) SYNTH_LIBS="$(TC_SLICE_LIBS)" SYNTH_LEFS="$(TC_SLICE_LEFS)" \
	  RTL_FILES="$(TC_SLICE_RTL)" $(call timed,$(TC_SLICE_BUILD)/synth,$(call SYNTHESIZE,$(TC_SLICE_BUILD)))

# floorplan, power grid and scan swap
$(TC_SLICE_BUILD)/floorplan.stamp: $(TC_SLICE_BUILD)/synth.v FORCE
	@flow/stamp.sh $@ $(TC_SLICE_BUILD)/synth.v flow/tc_slice/floorplan.tcl flow/tc_slice/pdn.tcl $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_BUILD)/floorplan.odb: $(TC_SLICE_BUILD)/floorplan.stamp
	$(tc_slice_env) $(call timed,$(TC_SLICE_BUILD)/floorplan,$(call LAYOUT_STAGE,flow/tc_slice/floorplan.tcl,$(LAYOUT_CHECKS_FLOORPLAN)))

# global placement, scan stitching, repair and detailed placement
$(TC_SLICE_BUILD)/place.stamp: $(TC_SLICE_BUILD)/floorplan.odb FORCE
	@flow/stamp.sh $@ $(TC_SLICE_BUILD)/floorplan.odb flow/tc_slice/place.tcl $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_BUILD)/place.odb: $(TC_SLICE_BUILD)/place.stamp
	$(tc_slice_env) $(call timed,$(TC_SLICE_BUILD)/place,$(call LAYOUT_STAGE,flow/tc_slice/place.tcl,$(LAYOUT_CHECKS_PLACE)))

# clock tree and scan chains by clock leaf
$(TC_SLICE_BUILD)/clock.stamp: $(TC_SLICE_BUILD)/place.odb FORCE
	@STAMP_TEXT="$(TC_SLICE_CLOCK_VT)" flow/stamp.sh $@ $(TC_SLICE_BUILD)/place.odb flow/tc_slice/clock.tcl \
	  flow/tc_slice/restitch.tcl flow/tc_slice/sram_clock.tcl $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_BUILD)/clock.odb: $(TC_SLICE_BUILD)/clock.stamp
	$(tc_slice_clocked_env) $(call timed,$(TC_SLICE_BUILD)/clock,$(call LAYOUT_STAGE,flow/tc_slice/clock.tcl,$(LAYOUT_CHECKS_CLOCK)))

# repair at both corners against the tree
$(TC_SLICE_BUILD)/repair.stamp: $(TC_SLICE_BUILD)/clock.odb FORCE
	@flow/stamp.sh $@ $(TC_SLICE_BUILD)/clock.odb flow/tc_slice/repair.tcl $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_BUILD)/repair.odb: $(TC_SLICE_BUILD)/repair.stamp
	$(tc_slice_clocked_env) $(call timed,$(TC_SLICE_BUILD)/repair,$(call LAYOUT_STAGE,flow/tc_slice/repair.tcl,$(LAYOUT_CHECKS_CLOCK)))

# global routing and repair on the routes
$(TC_SLICE_BUILD)/groute.stamp: $(TC_SLICE_BUILD)/repair.odb FORCE
	@flow/stamp.sh $@ $(TC_SLICE_BUILD)/repair.odb flow/tc_slice/groute.tcl flow/lib/groute.tcl $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_BUILD)/groute.odb: $(TC_SLICE_BUILD)/groute.stamp
	$(tc_slice_clocked_env) $(call timed,$(TC_SLICE_BUILD)/groute,$(call LAYOUT_STAGE,flow/tc_slice/groute.tcl,$(LAYOUT_CHECKS_CLOCK)))

# detailed routing
$(TC_SLICE_BUILD)/route.stamp: $(TC_SLICE_BUILD)/groute.odb FORCE
	@flow/stamp.sh $@ $(TC_SLICE_BUILD)/groute.odb flow/tc_slice/route.tcl flow/lib/route.tcl $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_BUILD)/route.odb: $(TC_SLICE_BUILD)/route.stamp
	$(tc_slice_clocked_env) $(call timed,$(TC_SLICE_BUILD)/route,$(call LAYOUT_STAGE,flow/tc_slice/route.tcl,$(LAYOUT_CHECKS_ROUTE)))

# fill, the final database, its parasitics and timing on extracted wires, then
# the GDS
$(TC_SLICE_BUILD)/final.stamp: $(TC_SLICE_BUILD)/route.odb FORCE
	@flow/stamp.sh $@ $(TC_SLICE_BUILD)/route.odb flow/tc_slice/finish.tcl flow/lib/finish.tcl flow/merge_gds.py \
	  $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_FINAL) &: $(TC_SLICE_BUILD)/final.stamp
	$(tc_slice_clocked_env) $(call timed,$(TC_SLICE_BUILD)/final,$(call LAYOUT_STAGE,flow/tc_slice/finish.tcl,$(LAYOUT_CHECKS_ROUTE)))
	$(call timed,$(TC_SLICE_BUILD)/gds,$(MERGE_GDS) -rd def=$(TC_SLICE_BUILD)/final.def \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TC_SLICE_LEFS) $(TC_SLICE_CLOCK_LEFS)" \
	  -rd gds="$(TC_SLICE_GDS)" -rd top=tc_slice -rd out=$(TC_SLICE_BUILD)/final.gds)

# abstract and timing views
$(TC_SLICE_BUILD)/views.stamp: $(TC_SLICE_BUILD)/$(TC_SLICE_VIEW_STAGE).odb $(TC_SLICE_VIEW_SPEF) FORCE
	@STAMP_TEXT="$(TC_SLICE_VIEW_STAGE) $(TC_SLICE_CORNERS) $(TC_SLICE_INSERTION_PS) $(VIEW_MODES)" \
	  flow/stamp.sh $@ $(TC_SLICE_BUILD)/$(TC_SLICE_VIEW_STAGE).odb $(TC_SLICE_VIEW_SPEF) flow/lib/views.tcl \
	  $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_VIEWS) $(TC_SLICE_PORT_SDCS) &: $(TC_SLICE_BUILD)/views.stamp
	$(foreach corner,$(TC_SLICE_CORNERS),$(call view_session,$(TC_SLICE_BUILD),tc_slice,$(corner),$(call tc_slice_insertion,$(corner)),$(TC_SLICE_VIEW_STAGE),$(TC_SLICE_VIEW_SPEF),\
	  $(tc_slice_clocked_env));)

# floorplan and scan targets on the placed design, or on the stage that a
# version names in TC_SLICE_CHECK_STAGE; a version with spare islands names
# their plan and bounds in TC_SLICE_SPARE_CHECK
TC_SLICE_SPARE_CHECK ?=
TC_SLICE_CHECK_STAGE ?= place
tc_slice-check: $(TC_SLICE_BUILD)/$(TC_SLICE_CHECK_STAGE).odb
	$(tc_slice_env) $(TC_SLICE_SPARE_CHECK) CHECK_DEF=$(TC_SLICE_BUILD)/$(TC_SLICE_CHECK_STAGE).def $(call LAYOUT_SCRIPT,flow/check_floorplan.tcl)

# equivalence with the RTL: the synthesized netlist, and the placed one with scan held off
tc_slice-equiv: $(TC_SLICE_BUILD)/synth.v
	$(call timed,$(TC_SLICE_BUILD)/equiv_synth,$(call EQUIVALENCE,tc_slice,$(TC_SLICE_BUILD),synth,$(TC_SLICE_RTL),$(TC_SLICE_LIBS)))

tc_slice-equiv-place: $(TC_SLICE_BUILD)/place.odb
	$(call timed,$(TC_SLICE_BUILD)/equiv_place,$(call EQUIVALENCE,tc_slice,$(TC_SLICE_BUILD),place,$(TC_SLICE_RTL),$(TC_SLICE_LIBS)))

# sign-off's early checks on the placed design
TC_SLICE_SIGNOFF ?= signoff/tc_slice.toml
tc_slice-early: $(TC_SLICE_BUILD)/place.odb
	signoff run $(TC_SLICE_SIGNOFF) -j $(NUM_THREADS) --early $(TC_SLICE_BUILD)/place.def

# Picture of the placed slice for the documents. The viewer leaves out a cell
# row thinner than a pixel, so the width keeps each 0.27 um row about one pixel
# tall, which also keeps the file small.
TC_SLICE_PICTURE_NAME ?= tc_slice
tc_slice-picture: $(TC_SLICE_BUILD)/place.odb
	PICTURE_LEFS="$(TC_SLICE_LEFS)" PICTURE_DEF=$(TC_SLICE_BUILD)/place.def PICTURE=doc/images/$(TC_SLICE_PICTURE_NAME)_place.png PICTURE_WIDTH=380 \
	  $(call timed,$(TC_SLICE_BUILD)/picture,$(call PICTURE,flow/picture.tcl))

# picture of the routed slice, with its wires
tc_slice-route-picture: $(TC_SLICE_FINAL)
	PICTURE_LEFS="$(TC_SLICE_LEFS) $(TC_SLICE_CLOCK_LEFS)" PICTURE_DEF=$(TC_SLICE_BUILD)/final.def \
	  PICTURE=doc/images/$(TC_SLICE_PICTURE_NAME)_route.png PICTURE_WIDTH=380 PICTURE_WIRES=1 \
	  $(call timed,$(TC_SLICE_BUILD)/route_picture,$(call PICTURE,flow/picture.tcl))

FORCE:

.DELETE_ON_ERROR:
