# Clamp-to-border as a patch on a copy of the frozen sources, and the patched benches.
# The frozen tree stays as it is, so that the frozen database still rebuilds from it.

ECO_PATCH := eco/clamp_to_border.patch
ECO_SRC := build/eco/src
# The copies hold what the patches change and what the versions read from
# them: RTL, benches and constraints
ECO_COPIED := rtl tb constraints
ECO_SOURCES = $(sort $(shell find $(ECO_COPIED) -type f))
ECO_SIM_DIR := $(CURDIR)/build/eco/sim

.PHONY: eco-src eco-sim eco-sim-slice eco-sim-cluster

eco-src: $(ECO_SRC)/applied

# The copy is redone when the patch or a source changes in content
$(ECO_SRC).stamp: FORCE
	@flow/stamp.sh $@ $(ECO_PATCH) $(ECO_SOURCES)

# $(call patched_copy,FROM,PATCH,COPY): FROM's sources with PATCH applied, made
# in a folder of its own and then moved into place, so that a sign-off run
# that reads the copy never sees it half made. A hunk that needs an offset or
# fuzz means that the sources moved under the patch, and one that patch takes
# as reversed means that the copy was patched twice, so both stop the build as
# a rejected hunk does.
patched_copy = set -e; mkdir -p $(dir $(3)); work=$$(mktemp -d $(3).XXXXXX); chmod 755 $$work; \
  (cd $(1) && cp -a $(ECO_COPIED) $(CURDIR)/$$work/); \
  if ! (cd $$work && patch -p1 -F0 --batch --no-backup-if-mismatch < $(CURDIR)/$(2) > patch.log 2>&1); \
  then cat $$work/patch.log; rm -rf $$work; echo "$(2) does not apply"; exit 1; fi; \
  if grep -E -i 'offset|fuzz|reversed' $$work/patch.log; \
  then rm -rf $$work; echo "$(2) does not apply cleanly"; exit 1; fi; \
  cp $$work/patch.log $$work/applied; \
  rm -rf $(3); \
  mv $$work $(3); \
  echo "$(2) applied in $(3)"

$(ECO_SRC)/applied: $(ECO_SRC).stamp
	@$(call patched_copy,.,$(ECO_PATCH),$(ECO_SRC))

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
	@flow/stamp.sh $@ $(LP_PATCH) $(ECO_PATCH) $(ECO_SRC)/applied $(ECO_SOURCES)

$(LP_SRC)/applied: $(LP_SRC).stamp
	@$(call patched_copy,$(ECO_SRC),$(LP_PATCH),$(LP_SRC))

# The metal-only change: the read-sharing control on a copy of the low-power sources
METAL_PATCH := eco/share_off.patch
METAL_SRC := build/metal/src

.PHONY: metal-src
metal-src: $(METAL_SRC)/applied

$(METAL_SRC).stamp: $(LP_SRC)/applied FORCE
	@flow/stamp.sh $@ $(METAL_PATCH) $(LP_PATCH) $(ECO_PATCH) $(LP_SRC)/applied $(ECO_SOURCES)

$(METAL_SRC)/applied: $(METAL_SRC).stamp
	@$(call patched_copy,$(LP_SRC),$(METAL_PATCH),$(METAL_SRC))

# The half-capacity derivative: eight-slot directory, fakeram7_128x64 banks and
# the split of a pair that needs more bricks than slots, on a copy of the
# metal version's sources
HALF_PATCH := eco/half.patch
HALF_SRC := build/half/src

.PHONY: half-src
half-src: $(HALF_SRC)/applied

$(HALF_SRC).stamp: $(METAL_SRC)/applied FORCE
	@flow/stamp.sh $@ $(HALF_PATCH) $(METAL_PATCH) $(LP_PATCH) $(ECO_PATCH) $(METAL_SRC)/applied $(ECO_SOURCES)

$(HALF_SRC)/applied: $(HALF_SRC).stamp
	@$(call patched_copy,$(METAL_SRC),$(HALF_PATCH),$(HALF_SRC))
