# Induction proofs of the directory's invariants (make proofs), each seen to fail on a bad
# input (make proofs-bad), and the reachable cases that they speak of (make proofs-cover).
# Every job runs under nice with one solver process, or two in a proof (base case and
# induction), and the order-only prerequisites keep the jobs one at a time under make -j.
# Outputs go to build/proofs.

PROOF_DIR := build/proofs
PROOF_RUN := tests/proofs/run.sh

# The directory alone for the state invariants, the whole slice, with the SRAM as a shell,
# for the invariants that rest on the release of references. The induction depth counts
# solver steps, two to a clock cycle.
PROOF_DIRECTORY_FILES := rtl/tc_pkg.sv rtl/tc_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/tc_brick_match.sv \
  rtl/tc_directory_entry.sv rtl/tc_directory.sv tests/proofs/tc_directory_proof.sv
PROOF_SLICE_FILES = $(TC_SLICE_RTL) tb/models/ICGx1_ASAP7_75t_R.sv tests/proofs/fakeram_256x64.sv \
  tests/proofs/tc_slice_proof.sv
PROOF_DEPTH := 3

# Bad inputs: the old retire rule that ignores the hold (slice), and an entry that only a
# uniform fill marks filled (directory). Each must end on a failed assertion named here.
PROOF_BAD_DEPTH := 26
PROOF_BAD_SLICE_ASSERT := retire_filled
PROOF_BAD_DIRECTORY_ASSERT := awaiting_fill_exact

# $(call proof_bad,NAME,CASE,FILES,TOP,ASSERT): the proof's BMC on a copy of the entry changed
# by tests/cases/CASE.sed, which passes only on a failed ASSERT
proof_bad = rm -rf $(PROOF_DIR)/$(1)_rtl && mkdir -p $(PROOF_DIR)/$(1)_rtl && \
  sed -f tests/cases/$(2).sed rtl/tc_directory_entry.sv > $(PROOF_DIR)/$(1)_rtl/tc_directory_entry.sv && \
  ! cmp -s rtl/tc_directory_entry.sv $(PROOF_DIR)/$(1)_rtl/tc_directory_entry.sv && \
  { code=0; $(PROOF_RUN) $(PROOF_DIR)/$(1) bmc $(PROOF_BAD_DEPTH) $(4) "" \
      $(patsubst rtl/tc_directory_entry.sv,$(PROOF_DIR)/$(1)_rtl/tc_directory_entry.sv,$(3)) || code=$$?; \
    if [ $$code -eq 2 ] && grep -q "Assert failed in $(4): .*\.$(5)$$" $(PROOF_DIR)/$(1).log; \
    then echo "$(1): the proof fails on $(2), as it must"; \
    else echo "$(1): the proof did not fail on $(2) at $(5) (sby exit $$code)"; exit 1; fi; }

# $(call proof_mutant,FOLDER,MUTANT): both directory files changed by
# tests/cases/directory_mutant_MUTANT.sed, under module names of their own, for a miter
proof_mutant = rm -rf $(1) && mkdir -p $(1) && \
  for file in tc_directory_entry tc_directory; do \
    sed -f tests/cases/directory_mutant_$(2).sed rtl/$$file.sv \
      | sed 's/\<tc_directory_entry\>/tc_directory_entry_mutated/g; s/\<tc_directory\>/tc_directory_mutated/g' \
      > $(1)/$${file}_mutated.sv || exit 1; \
  done && grep -q 'MUTATED(i == ' $(1)/tc_directory_mutated.sv
proof_mutant_files = $(PROOF_DIRECTORY_FILES) $(1)/tc_directory_entry_mutated.sv $(1)/tc_directory_mutated.sv

# The miter of the directory and mutant 90, and its bad input (make proofs-bad-miter, not in
# proofs-bad): mutant 104, which the directory's own ports can tell apart, since a release
# there may drop the last reference of an entry that is not filled. From reset its BMC had
# not failed after 32 minutes at step 17.
PROOF_MITER_MUTANT := 90
PROOF_MITER_BAD_MUTANT := 104
PROOF_MITER_BAD_ASSERT := miter_\(state\|outputs\)

.PHONY: proofs proofs-directory proofs-slice proofs-miter proofs-bad proofs-bad-directory proofs-bad-slice \
  proofs-bad-miter proofs-cover

proofs: proofs-directory proofs-miter proofs-slice

proofs-directory:
	$(PROOF_RUN) $(PROOF_DIR)/directory prove $(PROOF_DEPTH) tc_directory_proof "" $(PROOF_DIRECTORY_FILES)

proofs-miter: | proofs-directory
	@$(call proof_mutant,$(PROOF_DIR)/miter_rtl,$(PROOF_MITER_MUTANT))
	$(PROOF_RUN) $(PROOF_DIR)/miter prove $(PROOF_DEPTH) tc_directory_proof "-D PROOF_MITER" \
	  $(call proof_mutant_files,$(PROOF_DIR)/miter_rtl)

proofs-slice: | proofs-directory proofs-miter
	$(PROOF_RUN) $(PROOF_DIR)/slice prove $(PROOF_DEPTH) tc_slice_proof "" $(PROOF_SLICE_FILES)

proofs-bad: proofs-bad-directory proofs-bad-slice

proofs-bad-directory:
	@$(call proof_bad,directory_bad,directory_filled_uniform,$(PROOF_DIRECTORY_FILES),tc_directory_proof,$(PROOF_BAD_DIRECTORY_ASSERT))

proofs-bad-miter: | proofs-bad-directory
	@$(call proof_mutant,$(PROOF_DIR)/miter_bad_rtl,$(PROOF_MITER_BAD_MUTANT))
	@code=0; $(PROOF_RUN) $(PROOF_DIR)/miter_bad bmc $(PROOF_BAD_DEPTH) tc_directory_proof "-D PROOF_MITER" \
	  $(call proof_mutant_files,$(PROOF_DIR)/miter_bad_rtl) || code=$$?; \
	if [ $$code -eq 2 ] && grep -q "Assert failed in tc_directory_proof: $(PROOF_MITER_BAD_ASSERT)$$" $(PROOF_DIR)/miter_bad.log; \
	then echo "miter_bad: the miter fails on mutant $(PROOF_MITER_BAD_MUTANT), as it must"; \
	else echo "miter_bad: the miter did not fail on mutant $(PROOF_MITER_BAD_MUTANT) at $(PROOF_MITER_BAD_ASSERT) (sby exit $$code)"; exit 1; fi

proofs-bad-slice: | proofs-bad-directory
	@$(call proof_bad,slice_bad,directory_retire_unheld,$(PROOF_SLICE_FILES),tc_slice_proof,$(PROOF_BAD_SLICE_ASSERT))

# Covers from reset: the first steps of a request, an invalidation, the held stale entry and
# its late fill. The slice's release and retire (make proofs-cover-deep) lie past 36 steps,
# where one step takes minutes.
PROOF_COVER_DIRECTORY_DEPTH := 24
PROOF_COVER_SLICE_DEPTH := 26
PROOF_COVER_DEEP_DEPTH := 40

.PHONY: proofs-cover-deep

proofs-cover:
	$(PROOF_RUN) $(PROOF_DIR)/directory_cover cover $(PROOF_COVER_DIRECTORY_DEPTH) tc_directory_proof "-D PROOF_COVER" \
	  $(PROOF_DIRECTORY_FILES)
	$(PROOF_RUN) $(PROOF_DIR)/slice_cover cover $(PROOF_COVER_SLICE_DEPTH) tc_slice_proof "-D PROOF_COVER" \
	  $(PROOF_SLICE_FILES)

proofs-cover-deep:
	$(PROOF_RUN) $(PROOF_DIR)/slice_cover_deep cover $(PROOF_COVER_DEEP_DEPTH) tc_slice_proof \
	  "-D PROOF_COVER -D PROOF_COVER_DEEP" $(PROOF_SLICE_FILES)

include tools/proofs.mk
