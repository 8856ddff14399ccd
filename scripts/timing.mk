# FLAT TIMING
# The top and the eight partitions are timed as one netlist in OpenSTA, one
# session for each mode and corner. The sessions write their figures under
# build/own_checks/flat/, and each check reads those it needs.
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
STA ?= sta
TOP_RESULTS ?= build/orfs/results/asap7/cocoa_trb/base
PORT_RESULTS ?= build/orfs/results/asap7/trb_port/base
FLAT_OUT ?= build/own_checks/flat
FLAT_PORT_OUT ?= build/own_checks/flat_port
FLAT_CASE_OUT ?= build/own_checks/flat_case

# Sessions share their directories and each takes about 3 GB on the flat
# netlist, so they run one at a time.
TIMING_MAKE = $(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST))
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SS and FF views of the standard cells, those of the flow's lists. The kit
# has a later SIMPLE_RVT_FF view that the flow leaves out. The SRAM has one
# view, which the mode SDCs derate by 10%.
corner_name_ss = SS
corner_name_ff = FF
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(corner_name_$(1))_nldm_2[12]*.lib*))) \
	$(NLDM)/fakeram_256x64.lib

FLAT_INPUTS = $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/6_final.spef
PORT_INPUTS = $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/6_final.spef
FLAT_SCRIPTS = scripts/flat_timing.tcl scripts/timing.mk

# session LEVEL, MODE_CORNER directory, then the level's variables
# OpenSTA reads its script as it runs, so each session takes a copy.
flat_session = echo "$(STA) flat_timing.tcl: $(1) $(notdir $(2)), log in $(2).log"; \
	rm -rf $(2) $(2).log; cp scripts/flat_timing.tcl $(2).tcl; \
	FLAT_LEVEL=$(1) FLAT_MODE=$(word 1,$(subst _, ,$(notdir $(2)))) \
	FLAT_CORNER=$(word 2,$(subst _, ,$(notdir $(2)))) FLAT_OUT=$(dir $(2)) \
	FLAT_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$(notdir $(2)))))" $(3) \
	$(STA) -no_splash -exit $(2).tcl > $(2).log 2>&1; \
	tail -n 1 $(2)/session.txt 2>/dev/null | grep -qx complete || { rm -f $(2)/session.txt; exit 1; }

# A record of the inputs' paths, sizes and dates, rewritten only when they
# change, so that a session runs again for new results or another variant.
define input_record
$(1)/inputs.txt: FORCE_TIMING_INPUTS
	@mkdir -p $(1)
	@ls -l --time-style=full-iso $(2) > $(1)/inputs.new 2>&1 || true
	@cmp -s $(1)/inputs.new $$@ || mv $(1)/inputs.new $$@
	@rm -f $(1)/inputs.new
endef
$(eval $(call input_record,$(FLAT_OUT),$(FLAT_INPUTS) $(foreach level,cocoa_trb trb_port,constraints/$(level).func.sdc constraints/$(level).shift.sdc)))
$(eval $(call input_record,$(FLAT_PORT_OUT),$(PORT_INPUTS) constraints/trb_port.func.sdc constraints/trb_port.shift.sdc))

.PHONY: FORCE_TIMING_INPUTS
FORCE_TIMING_INPUTS:

# SESSIONS
$(FLAT_OUT)/%/session.txt: $(FLAT_OUT)/inputs.txt $(FLAT_SCRIPTS)
	@$(call flat_session,flat,$(FLAT_OUT)/$*, \
		FLAT_NETLISTS="$(TOP_RESULTS)/6_final.v $(PORT_RESULTS)/6_final.v" FLAT_TOP=cocoa_trb \
		FLAT_SPEF=$(TOP_RESULTS)/6_final.spef FLAT_PORT_SPEF=$(PORT_RESULTS)/6_final.spef \
		FLAT_SDC=constraints/cocoa_trb.$(word 1,$(subst _, ,$*)).sdc \
		FLAT_PORT_SDC=constraints/trb_port.func.sdc)

$(FLAT_PORT_OUT)/%/session.txt: $(FLAT_PORT_OUT)/inputs.txt $(FLAT_SCRIPTS)
	@$(call flat_session,port,$(FLAT_PORT_OUT)/$*, \
		FLAT_NETLISTS=$(PORT_RESULTS)/6_final.v FLAT_TOP=trb_port FLAT_SPEF=$(PORT_RESULTS)/6_final.spef \
		FLAT_SDC=constraints/trb_port.$(word 1,$(subst _, ,$*)).sdc)

flat_sessions = $(foreach run,$(2),$(1)/$(run)/session.txt)
flat_summary = $(PYTHON) scripts/flat_summary.py

.PHONY: own-timing flat-timing clock-tree gray-skew flat-timing-port clock-tree-port gray-skew-port
.PHONY: flat-timing-case clock-tree-case gray-skew-case

own-timing:
	$(TIMING_MAKE) -k flat-timing clock-tree gray-skew \
		flat-timing-port clock-tree-port gray-skew-port flat-timing-case clock-tree-case gray-skew-case

# A failed session leaves its summary without figures, which fails the check.
flat-timing:
	@-$(TIMING_MAKE) $(call flat_sessions,$(FLAT_OUT),func_ss func_ff shift_ss shift_ff)
	@$(flat_summary) timing --name flat-timing $(addprefix $(FLAT_OUT)/,func_ss func_ff shift_ss shift_ff) \
		--table $(FLAT_OUT)/source_budgets.rpt --inputs $(FLAT_INPUTS)

clock-tree:
	@-$(TIMING_MAKE) $(call flat_sessions,$(FLAT_OUT),func_ss func_ff)
	@$(flat_summary) clock --name clock-tree --level flat $(addprefix $(FLAT_OUT)/,func_ss func_ff) --inputs $(FLAT_INPUTS)

gray-skew:
	@-$(TIMING_MAKE) $(call flat_sessions,$(FLAT_OUT),func_ss func_ff)
	@$(flat_summary) gray --name gray-skew $(addprefix $(FLAT_OUT)/,func_ss func_ff) --inputs $(FLAT_INPUTS)

# The partition alone, from its own pins
flat-timing-port:
	@-$(TIMING_MAKE) $(call flat_sessions,$(FLAT_PORT_OUT),func_ss func_ff shift_ss shift_ff)
	@$(flat_summary) timing --name flat-timing-port \
		$(addprefix $(FLAT_PORT_OUT)/,func_ss func_ff shift_ss shift_ff) --inputs $(PORT_INPUTS)

clock-tree-port:
	@-$(TIMING_MAKE) $(call flat_sessions,$(FLAT_PORT_OUT),func_ss func_ff)
	@$(flat_summary) clock --name clock-tree-port --level port $(addprefix $(FLAT_PORT_OUT)/,func_ss func_ff) --inputs $(PORT_INPUTS)

gray-skew-port:
	@-$(TIMING_MAKE) $(call flat_sessions,$(FLAT_PORT_OUT),func_ss func_ff)
	@$(flat_summary) gray --name gray-skew-port $(addprefix $(FLAT_PORT_OUT)/,func_ss func_ff) --inputs $(PORT_INPUTS)

# BAD INPUTS
# Each case runs at SS without parasitics, through the partition-level
# session unless its variables name a flat one.
case_session = rm -rf $(FLAT_CASE_OUT)/$(1); mkdir -p $(FLAT_CASE_OUT)/$(1); \
	FLAT_LEVEL=port FLAT_MODE=func FLAT_CORNER=ss FLAT_OUT=$(FLAT_CASE_OUT)/$(1) FLAT_CHECKS=$(2) \
	FLAT_LIBS="$(call corner_libs,ss)" FLAT_NETLISTS=tests/cases/$(1).v FLAT_TOP=$(3) FLAT_SPEF=none \
	FLAT_SDC=tests/cases/$(1).sdc $(4) $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_CASE_OUT)/$(1)/func_ss.log 2>&1 || true

flat-timing-case:
	@$(call case_session,flat_timing_long_path,timing,flat_case)
	@-$(flat_summary) timing --name flat-timing-case $(FLAT_CASE_OUT)/flat_timing_long_path/func_ss \
		> $(FLAT_CASE_OUT)/flat_timing_long_path.log 2>&1
	@cat $(FLAT_CASE_OUT)/flat_timing_long_path.log
	@grep -q "^FAIL flat-timing-case: worst setup -.*failing: func ss slack" $(FLAT_CASE_OUT)/flat_timing_long_path.log
	@echo "flat-timing rejects tests/cases/flat_timing_long_path.v"
	@$(call case_session,flat_source_budget,timing,source_case, \
		FLAT_LEVEL=flat FLAT_INSTANCES=u_port0 FLAT_PORT_SPEF=none FLAT_PORT_SDC=tests/cases/flat_source_budget.sdc)
	@-$(flat_summary) timing --name flat-timing-case $(FLAT_CASE_OUT)/flat_source_budget/func_ss \
		--table $(FLAT_CASE_OUT)/flat_source_budget.rpt > $(FLAT_CASE_OUT)/flat_source_budget.log 2>&1
	@cat $(FLAT_CASE_OUT)/flat_source_budget.log
	@grep -q "^FAIL flat-timing-case: .*func ss source budgets .*src_data0\[0\] setup unconstrained.*src_data0\[1\] setup fails" \
		$(FLAT_CASE_OUT)/flat_source_budget.log
	@echo "flat-timing rejects tests/cases/flat_source_budget.v"
	@$(call case_session,flat_electrical_slow_edge,timing,electrical_case)
	@-$(flat_summary) timing --name flat-timing-case $(FLAT_CASE_OUT)/flat_electrical_slow_edge/func_ss \
		> $(FLAT_CASE_OUT)/flat_electrical_slow_edge.log 2>&1
	@cat $(FLAT_CASE_OUT)/flat_electrical_slow_edge.log
	@grep -Eq "^ +capacitance .* at input1/Y \(port buffer\)$$" $(FLAT_CASE_OUT)/flat_electrical_slow_edge.log
	@grep -Eq "^FAIL flat-timing-case: .*; failing: func ss without parasitics, func ss slew at [0-9]+ pins \(worst " \
		$(FLAT_CASE_OUT)/flat_electrical_slow_edge.log
	@grep -Eq "^FAIL flat-timing-case: .*, func ss capacitance at 1 pin \(worst input1/Y .*, func ss fanout at 1 pin \(worst input1/Y 4 against 3\)$$" \
		$(FLAT_CASE_OUT)/flat_electrical_slow_edge.log
	@echo "flat-timing rejects tests/cases/flat_electrical_slow_edge.v"

clock-tree-case:
	@$(call case_session,clock_tree_long_branch,clock,clock_case)
	@-$(flat_summary) clock --name clock-tree-case --level port $(FLAT_CASE_OUT)/clock_tree_long_branch/func_ss \
		> $(FLAT_CASE_OUT)/clock_tree_long_branch.log 2>&1
	@cat $(FLAT_CASE_OUT)/clock_tree_long_branch.log
	@grep -q "^FAIL clock-tree-case: insertion/skew ps over the limits: .*src_clk ss" $(FLAT_CASE_OUT)/clock_tree_long_branch.log
	@echo "clock-tree rejects tests/cases/clock_tree_long_branch.v"

gray-skew-case:
	@$(call case_session,gray_skew_slow_bit,gray,gray_case)
	@-$(flat_summary) gray --name gray-skew-case $(FLAT_CASE_OUT)/gray_skew_slow_bit/func_ss \
		> $(FLAT_CASE_OUT)/gray_skew_slow_bit.log 2>&1
	@cat $(FLAT_CASE_OUT)/gray_skew_slow_bit.log
	@grep -Eq "^  write_gray0 +port .* over$$" $(FLAT_CASE_OUT)/gray_skew_slow_bit.log
	@grep -q "^FAIL gray-skew-case: .*write_gray0 port" $(FLAT_CASE_OUT)/gray_skew_slow_bit.log
	@echo "gray-skew rejects tests/cases/gray_skew_slow_bit.v"
