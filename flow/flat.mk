# Checks of the routed levels together: flat timing in every mode and corner,
# clock insertion delay and skew across the hierarchy, and the floorplan
# targets on the final layouts. Outputs go to build/flat. The netlists, DEFs
# and parasitics are variables, so that other files can stand in, and not
# prerequisites, so that a check never starts a layout stage; the scripts fail
# on a missing file.

FLAT_DIR ?= build/flat
FLAT_THREADS ?= 4
FLAT_CLUSTER_BUILD ?= build/tc_cluster
FLAT_SLICE_BUILD ?= build/tc_slice
FLAT_CLUSTER_NETLIST ?= $(FLAT_CLUSTER_BUILD)/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_BUILD)/final.v
FLAT_CLUSTER_DEF ?= $(FLAT_CLUSTER_BUILD)/final.def
FLAT_SLICE_DEF ?= $(FLAT_SLICE_BUILD)/final.def

# The slice's floorplan check counts the late change's area on a layout
# without it; a layout with the change gives 0
FLAT_SLICE_RESERVE_UM2 ?=

# Parasitics by corner: slow with maximum RC, fast with minimum RC. The kit
# has one set of extraction rules, so the flow's one SPEF of each level serves
# both; sign-off's own extraction can stand in, for example
#   make flat-timing FLAT_CLUSTER_SPEF_SS=build/signoff/tc_cluster/parasitics/SS.spef
FLAT_CORNERS := SS FF
FLAT_CLUSTER_SPEF_SS ?= $(FLAT_CLUSTER_BUILD)/final.spef
FLAT_CLUSTER_SPEF_FF ?= $(FLAT_CLUSTER_BUILD)/final.spef
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_BUILD)/final.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_BUILD)/final.spef

# The clock check reads sign-off's own extraction of both levels, from the
# folders of their whole runs. FLAT_CLOCK_PARASITICS=flow reads the flow's
# SPEF instead, on which the timing views are written.
FLAT_SIGNOFF_DIR ?= build/signoff
FLAT_SIGNOFF_CLUSTER ?= tc_cluster
FLAT_SIGNOFF_SLICE ?= tc_slice
FLAT_CLOCK_PARASITICS ?= signoff
flat_clock_spef = $(if $(filter flow,$(FLAT_CLOCK_PARASITICS)),$(FLAT_$(1)_SPEF_$(2)),$(FLAT_SIGNOFF_DIR)/$(FLAT_SIGNOFF_$(1))/parasitics/$(2).spef)
FLAT_CLOCK_CLUSTER_SPEF_SS ?= $(call flat_clock_spef,CLUSTER,SS)
FLAT_CLOCK_CLUSTER_SPEF_FF ?= $(call flat_clock_spef,CLUSTER,FF)
FLAT_CLOCK_SLICE_SPEF_SS ?= $(call flat_clock_spef,SLICE,SS)
FLAT_CLOCK_SLICE_SPEF_FF ?= $(call flat_clock_spef,SLICE,FF)

# the slice's SRAM, whose one view serves every corner
FLAT_MACRO ?= fakeram_256x64

FLAT_MODES := func shift
FLAT_SDC_func := constraints/tc_cluster_func.sdc
FLAT_SDC_shift := constraints/tc_cluster_shift.sdc

# The scripts run in the router's timer, which joins a net's parasitics across
# the slice boundary. Another timer that takes OpenSTA's commands can stand in
# (FLAT_TIMER='sta -threads 4 -no_splash -exit'), but OpenSTA 3.1 keeps only
# the top's part of such a net, and the scripts then stop on that.
FLAT_TIMER ?=
flat_timer = $(if $(FLAT_TIMER),$(FLAT_TIMER) $(1),$(call LAYOUT_SCRIPT,$(1)))

# $(call flat_session,SCRIPT,MODE,CORNER,NAME,RESULT[,CLOCK_]): one session,
# logged in FLAT_DIR/NAME.log, whose result file FLAT_DIR/RESULT is shown with
# the verdict; CLOCK_ takes the clock check's parasitics
flat_session = start=$$(date +%s); rm -f $(FLAT_DIR)/$(5); \
  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(FLAT_SDC_$(2)) FLAT_MACRO=$(FLAT_MACRO) \
  FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_CLUSTER_SPEF=$(FLAT_$(6)CLUSTER_SPEF_$(3)) FLAT_SLICE_SPEF=$(FLAT_$(6)SLICE_SPEF_$(3)) \
  FLAT_REPORT=$(FLAT_DIR)/$(4) $(call flat_timer,$(1)) > $(FLAT_DIR)/$(4).log 2>&1 || status=1; \
  echo "$(4): $$(( $$(date +%s) - start )) s" >> $(FLAT_DIR)/times.txt; \
  grep -s -v '^FAIL' $(FLAT_DIR)/$(5); \
  grep -E '^(FAIL|flat |Error)' $(FLAT_DIR)/$(4).log || { echo "$(4): no result, see $(FLAT_DIR)/$(4).log"; status=1; }

.PHONY: flat flat-timing flat-clock flat-cells final-floorplan final-floorplan-slice final-floorplan-cluster flat-bad \
  flat-eco flat-budgets flat-budgets-eco

flat: flat-timing flat-clock flat-cells final-floorplan

# The same checks after the late change, every slice instance on the changed
# slice's netlist and parasitics, in the cluster that was timed on its views
FLAT_ECO_DIR ?= build/flat-eco
# the goals that each version's flat target makes (flat-budgets for its port shares)
FLAT_GOALS ?= flat
flat-eco:
	@$(MAKE) --no-print-directory $(FLAT_GOALS) FLAT_DIR=$(FLAT_ECO_DIR) FLAT_CLUSTER_BUILD=$(TC_CLUSTER_ECO_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_ECO_BUILD) FLAT_SLICE_RESERVE_UM2=0 \
	  FLAT_SIGNOFF_CLUSTER=tc_cluster_eco FLAT_SIGNOFF_SLICE=tc_slice_eco

flat-timing flat-clock flat-budgets flat-cells final-floorplan-slice final-floorplan-cluster: NUM_THREADS = $(FLAT_THREADS)

# setup and hold in every mode and corner, with the worst paths across the slice boundary
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,flow/flat_timing.tcl,$(mode),$(corner),timing_$(mode)_$(corner),timing_$(mode)_$(corner).summary.txt);)) exit $$status

# insertion delay and skew from the clk port to every register and SRAM,
# functional mode, on sign-off's parasitics
flat-clock:
	@mkdir -p $(FLAT_DIR)
	@echo "flat clock on $(FLAT_CLOCK_PARASITICS) parasitics: $(foreach corner,$(FLAT_CORNERS),$(FLAT_CLOCK_CLUSTER_SPEF_$(corner)) $(FLAT_CLOCK_SLICE_SPEF_$(corner)))"
	@status=0; $(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,flow/flat_clock.tcl,func,$(corner),clock_$(corner),clock_$(corner).txt,CLOCK_);) exit $$status

# The same figures on the flow's parasitics, on which the timing views are
# written, for the integration notes' comparison
.PHONY: flat-clock-flow
flat-clock-flow:
	@$(MAKE) --no-print-directory flat-clock FLAT_CLOCK_PARASITICS=flow FLAT_DIR=$(FLAT_DIR)/flow-parasitics

# The cluster's share of each slice port group, in functional mode at the
# slow corner, from which the 1.1 GHz grade's slice budgets are derived (on
# the version with the late change at 1.0 GHz: make flat-budgets-eco)
flat-budgets:
	@mkdir -p $(FLAT_DIR)
	@status=0; $(call flat_session,flow/flat_budgets.tcl,func,SS,budgets,budgets.txt); exit $$status

flat-budgets-eco:
	@$(MAKE) --no-print-directory flat-budgets FLAT_DIR=$(FLAT_ECO_DIR) FLAT_CLUSTER_BUILD=$(TC_CLUSTER_ECO_BUILD) \
	  FLAT_SLICE_BUILD=$(TC_SLICE_ECO_BUILD)

# SLVT share of the whole cluster
flat-cells:
	@mkdir -p $(FLAT_DIR)
	@status=0; $(call flat_session,flow/flat_cells.tcl,func,SS,cells,cells.txt); exit $$status

# the floorplan checks of each level on its final layout: utilization as the
# specification defines it, channels between slices and each level's SLVT share;
# a version with another floorplan names its own check in TC_CLUSTER_CHECK_SCRIPT
final-floorplan: final-floorplan-slice final-floorplan-cluster

final-floorplan-slice:
	@mkdir -p $(FLAT_DIR)
	$(tc_slice_env) $(TC_SLICE_SPARE_CHECK) CHECK_DEF=$(FLAT_SLICE_DEF) $(if $(FLAT_SLICE_RESERVE_UM2),CHECK_RESERVE_UM2=$(FLAT_SLICE_RESERVE_UM2)) \
	  $(call timed,$(FLAT_DIR)/floorplan_slice,$(call LAYOUT_SCRIPT,flow/check_floorplan.tcl))
	@grep -E '^(ok|FAIL|check_floorplan)' $(FLAT_DIR)/floorplan_slice.log

final-floorplan-cluster:
	@mkdir -p $(FLAT_DIR)
	$(tc_cluster_env) $(TC_CLUSTER_SPARE_CHECK) BLOCK_DIR=$(FLAT_SLICE_BUILD) CHECK_DEF=$(FLAT_CLUSTER_DEF) \
	  $(call timed,$(FLAT_DIR)/floorplan_cluster,$(call LAYOUT_SCRIPT,$(TC_CLUSTER_CHECK_SCRIPT)))
	@grep -E '^(ok|FAIL|note|check_floorplan)' $(FLAT_DIR)/floorplan_cluster.log

# Each check on its bad input from tests/cases: the target passes only when
# the check fails for the expected reason. The inputs are made from the
# current ones: the slice's parasitics at 1.5 times their value, the wire of
# slice 7's clock leaf at 40 times, and a slice of SLVT cells alone.
FLAT_BAD := $(FLAT_DIR)/bad
FLAT_BAD_LEAF_NET := clock_net_leaf_7
flat_expect = code=$$?; cat $(1); \
  if [ $$code -ne 0 ] && grep -q $(2) $(1); then echo "$(3) fails on its bad input, as it must"; \
  else echo "$(3) missed its bad input"; exit 1; fi

.PHONY: flat-bad-timing flat-bad-clock flat-bad-cells
flat-bad: flat-bad-timing flat-bad-clock flat-bad-cells

flat-bad-timing:
	@mkdir -p $(FLAT_BAD)
	python3 tests/cases/spef_scale.py $(FLAT_SLICE_SPEF_SS) $(FLAT_BAD)/slice_slow.spef 1.5
	-@rm -f $(FLAT_BAD)/timing/times.txt
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_BAD)/timing \
	  FLAT_SLICE_SPEF_SS=$(FLAT_BAD)/slice_slow.spef FLAT_SLICE_SPEF_FF=$(FLAT_BAD)/slice_slow.spef \
	  > $(FLAT_BAD)/timing.log 2>&1; $(call flat_expect,$(FLAT_BAD)/timing.log,'^FAIL: func SS setup slack -',flat timing)

flat-bad-clock:
	@mkdir -p $(FLAT_BAD)
	python3 tests/cases/spef_scale.py $(FLAT_CLOCK_CLUSTER_SPEF_SS) $(FLAT_BAD)/cluster_late_leaf.spef 40 $(FLAT_BAD_LEAF_NET)
	-@rm -f $(FLAT_BAD)/clock/times.txt
	@$(MAKE) --no-print-directory flat-clock FLAT_DIR=$(FLAT_BAD)/clock \
	  FLAT_CLOCK_CLUSTER_SPEF_SS=$(FLAT_BAD)/cluster_late_leaf.spef FLAT_CLOCK_CLUSTER_SPEF_FF=$(FLAT_BAD)/cluster_late_leaf.spef \
	  > $(FLAT_BAD)/clock.log 2>&1; $(call flat_expect,$(FLAT_BAD)/clock.log,'^FAIL: SS: skew',flat clock)

flat-bad-cells:
	@mkdir -p $(FLAT_BAD)
	sed -f tests/cases/slice_all_slvt.sed $(FLAT_SLICE_NETLIST) > $(FLAT_BAD)/slice_slvt.v
	! cmp -s $(FLAT_SLICE_NETLIST) $(FLAT_BAD)/slice_slvt.v
	@$(MAKE) --no-print-directory flat-cells FLAT_DIR=$(FLAT_BAD)/cells FLAT_SLICE_NETLIST=$(FLAT_BAD)/slice_slvt.v \
	  > $(FLAT_BAD)/cells.log 2>&1; $(call flat_expect,$(FLAT_BAD)/cells.log,'^FAIL: SLVT',flat cells)
