# Project checks beside the benches: a scan shift through every chain of the
# netlists, and four-state runs in which no control output is unknown after
# reset. Outputs go to build/checks. The netlists are variables, so that the
# routed ones can stand in, for example
#   make scan SCAN_SLICE_NETLIST=build/tc_slice/final.v

CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv

# Cell models from the typical Liberty of every Vt that the flows use. The
# clock gates are left out there and come from the hand-written model.
CHECK_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
CHECK_CELL_MODELS := $(CHECKS_DIR)/asap7_cells.v

$(CHECK_CELL_MODELS): $(CHECK_CELL_LIBS)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(CHECKS_DIR)/asap7_cells.log \
	  -p '$(foreach lib,$(CHECK_CELL_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib); )write_verilog -noattr $@'

# scan shift: six chains a slice, 50 at the cluster, none above 2,000 flops,
# shifted at the shift mode's 10 ns. The cluster's slices run as the slice's
# netlist, which must be the one the cluster was built with. The netlists are
# not prerequisites, so that a check never starts a layout stage; the scripts
# fail on a missing one.
SCAN_SLICE_NETLIST ?= build/tc_slice/place.v
SCAN_CLUSTER_NETLIST ?= build/tc_cluster/place.v
SCAN_CHAIN_LIMIT := 2000
SCAN_CHECK = SCAN_THREADS=$(CHECKS_THREADS) SCAN_PERIOD_NS=10 SCAN_MODELS="$(CHECK_MODELS)" tests/scan_check.sh

.PHONY: checks scan scan-slice scan-cluster fourstate fourstate-slice fourstate-cluster \
  fourstate-slice-netlist checks-bad scan-bad fourstate-bad

checks: scan fourstate
scan: scan-slice scan-cluster

scan-slice: $(CHECK_CELL_MODELS)
	$(SCAN_CHECK) $(CHECKS_DIR)/scan_tc_slice tc_slice 6 $(SCAN_CHAIN_LIMIT) $(CHECK_CELL_MODELS) \
	  $(SCAN_SLICE_NETLIST)

scan-cluster: $(CHECK_CELL_MODELS)
	$(SCAN_CHECK) $(CHECKS_DIR)/scan_tc_cluster tc_cluster 50 $(SCAN_CHAIN_LIMIT) $(CHECK_CELL_MODELS) \
	  $(SCAN_CLUSTER_NETLIST) $(SCAN_SLICE_NETLIST)

# four-state runs: the RTL of both levels and the slice's synthesized netlist
FOURSTATE_SEEDS ?= 1 2 3
FOURSTATE_SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tc_slice.json"))["files"]))')
FOURSTATE_CLUSTER_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOURSTATE_SLICE_NETLIST ?= build/tc_slice/synth.v
FOURSTATE = FOURSTATE_THREADS=$(CHECKS_THREADS) tools/fourstate.sh $(CHECKS_DIR)/fourstate

fourstate: fourstate-slice fourstate-cluster fourstate-slice-netlist

fourstate-slice:
	$(FOURSTATE) tc_slice_rtl tc_slice_fourstate_tb "$(FOURSTATE_SEEDS)" $(FOURSTATE_SLICE_RTL) $(CHECK_MODELS) \
	  tests/tc_slice_fourstate_tb.sv

fourstate-cluster:
	$(FOURSTATE) tc_cluster_rtl tc_cluster_fourstate_tb "$(FOURSTATE_SEEDS)" $(FOURSTATE_CLUSTER_RTL) $(CHECK_MODELS) \
	  tests/tc_cluster_fourstate_tb.sv

fourstate-slice-netlist: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/fourstate
	python3 tests/scan_chains.py models --netlist $(FOURSTATE_SLICE_NETLIST) --cells $(CHECK_CELL_MODELS) $(CHECK_MODELS) \
	  --clock-gate ICGx1_ASAP7_75t_R --output $(CHECKS_DIR)/fourstate/tc_slice_netlist_cells.v
	$(FOURSTATE) tc_slice_netlist tc_slice_fourstate_tb "$(FOURSTATE_SEEDS)" $(FOURSTATE_SLICE_NETLIST) \
	  $(CHECK_CELL_MODELS) $(CHECKS_DIR)/fourstate/tc_slice_netlist_cells.v $(CHECK_MODELS) tests/tc_slice_fourstate_tb.sv

# Each check on its bad input from tests/cases: the target passes only when
# the check fails for the expected reason.
CHECKS_BAD := $(CHECKS_DIR)/bad
FOURSTATE_BAD_RTL := $(CHECKS_BAD)/rtl
# the folder whose scheduler the four-state check's bad input is made from
FOURSTATE_BAD_SOURCE ?= rtl

checks-bad: scan-bad fourstate-bad

scan-bad: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECKS_BAD)
	python3 tests/cases/scan_swap.py $(SCAN_SLICE_NETLIST) $(CHECKS_BAD)/tc_slice_swapped.v
	$(SCAN_CHECK) $(CHECKS_BAD)/scan_tc_slice_swapped tc_slice 6 $(SCAN_CHAIN_LIMIT) $(CHECK_CELL_MODELS) \
	  $(CHECKS_BAD)/tc_slice_swapped.v > $(CHECKS_BAD)/scan.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/scan.log; \
	  if [ $$code -ne 0 ] && grep -q '^TRACE FAIL' $(CHECKS_BAD)/scan.log && grep -q '^FAIL scan_out' $(CHECKS_BAD)/scan.log; \
	  then echo "scan check fails on the swapped chains, as it must"; else echo "scan check missed the swapped chains"; exit 1; fi

fourstate-bad:
	rm -rf $(FOURSTATE_BAD_RTL)
	mkdir -p $(FOURSTATE_BAD_RTL)
	cp $(FOURSTATE_SLICE_RTL) $(FOURSTATE_BAD_RTL)/
	sed -f tests/cases/tc_scheduler_split_no_reset.sed $(FOURSTATE_BAD_SOURCE)/tc_scheduler.sv \
	  > $(FOURSTATE_BAD_RTL)/tc_scheduler.sv
	! cmp -s $(FOURSTATE_BAD_SOURCE)/tc_scheduler.sv $(FOURSTATE_BAD_RTL)/tc_scheduler.sv
	$(FOURSTATE) tc_slice_bad tc_slice_fourstate_tb 1 $(addprefix $(FOURSTATE_BAD_RTL)/,$(notdir $(FOURSTATE_SLICE_RTL))) \
	  $(CHECK_MODELS) tests/tc_slice_fourstate_tb.sv > $(CHECKS_BAD)/fourstate.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/fourstate.log; \
	  if [ $$code -ne 0 ] && grep -q 'ret_valid is unknown' $(CHECKS_BAD)/fourstate.log; \
	  then echo "four-state check fails on the unreset register, as it must"; else echo "four-state check missed the unreset register"; exit 1; fi

# Bad inputs for the benches (make bench-bad): the slice bench's gate checks on
# a crossbar whose bank register gate stays open and on an address stage that
# is clocked while idle, and the cluster bench's directory run on a stale entry
# that is never freed while its miss has not left. The last one is a listed
# miss: since the directory holds the waiting request's slots no such entry
# occurs, the input equals the design (make proofs) and no bench can catch it,
# so make bench-bad ends on "cluster bench missed the entry that is never freed".
BENCH_BAD_RTL := $(CHECKS_BAD)/bench_rtl
bench_bad_rtl = $(addprefix $(BENCH_BAD_RTL)/$(1)/,$(notdir $(SIM_RTL)))

.PHONY: bench-bad
checks-bad: bench-bad

bench-bad:
	rm -rf $(BENCH_BAD_RTL)
	mkdir -p $(BENCH_BAD_RTL)/crossbar $(BENCH_BAD_RTL)/addr $(BENCH_BAD_RTL)/entry
	cp $(SIM_RTL) $(BENCH_BAD_RTL)/crossbar/
	cp $(SIM_RTL) $(BENCH_BAD_RTL)/addr/
	cp $(SIM_RTL) $(BENCH_BAD_RTL)/entry/
	sed -f tests/cases/tc_crossbar_bank_gate_open.sed rtl/tc_crossbar.sv > $(BENCH_BAD_RTL)/crossbar/tc_crossbar.sv
	sed -f tests/cases/tc_addr_unit_idle_load.sed rtl/tc_addr_unit.sv > $(BENCH_BAD_RTL)/addr/tc_addr_unit.sv
	sed -f tests/cases/tc_directory_entry_retire_unsent.sed rtl/tc_directory_entry.sv > $(BENCH_BAD_RTL)/entry/tc_directory_entry.sv
	! cmp -s rtl/tc_crossbar.sv $(BENCH_BAD_RTL)/crossbar/tc_crossbar.sv
	! cmp -s rtl/tc_addr_unit.sv $(BENCH_BAD_RTL)/addr/tc_addr_unit.sv
	! cmp -s rtl/tc_directory_entry.sv $(BENCH_BAD_RTL)/entry/tc_directory_entry.sv
	$(MAKE) --no-print-directory sim-slice SIM_RTL="$(call bench_bad_rtl,crossbar)" SIM_DIR=$(CHECKS_BAD)/sim_crossbar \
	  SIM_SLICE_RUNS=conflict > $(CHECKS_BAD)/bench_crossbar.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/bench_crossbar.log; \
	  if [ $$code -ne 0 ] && grep -q 'opened without its cause' $(CHECKS_BAD)/sim_crossbar/tc_slice_tb/conflict.log; \
	  then echo "slice bench fails on the open bank gate, as it must"; else echo "slice bench missed the open bank gate"; exit 1; fi
	$(MAKE) --no-print-directory sim-slice SIM_RTL="$(call bench_bad_rtl,addr)" SIM_DIR=$(CHECKS_BAD)/sim_addr \
	  SIM_SLICE_RUNS=conflict > $(CHECKS_BAD)/bench_addr.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/bench_addr.log; \
	  if [ $$code -ne 0 ] && grep -q 'opened without its cause' $(CHECKS_BAD)/sim_addr/tc_slice_tb/conflict.log; \
	  then echo "slice bench fails on the idle address stage's open gate, as it must"; else echo "slice bench missed the idle address stage's open gate"; exit 1; fi
	$(MAKE) --no-print-directory sim-cluster SIM_RTL="$(call bench_bad_rtl,entry)" SIM_DIR=$(CHECKS_BAD)/sim_entry \
	  SIM_CLUSTER_RUNS=directory > $(CHECKS_BAD)/bench_entry.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/bench_entry.log; \
	  if [ $$code -ne 0 ] && grep -q 'BENCH FAIL' $(CHECKS_BAD)/sim_entry/tc_cluster_tb/directory.log; \
	  then echo "cluster bench fails on the entry that is never freed, as it must"; else echo "cluster bench missed the entry that is never freed"; exit 1; fi

# The ECO's share of frozen instances in place, on a copy of the routed slice
# with a third of its gates mirrored, and on a cut-off copy that it cannot read.
# Its macro check runs on a copy of the changed slice with one SRAM moved,
# which keeps the share far above the limit.
ECO_SHARE_FROZEN_DEF ?= build/tc_slice/final.def
ECO_SHARE_ECO_DEF ?= build/eco/tc_slice/final.def
ECO_SHARE_CHECK = python3 flow/eco/check_frozen_share.py $(ECO_SHARE_FROZEN_DEF)
.PHONY: eco-share-bad
checks-bad: eco-share-bad

eco-share-bad:
	@mkdir -p $(CHECKS_BAD)
	sed -f tests/cases/tc_slice_eco_moved.sed $(ECO_SHARE_FROZEN_DEF) > $(CHECKS_BAD)/tc_slice_moved.def
	head -c 1000000 $(ECO_SHARE_FROZEN_DEF) > $(CHECKS_BAD)/tc_slice_cut.def
	$(ECO_SHARE_CHECK) $(CHECKS_BAD)/tc_slice_moved.def > $(CHECKS_BAD)/eco_share.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/eco_share.log; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL: .* of the frozen instances in place' $(CHECKS_BAD)/eco_share.log; \
	  then echo "share check fails on the mirrored gates, as it must"; else echo "share check missed the mirrored gates"; exit 1; fi
	$(ECO_SHARE_CHECK) $(CHECKS_BAD)/tc_slice_cut.def > $(CHECKS_BAD)/eco_share_cut.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/eco_share_cut.log; \
	  if [ $$code -ne 0 ] && grep -q 'COMPONENTS section does not end' $(CHECKS_BAD)/eco_share_cut.log; \
	  then echo "share check fails on the cut-off layout, as it must"; else echo "share check read the cut-off layout"; exit 1; fi
	sed -f tests/cases/tc_slice_eco_sram_moved.sed $(ECO_SHARE_ECO_DEF) > $(CHECKS_BAD)/tc_slice_eco_sram_moved.def
	! cmp -s $(ECO_SHARE_ECO_DEF) $(CHECKS_BAD)/tc_slice_eco_sram_moved.def
	python3 flow/eco/check_frozen_share.py $(ECO_SHARE_ECO_DEF) $(CHECKS_BAD)/tc_slice_eco_sram_moved.def \
	  > $(CHECKS_BAD)/eco_share_sram.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/eco_share_sram.log; \
	  if [ $$code -ne 0 ] && grep -q '^PASS: .* of the frozen instances in place' $(CHECKS_BAD)/eco_share_sram.log \
	    && grep -q '^FAIL: macro .* moved from' $(CHECKS_BAD)/eco_share_sram.log; \
	  then echo "share check fails on the moved SRAM, as it must"; else echo "share check missed the moved SRAM"; exit 1; fi

# The 1.1 GHz grade must drop in for the version with the late change: die
# area, pins and their order on each edge, and the slice's SRAMs or the
# cluster's slices and clock trunk. The full list of items goes to the
# report, and only the failures and the count to the console.
DROPIN_SLICE_REF ?= build/eco/tc_slice/final.def
DROPIN_SLICE_DEF ?= build/fast/tc_slice/final.def
DROPIN_CLUSTER_REF ?= build/eco/tc_cluster/final.def
DROPIN_CLUSTER_DEF ?= build/fast/tc_cluster/final.def
DROPIN_DIR ?= $(CHECKS_DIR)/dropin
DROPIN_CHECK = python3 flow/check_dropin.py
.PHONY: dropin dropin-slice dropin-cluster dropin-bad

dropin: dropin-slice dropin-cluster

dropin-slice:
	@mkdir -p $(DROPIN_DIR)
	$(DROPIN_CHECK) --level slice $(DROPIN_SLICE_REF) $(DROPIN_SLICE_DEF) > $(DROPIN_DIR)/tc_slice.txt; \
	  code=$$?; grep -v '^ok ' $(DROPIN_DIR)/tc_slice.txt; exit $$code

dropin-cluster:
	@mkdir -p $(DROPIN_DIR)
	$(DROPIN_CHECK) --level cluster $(DROPIN_CLUSTER_REF) $(DROPIN_CLUSTER_DEF) > $(DROPIN_DIR)/tc_cluster.txt; \
	  code=$$?; grep -v '^ok ' $(DROPIN_DIR)/tc_cluster.txt; exit $$code

# The drop-in check on copies of the references: the slice with one SRAM
# moved, the cluster with one trunk repeater moved, and the slice cut off
# inside its components
checks-bad: dropin-bad

dropin-bad:
	@mkdir -p $(CHECKS_BAD)
	sed -f tests/cases/tc_slice_eco_sram_moved.sed $(DROPIN_SLICE_REF) > $(CHECKS_BAD)/tc_slice_dropin_sram_moved.def
	! cmp -s $(DROPIN_SLICE_REF) $(CHECKS_BAD)/tc_slice_dropin_sram_moved.def
	sed -f tests/cases/tc_cluster_dropin_trunk_moved.sed $(DROPIN_CLUSTER_REF) > $(CHECKS_BAD)/tc_cluster_trunk_moved.def
	! cmp -s $(DROPIN_CLUSTER_REF) $(CHECKS_BAD)/tc_cluster_trunk_moved.def
	head -c 1000000 $(DROPIN_SLICE_REF) > $(CHECKS_BAD)/tc_slice_dropin_cut.def
	$(DROPIN_CHECK) --level slice $(DROPIN_SLICE_REF) $(CHECKS_BAD)/tc_slice_dropin_sram_moved.def \
	  > $(CHECKS_BAD)/dropin_slice.log 2>&1; \
	  code=$$?; grep -v '^ok ' $(CHECKS_BAD)/dropin_slice.log; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL: macro .*: at (1080 46608) in the reference' $(CHECKS_BAD)/dropin_slice.log \
	    && grep -q '^check_dropin: [0-9]* passed, 1 failed$$' $(CHECKS_BAD)/dropin_slice.log; \
	  then echo "drop-in check fails on the moved SRAM, as it must"; else echo "drop-in check missed the moved SRAM"; exit 1; fi
	$(DROPIN_CHECK) --level cluster $(DROPIN_CLUSTER_REF) $(CHECKS_BAD)/tc_cluster_trunk_moved.def \
	  > $(CHECKS_BAD)/dropin_cluster.log 2>&1; \
	  code=$$?; grep -v '^ok ' $(CHECKS_BAD)/dropin_cluster.log; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL: clock trunk buffer clock_trunk_2: at ' $(CHECKS_BAD)/dropin_cluster.log \
	    && grep -q '^check_dropin: [0-9]* passed, 1 failed$$' $(CHECKS_BAD)/dropin_cluster.log; \
	  then echo "drop-in check fails on the moved trunk repeater, as it must"; \
	  else echo "drop-in check missed the moved trunk repeater"; exit 1; fi
	$(DROPIN_CHECK) --level slice $(DROPIN_SLICE_REF) $(CHECKS_BAD)/tc_slice_dropin_cut.def \
	  > $(CHECKS_BAD)/dropin_cut.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/dropin_cut.log; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL: .*COMPONENTS section does not end' $(CHECKS_BAD)/dropin_cut.log; \
	  then echo "drop-in check fails on the cut-off layout, as it must"; else echo "drop-in check read the cut-off layout"; exit 1; fi

# The netlist change of the ECO on a synthesis whose FIFO registers were
# renamed: it must stop at the share of frozen cells that it may remove
ECO_DIFF_FROZEN ?= build/tc_slice
.PHONY: eco-diff-bad
checks-bad: eco-diff-bad

eco-diff-bad:
	@mkdir -p $(CHECKS_BAD)
	sed -f tests/cases/tc_slice_eco_renamed.sed $(ECO_DIFF_FROZEN)/synth.v > $(CHECKS_BAD)/tc_slice_renamed.v
	! cmp -s $(ECO_DIFF_FROZEN)/synth.v $(CHECKS_BAD)/tc_slice_renamed.v
	python3 flow/eco/netlist_diff.py --frozen $(ECO_DIFF_FROZEN)/synth.v --routed $(ECO_DIFF_FROZEN)/route.v \
	  --eco $(CHECKS_BAD)/tc_slice_renamed.v --lib $(TC_SLICE_LIBS) --output $(CHECKS_BAD)/eco_change.txt \
	  --report $(CHECKS_BAD)/eco_change.report.txt > $(CHECKS_BAD)/eco_diff.log 2>&1; \
	  code=$$?; cat $(CHECKS_BAD)/eco_diff.log; \
	  if [ $$code -ne 0 ] && grep -q 'synthesis restructured beyond the change' $(CHECKS_BAD)/eco_diff.log; \
	  then echo "netlist change stops on the renamed registers, as it must"; else echo "netlist change took the renamed registers"; exit 1; fi

# The same checks on the version with the late change: its routed netlists,
# the patched RTL and its synthesized slice, with outputs in build/checks-eco
ECO_CHECK_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: eco-checks
eco-checks: eco-src
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks-eco \
	  SCAN_SLICE_NETLIST=build/eco/tc_slice/final.v SCAN_CLUSTER_NETLIST=build/eco/tc_cluster/final.v \
	  FOURSTATE_SLICE_RTL="$(call ECO_CHECK_FILES,designs/tc_slice_eco.json)" \
	  FOURSTATE_CLUSTER_RTL="$(call ECO_CHECK_FILES,designs/tc_cluster_eco.json)" \
	  FOURSTATE_SLICE_NETLIST=build/eco/tc_slice/synth.v
