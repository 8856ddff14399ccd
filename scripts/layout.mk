# LAYOUT CHECKS
# Hold report and utilization of each level, on its final database.
TOP_RESULTS ?= build/orfs/results/asap7/cocoa_trb/base
PORT_RESULTS ?= build/orfs/results/asap7/trb_port/base
PORT_VIEWS ?= $(PORT_RESULTS)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
LAYOUT_OUT ?= build/own_checks

HOLD_OUT := $(LAYOUT_OUT)/hold_report
UTILIZATION_OUT := $(LAYOUT_OUT)/utilization
LAYOUT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The flow's corner lists: the first file of each group and Vt, as in the
# platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES.
layout_corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(LAYOUT_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
HOLD_LIBS_SS := $(call layout_corner_libs,SS)
HOLD_LIBS_FF := $(call layout_corner_libs,FF)
TOP_LIBS_SS := $(HOLD_LIBS_SS) $(LAYOUT_NLDM)/fakeram_256x64.lib $(PORT_VIEWS)/trb_port_slow.lib
TOP_LIBS_FF := $(HOLD_LIBS_FF) $(LAYOUT_NLDM)/fakeram_256x64.lib $(PORT_VIEWS)/trb_port_fast.lib

# A missing input fails before any session starts.
layout_inputs = for file in $(2); do \
	[ -f $$file ] || { echo "FAIL $(1): missing $$file"; exit 1; }; done

.PHONY: own-layout hold-report-trb_port hold-report-cocoa_trb hold-report-case \
	utilization-trb_port utilization-cocoa_trb utilization-case
own-layout:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k hold-report-trb_port hold-report-cocoa_trb hold-report-case \
		utilization-trb_port utilization-cocoa_trb utilization-case

# HOLD REPORT
# Shift mode at SS and FF, and functional mode at FF where the level has
# SRAMs. The functional SDC gets a session of its own because the port
# budget helper refuses to replace an input delay that has a reference pin.
HOLD_LEFS := $(LAYOUT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# $(1) corner, $(2) mode, $(3) design, $(4) SPEF, $(5) SDC, $(6) libs,
# $(7) output name
hold_session = HOLD_REPORT_DESIGN=$(strip $(3)) HOLD_REPORT_SPEF="$(strip $(4))" HOLD_REPORT_SDC=$(strip $(5)) \
	HOLD_REPORT_LIBS="$(strip $(6))" HOLD_REPORT_LEFS="$(HOLD_LEFS)" HOLD_REPORT_CORNER=$(1) HOLD_REPORT_MODE=$(2) \
	HOLD_REPORT_TABLE=$(HOLD_OUT)/$(strip $(7)).$(1).$(2).tsv \
	timeout 3600 $(OPENROAD) -no_splash -exit -threads 2 scripts/hold_report.tcl \
	>$(HOLD_OUT)/$(strip $(7)).$(1).$(2).log 2>&1 || echo "openroad failed at $(1) $(2), see $(HOLD_OUT)/$(strip $(7)).$(1).$(2).log"

# $(1) level, $(2) design, $(3) SPEF, $(4) shift SDC, $(5) functional SDC or
# nothing, $(6) SS libs, $(7) FF libs, $(8) limit in percent, $(9) output name
hold_report = mkdir -p $(HOLD_OUT); \
	rm -f $(HOLD_OUT)/$(strip $(9)).*; \
	$(call hold_session,SS,shift,$(2),$(3),$(4),$(6),$(9)); \
	$(call hold_session,FF,shift,$(2),$(3),$(4),$(7),$(9)); \
	$(if $(strip $(5)),$(call hold_session,FF,func,$(2),$(3),$(5),$(7),$(9));) \
	$(PYTHON) scripts/hold_report_summary.py --level $(1) --limit $(strip $(8)) \
		--slow $(HOLD_OUT)/$(strip $(9)).SS.shift.tsv --fast $(HOLD_OUT)/$(strip $(9)).FF.shift.tsv \
		$(if $(strip $(5)),--func $(HOLD_OUT)/$(strip $(9)).FF.func.tsv) --report $(HOLD_OUT)/$(strip $(9)).rpt

# $(1) kind of row to drop, $(2) table, $(3) output. The end line is counted
# again, so that only the dropped rows are missing.
hold_drop_rows = awk -F '\t' -v OFS='\t' '$$1 == "$(1)" { next } $$1 == "end" { $$2 = rows } \
	$$1 != "corner" && $$1 != "end" { rows++ } { print }' $(2) >$(3)

hold-report-trb_port:
	@$(call layout_inputs,hold report trb_port,$(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.spef \
		constraints/trb_port.shift.sdc $(HOLD_LIBS_SS) $(HOLD_LIBS_FF))
	@$(call hold_report,trb_port,$(PORT_RESULTS)/6_final.odb,$(PORT_RESULTS)/6_final.spef,\
		constraints/trb_port.shift.sdc,,$(HOLD_LIBS_SS),$(HOLD_LIBS_FF),8,trb_port)

hold-report-cocoa_trb:
	@$(call layout_inputs,hold report cocoa_trb,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
		constraints/cocoa_trb.shift.sdc constraints/cocoa_trb.func.sdc $(TOP_LIBS_SS) $(TOP_LIBS_FF))
	@$(call hold_report,cocoa_trb,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,\
		constraints/cocoa_trb.shift.sdc,constraints/cocoa_trb.func.sdc,$(TOP_LIBS_SS),$(TOP_LIBS_FF),10,cocoa_trb)

# Two flops on different trees joined by a hold repair buffer and two of
# the leftover step (23% of the cell area, 7.7% without the leftover ones),
# with a clock skew that still leaves the hold negative. Then a
# chain through a lockup latch whose capturing tree is later than the latch
# covers, and an SRAM whose clock is late in functional mode. The summary
# must also reject the second case's tables without their functional part,
# with a stray line, without crossings and without the area figures.
HOLD_CASE_LIBS_SS := $(HOLD_LIBS_SS) $(LAYOUT_NLDM)/fakeram_256x64.lib
HOLD_CASE_LIBS_FF := $(HOLD_LIBS_FF) $(LAYOUT_NLDM)/fakeram_256x64.lib
hold_case_summary = $(PYTHON) scripts/hold_report_summary.py --level $(1) --limit 8 --report $(HOLD_OUT)/$(1).rpt \
	--slow $(HOLD_OUT)/$(2).SS.shift.tsv --fast $(HOLD_OUT)/$(2).FF.shift.tsv $(3) >$(HOLD_OUT)/$(1)_summary.log 2>&1

hold-report-case:
	@mkdir -p $(HOLD_OUT)
	-@($(call hold_report,case,tests/cases/hold_report_buffers.def,,tests/cases/hold_report_buffers.sdc,,\
		$(HOLD_LIBS_SS),$(HOLD_LIBS_FF),8,case)) >$(HOLD_OUT)/case_summary.log 2>&1
	@grep "^FAIL hold report case:" $(HOLD_OUT)/case_summary.log
	@grep -q "^FAIL hold report case: hold buffers .*% over 8%" $(HOLD_OUT)/case_summary.log
	@grep "^Hold buffers 3 cells, .* (1 holdN, 2 hold_leftover_N, 0 HB cells under other names)" $(HOLD_OUT)/case.rpt
	@grep -q "capture/SI hold -[0-9.]* ps at FF" $(HOLD_OUT)/case_summary.log
	@grep -q "| none, and hold is not met |" $(HOLD_OUT)/case.rpt
	@echo "hold_report.tcl rejects tests/cases/hold_report_buffers.def"
	-@($(call hold_report,case_lockup,tests/cases/hold_report_lockup_sram.def,,tests/cases/hold_report_lockup_sram.shift.sdc,\
		tests/cases/hold_report_lockup_sram.func.sdc,$(HOLD_CASE_LIBS_SS),$(HOLD_CASE_LIBS_FF),8,case_lockup)) \
		>$(HOLD_OUT)/case_lockup_summary.log 2>&1
	@grep "^FAIL hold report case_lockup:" $(HOLD_OUT)/case_lockup_summary.log
	@grep -q "last/SI hold -[0-9.]* ps at SS; last/SI hold -[0-9.]* ps at FF" $(HOLD_OUT)/case_lockup_summary.log
	@grep -q "u_sram/addr_in\[0\] hold -[0-9.]* ps at FF func" $(HOLD_OUT)/case_lockup_summary.log
	@grep -q "| tree change within the level | first/QN | clk_a | last/SI | clk_b | lockup scan_lockup_0_0 on clk_a |" \
		$(HOLD_OUT)/case_lockup.rpt
	@echo "hold_report.tcl rejects tests/cases/hold_report_lockup_sram.def"
	-@$(call hold_case_summary,case_no_func,case_lockup,--func $(HOLD_OUT)/case_lockup.missing.tsv)
	@grep "^FAIL hold report case_no_func: no FF func table" $(HOLD_OUT)/case_no_func_summary.log
	@(cat $(HOLD_OUT)/case_lockup.SS.shift.tsv; printf 'crossing\tleft over\n') >$(HOLD_OUT)/case_stray.SS.shift.tsv
	@cp $(HOLD_OUT)/case_lockup.FF.shift.tsv $(HOLD_OUT)/case_stray.FF.shift.tsv
	-@$(call hold_case_summary,case_stray,case_stray)
	@grep "^FAIL hold report case_stray: .*unparsed line crossing" $(HOLD_OUT)/case_stray_summary.log
	@for corner in SS FF; do $(call hold_drop_rows,crossing,$(HOLD_OUT)/case_lockup.$$corner.shift.tsv,\
		$(HOLD_OUT)/case_no_crossing.$$corner.shift.tsv); done
	-@$(call hold_case_summary,case_no_crossing,case_no_crossing)
	@grep "^FAIL hold report case_no_crossing: no cross-domain crossing on 1 chains" $(HOLD_OUT)/case_no_crossing_summary.log
	@for corner in SS FF; do $(call hold_drop_rows,area,$(HOLD_OUT)/case_lockup.$$corner.shift.tsv,\
		$(HOLD_OUT)/case_no_area.$$corner.shift.tsv); done
	-@$(call hold_case_summary,case_no_area,case_no_area)
	@grep "^FAIL hold report case_no_area: .*no area line" $(HOLD_OUT)/case_no_area_summary.log
	@echo "hold_report_summary.py rejects tables without the functional part, with a stray line, without crossings or without the area"

# UTILIZATION
# $(1) level, $(2) design, $(3) the specification's figures
utilization = mkdir -p $(UTILIZATION_OUT); \
	timeout 600 $(OPENROAD) -no_splash -exit -python scripts/utilization.py $(2) --level $(1) \
		--target "$(strip $(3))" --lefs $(LAYOUT_LEFS) 2>&1 | tee $(UTILIZATION_OUT)/$(1).log | grep -v "^\[WARNING ORD-0039\]"; \
	grep -q "^PASS utilization $(1):" $(UTILIZATION_OUT)/$(1).log

utilization-trb_port:
	@$(call layout_inputs,utilization trb_port,$(PORT_RESULTS)/6_final.odb)
	@$(call utilization,trb_port,$(PORT_RESULTS)/6_final.odb,specification 58% at about 2:1)

utilization-cocoa_trb:
	@$(call layout_inputs,utilization cocoa_trb,$(TOP_RESULTS)/6_final.odb)
	@$(call utilization,cocoa_trb,$(TOP_RESULTS)/6_final.odb,specification about 2.5:1)

# Rows filled to 90% with cells.
utilization-case:
	-@($(call utilization,case,tests/cases/utilization_overfull.def,specification 58% at about 2:1)) >/dev/null 2>&1
	@grep "^FAIL utilization case:" $(UTILIZATION_OUT)/case.log
	@grep -q "over 75%" $(UTILIZATION_OUT)/case.log
	@echo "utilization.py rejects tests/cases/utilization_overfull.def"
