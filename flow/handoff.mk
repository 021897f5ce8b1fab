# Hand-off to chip integration: the final layout and its views in build/handoff, each read back

HANDOFF_DIR = $(FLOW_ROOT)/build/handoff
HANDOFF_WORK = $(FLOW_ROOT)/build/handoff_work
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_CLOCK_REPORT = $(FLOW_ROOT)/build/clock_regions/clock_regions.txt
HANDOFF_CORES = 2
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_STA = timeout 1200 sta -no_init -no_splash -exit
HANDOFF_RUN = $(ORFS) NUM_CORES=$(HANDOFF_CORES) run \
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_VIEWS = $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl VIEWS_ODB=$(HANDOFF_ODB)
HANDOFF_LIBS = $(addprefix $(HANDOFF_DIR)/blanding_atr_,func_ss.lib func_tt.lib func_ff.lib shift_ss.lib)

# $(1) file of the hand-off, $(2) the command that writes it
handoff_record = printf '%s\t%s\n' '$(1)' '$(2)' >> $(HANDOFF_WORK)/commands.tsv

# Timing model of a mode at a corner, each in a session of its own. With several corners loaded, the fast view
# got the slow corner's clock-to-output. $(1) mode, $(2) corner of the flow, $(3) file suffix
define handoff_model
	$(HANDOFF_VIEWS) VIEWS_SPEF=$(HANDOFF_DIR)/blanding_atr.spef VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	  VIEWS_LIB=$(HANDOFF_DIR)/blanding_atr_$(1)_$(3).lib VIEWS_LEF=$(HANDOFF_DIR)/blanding_atr.lef \
	  RUN_LOG_NAME_STEM=9_3_handoff_$(1)_$(3)
	@$(call handoff_record,blanding_atr_$(1)_$(3).lib,openroad flow/views.tcl VIEWS_MODE=$(1) VIEWS_CORNER=$(2))

endef

.PHONY: handoff handoff_views handoff_check handoff_fault

handoff: final clock_regions
	@$(MAKE) --no-print-directory handoff_views
	@$(MAKE) --no-print-directory handoff_check

# The views of HANDOFF_ODB, without the flow's stages
handoff_views:
	@test -f $(HANDOFF_ODB) || { echo "handoff: $(HANDOFF_ODB) does not exist."; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@commit=$$(git -C $(FLOW_ROOT) rev-parse HEAD) && \
	  if [ -n "$$(git -C $(FLOW_ROOT) status --porcelain)" ]; then commit="$$commit dirty"; fi && \
	  echo "$$commit" > $(HANDOFF_WORK)/commit

	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/blanding_atr.gds
	@$(call handoff_record,blanding_atr.gds,cp $(notdir $(HANDOFF_GDS)) of the flow)

	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=9_1_handoff_netlists
	@$(call handoff_record,blanding_atr.v,openroad flow/handoff.tcl)
	@$(call handoff_record,blanding_atr_physical.v,openroad flow/handoff.tcl)
	@$(call handoff_record,blanding_atr_pg.v,openroad flow/handoff.tcl)
	@$(call handoff_record,blanding_atr.spef,openroad flow/handoff.tcl)

	$(foreach mode,func shift,$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_sdc.tcl HANDOFF_MODE=$(mode) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/blanding_atr.spef RUN_LOG_NAME_STEM=9_2_handoff_sdc_$(mode) && \
	  $(call handoff_record,blanding_atr_$(mode).sdc,openroad flow/handoff_sdc.tcl HANDOFF_MODE=$(mode)) && ) true

	$(call handoff_model,func,slow,ss)
	@$(call handoff_record,blanding_atr.lef,openroad flow/views.tcl VIEWS_MODE=func VIEWS_CORNER=slow)
	$(call handoff_model,func,typical,tt)
	$(call handoff_model,func,fast,ff)
	$(call handoff_model,shift,slow,ss)

	@test -f $(HANDOFF_CLOCK_REPORT) || \
	  { echo "handoff: $(HANDOFF_CLOCK_REPORT) is missing; make clock_regions writes it."; exit 1; }
	cp $(HANDOFF_CLOCK_REPORT) $(HANDOFF_DIR)/clock_regions.txt
	@$(call handoff_record,clock_regions.txt,cp build/clock_regions/clock_regions.txt of make clock_regions)

	python3 $(FLOW_ROOT)/scripts/handoff_manifest.py write $(HANDOFF_DIR) --commands $(HANDOFF_WORK)/commands.tsv \
	  --commit "$$(cat $(HANDOFF_WORK)/commit)" --database $(HANDOFF_ODB)

# Netlist read-back in OpenSTA. $(1) log, $(2) netlist, $(3) kind, $(4) parasitics and constraints
define handoff_sta
	@env HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(2) HANDOFF_NETLIST_KIND=$(3) $(4) \
	  $(HANDOFF_STA) $(FLOW_ROOT)/flow/handoff_check.tcl > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$?; \
	  grep -v "^Warning\|^ " $(HANDOFF_WORK)/$(1).log; \
	  [ $$status -eq 0 ] && grep -q "^PASS: $(HANDOFF_DIR)/$(2)$$" $(HANDOFF_WORK)/$(1).log

endef

# Each file of the hand-off read back by an installed tool
handoff_check:
	$(HANDOFF_VIEWS) VIEWS_CHECK='$(HANDOFF_DIR)/blanding_atr.lef $(HANDOFF_LIBS)' \
	  VIEWS_CHECK_SHIFT=$(HANDOFF_DIR)/blanding_atr_shift_ss.lib RUN_LOG_NAME_STEM=9_4_handoff_check_views
	$(call handoff_sta,check_func,blanding_atr.v,logic,HANDOFF_SPEF=$(HANDOFF_DIR)/blanding_atr.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/blanding_atr_func.sdc)
	$(call handoff_sta,check_shift,blanding_atr.v,logic,HANDOFF_SDC=$(HANDOFF_DIR)/blanding_atr_shift.sdc)
	$(call handoff_sta,check_physical,blanding_atr_physical.v,physical)
	$(call handoff_sta,check_supply,blanding_atr_pg.v,supply)
	$(HANDOFF_PYTHON) $(FLOW_ROOT)/flow/handoff_gds.py $(HANDOFF_DIR)/blanding_atr.gds \
	  --expected $(HANDOFF_WORK)/expected.tsv --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	python3 $(FLOW_ROOT)/scripts/handoff_manifest.py check $(HANDOFF_DIR)

# Each read-back must reject its bad input with the expected FAIL line.
# $(1) log, $(2) command, $(3) expected line, $(4) what is wrong
define handoff_reject
	@$(2) > $(HANDOFF_WORK)/faults/$(1).log 2>&1; status=$$?; grep "FAIL" $(HANDOFF_WORK)/faults/$(1).log; \
	  if [ $$status -eq 0 ]; then echo "The read-back accepted $(4)."; exit 1; fi
	@grep -q "$(strip $(3))" $(HANDOFF_WORK)/faults/$(1).log || \
	  { echo "The read-back failed on $(4) for another reason."; exit 1; }
	@echo "The read-back rejects $(4), as it must."

endef

HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
HANDOFF_COMMA = ,

handoff_fault:
	@test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "handoff_fault: no hand-off in $(HANDOFF_DIR); run make handoff."; exit 1; }
	@mkdir -p $(HANDOFF_FAULTS)

	awk '/pin\("tapa_valid"\)/ { skip = 1 } \
	  skip { depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(HANDOFF_DIR)/blanding_atr_func_ss.lib > $(HANDOFF_FAULTS)/blanding_atr_func_ss.lib
	$(call handoff_reject,no_tapa_valid,$(HANDOFF_VIEWS) VIEWS_CHECK=$(HANDOFF_FAULTS)/blanding_atr_func_ss.lib \
	  RUN_LOG_NAME_STEM=9_5_handoff_fault_lib,FAIL: port tapa_valid has no pin,a model without tapa_valid)

	awk '/^  PIN core_clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; pin = 0; print "        " $$0; next } \
	  { print }' $(HANDOFF_DIR)/blanding_atr.lef > $(HANDOFF_FAULTS)/blanding_atr.lef
	$(call handoff_reject,moved_core_clk,$(HANDOFF_VIEWS) VIEWS_CHECK=$(HANDOFF_FAULTS)/blanding_atr.lef \
	  RUN_LOG_NAME_STEM=9_5_handoff_fault_lef,FAIL: pin core_clk at,an abstract with core_clk 1 um off its port)

	cp $(HANDOFF_DIR)/blanding_atr_func_ss.lib $(HANDOFF_FAULTS)/blanding_atr_shift_ss.lib
	$(call handoff_reject,functional_shift,$(HANDOFF_VIEWS) VIEWS_CHECK=$(HANDOFF_FAULTS)/blanding_atr_shift_ss.lib \
	  VIEWS_CHECK_SHIFT=$(HANDOFF_FAULTS)/blanding_atr_shift_ss.lib RUN_LOG_NAME_STEM=9_5_handoff_fault_shift,\
	  FAIL: scan input scan_in\[0\] has no setup check,the functional model as the shift view)

	python3 $(FLOW_ROOT)/tests/faults/spef_drop_net.py $(HANDOFF_DIR)/blanding_atr.spef trig_valid \
	  $(HANDOFF_FAULTS)/blanding_atr.spef
	$(call handoff_reject,no_trig_valid_net,env HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/blanding_atr.v HANDOFF_NETLIST_KIND=logic \
	  HANDOFF_SPEF=$(HANDOFF_FAULTS)/blanding_atr.spef $(HANDOFF_STA) $(FLOW_ROOT)/flow/handoff_check.tcl,\
	  FAIL: unannotated driver .* of [1-9][0-9]* loads after,a SPEF without the net of trig_valid)
	$(call handoff_reject,model_no_trig_valid_net,$(HANDOFF_VIEWS) VIEWS_SPEF=$(HANDOFF_FAULTS)/blanding_atr.spef \
	  VIEWS_MODE=func VIEWS_CORNER=fast VIEWS_LIB=$(HANDOFF_FAULTS)/blanding_atr_func_ff.lib \
	  RUN_LOG_NAME_STEM=9_5_handoff_fault_model,\
	  FLW-1062.* loaded drivers without parasitics,a model written on a SPEF without the net of trig_valid)

	sed -e '/^    trig_valid,$$/d' -e '/^ output trig_valid;$$/d' $(HANDOFF_DIR)/blanding_atr.v \
	  > $(HANDOFF_FAULTS)/blanding_atr.v
	$(call handoff_reject,no_trig_valid_port,env HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_NETLIST=$(HANDOFF_FAULTS)/blanding_atr.v HANDOFF_NETLIST_KIND=logic \
	  $(HANDOFF_STA) $(FLOW_ROOT)/flow/handoff_check.tcl,\
	  FAIL: ports of .*: 620$(HANDOFF_COMMA) expected 621,a netlist without the port trig_valid)

	$(HANDOFF_PYTHON) $(FLOW_ROOT)/tests/faults/gds_rename_top.py $(HANDOFF_DIR)/blanding_atr.gds blanding_atr_top \
	  $(HANDOFF_FAULTS)/blanding_atr.gds
	$(call handoff_reject,renamed_top,$(HANDOFF_PYTHON) $(FLOW_ROOT)/flow/handoff_gds.py \
	  $(HANDOFF_FAULTS)/blanding_atr.gds --expected $(HANDOFF_WORK)/expected.tsv \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt,\
	  FAIL: top cells blanding_atr_top$(HANDOFF_COMMA) expected blanding_atr,a GDS whose top cell is not blanding_atr)
