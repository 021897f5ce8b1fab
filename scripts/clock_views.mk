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
# skew at SS beyond the limit with the latest sink in lane B. The bad database is extracted afresh, since
# no SPEF of the good one fits it.
CLOCK_REGIONS_FAULT = $(CLOCK_REGIONS_WORK)/fault

clock_regions_fault: $(if $(filter $(CLOCK_VIEWS_RESULTS)/6_final.odb,$(CLOCK_REGIONS_ODB)),final)
	@mkdir -p $(CLOCK_REGIONS_FAULT)
	CHECK_ODB=$(CLOCK_REGIONS_ODB) FAULT_ODB=$(CLOCK_REGIONS_FAULT)/gate_clock_delay.odb \
	  $(CLOCK_VIEWS_OPENROAD) $(CLOCK_VIEWS_ROOT)/tests/faults/gate_clock_delay.tcl
	@if $(MAKE) --no-print-directory -f $(CLOCK_VIEWS_ROOT)/scripts/clock_views.mk clock_regions \
	    CLOCK_REGIONS_ODB=$(CLOCK_REGIONS_FAULT)/gate_clock_delay.odb CLOCK_REGIONS_WORK=$(CLOCK_REGIONS_FAULT)/check \
	    CLOCK_REGIONS_CORNERS=SS CLOCK_REGIONS_SPEF= > $(CLOCK_REGIONS_FAULT)/check.log 2>&1; then \
	  cat $(CLOCK_REGIONS_FAULT)/check.log; echo "clock_regions accepted the delayed lane B gate."; exit 1; fi
	@cat $(CLOCK_REGIONS_FAULT)/check.log
	@grep -q "^FAIL: core_clk skew at SS is .* to .* (lane B gate) at .* above $(CLOCK_MAX_SKEW) ps" \
	  $(CLOCK_REGIONS_FAULT)/check.log || \
	  { echo "clock_regions failed for another reason than lane B's skew."; exit 1; }
	@echo "clock_regions rejects the delayed lane B gate, as it must."

# Timing views against the flat timing: two instances of the block's model chained on the register ring, their
# port slacks at SS and FF against the block's own on the same database, parasitics and constraints.
# VIEWS_TIMING_SIGNOFF names a sign-off run of that database, whose port slacks are then preferred.
VIEWS_TIMING_ODB ?= $(CLOCK_VIEWS_RESULTS)/6_final.odb
VIEWS_TIMING_SS_LIB ?= $(CLOCK_VIEWS_RESULTS)/blanding_atr_slow.lib
VIEWS_TIMING_FF_LIB ?= $(CLOCK_VIEWS_RESULTS)/blanding_atr_fast.lib
VIEWS_TIMING_SPEF ?=
VIEWS_TIMING_ESTIMATE ?= 0
VIEWS_TIMING_SIGNOFF ?=
VIEWS_TIMING_WORK ?= $(CLOCK_VIEWS_ROOT)/build/views_timing
# The model's setup and hold values are characterized with an ideal transition at each data pin, where the
# flat timing has the 35 to 40 ps of the BUFx2 driving cell. That moves the tap checks by up to 6.3 ps on the
# pre-route databases, hence 8 ps.
VIEWS_TIMING_TOLERANCE ?= 8
VIEWS_TIMING_DEFAULT = $(filter $(CLOCK_VIEWS_RESULTS)/blanding_atr_slow.lib,$(VIEWS_TIMING_SS_LIB))

# $(1) corner, $(2) Liberty, $(3) work folder
define views_timing_corner
	@echo "check_views_timing: flat timing at $(1) on $(VIEWS_TIMING_ODB)"
	@VIEWS_ODB=$(VIEWS_TIMING_ODB) VIEWS_CORNER=$(1) VIEWS_OUT=$(3)/flat_$(1).tsv VIEWS_SPEF=$(VIEWS_TIMING_SPEF) \
	  VIEWS_ESTIMATE=$(VIEWS_TIMING_ESTIMATE) FLOW_HOME=$(FLOW_HOME) \
	  $(CLOCK_VIEWS_OPENROAD) $(CLOCK_VIEWS_ROOT)/tests/views_timing/flat_ports.tcl > $(3)/flat_$(1).log 2>&1 || \
	  { tail -20 $(3)/flat_$(1).log; echo "check_views_timing: the flat session at $(1) failed"; exit 1; }
	@echo "check_views_timing: model at $(1) from $(2)"
	@VIEWS_LIB=$(2) VIEWS_CORNER=$(1) VIEWS_FLAT=$(3)/flat_$(1).tsv VIEWS_OUT=$(3)/model_$(1).tsv FLOW_HOME=$(FLOW_HOME) \
	  timeout 600 sta -no_init -no_splash -exit $(CLOCK_VIEWS_ROOT)/tests/views_timing/model_ports.tcl \
	  > $(3)/model_$(1).log 2>&1 || \
	  { tail -20 $(3)/model_$(1).log; echo "check_views_timing: the model session at $(1) failed"; exit 1; }
endef

# $(1) corners, $(2) work folder
define views_timing_compare
	@python3 $(CLOCK_VIEWS_ROOT)/tests/views_timing/compare.py \
	  $(foreach corner,$(1),--corner $(corner) $(2)/flat_$(corner).tsv $(2)/model_$(corner).tsv) \
	  --tolerance $(VIEWS_TIMING_TOLERANCE) --waivers $(CLOCK_VIEWS_ROOT)/tests/views_timing/waivers.txt \
	  $(if $(VIEWS_TIMING_SIGNOFF),--signoff $(VIEWS_TIMING_SIGNOFF)) > $(2)/views_timing.txt; \
	  status=$$?; cat $(2)/views_timing.txt; exit $$status
endef

check_views_timing: $(if $(VIEWS_TIMING_DEFAULT),views)
	@rm -rf $(VIEWS_TIMING_WORK)/flat_* $(VIEWS_TIMING_WORK)/model_* $(VIEWS_TIMING_WORK)/views_timing.txt
	@mkdir -p $(VIEWS_TIMING_WORK)
	$(call views_timing_corner,SS,$(VIEWS_TIMING_SS_LIB),$(VIEWS_TIMING_WORK))
	$(call views_timing_corner,FF,$(VIEWS_TIMING_FF_LIB),$(VIEWS_TIMING_WORK))
	$(call views_timing_compare,SS FF,$(VIEWS_TIMING_WORK))

# The slow model without its arc from core_clk to trig_valid: the check must find trig_valid untimed
VIEWS_TIMING_FAULT = $(VIEWS_TIMING_WORK)/fault

check_views_timing_fault: $(if $(VIEWS_TIMING_DEFAULT),views)
	@rm -rf $(VIEWS_TIMING_FAULT)
	@mkdir -p $(VIEWS_TIMING_FAULT)
	python3 $(CLOCK_VIEWS_ROOT)/tests/faults/drop_arc.py $(VIEWS_TIMING_SS_LIB) $(VIEWS_TIMING_FAULT)/no_trig_valid_arc.lib \
	  --pin trig_valid --timing-type rising_edge
	$(call views_timing_corner,SS,$(VIEWS_TIMING_FAULT)/no_trig_valid_arc.lib,$(VIEWS_TIMING_FAULT))
	@if $(MAKE) --no-print-directory -f $(CLOCK_VIEWS_ROOT)/scripts/clock_views.mk views_timing_compare_only \
	    VIEWS_TIMING_CORNERS=SS VIEWS_TIMING_WORK=$(VIEWS_TIMING_FAULT) > $(VIEWS_TIMING_FAULT)/check.log 2>&1; then \
	  cat $(VIEWS_TIMING_FAULT)/check.log; echo "check_views_timing accepted the model without the trig_valid arc."; exit 1; fi
	@cat $(VIEWS_TIMING_FAULT)/check.log
	@grep -q "^FAIL: u_first trig_valid at SS: setup slack .* ps flat (.*), none in the model" $(VIEWS_TIMING_FAULT)/check.log || \
	  { echo "check_views_timing failed for another reason than the missing trig_valid arc."; exit 1; }
	@echo "check_views_timing rejects the model without the trig_valid arc, as it must."

# The comparison alone, on the tables of a work folder
VIEWS_TIMING_CORNERS ?= SS FF
.PHONY: views_timing_compare_only
views_timing_compare_only:
	$(call views_timing_compare,$(VIEWS_TIMING_CORNERS),$(VIEWS_TIMING_WORK))
