# Physical flow of blanding_atr from RTL to GDS and the hand-off views, on OpenROAD-flow-scripts

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/blanding_atr/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_CORES = 8

# Frozen pin map, from which global placement places every signal pin (flow/pins.tcl); empty places them by regions
FLOW_PIN_MAP = $(FLOW_ROOT)/constraints/pin_map.csv

# The platform sets DONT_USE_CELLS itself, so only make's command line can extend it.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Sources and constraints, as design.json lists them
FLOW_JSON_LIST = $(shell python3 -c 'import json; print(*json.load(open("$(FLOW_ROOT)/design.json"))$(1))')
FLOW_RTL ?= $(addprefix $(FLOW_ROOT)/,$(call FLOW_JSON_LIST,["files"]))
FLOW_SDC ?= $(addprefix $(FLOW_ROOT)/,$(firstword $(call FLOW_JSON_LIST,["flow"]["sdc"])))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(FLOW_RTL)' \
	SDC_FILE=$(FLOW_SDC) \
	PIN_MAP_FILE='$(FLOW_PIN_MAP)'

# Stage inputs
SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_SDC) $(FLOW_ROOT)/constraints/scan_ports.tcl $(FLOW_ROOT)/design.json $(FLOW_ROOT)/flow/config.mk
FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,scan_replace.tcl macro_roles.tcl macro_place.tcl pdn.tcl layer_rc.tcl)
GLOBAL_PLACE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,clock_domains.tcl scan_stitch.tcl pins.tcl supply_connect.tcl check_setup.tcl) \
  $(FLOW_PIN_MAP)
PLACE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,place_report.tcl layout_image.tcl)
CTS_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,clock_trunk.tcl clock_repair.tcl clock_leaves.tcl clock_report.tcl stage_report.tcl \
  macro_clock.tcl scan_restitch.tcl clock_domains.tcl)
GLOBAL_ROUTE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,route_layers.tcl route_report.tcl)
ROUTE_INPUTS = $(FLOW_ROOT)/flow/route_rules.tcl
TIMING_ECO_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,timing_eco.tcl timing_eco_apply.tcl route_layers.tcl extract.tcl clock_report.tcl)
FINAL_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,final_figures.tcl route_image.tcl)

# A stage runs again when the content of its inputs, the previous stage's
# inputs, the tools or the settings above differ from its last good run.
# $(1) stage, $(2) previous stage, $(3) inputs, $(4) result, $(5) commands
define flow_stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$$$( { cat $(3) $(if $(2),$(FLOW_STAMPS)/$(2).hash); \
	              echo '$(FLOW_DONT_USE) $(FLOW_CORES)'; \
	              yosys -V; openroad -version; } | sha256sum | cut -c1-16 ); \
	if [ -f $(4) ] && [ "$$$$(cat $(FLOW_STAMPS)/$(1).hash 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "$(1): up to date ($$$$hash)"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).hash; \
	  $(5) && echo $$$$hash > $(FLOW_STAMPS)/$(1).hash; \
	fi
endef

$(eval $(call flow_stage,synth,,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,\
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/synth_report.tcl RUN_LOG_NAME_STEM=1_3_synth_report))

$(eval $(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,\
	$(ORFS) do-floorplan))

# The tree stage stitches the chains again and rewrites scan_chains.txt, keeping
# global placement's list as scan_chains_placed.txt, which it reads on a rerun
FLOW_CHAINS = $(FLOW_WORK)/reports/asap7/blanding_atr/base/scan_chains
$(eval $(call flow_stage,global_place,floorplan,$(GLOBAL_PLACE_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb,\
	rm -f $(FLOW_CHAINS)_placed.txt && \
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_setup.tcl RUN_LOG_NAME_STEM=3_3_check_setup))

$(eval $(call flow_stage,place,global_place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,\
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report && \
	$(ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(FLOW_ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=3_7_layout_image && \
	cp $(FLOW_WORK)/reports/asap7/blanding_atr/base/3_place_cells.png $(FLOW_WORK)/blanding_atr_placed.png))

$(eval $(call flow_stage,cts,place,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,\
	{ [ ! -f $(FLOW_CHAINS)_placed.txt ] || cp $(FLOW_CHAINS)_placed.txt $(FLOW_CHAINS).txt; } && \
	$(ORFS) do-cts))

$(eval $(call flow_stage,global_route,cts,$(GLOBAL_ROUTE_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,\
	$(ORFS) do-5_1_grt))

$(eval $(call flow_stage,route,global_route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,\
	$(ORFS) do-5_2_route PRE_DETAIL_ROUTE_TCL=$(ROUTE_INPUTS) && \
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_route_base.odb))

# Scripted timing ECO on the routed database: extract.tcl measures the routed
# design in a session of its own, timing_eco.tcl repairs slew, capacitance,
# setup and hold on those parasitics and writes its edits, timing_eco_apply.tcl
# replays them on the routed database and routes the changed nets again, and
# extract.tcl measures the result
EXTRACT = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/extract.tcl
$(eval $(call flow_stage,timing_eco,route,$(TIMING_ECO_INPUTS),$(FLOW_RESULTS)/5_7_timing_eco.spef,\
	rm -f $(FLOW_RESULTS)/5_7_timing_eco.spef $(FLOW_RESULTS)/5_7_eco_edits.tcl && \
	$(EXTRACT) EXTRACT_ODB=5_4_route_base.odb EXTRACT_SPEF=5_4_route_base.spef \
	  EXTRACT_CLOCK_REPORT=5_4_route_base_clock.txt RUN_LOG_NAME_STEM=5_6_extract && \
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_7_1_timing_eco && \
	rm -f $(FLOW_RESULTS)/5_7_reroute_nets.txt && \
	for attempt in 1 2 3 4; do \
	  if $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_eco_apply.tcl RUN_LOG_NAME_STEM=5_7_2_timing_eco_apply; then break; fi; \
	  grep -q "FLW-0979.* [1-9][0-9]* nets added" $(FLOW_WORK)/logs/asap7/blanding_atr/base/5_7_2_timing_eco_apply.log && \
	    [ $$$$attempt -lt 4 ] || exit 1; \
	done && \
	$(EXTRACT) EXTRACT_ODB=5_7_timing_eco.odb EXTRACT_SPEF=5_7_timing_eco.spef \
	  EXTRACT_CLOCK_REPORT=5_7_timing_eco_clock.txt RUN_LOG_NAME_STEM=5_7_3_extract && \
	cp $(FLOW_RESULTS)/5_7_timing_eco.odb $(FLOW_RESULTS)/5_route.odb))

$(eval $(call flow_stage,final,timing_eco,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,\
	$(ORFS) do-finish do-gds && \
	$(ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(FLOW_ROOT)/flow/route_image.tcl RUN_LOG_NAME_STEM=6_route_image && \
	cp $(FLOW_WORK)/reports/asap7/blanding_atr/base/6_final_routing.png $(FLOW_WORK)/blanding_atr_routed.png))

# Abstract and timing views, one corner a session, then read back
VIEWS_ODB ?= 6_final.odb
VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl VIEWS_ODB=$(VIEWS_ODB)
VIEWS = $(addprefix $(FLOW_RESULTS)/blanding_atr,.lef _slow.lib _fast.lib)

$(eval $(call flow_stage,views,final,$(FLOW_ROOT)/flow/views.tcl,$(FLOW_RESULTS)/blanding_atr_slow.lib,\
	$(VIEWS_RUN) VIEWS_CORNER=slow RUN_LOG_NAME_STEM=7_1_views_slow && \
	$(VIEWS_RUN) VIEWS_CORNER=fast RUN_LOG_NAME_STEM=7_2_views_fast && \
	$(VIEWS_RUN) VIEWS_CHECK='$(VIEWS)' RUN_LOG_NAME_STEM=7_3_views_check))

# The view check must reject a slow model without tapa_valid
VIEWS_FAULT_LIB = $(FLOW_WORK)/faults/blanding_atr_slow_no_tapa_valid.lib
VIEWS_FAULT_LOG = $(FLOW_WORK)/logs/asap7/blanding_atr/base/7_4_views_fault.log

.PHONY: views_fault
views_fault: views
	@mkdir -p $(dir $(VIEWS_FAULT_LIB))
	awk '/pin\("tapa_valid"\)/ { skip = 1 } \
	  skip { depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(FLOW_RESULTS)/blanding_atr_slow.lib > $(VIEWS_FAULT_LIB)
	@if $(VIEWS_RUN) VIEWS_CHECK=$(VIEWS_FAULT_LIB) RUN_LOG_NAME_STEM=7_4_views_fault; then \
	  echo "The view check accepted a model without tapa_valid."; exit 1; fi
	@grep -q "FAIL: port tapa_valid has no pin" $(VIEWS_FAULT_LOG) || \
	  { echo "The view check failed for another reason."; exit 1; }
	@echo "The view check rejects the model without tapa_valid, as it must."

# Floorplan and scan rules, and the outline and pins against the pin map, on the placed database
.PHONY: check_floorplan
check_floorplan: global_place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan \
	  CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# The check must reject a database with one macro flipped
FAULT_ODB = $(FLOW_WORK)/faults/flipped_macro.odb
FAULT_LOG = $(FLOW_WORK)/logs/asap7/blanding_atr/base/3_9_fault_check.log

.PHONY: check_floorplan_fault
check_floorplan_fault: global_place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/faults/flipped_macro.tcl RUN_LOG_NAME_STEM=3_9_fault_flip FAULT_ODB=$(FAULT_ODB)
	@if $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_fault_check CHECK_ODB=$(FAULT_ODB); then \
	  echo "check_floorplan accepted a flipped macro"; exit 1; fi
	@grep -q "FAIL: Lane A value_low .* is R0, planned MY" $(FAULT_LOG) || { echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan rejects the flipped macro, as it must."

# The check must reject a database whose die is one site wider and whose core_clk is one track east
OUTLINE_FAULT_ODB = $(FLOW_WORK)/faults/moved_pin.odb
OUTLINE_FAULT_LOG = $(FLOW_WORK)/logs/asap7/blanding_atr/base/3_9_fault_outline_check.log

.PHONY: check_floorplan_outline_fault
check_floorplan_outline_fault: global_place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/faults/moved_pin.tcl RUN_LOG_NAME_STEM=3_9_fault_move FAULT_ODB=$(OUTLINE_FAULT_ODB)
	@if $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_fault_outline_check \
	  CHECK_ODB=$(OUTLINE_FAULT_ODB); then echo "check_floorplan accepted a wider die and a moved core_clk"; exit 1; fi
	@grep -q "FAIL: The die is [0-9. ]* um, the reference [0-9. ]* um" $(OUTLINE_FAULT_LOG) && \
	  grep -q "FAIL: Pin core_clk lies at [0-9. ]* um, the reference at [0-9. ]* um" $(OUTLINE_FAULT_LOG) && \
	  [ "$$(grep -c 'FAIL: Pin .* lies at' $(OUTLINE_FAULT_LOG))" = 1 ] || \
	  { echo "check_floorplan failed for another reason than the die and core_clk"; exit 1; }
	@echo "check_floorplan rejects the wider die and the moved core_clk, as it must."

# Frozen outline and pin map from the globally placed database, written only on request. To move a pin on
# purpose, run it as make pin_map FLOW_PIN_MAP= so that global placement places the pins by regions.
PIN_MAP_BUILD ?= the build of commit $(shell git -C $(FLOW_ROOT) describe --always --dirty)

.PHONY: pin_map
pin_map: global_place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/pin_map.tcl RUN_LOG_NAME_STEM=3_8_pin_map \
	  PIN_MAP_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb PIN_MAP=$(FLOW_ROOT)/constraints/pin_map.csv PIN_MAP_BUILD='$(PIN_MAP_BUILD)'

# The route stage's database finished without the timing ECO, in a build of its own
# (build/flow_base), so that sign-off can judge the routed design while the ECO is open
BASE_WORK = $(FLOW_ROOT)/build/flow_base
BASE_RESULTS = $(BASE_WORK)/results/asap7/blanding_atr/base

.PHONY: final_base
final_base: route
	rm -rf $(BASE_WORK)
	mkdir -p $(BASE_RESULTS) $(BASE_WORK)/reports/asap7/blanding_atr/base
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/5_route.sdc $(BASE_RESULTS)/
	cp $(FLOW_RESULTS)/5_4_route_base.odb $(BASE_RESULTS)/5_route.odb
	cp $(FLOW_WORK)/reports/asap7/blanding_atr/base/scan_chains.txt $(BASE_WORK)/reports/asap7/blanding_atr/base/
	$(ORFS) WORK_HOME=$(BASE_WORK) do-finish do-gds
	$(ORFS) WORK_HOME=$(BASE_WORK) run OR_ARGS=-gui RUN_SCRIPT=$(FLOW_ROOT)/flow/route_image.tcl RUN_LOG_NAME_STEM=6_route_image

# Correlation of the flow's timing with sign-off's on the final database:
# flow/correlate.tcl times it as the ECO does, on the flow's parasitics with
# the stage's constraints (stage) and with the constraints read again on the
# routed tree (routed), and on sign-off's parasitics (signoff);
# scripts/correlate.py compares each with sign-off's timing of the same
# database, per corner, mode and endpoint. It needs the final database and a
# sign-off run of it in CORRELATE_SIGNOFF.
CORRELATE_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/full
CORRELATE_WORK = $(FLOW_WORK)/correlate
CORRELATE = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/correlate.tcl CORRELATE_ODB=6_final.odb
.PHONY: correlate
correlate:
	@test -f $(FLOW_RESULTS)/6_final.odb -a -f $(FLOW_RESULTS)/5_7_timing_eco.spef || \
	  { echo "correlate: the final database or the ECO's parasitics are missing; run make final"; exit 1; }
	@test -f $(CORRELATE_SIGNOFF)/parasitics/SS.spef || \
	  { echo "correlate: no sign-off run in $(CORRELATE_SIGNOFF)"; exit 1; }
	mkdir -p $(CORRELATE_WORK)
	pids=""; \
	$(CORRELATE) CORRELATE_SPEF=$(FLOW_RESULTS)/5_7_timing_eco.spef CORRELATE_SDC=0 \
	  CORRELATE_OUT=$(CORRELATE_WORK)/stage.tsv RUN_LOG_NAME_STEM=8_1_correlate_stage & pids="$$pids $$!"; \
	$(CORRELATE) CORRELATE_SPEF=$(FLOW_RESULTS)/5_7_timing_eco.spef CORRELATE_SDC=1 \
	  CORRELATE_OUT=$(CORRELATE_WORK)/routed.tsv RUN_LOG_NAME_STEM=8_2_correlate_routed & pids="$$pids $$!"; \
	$(CORRELATE) CORRELATE_SPEF=$(CORRELATE_SIGNOFF)/parasitics/SS.spef CORRELATE_SDC=1 \
	  CORRELATE_OUT=$(CORRELATE_WORK)/signoff.tsv RUN_LOG_NAME_STEM=8_3_correlate_signoff & pids="$$pids $$!"; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	python3 $(FLOW_ROOT)/scripts/correlate.py --signoff $(CORRELATE_SIGNOFF) \
	  stage=$(CORRELATE_WORK)/stage.tsv routed=$(CORRELATE_WORK)/routed.tsv signoff=$(CORRELATE_WORK)/signoff.tsv \
	  > $(CORRELATE_WORK)/correlation.txt
	cat $(CORRELATE_WORK)/correlation.txt

# Judgment of the global route before a detailed route is spent on it
.PHONY: route_judgment
route_judgment: global_route
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/route_judgment.tcl RUN_LOG_NAME_STEM=5_1_grt_judgment

# Repeatability of the timing ECO: the stage runs again from the same routed
# database in a copy of the build (build/flow_eco_repeat), and
# scripts/eco_compare.sh compares its edits and the DEF of its result with the
# build's own, and says whether the detailed-route retry acted in either run.
# About an hour and 28 GB on 8 threads: run it alone.
ECO_REPEAT_WORK = $(FLOW_ROOT)/build/flow_eco_repeat
ECO_REPEAT_RESULTS = $(ECO_REPEAT_WORK)/results/asap7/blanding_atr/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/blanding_atr/base

.PHONY: eco_repeat eco_repeat_fault
eco_repeat: timing_eco
	rm -rf $(ECO_REPEAT_WORK)
	mkdir -p $(ECO_REPEAT_RESULTS) $(ECO_REPEAT_WORK)/logs/asap7/blanding_atr/base
	cp -r $(FLOW_WORK)/stamps $(FLOW_WORK)/reports $(ECO_REPEAT_WORK)/
	rm -f $(ECO_REPEAT_WORK)/stamps/timing_eco.hash $(ECO_REPEAT_WORK)/stamps/final.hash $(ECO_REPEAT_WORK)/stamps/views.hash
	cd $(FLOW_RESULTS) && cp 1_synth.odb 2_floorplan.odb 3_3_place_gp.odb 3_place.odb 4_cts.odb 5_1_grt.odb \
	  5_4_route_base.odb 5_route.sdc $(ECO_REPEAT_RESULTS)/
	cp $(ECO_REPEAT_RESULTS)/5_4_route_base.odb $(ECO_REPEAT_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) timing_eco FLOW_WORK=$(ECO_REPEAT_WORK)
	sh $(FLOW_ROOT)/scripts/eco_compare.sh $(FLOW_RESULTS) $(FLOW_LOGS) \
	  $(ECO_REPEAT_RESULTS) $(ECO_REPEAT_WORK)/logs/asap7/blanding_atr/base $(FLOW_WORK)/reports/asap7/blanding_atr/base/5_7_eco_repeat.txt

# The comparison must reject an ECO result that differs: the build's own result
# against a copy whose edits move one new cell by one site
ECO_FAULT_WORK = $(FLOW_WORK)/faults/eco_moved_cell
.PHONY: eco_repeat_fault
eco_repeat_fault: timing_eco
	rm -rf $(ECO_FAULT_WORK)
	mkdir -p $(ECO_FAULT_WORK)/results $(ECO_FAULT_WORK)/logs
	cp $(FLOW_LOGS)/5_7_2_timing_eco_apply.log $(ECO_FAULT_WORK)/logs/
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tests/faults/eco_moved_cell.tcl RUN_LOG_NAME_STEM=5_7_9_eco_fault \
	  FAULT_ODB=$(ECO_FAULT_WORK)/results/5_7_timing_eco.odb FAULT_EDITS=$(ECO_FAULT_WORK)/results/5_7_eco_edits.tcl
	@if sh $(FLOW_ROOT)/scripts/eco_compare.sh $(FLOW_RESULTS) $(FLOW_LOGS) $(ECO_FAULT_WORK)/results \
	  $(ECO_FAULT_WORK)/logs $(ECO_FAULT_WORK)/compare.txt; then \
	  echo "eco_compare accepted an ECO result with a moved cell."; exit 1; fi
	@grep -q "FAIL: edits file differs" $(ECO_FAULT_WORK)/compare.txt && grep -q "FAIL: DEF differs" $(ECO_FAULT_WORK)/compare.txt || \
	  { echo "eco_compare failed for another reason."; exit 1; }
	@echo "eco_compare rejects the ECO result with a moved cell, as it must."
