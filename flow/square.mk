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
  TC_CLUSTER_PICTURE_NAME=tc_cluster_square

tc_cluster_square-%: eco-src
	@$(MAKE) --no-print-directory tc_cluster-$* $(TC_CLUSTER_SQUARE_VARS)

# Hold at FF on the fill stages' paths to their slices and on the fill bus
# between columns 1 and 2, at the first clock tree and on the final layout
.PHONY: tc_cluster-hold-classes
tc_cluster-hold-classes: $(TC_CLUSTER_BUILD)/clock.odb $(TC_CLUSTER_FINAL)
	$(foreach stage,clock final,$(tc_cluster_clocked_env) HOLD_STAGE=$(stage) \
	  $(call timed,$(TC_CLUSTER_BUILD)/hold_classes_$(stage),$(call LAYOUT_SCRIPT,flow/tc_cluster_square/hold_classes.tcl)) \
	  && cat $(TC_CLUSTER_BUILD)/$(stage).hold_classes.txt;)
