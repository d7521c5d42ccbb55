# Benches and hand mutants of the half-capacity derivative: eco/half.patch on
# the metal version's sources, copied to build/half/src by eco/eco.mk

# Every run of both benches of the copy, with the checkers of the low-power
# version's gates bound in as make lp-sim does
HALF_SIM_DIR := $(CURDIR)/build/half/sim
.PHONY: half-sim half-sim-slice half-sim-cluster half-mutants half-cluster-bad
half-sim: half-sim-slice half-sim-cluster

half-sim-slice half-sim-cluster: half-sim-%: half-src
	$(MAKE) --no-print-directory -C $(HALF_SRC) -f tb/sim.mk sim-$* SIM_DIR=$(HALF_SIM_DIR) \
	  SIM_$(shell echo $* | tr a-z A-Z)_FILES=$(LP_SIM_FILES_$*)

# Hand mutants of the patch's logic, each tests/cases/half_NAME.sed applied to
# one file of the copy (NAME:FILE): the split test, the second pass, the present
# bits, the release with the last beat, slot widths and the SRAM's depth and
# address. A mutant is caught when a run of the benches fails. The slice's split
# run goes first, then the other slice runs and then the cluster's, and the
# first failure ends the mutant. Every mutant starts from one snapshot of the
# copy, taken once the benches have passed on it. The scheduler's split state
# has no mutant on its pair term: an entry with sample 0 alone is always
# followed by the one with sample 1 alone, which issues alone in either state.
HALF_MUTANT_DIR := $(CURDIR)/build/half/mutants
HALF_MUTANTS := split_first_term:tc_directory split_second_term:tc_directory box_crossing:tc_directory \
  inside_bit0:tc_directory inside_bit1:tc_directory volume_term:tc_directory volume_bits:tc_directory \
  hold_lost:tc_directory second_pass_term:tc_directory second_pass_reset:tc_directory \
  second_pass_stuck:tc_directory recompare:tc_directory present_first:tc_directory \
  present_second:tc_directory position_present:tc_directory pointer_width:tc_directory \
  entry_present:tc_pkg slot_bits:tc_pkg word_bits:tc_pkg \
  pop_single:tc_scheduler issue_alone:tc_scheduler issue_absent:tc_scheduler \
  last_rule:tc_scheduler read_slot_bit:tc_scheduler \
  release_sample1:tc_crossbar release_every:tc_crossbar uniform_slot:tc_crossbar \
  write_address:tc_fill_write fill_slot_width:tc_fill_write sram_depth:tc_bank sram_address:tc_sram
half_runs = $(shell sed -n 's/^SIM_$(1)_RUNS = //p' $(HALF_SRC)/tb/sim.mk)
HALF_MUTANT_RUNS = slice:split $(addprefix slice:,$(call half_runs,SLICE)) \
  $(addprefix cluster:,$(call half_runs,CLUSTER))

# Mutants run side by side, each building with two threads
HALF_MUTANT_JOBS ?= 2
HALF_MUTANT_THREADS ?= 2
half_mutant_file = $(lastword $(subst :, ,$(filter $(1):%,$(HALF_MUTANTS))))
HALF_VERDICTS := $(foreach mutant,$(HALF_MUTANTS),$(HALF_MUTANT_DIR)/half_$(firstword $(subst :, ,$(mutant))).verdict)

half-mutants: half-sim
	@rm -rf $(HALF_MUTANT_DIR) && mkdir -p $(HALF_MUTANT_DIR)/source \
	  && cp -a $(HALF_SRC)/rtl $(HALF_SRC)/tb $(HALF_MUTANT_DIR)/source/
	@$(MAKE) --no-print-directory -j $(HALF_MUTANT_JOBS) $(HALF_VERDICTS)
	@cat $(HALF_VERDICTS); \
	survivors=$$(grep -L ': caught by ' $(HALF_VERDICTS) | wc -l); \
	if [ $$survivors -ne 0 ]; then echo "$$survivors of the patch's mutants not caught"; exit 1; fi; \
	echo "every mutant of the patch caught"

# One mutant's verdict. A mutant whose benches do not build counts as not caught.
# The builds are removed afterwards, because together they fill several gigabytes.
$(HALF_MUTANT_DIR)/half_%.verdict:
	@name=half_$*; file=$(call half_mutant_file,$*); dir=$(HALF_MUTANT_DIR)/$$name; log=$$dir.log; \
	source=$(HALF_MUTANT_DIR)/source; \
	rm -rf $$dir $$log && mkdir -p $$dir && cp -a $$source/rtl $$source/tb $$dir/ \
	  && sed -f tests/cases/$$name.sed $$source/rtl/$$file.sv > $$dir/rtl/$$file.sv || exit 1; \
	if cmp -s $$source/rtl/$$file.sv $$dir/rtl/$$file.sv; then \
	  echo "$$name: the script changes nothing in $$file.sv" > $@; exit 0; fi; \
	verdict="$$name: not caught"; \
	for entry in $(HALF_MUTANT_RUNS); do \
	  bench=$${entry%%:*}; run=$${entry#*:}; test=$${run%%,*}; \
	  if [ $$bench = slice ]; then files=$(LP_SIM_FILES_slice); else files=$(LP_SIM_FILES_cluster); fi; \
	  upper=$$(echo $$bench | tr a-z A-Z); \
	  if ! $(MAKE) --no-print-directory -C $$dir -f tb/sim.mk $$dir/sim/tc_$${bench}_tb/Vtc_$${bench}_tb \
	    SIM_DIR=$$dir/sim SIM_JOBS=$(HALF_MUTANT_THREADS) SIM_$${upper}_FILES="$$files" >> $$log 2>&1; then \
	    verdict="$$name: not caught, the $$bench bench does not build (see $$log)"; break; fi; \
	  if ! $(MAKE) --no-print-directory -C $$dir -f tb/sim.mk sim-$$bench SIM_DIR=$$dir/sim \
	    SIM_$${upper}_FILES="$$files" SIM_$${upper}_RUNS=$$run >> $$log 2>&1; then \
	    verdict="$$name: caught by $$bench $$test: $$(grep -m 1 -h -e 'BENCH FAIL' -e '%Error' \
	      -e 'Assertion failed' $$dir/sim/tc_$${bench}_tb/$$test.log)"; \
	    break; fi; \
	done; \
	find $$dir/sim -type f ! -name '*.log' -delete; \
	echo "$$verdict" > $@

# The cluster's split run on a mutant that the slice's split run otherwise always
# catches first: with the volume left out of the inside test, the pair at the same
# coordinates in two volumes must stall every slice
HALF_CLUSTER_BAD := $(CURDIR)/build/half/mutants-cluster
half-cluster-bad: half-src
	@rm -rf $(HALF_CLUSTER_BAD) && mkdir -p $(HALF_CLUSTER_BAD) \
	  && cp -a $(HALF_SRC)/rtl $(HALF_SRC)/tb $(HALF_CLUSTER_BAD)/ \
	  && sed -f tests/cases/half_volume_term.sed $(HALF_SRC)/rtl/tc_directory.sv > $(HALF_CLUSTER_BAD)/rtl/tc_directory.sv \
	  && ! cmp -s $(HALF_SRC)/rtl/tc_directory.sv $(HALF_CLUSTER_BAD)/rtl/tc_directory.sv || exit 1; \
	$(MAKE) --no-print-directory -C $(HALF_CLUSTER_BAD) -f tb/sim.mk sim-cluster SIM_DIR=$(HALF_CLUSTER_BAD)/sim \
	  SIM_CLUSTER_FILES=$(LP_SIM_FILES_cluster) SIM_CLUSTER_RUNS=split > $(HALF_CLUSTER_BAD).log 2>&1; \
	code=$$?; grep -E "^(PASS|FAIL) " $(HALF_CLUSTER_BAD).log; \
	if [ $$code -ne 0 ] && grep -q 'slice 0: no return for' $(HALF_CLUSTER_BAD)/sim/tc_cluster_tb/split.log; \
	then echo "half_volume_term: the cluster's split run fails, as it must"; \
	else echo "half_volume_term: the cluster's split run missed the mutant"; exit 1; fi

# The cluster's wait run on the copy's directory with the bad input of make
# wait-bad-metal (flow/metal.mk)
.PHONY: wait-bad-half
wait-bad-half: half-src
	@$(call wait_bad,half,$(HALF_SRC))
