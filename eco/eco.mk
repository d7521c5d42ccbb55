# Clamp-to-border as a patch on a copy of the frozen sources, and the patched benches.
# The frozen tree stays as it is, so that the frozen database still rebuilds from it.

ECO_PATCH := eco/clamp_to_border.patch
ECO_SRC := build/eco/src
ECO_SOURCES = $(sort $(shell find rtl tb tests constraints designs -type f))
ECO_SIM_DIR := $(CURDIR)/build/eco/sim

.PHONY: eco-src eco-sim eco-sim-slice eco-sim-cluster

eco-src: $(ECO_SRC)/applied

# The copy is redone when the patch or a source changes in content
$(ECO_SRC).stamp: FORCE
	@flow/stamp.sh $@ $(ECO_PATCH) $(ECO_SOURCES)

# A hunk that needs an offset or fuzz means that the frozen sources moved under
# the patch, so it stops the build as a rejected hunk does
$(ECO_SRC)/applied: $(ECO_SRC).stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a rtl tb tests constraints designs $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 -F0 --batch --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) > patch.log 2>&1 \
	  || { cat patch.log; echo "$(ECO_PATCH) does not apply"; exit 1; }
	@if grep -E -i 'offset|fuzz' $(ECO_SRC)/patch.log; then echo "$(ECO_PATCH) does not apply cleanly"; exit 1; fi
	cp $(ECO_SRC)/patch.log $@

# Benches of the patched copy, every run of the frozen ones and the border run
eco-sim-slice: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/sim.mk sim-slice SIM_DIR=$(ECO_SIM_DIR)

eco-sim-cluster: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/sim.mk sim-cluster SIM_DIR=$(ECO_SIM_DIR)

eco-sim: eco-sim-slice eco-sim-cluster

# The low-power version: its patch on a copy of the changed sources
LP_PATCH := eco/low_power.patch
LP_SRC := build/lp/src

.PHONY: lp-src
lp-src: $(LP_SRC)/applied

$(LP_SRC).stamp: $(ECO_SRC)/applied FORCE
	@flow/stamp.sh $@ $(LP_PATCH) $(ECO_SRC)/applied $(ECO_SOURCES)

$(LP_SRC)/applied: $(LP_SRC).stamp
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cd $(ECO_SRC) && cp -a rtl tb tests constraints designs $(CURDIR)/$(LP_SRC)/
	cd $(LP_SRC) && patch -p1 -F0 --batch --no-backup-if-mismatch < $(CURDIR)/$(LP_PATCH) > patch.log 2>&1 \
	  || { cat patch.log; echo "$(LP_PATCH) does not apply"; exit 1; }
	@if grep -E -i 'offset|fuzz' $(LP_SRC)/patch.log; then echo "$(LP_PATCH) does not apply cleanly"; exit 1; fi
	cp $(LP_SRC)/patch.log $@
