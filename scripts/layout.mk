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

# $(1) level, $(2) design, $(3) SPEF, $(4) SDC, $(5) SS libs, $(6) FF libs,
# $(7) limit in percent, $(8) output name
hold_report = mkdir -p $(HOLD_OUT); \
	rm -f $(HOLD_OUT)/$(strip $(8)).*; \
	for corner in SS FF; do \
		if [ $$corner = SS ]; then libs="$(5)"; else libs="$(6)"; fi; \
		HOLD_REPORT_DESIGN=$(strip $(2)) HOLD_REPORT_SPEF="$(strip $(3))" HOLD_REPORT_SDC=$(strip $(4)) HOLD_REPORT_LIBS="$$libs" \
		HOLD_REPORT_LEFS="$(LAYOUT_LEFS)" HOLD_REPORT_CORNER=$$corner HOLD_REPORT_TABLE=$(HOLD_OUT)/$(strip $(8)).$$corner.tsv \
		timeout 3600 $(OPENROAD) -no_splash -exit -threads 2 scripts/hold_report.tcl \
			>$(HOLD_OUT)/$(strip $(8)).$$corner.log 2>&1 || echo "openroad failed at $$corner, see $(HOLD_OUT)/$(strip $(8)).$$corner.log"; \
	done; \
	$(PYTHON) scripts/hold_report_summary.py --level $(1) --limit $(strip $(7)) \
		--slow $(HOLD_OUT)/$(strip $(8)).SS.tsv --fast $(HOLD_OUT)/$(strip $(8)).FF.tsv --report $(HOLD_OUT)/$(strip $(8)).rpt

# A missing input fails before any session starts.
layout_inputs = for file in $(2); do \
	[ -f $$file ] || { echo "FAIL $(1): missing $$file"; exit 1; }; done

.PHONY: own-layout hold-report-trb_port hold-report-cocoa_trb hold-report-case \
	utilization-trb_port utilization-cocoa_trb utilization-case
own-layout:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k hold-report-trb_port hold-report-cocoa_trb hold-report-case \
		utilization-trb_port utilization-cocoa_trb utilization-case

# HOLD REPORT
hold-report-trb_port:
	@$(call layout_inputs,hold report trb_port,$(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.spef \
		constraints/trb_port.shift.sdc $(HOLD_LIBS_SS) $(HOLD_LIBS_FF))
	@$(call hold_report,trb_port,$(PORT_RESULTS)/6_final.odb,$(PORT_RESULTS)/6_final.spef,\
		constraints/trb_port.shift.sdc,$(HOLD_LIBS_SS),$(HOLD_LIBS_FF),8,trb_port)

hold-report-cocoa_trb:
	@$(call layout_inputs,hold report cocoa_trb,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
		constraints/cocoa_trb.shift.sdc $(TOP_LIBS_SS) $(TOP_LIBS_FF))
	@$(call hold_report,cocoa_trb,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,\
		constraints/cocoa_trb.shift.sdc,$(TOP_LIBS_SS),$(TOP_LIBS_FF),10,cocoa_trb)

# Two flops on different trees joined by three hold buffers (23% of the
# cell area), with a clock skew that still leaves the hold negative.
hold-report-case:
	@mkdir -p $(HOLD_OUT)
	-@($(call hold_report,case,tests/cases/hold_report_buffers.def,,tests/cases/hold_report_buffers.sdc,\
		$(HOLD_LIBS_SS),$(HOLD_LIBS_FF),8,case)) >$(HOLD_OUT)/case_summary.log 2>&1
	@grep "^FAIL hold report case:" $(HOLD_OUT)/case_summary.log
	@grep -q "^FAIL hold report case: hold buffers .*% over 8%" $(HOLD_OUT)/case_summary.log
	@grep -q "capture/SI hold -[0-9.]* ps at FF" $(HOLD_OUT)/case_summary.log
	@echo "hold_report.tcl rejects tests/cases/hold_report_buffers.def"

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
