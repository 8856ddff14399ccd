# MUTANT PROOF
# Equivalence proofs of the surviving mutants of the partition and the top,
# and the refuted cases around them. Each proof runs with its own time-out,
# two at a time unless MUTANT_PROOF_JOBS says otherwise. Two at a time, 32
# of them took 41 minutes and the six later ones of mutant 95 took 28.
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
