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
include flow/spare.mk
include flow/spare_checks.mk
include flow/flat.mk
include tb/sim.mk
include eco/eco.mk
include tests/checks.mk
include flow/metal.mk
include flow/metal_cluster.mk
include flow/half.mk
include flow/half_cluster.mk
include flow/half_sim.mk
include flow/handoff.mk
include tests/proofs.mk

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

# Sign-off of every level and every version, outside CI: the layouts of the
# frozen design, of the late change's ECO, of the 1.1 GHz grade, of the
# low-power version, of its spare version and the metal-only change on it,
# of the square cluster and of the half-capacity derivative, rebuilt with
# their views, the
# hand-off of all of them, the check that the square's slices are the changed
# slice's hand-off views, the sign-off command on each configuration, and the
# project's own checks and flat timing on the routed layouts of every version.
# The steps run side by side within SIGNOFF_THREADS threads (15), with at most
# SIGNOFF_HEAVY (3) sign-off runs of a cluster at once for their memory. A
# step runs even when an unrelated one failed, and the target fails at the end
# if any did. A sign-off step passes on SIGNOFF PASS alone. Logs, the schedule
# and the summary go to build/make_signoff.
signoff:
	tests/make_signoff.sh
