# The low-power version: the changed RTL with eco/low_power.patch on top
# (eco/eco.mk's second copy), synthesized, placed and routed afresh at 1.0 GHz
# by the stages of both levels, on release 1.0's floorplans, in build/lp. Each
# target tc_slice_lp-STAGE or tc_cluster_lp-STAGE runs the level's own target
# tc_slice-STAGE or tc_cluster-STAGE with the version's sources, constraints
# and settings. The constraints are those of the changed version.

LP_BUILD ?= build/lp
TC_SLICE_LP_BUILD := $(LP_BUILD)/tc_slice
TC_CLUSTER_LP_BUILD := $(LP_BUILD)/tc_cluster
LP_CONSTRAINTS = $(LP_SRC)/constraints
TC_SLICE_LP_SETTINGS ?= flow/tc_slice_lp/setup.tcl
TC_CLUSTER_LP_SETTINGS ?= flow/tc_cluster_lp/setup.tcl

TC_SLICE_LP_VARS = TC_SLICE_BUILD=$(TC_SLICE_LP_BUILD) \
  TC_SLICE_RTL="$(call design_files,designs/tc_slice_lp.json)" \
  TC_SLICE_SDC=$(LP_CONSTRAINTS)/tc_slice_func.sdc \
  TC_SLICE_SDC_ALL="$(addprefix $(LP_CONSTRAINTS)/,tc_slice_func.sdc tc_slice_shift.sdc tc_slice_interface.sdc)" \
  TC_SLICE_SETTINGS=$(TC_SLICE_LP_SETTINGS) TC_SLICE_SIGNOFF=signoff/tc_slice_lp.toml \
  TC_SLICE_PICTURE_NAME=tc_slice_lp

TC_CLUSTER_LP_VARS = TC_CLUSTER_BUILD=$(TC_CLUSTER_LP_BUILD) \
  TC_CLUSTER_RTL="$(call design_files,designs/tc_cluster_lp.json)" \
  TC_CLUSTER_SDC=$(LP_CONSTRAINTS)/tc_cluster_func.sdc \
  TC_CLUSTER_SDC_ALL="$(addprefix $(LP_CONSTRAINTS)/,tc_cluster_func.sdc tc_cluster_shift.sdc)" \
  TC_CLUSTER_SETTINGS=$(TC_CLUSTER_LP_SETTINGS) TC_CLUSTER_SIGNOFF=signoff/tc_cluster_lp.toml \
  TC_CLUSTER_PICTURE_NAME=tc_cluster_lp TC_CLUSTER_PICTURE_WIDTH=1400

tc_slice_lp-%: lp-src
	@$(MAKE) --no-print-directory tc_slice-$* $(TC_SLICE_LP_VARS)

tc_cluster_lp-%: lp-src
	@$(MAKE) --no-print-directory tc_cluster-$* $(TC_SLICE_LP_VARS) $(TC_CLUSTER_LP_VARS)

# The version's own checks in CI: floorplan targets, equivalence with its own
# RTL and with the changed RTL, sign-off's early checks on the placed slice,
# and the drop-in check against release 1.0's changed slice. A clean checkout
# has no layout of that version, so CI takes the frozen slice's placed layout,
# whose outline, pins and SRAMs the change kept.
.PHONY: tc_slice_lp-ci lp-checks flat-lp
tc_slice_lp-ci: tc_slice_lp-place tc_slice_lp-check tc_slice_lp-equiv tc_slice_lp-equiv-place \
  tc_slice_lp-equiv-changed tc_slice_lp-early tc_slice-place
	@$(MAKE) --no-print-directory dropin-slice DROPIN_SLICE_REF=$(TC_SLICE_BUILD)/place.def \
	  DROPIN_SLICE_DEF=$(TC_SLICE_LP_BUILD)/place.def DROPIN_DIR=build/checks-lp/dropin-ci

# Scan, four-state and drop-in checks on the version's final layouts, with
# outputs in build/checks-lp
lp-checks: lp-src
	$(MAKE) --no-print-directory checks dropin CHECKS_DIR=build/checks-lp \
	  SCAN_SLICE_NETLIST=$(TC_SLICE_LP_BUILD)/final.v SCAN_CLUSTER_NETLIST=$(TC_CLUSTER_LP_BUILD)/final.v \
	  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_lp.json)" \
	  FOURSTATE_CLUSTER_RTL="$(call design_files,designs/tc_cluster_lp.json)" \
	  FOURSTATE_SLICE_NETLIST=$(TC_SLICE_LP_BUILD)/synth.v \
	  DROPIN_SLICE_DEF=$(TC_SLICE_LP_BUILD)/final.def DROPIN_CLUSTER_DEF=$(TC_CLUSTER_LP_BUILD)/final.def

# Flat timing, clock arrivals and floorplan targets of the version, every slice
# instance on the low-power slice's netlist and parasitics
FLAT_LP_DIR ?= build/flat-lp
flat-lp: lp-src
	@$(MAKE) --no-print-directory $(FLAT_GOALS) FLAT_DIR=$(FLAT_LP_DIR) FLAT_SIGNOFF_CLUSTER=tc_cluster_lp FLAT_SIGNOFF_SLICE=tc_slice_lp FLAT_CLUSTER_BUILD=$(TC_CLUSTER_LP_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_LP_BUILD) FLAT_SLICE_RESERVE_UM2=0 \
	  FLAT_SDC_func=$(LP_CONSTRAINTS)/tc_cluster_func.sdc FLAT_SDC_shift=$(LP_CONSTRAINTS)/tc_cluster_shift.sdc \
	  TC_SLICE_SETTINGS=$(TC_SLICE_LP_SETTINGS) TC_CLUSTER_SETTINGS=$(TC_CLUSTER_LP_SETTINGS)

# The version's synthesized slice against the changed RTL. The patch changes
# two things that no register or port shows: the SRAMs' clock, and the write
# data that the SRAMs take in cycles without a write. The proof leaves those
# two SRAM pins out and holds every port, register and other SRAM pin equal;
# with the clock pin alone left out, it must fail at the write data.
TC_SLICE_ECO_RTL_FILES = $(call design_files,designs/tc_slice_eco.json)
LP_CUT_PINS := fakeram_256x64:clk fakeram_256x64:wd_in:64
.PHONY: tc_slice_lp-equiv-changed tc_slice_lp-equiv-changed-bad
tc_slice_lp-equiv-changed: tc_slice_lp-synth
	$(call timed,$(TC_SLICE_LP_BUILD)/equiv_changed,$(call EQUIVALENCE,tc_slice,$(TC_SLICE_LP_BUILD),synth,\
	  $(TC_SLICE_ECO_RTL_FILES),$(TC_SLICE_LIBS),changed,$(LP_CUT_PINS)))

tc_slice_lp-equiv-changed-bad: tc_slice_lp-synth
	@status=0; $(call EQUIVALENCE,tc_slice,$(TC_SLICE_LP_BUILD),synth,$(TC_SLICE_ECO_RTL_FILES),$(TC_SLICE_LIBS),\
	  changed_bad,fakeram_256x64:clk) > $(TC_SLICE_LP_BUILD)/equiv_changed_bad.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'Found difference for PO: .*wd_in' $(TC_SLICE_LP_BUILD)/equiv_changed_bad.log; \
	  then echo "the proof fails at the SRAM write data, as it must"; \
	  else tail -n 5 $(TC_SLICE_LP_BUILD)/equiv_changed_bad.log; echo "the proof did not fail at the SRAM write data"; exit 1; fi

# The version's checks on their bad inputs from tests/cases, made from its own
# files: the scan check on its routed slice with two chains swapped, the
# four-state check on its RTL with an unreset scheduler register, flat timing,
# clock and cell checks on its scaled parasitics and an all-SLVT slice, the
# drop-in check on its layouts with an SRAM and a trunk repeater moved, and
# the proof against the changed RTL with the write data left in
.PHONY: lp-bad
lp-bad: lp-src
	$(MAKE) --no-print-directory scan-bad fourstate-bad dropin-bad CHECKS_DIR=build/checks-lp \
	  SCAN_SLICE_NETLIST=$(TC_SLICE_LP_BUILD)/final.v \
	  FOURSTATE_SLICE_RTL="$(call design_files,designs/tc_slice_lp.json)" FOURSTATE_BAD_SOURCE=$(LP_SRC)/rtl \
	  DROPIN_SLICE_REF=$(TC_SLICE_LP_BUILD)/final.def DROPIN_CLUSTER_REF=$(TC_CLUSTER_LP_BUILD)/final.def
	$(MAKE) --no-print-directory flat-bad FLAT_DIR=$(FLAT_LP_DIR) FLAT_SIGNOFF_CLUSTER=tc_cluster_lp FLAT_SIGNOFF_SLICE=tc_slice_lp FLAT_CLUSTER_BUILD=$(TC_CLUSTER_LP_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_LP_BUILD) \
	  FLAT_SDC_func=$(LP_CONSTRAINTS)/tc_cluster_func.sdc FLAT_SDC_shift=$(LP_CONSTRAINTS)/tc_cluster_shift.sdc
	$(MAKE) --no-print-directory tc_slice_lp-equiv-changed-bad

# Benches of the version's copy with the checkers of its new gates bound in
# (tests/lp_gate_checks.sv): every run of both benches, as make sim runs them
LP_SIM_DIR := $(CURDIR)/build/lp/sim
LP_SIM_CHECKS := $(CURDIR)/tests/lp_gate_checks.sv
LP_SIM_FILES_slice := '$$(SIM_RTL) $$(SIM_MODELS) tb/tc_ref_pkg.sv tb/tc_slice_tb.sv tb/tc_bound_checks.sv $(LP_SIM_CHECKS)'
LP_SIM_FILES_cluster := '$$(SIM_RTL) $$(SIM_MODELS) tb/tc_ref_pkg.sv tb/tc_cluster_tb.sv tb/tc_bound_checks.sv $(LP_SIM_CHECKS)'
.PHONY: lp-sim lp-sim-slice lp-sim-cluster lp-sim-bad
lp-sim: lp-sim-slice lp-sim-cluster

lp-sim-slice lp-sim-cluster: lp-sim-%: lp-src
	$(MAKE) --no-print-directory -C $(LP_SRC) -f tb/sim.mk sim-$* SIM_DIR=$(LP_SIM_DIR) \
	  SIM_$(shell echo $* | tr a-z A-Z)_FILES=$(LP_SIM_FILES_$*)

# The checkers on two hand-made faults of the copy, in the workload run of the
# slice bench: SRAM gates that open for writes alone, and write data gates
# that open with every beat
LP_SIM_BAD := $(CURDIR)/build/lp/sim-bad
lp_sim_bad = rm -rf $(LP_SIM_BAD)/$(1) && mkdir -p $(LP_SIM_BAD)/$(1) && cp -a $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SIM_BAD)/$(1)/ \
  && sed -f tests/cases/$(1).sed $(LP_SRC)/rtl/$(2).sv > $(LP_SIM_BAD)/$(1)/rtl/$(2).sv \
  && ! cmp -s $(LP_SRC)/rtl/$(2).sv $(LP_SIM_BAD)/$(1)/rtl/$(2).sv; \
  $(MAKE) --no-print-directory -C $(LP_SIM_BAD)/$(1) -f tb/sim.mk sim-slice SIM_DIR=$(LP_SIM_BAD)/$(1)/sim \
    SIM_SLICE_FILES=$(LP_SIM_FILES_slice) SIM_SLICE_RUNS=workload > $(LP_SIM_BAD)/$(1).log 2>&1; \
  code=$$?; tail -n 3 $(LP_SIM_BAD)/$(1).log; \
  if [ $$code -ne 0 ] && grep -q $(3) $(LP_SIM_BAD)/$(1)/sim/tc_slice_tb/workload.log; \
  then echo "$(1): the gate checker fails, as it must"; else echo "$(1): the gate checker missed the fault"; exit 1; fi

lp-sim-bad: lp-src
	@$(call lp_sim_bad,tc_bank_sram_gate_writes,tc_bank,'gated clock rose 0 times in a cycle whose cause was 1')
	@$(call lp_sim_bad,tc_fill_write_gate_every_beat,tc_fill_write,'gated clock rose 1 times in a cycle whose cause was 0')
