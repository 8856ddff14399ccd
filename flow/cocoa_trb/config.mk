export DESIGN_NAME = cocoa_trb
export DESIGN_NICKNAME = cocoa_trb
export PLATFORM = asap7

BLOCK_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

# ORFS runs its own hierarchical flow for any name in BLOCKS, so the
# project's list of blocks must not reach it.
override BLOCKS =

# SYNTHESIS
# The partition's views come from its abstract stage. Until it is routed,
# views written from its placed or CTS database stand in (PARTITION_VIEWS).
PARTITION_VIEWS ?= $(WORK_HOME)/results/asap7/trb_port/base
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export VERILOG_FILES = $(PROJECT_DIR)/rtl/trb_pkg.sv \
	$(PROJECT_DIR)/rtl/cocoa_trb.sv \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/trb_top_*.sv)) \
	$(addprefix $(PROJECT_DIR)/rtl/, trb_sync.sv trb_reset_sync.sv trb_clock_gate.sv trb_clock_mux.sv trb_sram.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(firstword $(wildcard $(PROJECT_DIR)/constraints/cocoa_trb.flow.sdc) \
	$(PROJECT_DIR)/constraints/cocoa_trb.func.sdc)

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_VIEWS)/trb_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PARTITION_VIEWS)/trb_port_slow.lib

export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
# Register names as the RTL gives them, for the comparison with the RTL
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth_names.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# Mapping keeps to LVT and RVT, and timing repair moves failing paths to SLVT.
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_BITS = 8

# DFFHQx4 has no scan twin and SDFH must stay free for resizing.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/trb_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/trb_port_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/trb_port_typ.lib
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# The die follows the partition's size. Across: a 10.8 um west margin, four
# partitions with 10 um channels and a 5.4 um east strip. Up: two rows of
# partitions, a 5.4 um strip at each edge and a 78.03 um spine. The rows keep
# one row height from the north and south edges, where the outer rails would
# lose their vias.
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_VIEWS)/trb_port.lef)
DIE_WIDTH := $(shell awk -v w=$(word 1,$(PARTITION_SIZE)) \
	'BEGIN { printf "%.3f", int((10.8 + 4 * w + 3 * 10.0 + 0.432 + 5.4) / 0.054 + 0.999) * 0.054 }')
DIE_HEIGHT := $(shell awk -v h=$(word 2,$(PARTITION_SIZE)) \
	'BEGIN { printf "%.3f", int((2 * 5.4 + 2 * h + 78.03) / 0.27 + 0.999) * 0.27 }')
CORE_TOP := $(shell awk 'BEGIN { printf "%.3f", $(DIE_HEIGHT) - 0.27 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0.27 $(DIE_WIDTH) $(CORE_TOP)
export MAX_ROUTING_LAYER = M7
# Clock nets route on M6 and M7, whose resistance is about a third of M4's
# and M5's. On the tree of 4_cts, global routing so gave the top's registers
# 96 ps less insertion at SS than on M4 to M7, with no overflow.
export MIN_CLK_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
# The M7 straps, VSS centred on the offset and VDD half a pitch east. The
# bank channels are sized on them too.
export M7_STRAP_WIDTH = 0.544
export M7_STRAP_PITCH = 10.8
export M7_STRAP_OFFSET = 2.0
export CHANNEL_STRAPS = 2
export POST_PDN_TCL = $(BLOCK_DIR)/edge_stacks.tcl
# Each partition gets an M7 strap of each rail near its centre line, where
# sign-off's drop analysis feeds its pin strips (partition_straps.tcl, from
# the end of edge_stacks.tcl).
export PARTITION_STRAPS_TCL = $(BLOCK_DIR)/partition_straps.tcl
export PARTITION_STRAP_REACH = 1.0
export PARTITION_STRAP_GAP = 0.3
export SCAN_TCL = $(COMMON_DIR)/scan.tcl
export SCAN_ENABLE_PORT = scan_en
export CONSTRAINTS_SDC = $(SDC_FILE)

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export TOP_SCAN_TCL = $(BLOCK_DIR)/scan.tcl
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SCAN_FIRST_STAGE_PATTERN = *sync.stage1*

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export COMMON_PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export SHIFT_CLOCKS = scan_clk
export CLOCK_GATE_FANOUT = 48
# The fast x12 and x16 buffers have less delay of their own than the stock
# BUFx24, which sets most of the insertion. The tree is SLVT.
export CLOCK_GATE_TREE_CELL = ICGx2_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUFFERS)} -root_buf $(CTS_ROOT_BUFFER)
export CTS_BRANCH_ARGS = $(CTS_ARGS)
# The partition's views carry no max_clock_tree_path on trc_clk, because
# its SDC puts a second clock on that pin. These are its first and last flop
# arrivals behind the pin in flat timing of top-route-8 with port-eco-5,
# less the pin's arrival on the views. Alone, from the driving cell of its
# SDC, it reads 130 to 150 ps at SS, and its CTS database read 117 to 154.
export PARTITION_TRACE_LATENCY = slow {110 130} fast {73 87}
# Global routing with clocks on M6 and M7 put the partitions' flops 44 and
# 49 ps behind the top's register mean at SS on two trees balanced at 4_cts,
# whose taps to the partition pins had narrow wire. The taps now take the
# trunk's wide rule too, which should win back about half of that.
export PARTITION_TAP_LEAD = 25
# Early leaves are delayed into a window of 60 ps at the placement estimate.
# At global routing the ungated registers under the taps came out 95 ps
# ahead of the gated ones on a tree whose estimate put them within 92 ps.
export CLOCK_SKEW_WINDOW = 60
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export MODE_SDC_TCL = $(COMMON_DIR)/mode_sdc.tcl
# The trc_clk trunk and its balanced split to the bank channels are placed
# by script, and the tree builder grows only the trees under the eight taps.
export CLOCK_TRUNK = 1
export CLOCK_TRUNK_X = 5.4
export CLOCK_TRUNK_SEGMENT = 80
export CLOCK_TRUNK_TCL = $(BLOCK_DIR)/clock_trunk.tcl
# Routing took up to 14.6 ps of the repair's 10 ps at the landing scan hops
# (-4.6 ps in shift at FF on top-route-8), and flat timing reads the hold of
# paths from the partitions' pins about 5 ps worse than their views.
export HOLD_SLACK_MARGIN = 15

# ROUTING
# The repair after global routing spent over 20 minutes on hold endpoints
# that it cannot mend, so the top is repaired once, after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
# After global routing, the ECO's edits and hold repair in each sign-off
# mode, on global-route parasitics. A second detailed route of the whole top
# after an ECO on the routed database would take longer than the first.
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_eco_ports.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_eco.tcl
# The early leaves are balanced again on global-route parasitics, into a
# window 20 ps inside the specification's 100 ps for detailed routing. On
# top-route-6's tree it added 200 delay buffers and left the registers
# within 468.2 to 527.8 ps at SS at global route. Routed without it, they
# spread over 417.9 to 547.5 ps.
export GRT_CLOCK_TCL = $(BLOCK_DIR)/grt_clock.tcl
export CLOCK_SKEW_WINDOW_GRT = 80
# Useful skew at the drain's beat credit (grt_clock.tcl): two delay buffers
# of their own on the leaf of its upper bits, about 40 ps at SS. Bit 0 had
# 224 ps to spare and a path of 86 ps from drain_ready, which missed hold by
# 13.1 ps at FF behind them (top-route-10); without them it met (top-route-11).
export CLOCK_LATE_PINS = u_drain.credit[1]*/CLK u_drain.credit[2]*/CLK
export CLOCK_LATE_STAGES = 2
# A clock pin over 35 ps at SS on global-route parasitics, or over 40 um
# from its leaf driver, gets a buffer of its own halfway from that driver
# (grt_clock.tcl). top-route-14's one miss (63.8 ps at TT, 66.5 at SS) had
# a 44 um wire, and its neighbours read 12 to 16 ps; of its 5,798 clock
# pins, 9 lay over 40 um from their driver and 2 read over 40 ps at SS.
export CLOCK_SINK_SLEW_GRT = 35
export CLOCK_SINK_DISTANCE_GRT = 40
export CLOCK_SINK_BUFFER = BUFx4f_ASAP7_75t_SL
# The router stops after 30 passes. Before the source pins were moved clear
# of the supply stacks (pin_access.tcl), it reached about 200 violations by
# its tenth pass and then mended about two a pass at three minutes each. With
# the hold delay buffers at global route it left one M3 spacing violation
# between a scan enable wire and a VSS stack after its 20th pass (6 before
# it), and a reroute of that net on the routed top ran its first pass over
# the whole design, slower than the first route.
export DETAILED_ROUTE_END_ITERATION = 30
export ECO_STEPS_TCL = $(COMMON_DIR)/eco_steps.tcl
export ECO_MODES = func shift
export ECO_SDC_FILES = $(PROJECT_DIR)/constraints/cocoa_trb.func.sdc $(PROJECT_DIR)/constraints/cocoa_trb.shift.sdc
# The top has no src_clk register of its own, so sign-off times the source
# inputs from the clock's edge at the port, while the partitions' registers
# see it after their own tree. Flat timing judges their hold, and the repair
# buys none here.
export ECO_HOLD_EXCLUDE = src_valid* src_data*
# Endpoints that the hold repair at global route leaves under its margin get
# delay buffers of this cell beside their pins (grt_eco.tcl).
export ECO_HOLD_LEFTOVER_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_LEFTOVER_ROUNDS = 4
# Flat timing counts the scan_out budgets from the hierarchy's mean scan_clk
# arrival. On top-route-15's final database the shift SDC's hold check at
# scan_out[0] took its reference clock at 470.1 ps with the uncertainty, and
# flat timing at 609.6 ps. The repairs in shift mode hold these ports to
# 150 ps after the reference, 10 ps over flat timing's (mode_sdc.tcl).
export ECO_SHIFT_OUTPUT_HOLD_PORTS = scan_out*
export ECO_SHIFT_OUTPUT_HOLD = 150
export ECO_SETUP_EXCLUDE = src_ready*
export ECO_SETUP_MARGIN = 30
# Routing raised one data pin's slew to 0.3212 ns past the 20% margin
# (u_buffer.u_bank7.held_data[24], top-route-10).
export ECO_SLEW_MARGIN = 25
# The slew repair at global route also splits every wire over 150 um
# (grt_eco.tcl). In top-route-12, nets of 212 to 280 um behind the
# resizer's new buffers ran on M2 to M4 and read 0.43 to 0.47 ns at the end
# of the stage. Slew grows with the square of the length, and 0.458 ns
# routed on 212 um gives 0.24 ns, the margin's target, at about 150 um. In
# a trial session on top-route-12's global-route database, the bound split
# 117 more wires (124 buffers) and left no pin over its limit.
export ECO_MAX_WIRE_LENGTH = 150
# Inputs of the partitions still over 250 ps at global route after the slew
# repair get a buffer beside the pin (grt_eco.tcl), since their views set no
# limit. Routing raised slews by up to 20% over global route, which keeps
# them under the 320 ps that the cells behind the pins allow.
export PARTITION_MASTER = trb_port
export PARTITION_INPUT_SLEW = 250
export PARTITION_INPUT_BUFFER = BUFx4f_ASAP7_75t_R

# FINISH
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
# Setup on the routed database by VT swap (eco_vt.tcl). Global route read
# the control paths of top-route-12 at +2.2 ps and sign-off at -7.7 ps.
export ECO_VT_SETUP_MARGIN = 10
export ECO_VT_MAX_SWAPS = 40
# Hold misses at partition pins are mended by the same swap on the cells
# that clock only that partition's pin (eco_vt.tcl), to 10 ps over zero,
# since one corner a session at sign-off reads a few ps off this session's.
export ECO_VT_HOLD_MARGIN = 10
# The beat credit's late delay cells take SLVT on the routed database
# (eco_vt.tcl), which keeps them within sign-off's port-register skew.
export ECO_VT_CLOCK_CELLS = late_delay_*

# The partitions' layout goes into the GDS. The SRAMs have none.
PARTITION_LAYOUT ?= $(WORK_HOME)/results/asap7/trb_port/base
export ADDITIONAL_GDS = $(PARTITION_LAYOUT)/6_final.gds

# ABSTRACT
