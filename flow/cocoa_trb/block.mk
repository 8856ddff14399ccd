TOP := cocoa_trb
TOP_SCRATCH := $(BUILD)/flow_top
EARLY_VIEWS := $(TOP_SCRATCH)/trb_port

LEVELS += $(TOP)
# The top's repairs run at global route. An ECO on the routed top that
# routed only the changed nets ended its first pass at 3,846 violations
# after 51 minutes on 5 threads, 2,013 of them M1 spacing, and was stopped
# (record 28), and routing the whole top afresh would take longer than its
# first route. Its final stage makes only the ECO that needs no routing:
# setup by swapping cells to their SLVT flavour (eco_vt.tcl), on parasitics
# extracted from the routed database.
final_eco_vt = run+RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl+RUN_LOG_NAME_STEM=6_0_eco_vt+ECO_INPUT=5_route+ECO_OUTPUT=6_1_fill
final_runs_$(TOP) = $(final_extract) $(final_eco_vt) $(final_report)
ifeq ($(filter $(TOP),$(BLOCKS)),)
$(eval $(call block_rules,$(TOP)))
endif

# PARTITION VIEWS
# PARTITION_STAGE = abstract takes the views of the routed partition. With
# PARTITION_STAGE = early they are written from its CTS database, or from its
# placed one before that, and the partition's own flow is not started.
# PARTITION_VIEWS on the command line names a folder of views instead.
PARTITION_STAGE ?= abstract
partition_results = $(WORK_HOME)/results/asap7/trb_port/base
view_source = $(if $(wildcard $(partition_results)/4_cts.odb),4_cts,3_place)

ifneq ($(origin PARTITION_VIEWS),command line)
ifeq ($(PARTITION_STAGE),early)
export PARTITION_VIEWS := $(EARLY_VIEWS)
synth-$(TOP): early-views-trb_port
else
synth-$(TOP): abstract-trb_port
endif
endif

.PHONY: early-views-trb_port
early-views-trb_port:
	@test -f $(partition_results)/3_place.odb || { echo "trb_port has no placed database yet"; exit 1; }
	mkdir -p $(EARLY_VIEWS)
	for corner in slow typ fast; do \
		$(call orfs,trb_port) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/partition_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner LOG_DIR=$(EARLY_VIEWS) CORNERS=$$corner \
			VIEW_SOURCE=$(view_source) VIEWS_DIR=$(EARLY_VIEWS) || exit 1; \
	done

# SPINE CONGESTION
.PHONY: congestion-$(TOP)
congestion-$(TOP): place-$(TOP)
	mkdir -p $(TOP_SCRATCH)/congestion
	$(call run_script,$(TOP),flow/$(TOP)/congestion.tcl,3_congestion) CONGESTION_DIR=$(TOP_SCRATCH)/congestion

# TRC_CLK INSERTION AND SKEW
.PHONY: clock-$(TOP)
clock-$(TOP):
	for corner in slow fast; do \
		$(call run_script,$(TOP),flow/$(TOP)/clock_report.tcl,$(REPORT_STAGE)_clock_$$corner) \
			REPORT_STAGE=$(REPORT_STAGE) CORNERS=$$corner || exit 1; \
	done
