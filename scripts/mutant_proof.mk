# MUTANT PROOF
# Equivalence proofs of the partition's surviving mutants and the refuted
# cases around them. Each proof runs with its own time-out, two at a time,
# and the set takes about 35 minutes.
MUTANT_PROOF_OUT ?= $(CURDIR)/build/mutant_proof
MUTANT_PROOF_JOBS ?= 2
PYTHON ?= python3

.PHONY: mutant-proof
mutant-proof:
	@mkdir -p $(MUTANT_PROOF_OUT)
	@status=0; \
	$(PYTHON) tests/formal/mutant_proof.py --out $(MUTANT_PROOF_OUT) --parallel $(MUTANT_PROOF_JOBS) \
		>$(MUTANT_PROOF_OUT)/summary.log 2>&1 || status=1; \
	cat $(MUTANT_PROOF_OUT)/summary.log; \
	exit $$status
