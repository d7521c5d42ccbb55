# The metal version: the read-sharing control on the spare version, placed,
# routed and checked afresh by the stages of both levels in build/metal, with
# the spare version's settings and spare islands. Each target
# tc_slice_metal-STAGE or tc_cluster_metal-STAGE runs the level's own target
# with the version's sources. The patch leaves the constraints as they are, so
# they are the low-power version's. The metal-only stage that drew the control
# in the routed spare slice's spares (flow/metal_layout.mk, flow/tc_slice_metal)
# is outside the build; it runs at commit bd5ac37.

TC_SLICE_METAL_BUILD := build/metal/tc_slice
TC_CLUSTER_METAL_BUILD := build/metal/tc_cluster

TC_SLICE_METAL_VARS = $(call spare_slice_vars,$(TC_SLICE_METAL_BUILD),tc_slice_metal)
TC_CLUSTER_METAL_SETTINGS := flow/tc_cluster_metal/setup.tcl
TC_CLUSTER_METAL_VARS = $(call spare_cluster_vars,$(TC_CLUSTER_METAL_BUILD),tc_cluster_metal,$(TC_CLUSTER_METAL_SETTINGS))

tc_slice_metal-%: metal-src
	@$(MAKE) --no-print-directory tc_slice-$* $(TC_SLICE_METAL_VARS)

tc_cluster_metal-%: metal-src
	@$(MAKE) --no-print-directory tc_cluster-$* $(TC_SLICE_METAL_VARS) $(TC_CLUSTER_METAL_VARS)

# Checks of the metal version, which hold its spares to its own plan
METAL_SLICE_CHECK = '$(call spare_slice_check,$(TC_SLICE_METAL_BUILD))'
METAL_CLUSTER_CHECK = '$(call spare_cluster_check,$(TC_CLUSTER_METAL_BUILD))'

.PHONY: metal-checks flat-metal metal-bad

# Scan through every chain, four-state runs of the patched RTL and the
# synthesized patched slice, and the drop-in check, in build/checks-metal
metal-checks: metal-src
	$(MAKE) --no-print-directory checks dropin CHECKS_DIR=build/checks-metal \
	  SCAN_SLICE_NETLIST=$(TC_SLICE_METAL_BUILD)/final.v SCAN_CLUSTER_NETLIST=$(TC_CLUSTER_METAL_BUILD)/final.v \
	  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_metal.json)" \
	  FOURSTATE_CLUSTER_RTL="$(call design_files,designs/tc_cluster_metal.json)" \
	  FOURSTATE_SLICE_NETLIST=$(TC_SLICE_METAL_BUILD)/synth.v \
	  DROPIN_SLICE_DEF=$(TC_SLICE_METAL_BUILD)/final.def DROPIN_CLUSTER_DEF=$(TC_CLUSTER_METAL_BUILD)/final.def

# Flat timing with the metal slice in all eight places, and the floorplan
# checks of both levels
FLAT_METAL_DIR ?= build/flat-metal
flat-metal: metal-src
	@$(MAKE) --no-print-directory $(FLAT_GOALS) FLAT_DIR=$(FLAT_METAL_DIR) FLAT_SIGNOFF_CLUSTER=tc_cluster_metal FLAT_SIGNOFF_SLICE=tc_slice_metal FLAT_CLUSTER_BUILD=$(TC_CLUSTER_METAL_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_METAL_BUILD) FLAT_SLICE_RESERVE_UM2=0 \
	  FLAT_SDC_func=$(LP_CONSTRAINTS)/tc_cluster_func.sdc FLAT_SDC_shift=$(LP_CONSTRAINTS)/tc_cluster_shift.sdc \
	  TC_SLICE_SETTINGS=$(TC_SLICE_SPARE_SETTINGS) TC_CLUSTER_SETTINGS=$(TC_CLUSTER_METAL_SETTINGS) \
	  TC_SLICE_SPARE_CHECK=$(METAL_SLICE_CHECK) TC_CLUSTER_SPARE_CHECK=$(METAL_CLUSTER_CHECK)

# The checks on their bad inputs, made from the metal version's files, and the
# spare part of the floorplan check on the metal slice
metal-bad: metal-src
	$(MAKE) --no-print-directory scan-bad fourstate-bad dropin-bad CHECKS_DIR=build/checks-metal \
	  SCAN_SLICE_NETLIST=$(TC_SLICE_METAL_BUILD)/final.v \
	  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_metal.json)" FOURSTATE_BAD_SOURCE=$(METAL_SRC)/rtl \
	  DROPIN_SLICE_REF=$(TC_SLICE_METAL_BUILD)/final.def DROPIN_CLUSTER_REF=$(TC_CLUSTER_METAL_BUILD)/final.def
	$(MAKE) --no-print-directory flat-bad FLAT_DIR=$(FLAT_METAL_DIR) FLAT_SIGNOFF_CLUSTER=tc_cluster_metal FLAT_SIGNOFF_SLICE=tc_slice_metal FLAT_CLUSTER_BUILD=$(TC_CLUSTER_METAL_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_METAL_BUILD) \
	  FLAT_SDC_func=$(LP_CONSTRAINTS)/tc_cluster_func.sdc FLAT_SDC_shift=$(LP_CONSTRAINTS)/tc_cluster_shift.sdc
	$(MAKE) --no-print-directory spare-check-bad $(call spare_bad_vars,slice,$(TC_SLICE_METAL_BUILD),final) \
	  $(TC_SLICE_METAL_VARS) SPARE_CHECK_BAD=build/checks-metal/spare-bad
