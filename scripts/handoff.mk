# HAND-OFF
# Each level's hand-off is gathered into build/handoff/LEVEL/: the GDS, the
# netlist, SPEF and SDCs that sign-off read or wrote, the abstract views, the
# scan description and a manifest. It is rebuilt whole on every run. A
# failed run leaves only LEVEL.part, without a manifest.
HANDOFF_TOP_RESULTS ?= build/orfs/results/asap7/cocoa_trb/base
HANDOFF_PORT_RESULTS ?= build/orfs/results/asap7/trb_port/base
HANDOFF_TOP_SIGNOFF ?= build/signoff/cocoa_trb
HANDOFF_PORT_SIGNOFF ?= build/signoff/trb_port
HANDOFF_OUT ?= build/handoff
# File names, such as trb_port.gds, that may differ from what sign-off read.
# The manifest says so for each.
HANDOFF_UNSIGNED ?=
HANDOFF_THREADS ?= 2
HANDOFF_TOP_VIEW_SDC ?= $(firstword $(wildcard constraints/cocoa_trb.flow.sdc) constraints/cocoa_trb.func.sdc)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SRAM_LIB := $(HANDOFF_NLDM)/fakeram_256x64.lib
handoff_files = $(PYTHON) scripts/handoff_files.py
handoff_scan = timeout 600 $(OPENROAD) -no_splash -exit -python scripts/handoff_scan.py

# Sign-off corners and the names of the Liberty views
HANDOFF_CORNERS := SS TT FF
handoff_view_SS := slow
handoff_view_TT := typ
handoff_view_FF := fast

# The flow's corner lists: the first file of each group and Vt.
handoff_corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))

# $(1) level, $(2) sign-off folder: the netlist and SPEF that sign-off wrote
handoff_signoff_files = $(1).v=$(2)/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).spef=$(2)/parasitics/$(corner).spef)

.PHONY: handoff handoff-trb_port handoff-cocoa_trb handoff-case
handoff: handoff-trb_port handoff-cocoa_trb

# PARTITION
# Its abstract comes from its own abstract stage. The top's sign-off read
# those views, so its record is checked as well.
HANDOFF_PORT_DIR := $(HANDOFF_OUT)/trb_port
handoff-trb_port:
	@rm -rf $(HANDOFF_PORT_DIR) $(HANDOFF_PORT_DIR).part
	@$(handoff_files) collect --level trb_port --dir $(HANDOFF_PORT_DIR).part --toml signoff/trb_port.toml \
		--report $(HANDOFF_PORT_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json \
		--file trb_port.gds=$(HANDOFF_PORT_RESULTS)/6_final.gds \
			$(call handoff_signoff_files,trb_port,$(HANDOFF_PORT_SIGNOFF)) \
			trb_port.lef=$(HANDOFF_PORT_RESULTS)/trb_port.lef \
			$(foreach corner,$(HANDOFF_CORNERS),trb_port_$(handoff_view_$(corner)).lib=$(HANDOFF_PORT_RESULTS)/trb_port_$(handoff_view_$(corner)).lib) \
		--check $(HANDOFF_PORT_RESULTS)/6_final.odb --need $(HANDOFF_PORT_SIGNOFF)/layout/final.odb \
		--unsigned $(HANDOFF_UNSIGNED)
	@$(HANDOFF_KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF_PORT_DIR).part/trb_port.gds --top trb_port
	@$(handoff_scan) $(HANDOFF_PORT_SIGNOFF)/layout/final.odb --level trb_port \
		--text $(HANDOFF_PORT_DIR).part/trb_port.scan.txt --csv $(HANDOFF_PORT_DIR).part/trb_port.scan.csv 2>&1 \
		| grep -v "^\[WARNING ORD-0039\]"; test -s $(HANDOFF_PORT_DIR).part/trb_port.scan.csv
	@$(handoff_files) manifest --level trb_port --dir $(HANDOFF_PORT_DIR).part \
		--made trb_port.scan.txt="handoff_scan.py on $(HANDOFF_PORT_SIGNOFF)/layout/final.odb" \
			trb_port.scan.csv="handoff_scan.py on $(HANDOFF_PORT_SIGNOFF)/layout/final.odb"
	@mv $(HANDOFF_PORT_DIR).part $(HANDOFF_PORT_DIR)

# TOP
# The top's LEF and Liberty are written here as the partition's abstract
# stage writes its own: one session for each corner, since with several
# corners loaded every view gets the slow corner's clock-to-output. Each
# session reads the SPEF that sign-off extracted, the SRAM's one view and
# the partition's view of its corner from the partition's hand-off.
HANDOFF_TOP_DIR := $(HANDOFF_OUT)/cocoa_trb
HANDOFF_TOP_LOGS := $(HANDOFF_OUT)/logs/cocoa_trb
handoff_view_libs = $(call handoff_corner_libs,$(1)) $(HANDOFF_SRAM_LIB) \
	$(HANDOFF_PORT_DIR)/trb_port_$(handoff_view_$(1)).lib

handoff-cocoa_trb: handoff-trb_port
	@rm -rf $(HANDOFF_TOP_DIR) $(HANDOFF_TOP_DIR).part $(HANDOFF_TOP_LOGS)
	@mkdir -p $(HANDOFF_TOP_LOGS)
	@$(foreach corner,$(HANDOFF_CORNERS),[ $(words $(call handoff_corner_libs,$(corner))) = 15 ] || { \
		echo "FAIL hand-off cocoa_trb: $(words $(call handoff_corner_libs,$(corner))) standard-cell libraries at $(corner), expected 15"; \
		exit 1; };)
	@$(handoff_files) collect --level cocoa_trb --dir $(HANDOFF_TOP_DIR).part --toml signoff/cocoa_trb.toml \
		--report $(HANDOFF_TOP_SIGNOFF)/report.json \
		--file cocoa_trb.gds=$(HANDOFF_TOP_RESULTS)/6_final.gds \
			$(call handoff_signoff_files,cocoa_trb,$(HANDOFF_TOP_SIGNOFF)) \
		--check $(HANDOFF_TOP_RESULTS)/6_final.odb \
		--need $(HANDOFF_TOP_SIGNOFF)/layout/final.odb $(HANDOFF_TOP_VIEW_SDC) \
			$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view_libs,$(corner))) \
		--unsigned $(HANDOFF_UNSIGNED)
	@placements=$$(grep -c "^ *trb_port " $(HANDOFF_TOP_DIR).part/cocoa_trb.v); \
	$(HANDOFF_KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF_TOP_DIR).part/cocoa_trb.gds --top cocoa_trb \
		--partition trb_port --placements $$placements --reference $(HANDOFF_PORT_DIR)/trb_port.gds
	@for corner in $(HANDOFF_CORNERS); do \
		case $$corner in SS) view=slow; libs="$(call handoff_view_libs,SS)";; \
			TT) view=typ; libs="$(call handoff_view_libs,TT)";; \
			FF) view=fast; libs="$(call handoff_view_libs,FF)";; esac; \
		if [ $$view = slow ]; then lef=$(HANDOFF_TOP_DIR).part/cocoa_trb.lef; else lef=; fi; \
		log=$(HANDOFF_TOP_LOGS)/views_$$view.log; \
		echo "openroad handoff_views.tcl: cocoa_trb $$view, log in $$log"; \
		HANDOFF_CORNER=$$view HANDOFF_LIBS="$$libs" HANDOFF_DESIGN=$(HANDOFF_TOP_SIGNOFF)/layout/final.odb \
		HANDOFF_SPEF=$(HANDOFF_TOP_DIR).part/cocoa_trb.$$corner.spef HANDOFF_SDC=$(HANDOFF_TOP_VIEW_SDC) \
		HANDOFF_WORK=$(HANDOFF_TOP_LOGS) HANDOFF_LIBERTY=$(HANDOFF_TOP_DIR).part/cocoa_trb_$$view.lib HANDOFF_LEF=$$lef \
		timeout 3600 $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_views.tcl >$$log 2>&1; \
		grep -qx "views complete: $$view" $$log && [ -s $(HANDOFF_TOP_DIR).part/cocoa_trb_$$view.lib ] \
			|| { echo "FAIL hand-off cocoa_trb: views at $$view failed, see $$log"; exit 1; }; \
		grep "^worst slack" $$log | sed "s/^/  $$view /"; \
	done
	@$(handoff_scan) $(HANDOFF_TOP_SIGNOFF)/layout/final.odb --level cocoa_trb \
		--partition trb_port=$(HANDOFF_PORT_DIR)/trb_port.scan.csv \
		--text $(HANDOFF_TOP_DIR).part/cocoa_trb.scan.txt --csv $(HANDOFF_TOP_DIR).part/cocoa_trb.scan.csv 2>&1 \
		| grep -v "^\[WARNING ORD-0039\]"; test -s $(HANDOFF_TOP_DIR).part/cocoa_trb.scan.csv
	@views="handoff_views.tcl on $(HANDOFF_TOP_SIGNOFF)/layout/final.odb with $(HANDOFF_TOP_VIEW_SDC)"; \
	scan="handoff_scan.py on $(HANDOFF_TOP_SIGNOFF)/layout/final.odb and trb_port.scan.csv"; \
	$(handoff_files) manifest --level cocoa_trb --dir $(HANDOFF_TOP_DIR).part \
		--made cocoa_trb.lef="$$views" $(foreach view,slow typ fast,cocoa_trb_$(view).lib="$$views and trb_port_$(view).lib") \
			cocoa_trb.scan.txt="$$scan" cocoa_trb.scan.csv="$$scan"
	@mv $(HANDOFF_TOP_DIR).part $(HANDOFF_TOP_DIR)

# BAD INPUT
# Results and sign-off folders that do not exist: every input is reported
# missing before anything is copied, and no hand-off folder is left.
HANDOFF_CASE := $(HANDOFF_OUT)/case
handoff-case:
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-trb_port HANDOFF_OUT=$(HANDOFF_CASE) \
		HANDOFF_PORT_RESULTS=$(HANDOFF_CASE)/no_results HANDOFF_PORT_SIGNOFF=$(HANDOFF_CASE)/no_signoff \
		HANDOFF_TOP_SIGNOFF=$(HANDOFF_CASE)/no_top_signoff >$(HANDOFF_CASE)/case.log 2>&1
	@grep "^FAIL hand-off" $(HANDOFF_CASE)/case.log
	@grep -q "^FAIL hand-off trb_port: missing $(HANDOFF_CASE)/no_signoff/parasitics/SS.spef$$" $(HANDOFF_CASE)/case.log
	@grep -q "^FAIL hand-off trb_port: missing $(HANDOFF_CASE)/no_signoff/report.json$$" $(HANDOFF_CASE)/case.log
	@grep -q "^FAIL hand-off trb_port: missing $(HANDOFF_CASE)/no_results/6_final.gds$$" $(HANDOFF_CASE)/case.log
	@test ! -e $(HANDOFF_CASE)/trb_port
	@echo "make handoff rejects missing results and sign-off folders"
