# The equivalence checker's attempt at the directory's surviving mutants, beside the
# induction proofs of tests/proofs.mk. It passes only if eqcheck proves every mutant
# equal; the slice's comparison spends up to PROOF_WALL_S seconds a mutant.

PROOF_MUTANTS := 21 104 90
PROOF_EQ_LIBS = $(call asap7_cell_libs,R) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
PROOF_DIRECTORY_RTL := rtl/tc_pkg.sv rtl/tc_clock_gate.sv rtl/tc_brick_match.sv rtl/tc_directory_entry.sv \
  rtl/tc_directory.sv

.PHONY: proofs-equivalence proofs-equivalence-directory proofs-equivalence-slice

proofs-equivalence: proofs-equivalence-directory proofs-equivalence-slice

proofs-equivalence-directory:
	@mkdir -p $(PROOF_DIR)
	tools/directory_mutants.sh $(PROOF_DIR) tc_directory "$(PROOF_DIRECTORY_RTL)" "$(PROOF_EQ_LIBS)" $(PROOF_MUTANTS)

proofs-equivalence-slice:
	@mkdir -p $(PROOF_DIR)
	tools/directory_mutants.sh $(PROOF_DIR) tc_slice "$(TC_SLICE_RTL)" "$(PROOF_EQ_LIBS)" $(PROOF_MUTANTS)
