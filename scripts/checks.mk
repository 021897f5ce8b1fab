# Own checks of scan shift, scan chain count, reset, beat counters, clock gating, clock latency, threshold flavors
# and idle power, each with its bad-input case

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_WORK = $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS = $(CHECKS_ROOT)/build/flow/results/asap7/blanding_atr/base
CHECKS_REPORTS = $(CHECKS_ROOT)/build/flow/reports/asap7/blanding_atr/base
CHECKS_OPENROAD = timeout 600 openroad -no_init -no_splash -exit
FLOW_HOME ?= /opt/orfs/flow

# The routed database once there is one, else the placed one
CHECK_ODB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb) $(CHECKS_RESULTS)/3_place.odb)

CHECKS_RTL = $(shell python3 -c 'import json; print(*json.load(open("$(CHECKS_ROOT)/design.json"))["files"])')

.PHONY: checks checks_faults
.PHONY: check_scan_shift check_scan_shift_fault check_scan_chains check_scan_chains_fault
.PHONY: check_reset_x check_reset_x_fault check_fifo_reset check_fifo_reset_fault
.PHONY: check_beat_count check_beat_count_fault
.PHONY: check_gate_coverage check_gate_coverage_fault check_vt_share check_vt_share_fault
.PHONY: check_idle_power check_idle_power_fault check_idle_power_fault_lanes
.PHONY: check_clock_targets check_clock_targets_fault

checks: check_scan_shift check_scan_chains check_reset_x check_fifo_reset check_beat_count check_gate_coverage check_vt_share \
  check_clock_targets check_idle_power

checks_faults: check_scan_shift_fault check_scan_chains_fault check_reset_x_fault check_fifo_reset_fault check_beat_count_fault \
  check_gate_coverage_fault check_vt_share_fault check_clock_targets_fault check_idle_power_fault check_idle_power_fault_lanes

# Scan shift in the netlist of a database
check_scan_shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECK_ODB) --work $(CHECKS_WORK)/scan_shift

check_scan_shift_fault:
	@mkdir -p $(CHECKS_WORK)/faults
	CHECK_ODB=$(CHECK_ODB) FAULT_ODB=$(CHECKS_WORK)/faults/scan_cut.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/faults/scan_cut.tcl
	@python3 $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_WORK)/faults/scan_cut.odb \
	  --chains $(CHECKS_REPORTS)/scan_chains.txt --work $(CHECKS_WORK)/scan_shift_fault \
	  > $(CHECKS_WORK)/faults/scan_shift.log 2>&1; status=$$?; cat $(CHECKS_WORK)/faults/scan_shift.log; \
	  if [ $$status -eq 0 ]; then echo "check_scan_shift accepted the cut chain."; exit 1; fi
	@grep -q "^ *7 .* FAIL, the pattern does not come back" $(CHECKS_WORK)/faults/scan_shift.log && \
	  grep -q "^FAIL: 1 of " $(CHECKS_WORK)/faults/scan_shift.log || \
	  { echo "check_scan_shift failed for another reason than chain 7."; exit 1; }
	@echo "check_scan_shift rejects the cut chain, as it must."

# Chain count of the documents and the RTL, and the chain table, against the chains stitched in a database
check_scan_chains:
	python3 $(CHECKS_ROOT)/scripts/scan_chains.py $(CHECK_ODB) --work $(CHECKS_WORK)/scan_chains

check_scan_chains_fault:
	@mkdir -p $(CHECKS_WORK)/faults
	sed 's/``SCAN_CHAINS`` is 25\b/``SCAN_CHAINS`` is 24/' $(CHECKS_ROOT)/doc/interface.rst > $(CHECKS_WORK)/faults/interface_24.rst
	@[ "$$(grep -c '``SCAN_CHAINS`` is 24' $(CHECKS_WORK)/faults/interface_24.rst)" = 1 ] || \
	  { echo "The sed did not set SCAN_CHAINS to 24 in the copy of the interface description."; exit 1; }
	@python3 $(CHECKS_ROOT)/scripts/scan_chains.py $(CHECK_ODB) --interface $(CHECKS_WORK)/faults/interface_24.rst \
	  --work $(CHECKS_WORK)/scan_chains_fault > $(CHECKS_WORK)/faults/scan_chains.log 2>&1; status=$$?; \
	  cat $(CHECKS_WORK)/faults/scan_chains.log; \
	  if [ $$status -eq 0 ]; then echo "check_scan_chains accepted SCAN_CHAINS = 24."; exit 1; fi
	@grep -q "^FAIL: SCAN_CHAINS is 24 in the interface description (.*/interface_24.rst), and the stitched netlist has 25 chains\.$$" \
	  $(CHECKS_WORK)/faults/scan_chains.log || \
	  { echo "check_scan_chains failed for another reason than the count of 24."; exit 1; }
	@echo "check_scan_chains rejects the interface description stating 24 chains, as it must."

# Control outputs known after reset, in a four-state simulation of the RTL.
# $(1) work folder, $(2) root of the RTL
define reset_x_simulation
	@mkdir -p $(1)
	iverilog -g2012 -s reset_xcheck_tb -o $(1)/simulation.vvp \
	  $(CHECKS_ROOT)/tests/reset_xcheck_tb.sv $(CHECKS_ROOT)/tests/models/ICGx2_ASAP7_75t_R.v \
	  $(2)/rtl/memories/*.sv $(addprefix $(2)/,$(CHECKS_RTL)) > $(1)/compile.log 2>&1 || \
	  { cat $(1)/compile.log; exit 1; }
endef

check_reset_x:
	$(call reset_x_simulation,$(CHECKS_WORK)/reset_x,$(CHECKS_ROOT))
	@timeout 300 vvp -n $(CHECKS_WORK)/reset_x/simulation.vvp > $(CHECKS_WORK)/reset_x/simulation.log 2>&1; \
	  status=$$?; cat $(CHECKS_WORK)/reset_x/simulation.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS:" $(CHECKS_WORK)/reset_x/simulation.log

check_reset_x_fault:
	@rm -rf $(CHECKS_WORK)/reset_x_fault
	@mkdir -p $(CHECKS_WORK)/reset_x_fault
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_WORK)/reset_x_fault/
	patch -p1 -s -d $(CHECKS_WORK)/reset_x_fault < $(CHECKS_ROOT)/tests/faults/trig_valid_reset.patch
	$(call reset_x_simulation,$(CHECKS_WORK)/reset_x_fault,$(CHECKS_WORK)/reset_x_fault)
	@timeout 300 vvp -n $(CHECKS_WORK)/reset_x_fault/simulation.vvp > $(CHECKS_WORK)/reset_x_fault/simulation.log 2>&1; \
	  status=$$?; cat $(CHECKS_WORK)/reset_x_fault/simulation.log; \
	  if [ $$status -eq 0 ]; then echo "check_reset_x accepted the unreset trig_valid."; exit 1; fi
	@grep -q "trig_valid x" $(CHECKS_WORK)/reset_x_fault/simulation.log || \
	  { echo "check_reset_x failed for another reason than trig_valid."; exit 1; }
	@echo "check_reset_x rejects the unreset trig_valid, as it must."

# FIFO reset handshake of beat_fifo on its own (Icarus): short pulses with one reset copy an edge late, the core's
# copy released before the rx copy acts, and close pulses through reset_sync copies of both pins, each of which can
# act an edge late. Bad inputs: each of the five patches in tests/faults/fifo_*.patch.
# $(1) work folder, $(2) root of the RTL
define fifo_reset_simulation
	@mkdir -p $(1)
	iverilog -g2012 -s fifo_reset_tb -o $(1)/simulation.vvp $(CHECKS_ROOT)/tests/fifo_reset_tb.sv \
	  $(2)/rtl/memories/*.sv $(2)/rtl/sync_cell.sv $(2)/rtl/regfile_64x64_2c.sv $(2)/rtl/reset_sync.sv \
	  $(2)/rtl/beat_fifo.sv \
	  > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }
	@timeout 120 vvp -n $(1)/simulation.vvp > $(1)/simulation.log 2>&1; echo $$? > $(1)/status; cat $(1)/simulation.log
endef

check_fifo_reset:
	$(call fifo_reset_simulation,$(CHECKS_WORK)/fifo_reset,$(CHECKS_ROOT))
	@[ "$$(cat $(CHECKS_WORK)/fifo_reset/status)" = 0 ] && grep -q "^PASS:" $(CHECKS_WORK)/fifo_reset/simulation.log

# One bad input: $(1) work folder, $(2) patch, $(3) what the patch breaks, $(4) the failure the check must report
define fifo_reset_fault
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r $(CHECKS_ROOT)/rtl $(1)/
	patch -p1 -s -d $(1) < $(CHECKS_ROOT)/tests/faults/$(2)
	$(call fifo_reset_simulation,$(1),$(1))
	@if [ "$$(cat $(1)/status)" = 0 ]; then echo "check_fifo_reset accepted $(3)."; exit 1; fi
	@grep -q "$(4)" $(1)/simulation.log || \
	  { echo "check_fifo_reset failed for another reason than: $(4)."; exit 1; }
	@echo "check_fifo_reset rejects $(3), as it must."
endef

# Failures with commas or unpaired parentheses, which a call argument cannot hold
FIFO_SHORT_WAIT_FAILURE = 0 beats left the FIFO after the pulse, 1 expected (the start beat sent at release)
FIFO_SEEN_IN_RESET_FAILURE = left the FIFO at core edge base + [0-9.]*, after the read side's reset acted
FIFO_SINGLE_EDGE_FAILURE = case G (write side reset at one rx edge, its flag taken an edge late): the read side's wait has not ended
FIFO_ONE_LOW_FAILURE = case H (write side ran two edges between pulses, both flag changes taken late): beat [0-9a-f]*, written at rx edge base + 11.3 before the second reset acted, left the FIFO

check_fifo_reset_fault:
	$(call fifo_reset_fault,$(CHECKS_WORK)/fifo_reset_fault,fifo_write_wait.patch,the write side without its wait,case E (two close pulses and a third with the core copy late): the first start beat after the last pulse was refused as full)
	$(call fifo_reset_fault,$(CHECKS_WORK)/fifo_short_fault,fifo_write_wait_short.patch,the write side's wait of one edge,$(FIFO_SHORT_WAIT_FAILURE))
	$(call fifo_reset_fault,$(CHECKS_WORK)/fifo_seen_fault,fifo_read_seen_in_reset.patch,the read side's seen bit taken in reset,$(FIFO_SEEN_IN_RESET_FAILURE))
	$(call fifo_reset_fault,$(CHECKS_WORK)/fifo_single_edge_fault,fifo_write_single_edge.patch,the write side's reset of one edge not held,$(FIFO_SINGLE_EDGE_FAILURE))
	$(call fifo_reset_fault,$(CHECKS_WORK)/fifo_one_low_fault,fifo_read_one_low.patch,the read side's wait ending at one low edge,$(FIFO_ONE_LOW_FAILURE))

# Beat counters of both lanes past 2^24 beats from an arm, in a Verilator run of the RTL.
# $(1) work folder, $(2) root of the RTL
define beat_count_build
	@mkdir -p $(1)
	timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 3 --Mdir $(1)/obj --top-module beat_count_tb \
	  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  $(CHECKS_ROOT)/tests/beat_count_tb.sv $(CHECKS_ROOT)/tests/models/ICGx2_ASAP7_75t_R.v \
	  $(2)/rtl/memories/*.sv $(addprefix $(2)/,$(CHECKS_RTL)) > $(1)/build.log 2>&1 || \
	  { cat $(1)/build.log; exit 1; }
endef

check_beat_count:
	$(call beat_count_build,$(CHECKS_WORK)/beat_count,$(CHECKS_ROOT))
	@timeout 300 $(CHECKS_WORK)/beat_count/obj/Vbeat_count_tb > $(CHECKS_WORK)/beat_count/simulation.log 2>&1; \
	  status=$$?; cat $(CHECKS_WORK)/beat_count/simulation.log; \
	  [ $$status -ne 124 ] || echo "beat_count_tb timed out after 300 s."; \
	  [ $$status -eq 0 ] && grep -q "^PASS:" $(CHECKS_WORK)/beat_count/simulation.log && \
	  ! grep -q "^FAIL:" $(CHECKS_WORK)/beat_count/simulation.log

# The top byte of both lanes' beat counters cleared in every cycle. The sed forces the top byte's clear in
# match_lane, which both lanes instantiate. Without their top byte the counts read 300 and 261.
check_beat_count_fault:
	@rm -rf $(CHECKS_WORK)/beat_count_fault
	@mkdir -p $(CHECKS_WORK)/beat_count_fault
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_WORK)/beat_count_fault/
	sed -i '/if (!core_rst_n || arm) begin/{N;s/if (!core_rst_n || arm)\( begin\n *beat_count\)/if (k == 3 || !core_rst_n || arm)\1/}' \
	  $(CHECKS_WORK)/beat_count_fault/rtl/match_lane.sv
	@[ "$$(grep -cF 'if (k == 3 || !core_rst_n || arm) begin' $(CHECKS_WORK)/beat_count_fault/rtl/match_lane.sv)" = 1 ] || \
	  { echo "The sed did not force the top byte's clear in match_lane.sv."; exit 1; }
	$(call beat_count_build,$(CHECKS_WORK)/beat_count_fault,$(CHECKS_WORK)/beat_count_fault)
	@timeout 300 $(CHECKS_WORK)/beat_count_fault/obj/Vbeat_count_tb > $(CHECKS_WORK)/beat_count_fault/simulation.log 2>&1; \
	  status=$$?; cat $(CHECKS_WORK)/beat_count_fault/simulation.log; \
	  [ $$status -ne 124 ] || echo "beat_count_tb timed out after 300 s."; \
	  if [ $$status -eq 0 ]; then echo "check_beat_count accepted the cleared top byte."; exit 1; fi
	@grep -q "^FAIL: BEATS_A read 0x0000012c, expected 0x0100012c" $(CHECKS_WORK)/beat_count_fault/simulation.log && \
	  grep -q "^FAIL: BEATS_B read 0x00000105, expected 0x01000105" $(CHECKS_WORK)/beat_count_fault/simulation.log || \
	  { echo "check_beat_count failed for another reason than the top byte."; exit 1; }
	@echo "check_beat_count rejects the cleared top byte of the beat counters, as it must."

# Share of core_clk flops behind the regional clock gates
check_gate_coverage:
	CHECK_ODB=$(CHECK_ODB) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/gate_coverage.tcl

check_gate_coverage_fault:
	@mkdir -p $(CHECKS_WORK)/faults
	CHECK_ODB=$(CHECK_ODB) FAULT_ODB=$(CHECKS_WORK)/faults/gate_bypass.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/faults/gate_bypass.tcl
	@CHECK_ODB=$(CHECKS_WORK)/faults/gate_bypass.odb $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/gate_coverage.tcl \
	  > $(CHECKS_WORK)/faults/gate_coverage.log 2>&1; status=$$?; cat $(CHECKS_WORK)/faults/gate_coverage.log; \
	  if [ $$status -eq 0 ]; then echo "check_gate_coverage accepted the bypassed gate."; exit 1; fi
	@grep -q "FLW-1076" $(CHECKS_WORK)/faults/gate_coverage.log || \
	  { echo "check_gate_coverage failed for another reason than the share."; exit 1; }
	@echo "check_gate_coverage rejects the bypassed lane A gate, as it must."

# SLVT share of the standard cells
check_vt_share:
	CHECK_ODB=$(CHECK_ODB) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/vt_share.tcl

check_vt_share_fault:
	@mkdir -p $(CHECKS_WORK)/faults
	CHECK_ODB=$(CHECK_ODB) FAULT_ODB=$(CHECKS_WORK)/faults/slvt_swap.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/faults/slvt_swap.tcl
	@CHECK_ODB=$(CHECKS_WORK)/faults/slvt_swap.odb $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/vt_share.tcl \
	  > $(CHECKS_WORK)/faults/vt_share.log 2>&1; status=$$?; cat $(CHECKS_WORK)/faults/vt_share.log; \
	  if [ $$status -eq 0 ]; then echo "check_vt_share accepted the swapped cells."; exit 1; fi
	@grep -q "FLW-0992" $(CHECKS_WORK)/faults/vt_share.log || \
	  { echo "check_vt_share failed for another reason than the share."; exit 1; }
	@echo "check_vt_share rejects the SLVT swap, as it must."

# Clock latency by region at both corners, and the core_clk targets at the slow corner
check_clock_targets:
	@status=0; for corner in slow fast; do \
	  CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(CHECKS_OPENROAD) -threads 4 $(CHECKS_ROOT)/scripts/clock_targets.tcl || status=1; \
	done; exit $$status

check_clock_targets_fault:
	@mkdir -p $(CHECKS_WORK)/faults
	CHECK_ODB=$(CHECK_ODB) FAULT_ODB=$(CHECKS_WORK)/faults/clock_delay.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/faults/clock_delay.tcl
	@CHECK_ODB=$(CHECKS_WORK)/faults/clock_delay.odb CHECK_CORNER=slow CHECK_WORK=$(CHECKS_WORK)/faults/clock_targets \
	  FLOW_HOME=$(FLOW_HOME) $(CHECKS_OPENROAD) -threads 4 $(CHECKS_ROOT)/scripts/clock_targets.tcl \
	  > $(CHECKS_WORK)/faults/clock_targets.log 2>&1; status=$$?; cat $(CHECKS_WORK)/faults/clock_targets.log; \
	  if [ $$status -eq 0 ]; then echo "check_clock_targets accepted the delayed leaf buffer."; exit 1; fi
	@grep -q "FLW-0956" $(CHECKS_WORK)/faults/clock_targets.log || \
	  { echo "check_clock_targets failed for another reason than the spread."; exit 1; }
	@latest=$$(sed -n 's/.*FLW-0956.* to \([^ ]*\) at [0-9.]* ps, above.*/\1/p' $(CHECKS_WORK)/faults/clock_targets.log); \
	  grep -qxF "$$latest" $(CHECKS_WORK)/faults/clock_delay_sinks.txt || \
	  { echo "The latest core_clk sink, $$latest, is none of those behind the delay buffers."; exit 1; }
	@echo "check_clock_targets rejects the delayed leaf buffer in lane A, as it must."

# Standard-cell power with both links idle against full load, from a gate-level workload run
check_idle_power:
	python3 $(CHECKS_ROOT)/scripts/idle_power.py $(CHECK_ODB) --work $(CHECKS_WORK)/idle_power

# The idle-power check on a database with regional gates held open, which it must reject.
# $(1) name, $(2) gates held open, $(3) what they are, in words
define idle_power_fault
	@mkdir -p $(CHECKS_WORK)/faults
	CHECK_ODB=$(CHECK_ODB) FAULT_ODB=$(CHECKS_WORK)/faults/$(1).odb FAULT_GATES='$(2)' \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/faults/gate_open.tcl
	@python3 $(CHECKS_ROOT)/scripts/idle_power.py $(CHECKS_WORK)/faults/$(1).odb \
	  --work $(CHECKS_WORK)/$(1) > $(CHECKS_WORK)/faults/$(1).log 2>&1; status=$$?; \
	  cat $(CHECKS_WORK)/faults/$(1).log; \
	  if [ $$status -eq 0 ]; then echo "check_idle_power accepted $(3)."; exit 1; fi
	@grep -q "^FAIL: idle standard-cell power is .* of full load" $(CHECKS_WORK)/faults/$(1).log || \
	  { echo "check_idle_power failed for another reason than the idle share."; exit 1; }
	@echo "check_idle_power rejects $(3), as it must."
endef

# Lane A's gate held open: idle power rises above the limit (31.9% of full load on
# release 1.2's final database), and the check must reject it
check_idle_power_fault:
	$(call idle_power_fault,idle_power_lane_a_open,u_gate_lane_a,the open lane A gate)

# Both lane gates held open: idle power then nears full load's clock power
check_idle_power_fault_lanes:
	$(call idle_power_fault,idle_power_lanes_open,u_gate_lane_a u_gate_lane_b,both lane gates open)
