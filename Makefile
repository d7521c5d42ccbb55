# Honeyberry-TC: simulation, protocol models and the layout flow of both levels.
# Tool commands stand in tools/tools.mk; the stages in flow/*.mk.

.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/flow.mk
include flow/cluster.mk
include flow/eco.mk
include flow/eco_views.mk
include flow/eco_cluster.mk
include flow/fast.mk
include flow/square.mk
include flow/lp.mk
include flow/handoff.mk
include flow/flat.mk
include tb/sim.mk
include eco/eco.mk
include tests/checks.mk

.PHONY: help ci place model signoff

help:
	@echo "make sim           both benches under the simulator, every run"
	@echo "make model         the Murphi protocol models (outside CI)"
	@echo "make place         both levels through placement"
	@echo "make handoff       the hand-off views of every level and version in build/handoff"
	@echo "make signoff       every level and version rebuilt, signed off and checked (outside CI)"
	@echo "make ci            the test command: what CI runs on every landing"

place: tc_slice-place tc_cluster-place

# protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	MODEL_BUILD=$(CURDIR)/build/model model/murphi/run_models.sh

ci:
	tests/ci.sh

# Sign-off of every level and every version, outside CI: the frozen layouts
# and their views, the ECO of the late change on the frozen slice and the
# cluster with the changed slices, the 1.1 GHz grade of both levels, the
# square cluster on the changed slice, the hand-off of all four, the check
# that the square's slices are the changed slice's hand-off views, the
# sign-off command on each configuration (a cluster's levels check reads its
# slice's whole run, so each slice goes first), and the project's own checks
# on the routed netlists of every version. A step runs even when an earlier one failed, and the target fails
# at the end if any did. A sign-off step passes on SIGNOFF PASS alone. Logs
# and the summary go to build/make_signoff.
SIGNOFF_LOG_DIR := build/make_signoff
SIGNOFF_JOBS := 8
SIGNOFF_STEPS := slice-layout cluster-layout eco-slice-layout eco-cluster-layout fast-slice-layout fast-cluster-layout \
  square-layout handoff square-slice-views slice-signoff cluster-signoff eco-slice-signoff eco-cluster-signoff \
  fast-slice-signoff fast-cluster-signoff square-signoff checks eco-checks fast-checks square-checks flat flat-eco \
  flat-fast flat-square
SIGNOFF_slice-layout := $(MAKE) --no-print-directory tc_slice-final tc_slice-views
SIGNOFF_cluster-layout := $(MAKE) --no-print-directory tc_cluster-final tc_cluster-views
SIGNOFF_eco-slice-layout := $(MAKE) --no-print-directory tc_slice_eco-final tc_slice_eco-views tc_slice_eco-share
SIGNOFF_eco-cluster-layout := $(MAKE) --no-print-directory tc_cluster_eco-synth tc_cluster_eco-final tc_cluster_eco-views
SIGNOFF_fast-slice-layout := $(MAKE) --no-print-directory tc_slice_fast-final tc_slice_fast-views
SIGNOFF_fast-cluster-layout := $(MAKE) --no-print-directory tc_cluster_fast-final tc_cluster_fast-views
SIGNOFF_square-layout := $(MAKE) --no-print-directory tc_cluster_square-final tc_cluster_square-views
SIGNOFF_handoff := $(MAKE) --no-print-directory handoff
SIGNOFF_square-slice-views := $(MAKE) --no-print-directory square-slice-views
SIGNOFF_slice-signoff := signoff run signoff/tc_slice.toml -j $(SIGNOFF_JOBS)
SIGNOFF_cluster-signoff := signoff run signoff/tc_cluster.toml -j $(SIGNOFF_JOBS)
SIGNOFF_eco-slice-signoff := signoff run signoff/tc_slice_eco.toml -j $(SIGNOFF_JOBS)
SIGNOFF_eco-cluster-signoff := signoff run signoff/tc_cluster_eco.toml -j $(SIGNOFF_JOBS)
SIGNOFF_fast-slice-signoff := signoff run signoff/tc_slice_fast.toml -j $(SIGNOFF_JOBS)
SIGNOFF_fast-cluster-signoff := signoff run signoff/tc_cluster_fast.toml -j $(SIGNOFF_JOBS)
SIGNOFF_square-signoff := signoff run signoff/tc_cluster_square.toml -j $(SIGNOFF_JOBS)
SIGNOFF_checks := $(MAKE) --no-print-directory checks \
  SCAN_SLICE_NETLIST=$(TC_SLICE_BUILD)/final.v SCAN_CLUSTER_NETLIST=$(TC_CLUSTER_BUILD)/final.v
SIGNOFF_eco-checks := $(MAKE) --no-print-directory eco-checks
SIGNOFF_fast-checks := $(MAKE) --no-print-directory fast-checks
SIGNOFF_square-checks := $(MAKE) --no-print-directory square-checks
SIGNOFF_flat := $(MAKE) --no-print-directory flat
SIGNOFF_flat-eco := $(MAKE) --no-print-directory flat-eco
SIGNOFF_flat-fast := $(MAKE) --no-print-directory flat-fast
SIGNOFF_flat-square := $(MAKE) --no-print-directory flat-square

# $(call signoff_step,STEP): one step, logged in SIGNOFF_LOG_DIR/STEP.log, and
# its line in the summary; a sign-off step's line carries the verdict line,
# and the step passes when that line starts with SIGNOFF PASS
signoff_verdict = $$(grep -E '^SIGNOFF [A-Z]+' $(1) | tail -n 1)
signoff_step = start=$$(date +%s); log=$(SIGNOFF_LOG_DIR)/$(1).log; \
  if $(SIGNOFF_$(1)) > $$log 2>&1 $(if $(filter %-signoff,$(1)),&& [ "$$(grep -E '^SIGNOFF [A-Z]+' $$log | tail -n 1 | cut -d ' ' -f 1-2)" = "SIGNOFF PASS" ]); \
  then result="ok  "; else result=FAIL; failed=$$((failed + 1)); fi; \
  echo "$$result $(1) ($$(( $$(date +%s) - start )) s)$(if $(filter %-signoff,$(1)),: $(call signoff_verdict,$$log)), \
  see $$log" | tee -a $(SIGNOFF_LOG_DIR)/summary.txt

# A clean checkout's build link may point at a folder not made yet
signoff:
	@mkdir -p "$$(readlink -m build)" && rm -rf $(SIGNOFF_LOG_DIR) && mkdir -p $(SIGNOFF_LOG_DIR)
	@failed=0; $(foreach step,$(SIGNOFF_STEPS),$(call signoff_step,$(step));) \
	  echo "make signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed" | tee -a $(SIGNOFF_LOG_DIR)/summary.txt; \
	  [ $$failed -eq 0 ]
