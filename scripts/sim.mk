# NETLIST SIMULATION
# Both checks simulate the final netlists of both levels. The top's netlist
# holds trb_port as a black box, so the partition's netlist is compiled with it.
TOP_RESULTS ?= build/orfs/results/asap7/cocoa_trb/base
PORT_RESULTS ?= build/orfs/results/asap7/trb_port/base
SIM_JOBS ?= 2
SIM_OUT := $(CURDIR)/build/own_checks
PORT_NETLIST = $(PORT_RESULTS)/6_final.v
TOP_NETLIST = $(TOP_RESULTS)/6_final.v

.PHONY: own-sim scan-shift scan-shift-case netlist-xcheck netlist-xcheck-case ready-gate-case
own-sim:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k scan-shift scan-shift-case netlist-xcheck netlist-xcheck-case \
		ready-gate-case

# Scan shift
# The top's trc_clk mux sends scan_clk to the partition's trc_clk pin in
# shift mode, so the partition's bench drives both pins from scan_clk.
scan-shift:
	status=0; \
	$(PYTHON) scripts/scan_shift.py --netlist $(PORT_NETLIST) --top trb_port --scan-clock-copies trc_clk \
		--jobs $(SIM_JOBS) --out $(SIM_OUT)/scan_shift/trb_port || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(TOP_NETLIST) $(PORT_NETLIST) --top cocoa_trb \
		--jobs $(SIM_JOBS) --out $(SIM_OUT)/scan_shift/cocoa_trb || status=1; \
	exit $$status

# Chain 1 of this netlist has a flop with SE tied low, chain 2 an open SI,
# and flop h0 is on no chain.
scan-shift-case:
	@mkdir -p $(SIM_OUT)/scan_shift
	-$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_broken_chain.v --top scan_case \
		--name case --jobs $(SIM_JOBS) --out $(SIM_OUT)/scan_shift/case >$(SIM_OUT)/scan_shift/case.log 2>&1
	@cat $(SIM_OUT)/scan_shift/case.log
	@grep -q "^  chain 0: PASS 3 flops, 4 inversions, 1 lockup latches, seen after 3 shifts, not inverted" \
		$(SIM_OUT)/scan_shift/case.log
	@grep -q "^  chain 1: FAIL 3 flops, 3 inversions, 0 lockup latches, pattern never seen" $(SIM_OUT)/scan_shift/case.log
	@grep -q "^  chain 2 not traced: k1/SI is not connected" $(SIM_OUT)/scan_shift/case.log
	@grep -q "^  3 scan flops on no chain: k0 k1 h0$$" $(SIM_OUT)/scan_shift/case.log
	@grep -q "^FAIL scan shift case: 2 of 3 chains failed, 2 structure problems" $(SIM_OUT)/scan_shift/case.log
	@echo "scan_shift.py rejects tests/cases/scan_shift_broken_chain.v"

# Four-state reset
netlist-xcheck:
	status=0; \
	$(PYTHON) scripts/netlist_xcheck.py --netlist $(PORT_NETLIST) --top trb_port \
		--out $(SIM_OUT)/netlist_xcheck/trb_port || status=1; \
	$(PYTHON) scripts/netlist_xcheck.py --netlist $(TOP_NETLIST) $(PORT_NETLIST) --top cocoa_trb \
		--idle hready=1 hsize=2 --out $(SIM_OUT)/netlist_xcheck/cocoa_trb || status=1; \
	exit $$status

# The flop behind cfg_ack in this netlist has no reset.
netlist-xcheck-case:
	@mkdir -p $(SIM_OUT)/netlist_xcheck
	-$(PYTHON) scripts/netlist_xcheck.py --netlist tests/cases/netlist_xcheck_no_reset.v --top xcheck_case \
		--name case --out $(SIM_OUT)/netlist_xcheck/case >$(SIM_OUT)/netlist_xcheck/case.log 2>&1
	@tail -n 2 $(SIM_OUT)/netlist_xcheck/case.log
	@grep -q "^  final word_valid=0 cfg_ack=x$$" $(SIM_OUT)/netlist_xcheck/case.log
	@grep -q "^FAIL netlist xcheck case: unknown cfg_ack ([0-9]* samples), " $(SIM_OUT)/netlist_xcheck/case.log
	@echo "netlist_xcheck.py rejects tests/cases/netlist_xcheck_no_reset.v"

# Ready gate of the trace reset
# A trace reset of 1 ns lets the src_clk copy open the src_ready gate before
# the restart has taken the ready flop low, so the assertion in trb_port must
# stop that run. The same bench with a reset of the specification's minimum
# length must pass. Verilator builds it with the flags of the partition's bench.
READY_GATE_OUT = $(SIM_OUT)/ready_gate
PORT_RTL = $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/trb_port.json"))["files"])')

ready-gate-case:
	@mkdir -p $(READY_GATE_OUT)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		--Mdir $(READY_GATE_OUT)/obj --prefix Vbench --top-module ready_gate_case_tb -o bench \
		tb/cells_xcheck.sv $(PORT_RTL) tests/cases/ready_gate_case_tb.sv >$(READY_GATE_OUT)/build.log 2>&1
	$(MAKE) --no-print-directory -s -C $(READY_GATE_OUT)/obj -f Vbench.mk -j $(SIM_JOBS) \
		OPT_FAST=-O1 OPT_GLOBAL=-O1 >>$(READY_GATE_OUT)/build.log 2>&1
	-$(READY_GATE_OUT)/obj/bench +trc_reset_ns=17 >$(READY_GATE_OUT)/good.log 2>&1
	@grep -v "^- " $(READY_GATE_OUT)/good.log
	@grep -qx "gate opened 2 times, 0 of them with the ready flop high" $(READY_GATE_OUT)/good.log
	@! grep -q "%Error" $(READY_GATE_OUT)/good.log
	@grep -qx "BENCH PASS" $(READY_GATE_OUT)/good.log
	-$(READY_GATE_OUT)/obj/bench +trc_reset_ns=1 >$(READY_GATE_OUT)/bad.log 2>&1
	@grep -v "^- " $(READY_GATE_OUT)/bad.log
	@grep -q "^gate opens at the src_clk edge at [0-9.]* ns with the ready flop 1$$" $(READY_GATE_OUT)/bad.log
	@grep -q "^\[[0-9]*\] %Error: trb_port.sv:[0-9]*: Assertion failed in ready_gate_case_tb.dut: 'assert' failed.$$" \
		$(READY_GATE_OUT)/bad.log
	@! grep -q "BENCH PASS" $(READY_GATE_OUT)/bad.log
	@echo "the ready gate assertion in trb_port rejects a 1 ns trace reset and passes one of 17 ns"
