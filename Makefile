# Honeyberry-TC: simulation, protocol models and the layout flow of both levels.
# Tool commands stand in tools/tools.mk; the stages in flow/*.mk.

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/cluster.mk
include flow/flat.mk
include tb/sim.mk
include tests/checks.mk

.PHONY: help ci place model

help:
	@echo "make sim           both benches under the simulator, every run"
	@echo "make model         the Murphi protocol models (outside CI)"
	@echo "make place         both levels through placement"
	@echo "make ci            what CI runs (see .ci/run)"

place: tc_slice-place tc_cluster-place

# protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	MODEL_BUILD=$(CURDIR)/build/model model/murphi/run_models.sh

ci:
	bash .ci/run
