# Stages of the tc_cluster top: synthesis, floorplan with power grid, placement
# and their checks, on the views of the hardened slice from flow/flow.mk. A stage
# is redone when the content of its inputs changes; stamps hold the hashes.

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
TC_CLUSTER_SLICE_VIEWS := $(TC_SLICE_VIEWS)
TC_CLUSTER_LIBS := $(call asap7_cell_libs,$(TC_CLUSTER_VT)) $(TC_SLICE_BUILD)/tc_slice_SS.lib
TC_CLUSTER_LEFS := $(call asap7_cell_lefs,$(TC_CLUSTER_VT)) $(TC_SLICE_BUILD)/tc_slice.lef
TC_CLUSTER_DONT_USE := $(TC_SLICE_DONT_USE)

tc_cluster_env = DESIGN_TOP=tc_cluster BUILD_DIR=$(TC_CLUSTER_BUILD) \
  VT_FLAVOURS="$(TC_CLUSTER_VT)" MACRO_MASTERS="" BLOCKS="$(TC_CLUSTER_BLOCKS)" BLOCK_DIR=$(TC_SLICE_BUILD) \
  SDC_FILES="$(TC_CLUSTER_SDC)" DONT_USE_CELLS="$(TC_CLUSTER_DONT_USE)"

TC_CLUSTER_LAYOUT_COMMON := flow/lib/common.tcl flow/tc_cluster/setup.tcl flow/tc_cluster/scan.tcl \
  flow/tc_slice/scan.tcl $(TC_CLUSTER_SDC_ALL) $(TC_CLUSTER_SLICE_VIEWS) tools/tools.mk tools/stage.tcl

.PHONY: tc_cluster-synth tc_cluster-floorplan tc_cluster-place tc_cluster-check tc_cluster-early \
  tc_cluster-picture tc_cluster-ci
tc_cluster-synth: $(TC_CLUSTER_BUILD)/synth.v
tc_cluster-floorplan: $(TC_CLUSTER_BUILD)/floorplan.odb
tc_cluster-place: $(TC_CLUSTER_BUILD)/place.odb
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
	@flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/synth.v flow/tc_cluster/floorplan.tcl flow/tc_cluster/pdn.tcl \
	  $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_BUILD)/floorplan.odb: $(TC_CLUSTER_BUILD)/floorplan.stamp
	$(tc_cluster_env) $(call timed,$(TC_CLUSTER_BUILD)/floorplan,$(call LAYOUT_STAGE,flow/tc_cluster/floorplan.tcl,$(LAYOUT_CHECKS_FLOORPLAN)))

# global placement in the spine strip, scan stitching, repair and detailed placement
$(TC_CLUSTER_BUILD)/place.stamp: $(TC_CLUSTER_BUILD)/floorplan.odb FORCE
	@flow/stamp.sh $@ $(TC_CLUSTER_BUILD)/floorplan.odb flow/tc_cluster/place.tcl $(TC_CLUSTER_LAYOUT_COMMON)

$(TC_CLUSTER_BUILD)/place.odb: $(TC_CLUSTER_BUILD)/place.stamp
	$(tc_cluster_env) $(call timed,$(TC_CLUSTER_BUILD)/place,$(call LAYOUT_STAGE,flow/tc_cluster/place.tcl,$(LAYOUT_CHECKS_PLACE),reachable))

# floorplan and scan targets on the placed cluster
tc_cluster-check: $(TC_CLUSTER_BUILD)/place.odb
	$(tc_cluster_env) CHECK_DEF=$(TC_CLUSTER_BUILD)/place.def \
	  $(call timed,$(TC_CLUSTER_BUILD)/check,$(call LAYOUT_SCRIPT,flow/tc_cluster/check_floorplan.tcl))

# sign-off's early checks on the placed cluster
tc_cluster-early: $(TC_CLUSTER_BUILD)/place.odb
	signoff run signoff/tc_cluster.toml -j $(NUM_THREADS) --early $(TC_CLUSTER_BUILD)/place.def

# picture of the placed cluster for the documents, rows about one pixel tall
# as for the slice
tc_cluster-picture: $(TC_CLUSTER_BUILD)/place.odb
	PICTURE_LEFS="$(TC_CLUSTER_LEFS)" PICTURE_DEF=$(TC_CLUSTER_BUILD)/place.def PICTURE=doc/images/tc_cluster_place.png PICTURE_WIDTH=3200 \
	  $(call timed,$(TC_CLUSTER_BUILD)/picture,$(call PICTURE,flow/picture.tcl))
