# Bad inputs for the spare part of the floorplan checks

# The layout and its plan (the insertion stage's spares.tsv) at one level,
# slice or cluster. The version's own variables give the level's
# environment, such as the spare slice's views in TC_CLUSTER_SLICE_BUILD.
SPARE_CHECK_LEVEL ?= slice
SPARE_CHECK_DEF ?=
SPARE_CHECK_PLAN ?=
SPARE_CHECK_USED ?=
SPARE_CHECK_BLOCK_DIR ?=
SPARE_CHECK_BAD ?= build/spare-check-bad

# island count, distance and region of the level's spare version
spare_check_level = $(if $(filter cluster,$(SPARE_CHECK_LEVEL)),CLUSTER,SLICE)
SPARE_CHECK_ISLANDS ?= $(SPARE_$(spare_check_level)_ISLANDS)
SPARE_CHECK_DISTANCE ?= $(SPARE_$(spare_check_level)_DISTANCE)
SPARE_CHECK_REGION ?= $(SPARE_$(spare_check_level)_REGION)

spare_check_env_slice = $(tc_slice_env)
spare_check_env_cluster = $(tc_cluster_env) $(if $(SPARE_CHECK_BLOCK_DIR),BLOCK_DIR=$(SPARE_CHECK_BLOCK_DIR))
spare_check_script_slice = flow/check_floorplan.tcl
spare_check_script_cluster = flow/tc_cluster/check_floorplan.tcl

# $(call spare_check_bad,CASE,COMMAND,PATTERN): the level's floorplan check on
# the DEF that COMMAND writes to $$out from SPARE_CHECK_DEF, which must fail
# with one fault, on a line that matches PATTERN
spare_check_bad = $(if $(filter slice cluster,$(SPARE_CHECK_LEVEL)),,\
    $(error SPARE_CHECK_LEVEL is '$(SPARE_CHECK_LEVEL)', not slice or cluster)) \
  out=$(SPARE_CHECK_BAD)/$(SPARE_CHECK_LEVEL)/$(1).def; log=$(SPARE_CHECK_BAD)/$(SPARE_CHECK_LEVEL)/$(1).log; \
  for input in "$(SPARE_CHECK_DEF)" "$(SPARE_CHECK_PLAN)"; do \
    [ -f "$$input" ] || { echo "SPARE_CHECK_DEF and SPARE_CHECK_PLAN must name files, not '$$input'"; exit 1; }; \
  done; \
  mkdir -p $(SPARE_CHECK_BAD)/$(SPARE_CHECK_LEVEL) && $(2) || exit 1; \
  cmp -s $(SPARE_CHECK_DEF) $$out && { echo "$(1) left $(SPARE_CHECK_DEF) unchanged"; exit 1; }; \
  $(spare_check_env_$(SPARE_CHECK_LEVEL)) CHECK_DEF=$$out CHECK_SPARES=$(SPARE_CHECK_PLAN) \
    CHECK_SPARE_ISLANDS="$(SPARE_CHECK_ISLANDS)" CHECK_SPARE_DISTANCE="$(SPARE_CHECK_DISTANCE)" \
    $(if $(SPARE_CHECK_REGION),CHECK_SPARE_REGION="$(SPARE_CHECK_REGION)") \
    $(if $(SPARE_CHECK_USED),CHECK_SPARE_USED=$(SPARE_CHECK_USED)) \
    $(call LAYOUT_SCRIPT,$(spare_check_script_$(SPARE_CHECK_LEVEL))) > $$log 2>&1; \
  code=$$?; grep -E '^(FAIL|check_floorplan|Error)' $$log; \
  if [ $$code -ne 0 ] && grep -q '^check_floorplan: 1 faults' $$log && grep -q $(3) $$log; \
  then echo "spare check fails on $(1), as it must"; \
  else echo "spare check missed $(1), or found more, see $$log"; exit 1; fi

# A spare moved one site, a spare NAND2 resized, a spare gate input taken
# off its tie and a spare flop's clock moved behind a clock gate, each of
# which must be the one fault found
SPARE_FAULT_MOVED := '^FAIL: spare_[A-Za-z0-9_]* at (-*[0-9]*, -*[0-9]*), planned at '
SPARE_FAULT_RESIZED := '^FAIL: spare_[A-Za-z0-9_]* is NAND2x[12]_[A-Za-z0-9_]*, planned as NAND2x[12]_'
SPARE_FAULT_UNTIED := '^FAIL: spare_[A-Za-z0-9_]*/A is on no net, not on one tie of island '
SPARE_FAULT_GATED := '^FAIL: spare_[A-Za-z0-9_]*/CLK is behind clock gate '

.PHONY: spare-check-bad spare-check-bad-moved spare-check-bad-resized spare-check-bad-untied spare-check-bad-gated
spare-check-bad: spare-check-bad-moved spare-check-bad-resized spare-check-bad-untied spare-check-bad-gated

spare-check-bad-moved:
	@$(call spare_check_bad,spare_moved,python3 tests/cases/spare_moved.py $(SPARE_CHECK_DEF) $$out,$(SPARE_FAULT_MOVED))

spare-check-bad-resized:
	@$(call spare_check_bad,spare_resized,sed -f tests/cases/spare_resized.sed $(SPARE_CHECK_DEF) > $$out,$(SPARE_FAULT_RESIZED))

spare-check-bad-untied:
	@$(call spare_check_bad,spare_untied,sed -f tests/cases/spare_untied.sed $(SPARE_CHECK_DEF) > $$out,$(SPARE_FAULT_UNTIED))

spare-check-bad-gated:
	@$(call spare_check_bad,spare_gated,python3 tests/cases/spare_gated.py $(SPARE_CHECK_DEF) $$out,$(SPARE_FAULT_GATED))
