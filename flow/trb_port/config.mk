export DESIGN_NAME = trb_port
export DESIGN_NICKNAME = trb_port
export PLATFORM = asap7

BLOCK_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_DIR)/rtl/trb_pkg.sv \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/trb_port*.sv)) \
	$(addprefix $(PROJECT_DIR)/rtl/, trb_sync.sv trb_reset_sync.sv trb_clock_gate.sv trb_clock_mux.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(firstword $(wildcard $(addprefix $(PROJECT_DIR)/constraints/trb_port., flow.sdc func.sdc)) \
	$(PROJECT_DIR)/build/scratch/trb_port.sdc)

export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# Mapping keeps to LVT and RVT. Timing repair then moves only the cells of
# failing paths to SLVT, which keeps their share under the 32% limit.
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_BITS = 8

# The platform sets its own list after reading this file, so override keeps
# this one. DFFHQx4 has no scan twin and SDFH must stay free for resizing.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# Core at 58% of the routed cell area of the first outline (4,288.8 um2),
# 2,253 sites by 226 rows, and four rows of margin for pin access.
export CORE_AREA = 1.08 1.08 122.742 62.10
export DIE_AREA = 0 0 123.822 63.18
export PLANNED_UTILIZATION = 0.58
export MAX_ROUTING_LAYER = M6
export NORTH_PINS = src_*
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export SCAN_TCL = $(COMMON_DIR)/scan.tcl
export SCAN_ENABLE_PORT = scan_en
export CONSTRAINTS_SDC = $(SDC_FILE)

# PLACEMENT
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export SCAN_CHAINS = 4
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SCAN_FIRST_STAGE_PATTERN = *sync.stage1*

# CLOCK TREE
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export COMMON_PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export SHIFT_CLOCKS = scan_clk*
export CLOCK_GATE_FANOUT = 32
# The stock tree takes BUFx24, whose own delay sets the insertion. The fast
# x12 and x16 buffers keep it within the 350 ps of src_clk, and in SLVT they
# shorten the trc_clk share of the insertion across the hierarchy.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export COMMON_POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export SCAN_REORDER_TCL = $(COMMON_DIR)/scan_reorder.tcl
# Hold inside a block reads a few ps worse in flat timing than alone, so the
# block keeps 10 ps in hand.
export HOLD_SLACK_MARGIN = 10

# FINISH
# The ECO mends on the routed database what sign-off finds there (port
# buffers, names, slew, hold in each mode) and writes 6_1_fill.odb, routed
# afresh. Routing only the changed nets among the existing wires started
# over twice in 40 minutes, each time on a scan enable pin without an
# access point (DRT-1231) on a net that the ECO had not touched, and its
# second pass still had 1,161 violations, most of them M1 and M2 spacing.
export ECO_TCL = $(COMMON_DIR)/eco.tcl
export ECO_EXTRACT_TCL = $(COMMON_DIR)/eco_extract.tcl
export ECO_STEPS_TCL = $(COMMON_DIR)/eco_steps.tcl
export ECO_MODES = func shift
export ECO_REROUTE = all
export ECO_SDC_FILES = $(PROJECT_DIR)/constraints/trb_port.func.sdc $(PROJECT_DIR)/constraints/trb_port.shift.sdc
# port-route-58b missed setup by 30.7 ps on the 833 ps bound of the
# configuration crossing, behind two hold buffers from the repair after the
# tree that its routed hold check no longer needs (+100.6 ps at FF through
# them), and slew by 3.3 ps at 4 clock gate enables. Its ECO read +1.6 ps
# on that path with the parasitics of the first route, so routing afresh
# cost it 32 ps: the margin covers that.
export ECO_SETUP_MARGIN = 45
# In shift mode the configuration crossing runs from the trc_clk tree to
# the src side's mask and match flops, about 120 ps later. Routing afresh
# took 22 ps of hold from it: u_config.mask[79] read +13.4 ps at FF before
# the ECO and -8.4 ps at sign-off (first port-eco-7 database). The ECO
# repairs these flops with 20 ps more than the 8 ps of the specification.
export ECO_SHIFT_HOLD_PINS = u_config.mask*/CLK u_config.match*/CLK
export ECO_SHIFT_HOLD_UNCERTAINTY = 28
# Routing afresh raised the slew of an enable net by 9% over the ECO's
# estimate (port-eco-5), so slew is repaired 15% inside the limit.
export ECO_SLEW_MARGIN = 15

# ABSTRACT
# Named here so that the views are written again when the script changes.
export ABSTRACT_TCL = $(COMMON_DIR)/abstract.tcl
