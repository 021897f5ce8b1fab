# Clock latency by region at SS, TT and FF, and the block's timing views against its flat timing

CLOCK_VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CLOCK_VIEWS_RESULTS = $(CLOCK_VIEWS_ROOT)/build/flow/results/asap7/blanding_atr/base
CLOCK_VIEWS_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit -threads 2
FLOW_HOME ?= /opt/orfs/flow

.PHONY: clock_regions clock_regions_fault check_views_timing check_views_timing_fault

# Clock regions of the final database on its extracted parasitics. CLOCK_REGIONS_SPEF names a folder of
# SS.spef, TT.spef and FF.spef to read instead, and CLOCK_REGIONS_ESTIMATE=1 lets an unrouted database
# run on estimated parasitics, which the report marks.
CLOCK_REGIONS_ODB ?= $(CLOCK_VIEWS_RESULTS)/6_final.odb
CLOCK_REGIONS_SPEF ?=
CLOCK_REGIONS_ESTIMATE ?= 0
CLOCK_REGIONS_CORNERS ?= SS TT FF
CLOCK_REGIONS_WORK ?= $(CLOCK_VIEWS_ROOT)/build/clock_regions
CLOCK_MAX_LATENCY ?= 350
CLOCK_MAX_SKEW ?= 80

clock_regions: $(if $(filter $(CLOCK_VIEWS_RESULTS)/6_final.odb,$(CLOCK_REGIONS_ODB)),final)
	@rm -f $(CLOCK_REGIONS_WORK)/*.tsv $(CLOCK_REGIONS_WORK)/clock_regions.txt
	@mkdir -p $(CLOCK_REGIONS_WORK)
	@for corner in $(CLOCK_REGIONS_CORNERS); do \
	  echo "clock_regions: $$corner on $(CLOCK_REGIONS_ODB)"; \
	  CLOCK_ODB=$(CLOCK_REGIONS_ODB) CLOCK_CORNER=$$corner CLOCK_OUT=$(CLOCK_REGIONS_WORK)/$$corner.tsv \
	    CLOCK_SPEF=$(CLOCK_REGIONS_SPEF) CLOCK_ESTIMATE=$(CLOCK_REGIONS_ESTIMATE) FLOW_HOME=$(FLOW_HOME) \
	    $(CLOCK_VIEWS_OPENROAD) $(CLOCK_VIEWS_ROOT)/scripts/clock_regions.tcl > $(CLOCK_REGIONS_WORK)/$$corner.log 2>&1 || \
	    { tail -20 $(CLOCK_REGIONS_WORK)/$$corner.log; \
	      echo "clock_regions: the $$corner session failed, see $(CLOCK_REGIONS_WORK)/$$corner.log"; exit 1; }; \
	done
	@python3 $(CLOCK_VIEWS_ROOT)/scripts/clock_regions.py $(foreach corner,$(CLOCK_REGIONS_CORNERS),$(CLOCK_REGIONS_WORK)/$(corner).tsv) \
	  --corners $(CLOCK_REGIONS_CORNERS) --max-latency $(CLOCK_MAX_LATENCY) --max-skew $(CLOCK_MAX_SKEW) \
	  > $(CLOCK_REGIONS_WORK)/clock_regions.txt; status=$$?; cat $(CLOCK_REGIONS_WORK)/clock_regions.txt; exit $$status

# Lane B's gate clocked through eight extra buffers: the lane runs late, and the check must find the
# skew at SS beyond the limit with the latest sink in lane B
CLOCK_REGIONS_FAULT = $(CLOCK_REGIONS_WORK)/fault

clock_regions_fault: $(if $(filter $(CLOCK_VIEWS_RESULTS)/6_final.odb,$(CLOCK_REGIONS_ODB)),final)
	@mkdir -p $(CLOCK_REGIONS_FAULT)
	CHECK_ODB=$(CLOCK_REGIONS_ODB) FAULT_ODB=$(CLOCK_REGIONS_FAULT)/gate_clock_delay.odb \
	  $(CLOCK_VIEWS_OPENROAD) $(CLOCK_VIEWS_ROOT)/tests/faults/gate_clock_delay.tcl
	@if $(MAKE) --no-print-directory -f $(CLOCK_VIEWS_ROOT)/scripts/clock_views.mk clock_regions \
	    CLOCK_REGIONS_ODB=$(CLOCK_REGIONS_FAULT)/gate_clock_delay.odb CLOCK_REGIONS_WORK=$(CLOCK_REGIONS_FAULT)/check \
	    CLOCK_REGIONS_CORNERS=SS > $(CLOCK_REGIONS_FAULT)/check.log 2>&1; then \
	  cat $(CLOCK_REGIONS_FAULT)/check.log; echo "clock_regions accepted the delayed lane B gate."; exit 1; fi
	@cat $(CLOCK_REGIONS_FAULT)/check.log
	@grep -q "^FAIL: core_clk skew at SS is .* to .* (lane B gate) at .* above $(CLOCK_MAX_SKEW) ps" \
	  $(CLOCK_REGIONS_FAULT)/check.log || \
	  { echo "clock_regions failed for another reason than lane B's skew."; exit 1; }
	@echo "clock_regions rejects the delayed lane B gate, as it must."
