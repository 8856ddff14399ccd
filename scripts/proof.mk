# EXCEPTION PROOF
# Structural proofs of the false paths and relaxed bounds that can join a
# clock to itself, on the final netlists of both levels.
TOP_RESULTS ?= build/orfs/results/asap7/cocoa_trb/base
PORT_RESULTS ?= build/orfs/results/asap7/trb_port/base
PYTHON ?= python3
PROOF_OUT := $(CURDIR)/build/own_checks/exception_proof

.PHONY: own-proof exception-proof exception-proof-trb_port exception-proof-cocoa_trb exception-proof-case
own-proof:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k exception-proof-trb_port \
		exception-proof-cocoa_trb exception-proof-case

exception-proof: exception-proof-trb_port exception-proof-cocoa_trb

exception-proof-trb_port:
	@mkdir -p $(PROOF_OUT)
	@status=0; \
	$(PYTHON) scripts/exception_proof.py --level trb_port --netlist $(PORT_RESULTS)/6_final.v \
		>$(PROOF_OUT)/trb_port.log 2>&1 || status=1; \
	cat $(PROOF_OUT)/trb_port.log; \
	exit $$status

# The top's lockup latches and timestamp pins lead into the partition, so its
# netlist is read too.
exception-proof-cocoa_trb:
	@mkdir -p $(PROOF_OUT)
	@status=0; \
	$(PYTHON) scripts/exception_proof.py --level cocoa_trb --netlist $(TOP_RESULTS)/6_final.v \
		--partition $(PORT_RESULTS)/6_final.v >$(PROOF_OUT)/cocoa_trb.log 2>&1 || status=1; \
	cat $(PROOF_OUT)/cocoa_trb.log; \
	exit $$status

# The lockup latch of this netlist also feeds a D pin, and one timestamp bit
# reaches a gate.
exception-proof-case:
	@mkdir -p $(PROOF_OUT)
	-$(PYTHON) scripts/exception_proof.py --level trb_port --netlist tests/cases/exception_proof_lockup_to_d.v \
		--name case >$(PROOF_OUT)/case.log 2>&1
	@cat $(PROOF_OUT)/case.log
	@grep -q "^NOT PROVED constraints/trb_port.func.sdc:[0-9]*: scan_lockup_0_0/Q reaches capture/D, not an SI pin$$" \
		$(PROOF_OUT)/case.log
	@grep -q "^NOT PROVED constraints/trb_port.shift.sdc:[0-9]*: ts_gray\[1\] reaches gray_gate/A, " $(PROOF_OUT)/case.log
	@grep -q "^FAIL exception proof case: 3 exceptions not proved, 0 proved" $(PROOF_OUT)/case.log
	@echo "exception_proof.py rejects tests/cases/exception_proof_lockup_to_d.v"
