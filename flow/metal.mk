# The metal-only change: the read-sharing control (eco/share_off.patch) on the
# low-power sources, copied to build/metal/src by eco/eco.mk.

# Benches and hand mutants of the patch. The layout targets follow this block.

# Every run of both benches of the copy, with the checkers of the low-power
# version's gates bound in as make lp-sim does
METAL_SIM_DIR := $(CURDIR)/build/metal/sim
.PHONY: metal-sim metal-sim-slice metal-sim-cluster metal-mutants
metal-sim: metal-sim-slice metal-sim-cluster

metal-sim-slice metal-sim-cluster: metal-sim-%: metal-src
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f tb/sim.mk sim-$* SIM_DIR=$(METAL_SIM_DIR) \
	  SIM_$(shell echo $* | tr a-z A-Z)_FILES=$(LP_SIM_FILES_$*)

# Hand mutants of the patch's own lines, each tests/cases/share_off_NAME.sed
# applied to one file of the copy (NAME:FILE). The sign-off command draws its
# mutants over the whole design and may miss these few lines. A mutant is caught
# when a run of the benches fails; the share run goes first, then the other
# slice runs and then the cluster's, and the first failure ends the mutant.
# Every mutant starts from one snapshot of the copy, taken once the benches
# have passed on it.
METAL_MUTANT_DIR := $(CURDIR)/build/metal/mutants
METAL_MUTANTS := opcode_bit0:tc_pkg opcode_bit2:tc_pkg any_opcode:tc_config_decode \
  data_bit:tc_config_decode hold_lost:tc_config_decode enable_stuck_off:tc_config_decode \
  reset_value:tc_config_decode reset_lost:tc_config_decode \
  term_stuck_on:tc_scheduler term_stuck_off:tc_scheduler term_inverted:tc_scheduler
metal_runs = $(shell sed -n 's/^SIM_$(1)_RUNS = //p' $(METAL_SRC)/tb/sim.mk)
METAL_MUTANT_RUNS = slice:share $(addprefix slice:,$(filter-out share,$(call metal_runs,SLICE))) \
  $(addprefix cluster:,$(call metal_runs,CLUSTER))

metal-mutants: metal-sim
	@rm -rf $(METAL_MUTANT_DIR) && mkdir -p $(METAL_MUTANT_DIR)/source; \
	cp -a $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/applied $(METAL_MUTANT_DIR)/source/ || exit 1; \
	source=$(METAL_MUTANT_DIR)/source; \
	survivors=0; \
	for mutant in $(METAL_MUTANTS); do \
	  name=share_off_$${mutant%%:*}; file=$${mutant#*:}; dir=$(METAL_MUTANT_DIR)/$$name; log=$$dir.log; \
	  mkdir -p $$dir && cp -a $$source/rtl $$source/tb $$dir/ \
	    && sed -f tests/cases/$$name.sed $$source/rtl/$$file.sv > $$dir/rtl/$$file.sv; \
	  if cmp -s $$source/rtl/$$file.sv $$dir/rtl/$$file.sv; then \
	    echo "$$name: the script changes nothing in $$file.sv"; survivors=$$((survivors + 1)); continue; fi; \
	  caught=; \
	  for entry in $(METAL_MUTANT_RUNS); do \
	    bench=$${entry%%:*}; run=$${entry#*:}; \
	    if [ $$bench = slice ]; then files=$(LP_SIM_FILES_slice); else files=$(LP_SIM_FILES_cluster); fi; \
	    upper=$$(echo $$bench | tr a-z A-Z); \
	    if ! $(MAKE) --no-print-directory -C $$dir -f tb/sim.mk $$dir/sim/tc_$${bench}_tb/Vtc_$${bench}_tb \
	      SIM_DIR=$$dir/sim SIM_$${upper}_FILES="$$files" >> $$log 2>&1; then \
	      caught=; echo "$$name: the $$bench bench does not build, see $$log"; break; fi; \
	    if ! $(MAKE) --no-print-directory -C $$dir -f tb/sim.mk sim-$$bench SIM_DIR=$$dir/sim \
	      SIM_$${upper}_FILES="$$files" SIM_$${upper}_RUNS=$$run >> $$log 2>&1; then \
	      test=$${run%%,*}; \
	      caught="$$bench $$test: $$(grep -m 1 -h -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' \
	        $$dir/sim/tc_$${bench}_tb/$$test.log)"; \
	      break; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "$$name: caught by $$caught"; \
	  else echo "$$name: not caught"; survivors=$$((survivors + 1)); fi; \
	done; \
	if [ $$survivors -ne 0 ]; then echo "$$survivors of the patch's mutants not caught"; exit 1; fi; \
	echo "every mutant of the patch caught"

# The cluster bench's share checks on one of the mutants above, which the
# slice's share run otherwise always catches first: the cluster's credits run
# must fail on pairs that leave shared while the control is set
METAL_CLUSTER_BAD := $(CURDIR)/build/metal/mutants-cluster
.PHONY: metal-cluster-bad
metal-cluster-bad: metal-src
	@rm -rf $(METAL_CLUSTER_BAD) && mkdir -p $(METAL_CLUSTER_BAD) \
	  && cp -a $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_CLUSTER_BAD)/ \
	  && sed -f tests/cases/share_off_term_stuck_on.sed $(METAL_SRC)/rtl/tc_scheduler.sv > $(METAL_CLUSTER_BAD)/rtl/tc_scheduler.sv \
	  && ! cmp -s $(METAL_SRC)/rtl/tc_scheduler.sv $(METAL_CLUSTER_BAD)/rtl/tc_scheduler.sv || exit 1; \
	$(MAKE) --no-print-directory -C $(METAL_CLUSTER_BAD) -f tb/sim.mk sim-cluster SIM_DIR=$(METAL_CLUSTER_BAD)/sim \
	  SIM_CLUSTER_FILES=$(LP_SIM_FILES_cluster) SIM_CLUSTER_RUNS=credits > $(METAL_CLUSTER_BAD).log 2>&1; \
	code=$$?; grep -E "^(PASS|FAIL) " $(METAL_CLUSTER_BAD).log; \
	if [ $$code -ne 0 ] && grep -q 'returned in one beat a pair that conflicts or may not share' \
	  $(METAL_CLUSTER_BAD)/sim/tc_cluster_tb/credits.log; \
	then echo "share_off_term_stuck_on: the cluster's credits run fails, as it must"; \
	else echo "share_off_term_stuck_on: the cluster's credits run missed the mutant"; exit 1; fi

# The cluster's wait run on a directory that drops the waiting request's matches
# on stale entries and retires a stale entry that the request holds
# (tests/cases/wait_requalify.sed on both directory files): the run must fail
# on its wait bound. $(call wait_bad,NAME,SOURCE) works on a copy of SOURCE;
# the half-capacity version's target is in flow/half_sim.mk.
WAIT_BAD := $(CURDIR)/build/wait-bad
wait_bad = rm -rf $(WAIT_BAD)/$(1) && mkdir -p $(WAIT_BAD)/$(1) && cp -a $(2)/rtl $(2)/tb $(WAIT_BAD)/$(1)/ || exit 1; \
  for file in tc_directory tc_directory_entry; do \
    sed -f tests/cases/wait_requalify.sed $(2)/rtl/$$file.sv > $(WAIT_BAD)/$(1)/rtl/$$file.sv || exit 1; \
    if cmp -s $(2)/rtl/$$file.sv $(WAIT_BAD)/$(1)/rtl/$$file.sv; then \
      echo "wait_requalify.sed changes nothing in $$file.sv"; exit 1; fi; \
  done; \
  $(MAKE) --no-print-directory -C $(WAIT_BAD)/$(1) -f tb/sim.mk sim-cluster SIM_DIR=$(WAIT_BAD)/$(1)/sim \
    SIM_CLUSTER_FILES=$(LP_SIM_FILES_cluster) SIM_CLUSTER_RUNS=wait > $(WAIT_BAD)/$(1).log 2>&1; \
  code=$$?; grep -E "^(PASS|FAIL) " $(WAIT_BAD)/$(1).log; \
  if [ $$code -ne 0 ] && grep -q 'has not returned [0-9]* cycles after cycle' $(WAIT_BAD)/$(1)/sim/tc_cluster_tb/wait.log; \
  then echo "wait_requalify ($(1)): the cluster's wait run fails on its bound, as it must"; \
  else echo "wait_requalify ($(1)): the cluster's wait run missed the bad directory"; exit 1; fi

.PHONY: wait-bad wait-bad-metal
wait-bad: wait-bad-metal wait-bad-half

wait-bad-metal: metal-src
	@$(call wait_bad,metal,$(METAL_SRC))
