# Layout tables of the integration notes from the reports of a build

INTEGRATION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
INTEGRATION_BUILD ?= $(INTEGRATION_ROOT)/build
INTEGRATION_COMMIT ?= $(shell git -C $(INTEGRATION_ROOT) describe --always --dirty)
INTEGRATION_RUN ?= the build of commit $(INTEGRATION_COMMIT)

.PHONY: integration_figures

# The tables come only from reports that already exist, so no flow stage runs, and a missing report stops the
# generator. The build needs make signoff, make clock_regions and make handoff done first.
integration_figures:
	python3 $(INTEGRATION_ROOT)/scripts/integration_figures.py --build $(INTEGRATION_BUILD) \
	  --commit $(INTEGRATION_COMMIT) --run '$(INTEGRATION_RUN)'
