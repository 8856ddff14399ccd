# INTEGRATION TABLES
# doc/integration_tables.rst is written by scripts/integration_tables.py from
# the final databases of both levels, their sign-off runs, the flat timing
# sessions, the hold reports and the hand-off's scan description. RUN_NAME
# names the run that made these inputs, and PORT_RUN_NAME the partition's
# run where that is another one. Both names go into the file.
INTEGRATION_TOP_RESULTS ?= build/orfs/results/asap7/cocoa_trb/base
INTEGRATION_PORT_RESULTS ?= build/orfs/results/asap7/trb_port/base
INTEGRATION_TOP_SIGNOFF ?= build/signoff/cocoa_trb
INTEGRATION_PORT_SIGNOFF ?= build/signoff/trb_port
INTEGRATION_OWN_CHECKS ?= build/own_checks
INTEGRATION_FLAT ?= $(INTEGRATION_OWN_CHECKS)/flat
INTEGRATION_HOLD ?= $(INTEGRATION_OWN_CHECKS)/hold_report
INTEGRATION_HANDOFF ?= build/handoff
INTEGRATION_OUT ?= build/integration
INTEGRATION_COMMITTED ?= doc/integration_tables.rst
RUN_NAME ?=
PORT_RUN_NAME ?= $(RUN_NAME)
OPENROAD ?= openroad

# $(1) output file. Both targets write the same first line, so that a fresh
# file can be compared with the committed one.
integration_tables = @[ -n "$(RUN_NAME)" ] || { echo "FAIL integration tables: RUN_NAME is not set"; exit 1; }; \
	mkdir -p $(dir $(1)); rm -f $(1); \
	status=0; timeout 600 $(OPENROAD) -no_splash -exit -python scripts/integration_tables.py \
		--run "$(RUN_NAME)" --port-run "$(PORT_RUN_NAME)" \
		--top-results $(INTEGRATION_TOP_RESULTS) --port-results $(INTEGRATION_PORT_RESULTS) \
		--top-signoff $(INTEGRATION_TOP_SIGNOFF) --port-signoff $(INTEGRATION_PORT_SIGNOFF) \
		--flat $(INTEGRATION_FLAT) --hold $(INTEGRATION_HOLD) --handoff $(INTEGRATION_HANDOFF) \
		--target "make integration-tables" --output $(1) >$(1).log 2>&1 || status=1; \
	grep -v "^\[WARNING ORD-0039\]" $(1).log; \
	[ $$status = 0 ] && [ -s $(1) ] || { echo "FAIL integration tables: no $(1), see $(1).log"; exit 1; }

.PHONY: integration-tables integration-tables-check
integration-tables:
	$(call integration_tables,$(INTEGRATION_OUT)/integration_tables.rst)
	@echo "copy $(INTEGRATION_OUT)/integration_tables.rst to $(INTEGRATION_COMMITTED) to commit it"

# Fails when the committed file differs from one generated now from the
# same inputs and run names.
integration-tables-check:
	$(call integration_tables,$(INTEGRATION_OUT)/check/integration_tables.rst)
	@diff -u $(INTEGRATION_COMMITTED) $(INTEGRATION_OUT)/check/integration_tables.rst \
		>$(INTEGRATION_OUT)/check/difference.txt 2>&1 || { \
		head -n 40 $(INTEGRATION_OUT)/check/difference.txt; \
		echo "FAIL integration tables: $(INTEGRATION_COMMITTED) differs from a fresh generation, see $(INTEGRATION_OUT)/check/difference.txt"; \
		exit 1; }
	@echo "$(INTEGRATION_COMMITTED) matches a fresh generation from run $(RUN_NAME)"
