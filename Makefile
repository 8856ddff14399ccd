FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3
BLOCKS ?= trb_port
CI_BLOCK ?= trb_port

BUILD := $(CURDIR)/build
WORK_HOME := $(BUILD)/orfs
REPORT_STAGE ?= 3_place
CHECK_STAGE ?= 3_3_place_gp

.PHONY: help
help:
	@echo "per block (BLOCKS = $(BLOCKS)):"
	@echo "  synth-BLOCK floorplan-BLOCK globalplace-BLOCK place-BLOCK cts-BLOCK"
	@echo "  route-BLOCK final-BLOCK abstract-BLOCK"
	@echo "  timing-BLOCK paths-BLOCK image-BLOCK check-BLOCK early-BLOCK"
	@echo "generic: ci-flow check-floorplan-case signoff"

# ORFS SESSIONS
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(THREADS)
stage = $(PYTHON) flow/common/stage.py --config flow/$(1)/config.mk --stage $(2) \
	$(foreach run,$(3),--run '$(subst +, ,$(run))') -- $(call orfs,$(1))
run_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# Each abstract view is written in a session of its own, since with several
# corners loaded every view gets the slow corner's clock-to-output.
abstract_runs = $(foreach corner,slow typ fast, \
	run+RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl+RUN_LOG_NAME_STEM=abstract_$(corner)+CORNERS=$(corner))

# The final stage starts with the ECO on the routed database, which writes
# 6_1_fill.odb in place of the flow's fill step, from parasitics extracted
# in a session before it. The final report and the GDS follow from it. A
# level may set final_runs_NAME instead.
final_extract = run+RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl+RUN_LOG_NAME_STEM=6_0_extract+ECO_INPUT=5_route+ECO_OUTPUT=6_1_fill
final_eco = run+RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl+RUN_LOG_NAME_STEM=6_0_eco+ECO_INPUT=5_route+ECO_OUTPUT=6_1_fill
final_report = do-6_1_fill.sdc+do-6_final.sdc+do-6_report+elapsed do-gds
final_runs = $(final_extract) $(final_eco) $(final_report)

# BLOCK TARGETS
# After synthesis the stages run through the do- targets of ORFS, which skip
# its date checks, because the stage hashes decide what is out of date. The
# reports and checks read the block's latest results and build nothing.
define block_rules
.PHONY: synth-$(1) floorplan-$(1) globalplace-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
.PHONY: abstract-$(1) timing-$(1) paths-$(1) image-$(1) check-$(1) early-$(1)

synth-$(1):
	$$(call stage,$(1),synth,synth)

floorplan-$(1): synth-$(1)
	$$(call stage,$(1),floorplan,do-floorplan)

globalplace-$(1): floorplan-$(1)
	$$(call stage,$(1),place_gp,do-3_1_place_gp_skip_io+do-3_2_place_iop+do-3_3_place_gp)

place-$(1): globalplace-$(1)
	$$(call stage,$(1),place,do-3_4_place_resized+do-3_5_place_dp+do-3_place+do-3_place.sdc)

cts-$(1): place-$(1)
	$$(call stage,$(1),cts,do-cts)

route-$(1): cts-$(1)
	$$(call stage,$(1),route,do-route)

final-$(1): route-$(1)
	$$(call stage,$(1),final,$$(or $$(final_runs_$(1)),$$(final_runs)))

abstract-$(1): final-$(1)
	$$(call stage,$(1),abstract,$$(abstract_runs))

timing-$(1):
	$$(call run_script,$(1),flow/common/report_timing.tcl,$(REPORT_STAGE)_timing) REPORT_STAGE=$(REPORT_STAGE)

paths-$(1):
	for mode in func shift; do \
		$$(call run_script,$(1),flow/common/final_timing.tcl,6_paths_$$$$mode) MODE=$$$$mode \
			MODE_SDC=$(CURDIR)/constraints/$(1).$$$$mode.sdc || exit 1; \
	done

image-$(1):
	QT_QPA_PLATFORM=offscreen $$(call run_script,$(1),flow/common/image.tcl,$(REPORT_STAGE)_image) \
		IMAGE_STAGE=$(REPORT_STAGE)

check-$(1):
	$$(call run_script,$(1),flow/common/check_placed.tcl,$(CHECK_STAGE)_checks) CHECK_STAGE=$(CHECK_STAGE)
	$$(call run_script,$(1),scripts/check_floorplan.py,$(CHECK_STAGE)_floorplan) CHECK_STAGE=$(CHECK_STAGE)

early-$(1):
	signoff run signoff/$(1).toml --early $(WORK_HOME)/results/asap7/$(1)/base/$(CHECK_STAGE).odb
endef
$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# CONTINUOUS INTEGRATION
.PHONY: ci-flow
ci-flow: globalplace-$(CI_BLOCK)
	$(MAKE) --no-print-directory -k check-$(CI_BLOCK) early-$(CI_BLOCK) check-floorplan-case

# The floorplan check must reject this hand-written layout, which holds only
# two rows and four pins, two of them on the wrong edge.
.PHONY: check-floorplan-case
check-floorplan-case:
	@mkdir -p $(BUILD)
	-$(call run_script,$(CI_BLOCK),scripts/check_floorplan.py,floorplan_case) \
		CHECK_DEF=$(CURDIR)/tests/cases/floorplan_wrong_pins.def >$(BUILD)/floorplan_case.log 2>&1
	@grep "^FAIL" $(BUILD)/floorplan_case.log
	@grep -q "^FAIL pin sides: 2 pins" $(BUILD)/floorplan_case.log
	@grep -q "^floorplan checks: .* [1-9][0-9]* failed" $(BUILD)/floorplan_case.log
	@echo "check_floorplan.py rejects tests/cases/floorplan_wrong_pins.def"

# FURTHER LEVELS
# A level with targets of its own adds them, and itself to LEVELS, in its
# flow/NAME/block.mk.
LEVELS := $(BLOCKS)
-include $(wildcard flow/*/block.mk)

# SIGN-OFF
# Both levels are built to their final stage and views, then signoff runs on
# the partition and the top, the own checks on their final results, and the
# hand-off views are gathered. The partition's sign-off runs while the top is
# built, and the own checks beside the top's sign-off, each with its log in
# build/logs. The flow itself always runs one stage at a time. Every part
# runs, and the target fails if any part failed.
SIGNOFF_JOBS ?= 8
TOP_LEVELS = $(filter-out $(BLOCKS),$(LEVELS))
.PHONY: signoff
signoff: $(foreach block,$(BLOCKS),abstract-$(block))
	@mkdir -p $(BUILD)/logs
	status=0; blocks=""; \
	for block in $(BLOCKS); do \
		( signoff run signoff/$$block.toml -j $(SIGNOFF_JOBS) >$(BUILD)/logs/signoff_$$block.log 2>&1; \
		  echo $$? >$(BUILD)/logs/signoff_$$block.status ) & blocks="$$blocks $$!"; \
	done; \
	$(MAKE) --no-print-directory $(foreach level,$(TOP_LEVELS),final-$(level)) || status=1; \
	( $(MAKE) --no-print-directory -k own-signoff >$(BUILD)/logs/own_signoff.log 2>&1; \
	  echo $$? >$(BUILD)/logs/own_signoff.status ) & own=$$!; \
	wait $$blocks; \
	for block in $(BLOCKS); do \
		cat $(BUILD)/logs/signoff_$$block.log; \
		test "$$(cat $(BUILD)/logs/signoff_$$block.status)" = 0 || status=1; \
	done; \
	for level in $(TOP_LEVELS); do signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; done; \
	wait $$own; \
	cat $(BUILD)/logs/own_signoff.log; \
	test "$$(cat $(BUILD)/logs/own_signoff.status)" = 0 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# TEST COMMAND
# make ci is what continuous integration runs: the model's tests, the
# function checks of both levels, the partition's flow through global
# placement with its checks, and the early check of the top's synthesized
# netlist.
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-early-top ci-own
ci: ci-model ci-function ci-flow ci-early-top ci-own

ci-model: bump-model bump-model-case
	$(PYTHON) -m pytest model/tests -q -p no:cacheprovider
	$(PYTHON) model/make_cases.py --check

# The bump model in the top's sign-off configuration is the generator's
# output, and a copy with one feed point moved must fail.
.PHONY: bump-model bump-model-case
bump-model:
	$(PYTHON) flow/cocoa_trb/bumps.py signoff/cocoa_trb.toml --check

bump-model-case:
	mkdir -p $(CI_OUT)
	sed '0,/"M9", 25.0, 25.0/s//"M9", 25.0, 26.0/' signoff/cocoa_trb.toml > $(CI_OUT)/bump_model_case.toml
	! cmp -s signoff/cocoa_trb.toml $(CI_OUT)/bump_model_case.toml
	! $(PYTHON) flow/cocoa_trb/bumps.py $(CI_OUT)/bump_model_case.toml --check

ci-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/trb_port.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/trb_port_function
	signoff run signoff/cocoa_trb.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/cocoa_trb_function

ci-early-top: place-trb_port
	$(MAKE) --no-print-directory synth-cocoa_trb PARTITION_STAGE=early
	signoff run signoff/cocoa_trb.toml --early $(WORK_HOME)/results/asap7/cocoa_trb/base/1_2_yosys.v --out $(CI_OUT)/cocoa_trb_early

# OWN CHECKS
# Each check reads the latest results and builds nothing. Each also runs on
# its bad input under tests/cases/, which it must reject.
OWN_OUT := $(BUILD)/own_checks
OPENROAD ?= openroad
SLVT_STAGE ?= 3_place
level_results = $(WORK_HOME)/results/asap7/$(1)/base
reset_liberty = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*)
reset_structure = $(PYTHON) scripts/reset_structure.py $(1) --top $(2) $(foreach gate,$(3),--gate $(gate)) \
	--synchronizers $(4) --liberty $(reset_liberty) --scratch $(OWN_OUT)/reset_structure

.PHONY: own-checks xcheck xcheck-case reset-structure reset-structure-case slvt-share slvt-share-case
own-checks:
	$(MAKE) --no-print-directory -k xcheck xcheck-case reset-structure reset-structure-case \
		slvt-share slvt-share-case

# Four-state reset
xcheck:
	scripts/xcheck.sh $(CURDIR)/rtl $(OWN_OUT)/xcheck

# A copy of the RTL in which drain_valid has no reset must fail.
xcheck-case:
	rm -rf $(OWN_OUT)/xcheck_case
	mkdir -p $(OWN_OUT)/xcheck_case
	cp -r rtl $(OWN_OUT)/xcheck_case/rtl
	patch -d $(OWN_OUT)/xcheck_case -p1 --quiet < tests/cases/xcheck_drain_valid_no_reset.patch
	-scripts/xcheck.sh $(OWN_OUT)/xcheck_case/rtl $(OWN_OUT)/xcheck_case >$(OWN_OUT)/xcheck_case.log 2>&1
	@grep -q "^XCHECK FAIL" $(OWN_OUT)/xcheck_case.log
	@grep "with an unknown control output" $(OWN_OUT)/xcheck_case.log
	@grep -q "drain_valid=x" $(OWN_OUT)/xcheck_case.log
	@echo "xcheck.sh rejects the RTL patched with tests/cases/xcheck_drain_valid_no_reset.patch"

# Reset synchronizer loads
reset-structure:
	status=0; \
	$(call reset_structure,$(call level_results,trb_port)/1_2_yosys.v,trb_port,u_src_reset_sync=src_ready,3) || status=1; \
	$(call reset_structure,$(call level_results,cocoa_trb)/1_2_yosys.v,cocoa_trb,u_ahb_reset_sync=hreadyout,3) || status=1; \
	exit $$status

# The first netlist also feeds rst_async_n into the D logic of a data flop,
# the second gates src_ready with the trace reset's asynchronous output as
# well, and the third takes the input pair's acceptance from the gated
# src_ready net.
reset-structure-case:
	@mkdir -p $(OWN_OUT)
	-$(call reset_structure,tests/cases/reset_async_to_d.v,trb_port,u_src_reset_sync=src_ready,1) \
		>$(OWN_OUT)/reset_structure_case.log 2>&1
	@grep "^FAIL" $(OWN_OUT)/reset_structure_case.log
	@grep -q "^  D logic of u_input.held" $(OWN_OUT)/reset_structure_case.log
	@grep -q "^reset structure trb_port: 4 checks, 1 failed" $(OWN_OUT)/reset_structure_case.log
	@echo "reset_structure.py rejects tests/cases/reset_async_to_d.v"
	-$(call reset_structure,tests/cases/reset_trace_gate.v,trb_port,u_src_reset_sync=src_ready,2) \
		>$(OWN_OUT)/reset_structure_trace_gate.log 2>&1
	@grep "^FAIL" $(OWN_OUT)/reset_structure_trace_gate.log
	@grep -qx "FAIL u_src_trc_reset_sync: loads of rst_async_n besides its gating and retiming: 1" \
		$(OWN_OUT)/reset_structure_trace_gate.log
	@grep -q "^  output port src_ready via " $(OWN_OUT)/reset_structure_trace_gate.log
	@grep -q "^reset structure trb_port: 5 checks, 1 failed" $(OWN_OUT)/reset_structure_trace_gate.log
	@echo "reset_structure.py rejects tests/cases/reset_trace_gate.v"
	-$(call reset_structure,tests/cases/reset_gate_to_valid.v,trb_port,u_src_reset_sync=src_ready,1) \
		>$(OWN_OUT)/reset_structure_gate_to_valid.log 2>&1
	@grep "^FAIL" $(OWN_OUT)/reset_structure_gate_to_valid.log
	@grep -q "^  D logic of u_input.head_valid" $(OWN_OUT)/reset_structure_gate_to_valid.log
	@grep -q "^reset structure trb_port: 4 checks, 1 failed" $(OWN_OUT)/reset_structure_gate_to_valid.log
	@echo "reset_structure.py rejects tests/cases/reset_gate_to_valid.v"

# Threshold voltage mix
slvt-share:
	status=0; \
	for level in trb_port cocoa_trb; do \
		$(OPENROAD) -no_splash -exit -python scripts/slvt_share.py \
			$(WORK_HOME)/results/asap7/$$level/base/$(SLVT_STAGE).odb --level $$level || status=1; \
	done; \
	exit $$status

slvt-share-case:
	@mkdir -p $(OWN_OUT)
	-$(PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.v --level case >$(OWN_OUT)/slvt_share_case.log 2>&1
	@grep -q "^FAIL slvt share case: 40.00%" $(OWN_OUT)/slvt_share_case.log
	@cat $(OWN_OUT)/slvt_share_case.log
	@echo "slvt_share.py rejects tests/cases/slvt_heavy.v"

# Hold report and utilization of each level
include scripts/layout.mk

# Flat timing, clock insertion and skew, Gray skew
include scripts/timing.mk

# Scan shift through every chain and the four-state reset check on the
# final netlists
include scripts/sim.mk

# Structural proofs of the false and relaxed paths inside one clock
include scripts/proof.mk

# Equivalence proofs of the partition's mutant survivors
include scripts/mutant_proof.mk

# Hand-off views of both levels, with their manifests
include scripts/handoff.mk

# Generated tables of the integration notes
include scripts/integration.mk

# The own checks that need no layout of the top run in CI too, after the
# top's synthesis.
ci-own: ci-early-top
	$(MAKE) --no-print-directory xcheck xcheck-case reset-structure reset-structure-case slvt-share-case \
		hold-report-case utilization-case flat-timing-case clock-tree-case gray-skew-case \
		scan-shift-case netlist-xcheck-case ready-gate-case exception-proof-case handoff-case

# The own checks of the final results, which make signoff runs after the
# sign-off of both levels
.PHONY: own-signoff
own-signoff:
	$(MAKE) --no-print-directory -k own-checks own-layout own-timing own-sim own-proof SLVT_STAGE=6_final
