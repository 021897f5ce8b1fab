# Blanding-ATR: bench, physical flow and sign-off

SIGNOFF_CONFIG = signoff/blanding_atr.toml
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/clock_views.mk
include scripts/integration.mk

.PHONY: all test bench coverage proofs early signoff signoff_base clean

all: place

# Continuous integration
test: bench check_reset_x check_reset_x_fault check_fifo_reset check_fifo_reset_fault global_place early check_floorplan check_floorplan_fault \
  check_floorplan_outline_fault

# Function: lock, design description, bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 4 --out $(SIGNOFF_OUT)/coverage

# Equivalence proofs of the two header-decoder mutants that the mutants check leaves as survivors
proofs:
	python3 tests/proofs/run_proofs.py build/proofs

# Constraints and taps on the globally placed database
early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Full sign-off on the routed design, the own checks and the hand-off, all of them whatever one of them finds
signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory -k checks checks_faults views_fault check_views_timing check_views_timing_fault \
	  handoff handoff_fault clock_regions_fault || status=1; \
	exit $$status

# Sign-off and the own checks on the route stage's database finished without the timing ECO
signoff_base: final_base
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D results=build/flow_base/results/asap7/blanding_atr/base -j 2 --out $(SIGNOFF_OUT)/base || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_ODB=$(BASE_RESULTS)/6_final.odb \
	  CHECKS_REPORTS=$(BASE_WORK)/reports/asap7/blanding_atr/base || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/flow_base build/signoff
