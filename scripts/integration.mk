# Layout tables of the integration notes from the reports of a build

INTEGRATION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
INTEGRATION_BUILD ?= $(INTEGRATION_ROOT)/build
INTEGRATION_COMMIT ?= $(shell git -C $(INTEGRATION_ROOT) describe --always --dirty)
INTEGRATION_RUN ?= the build of commit $(INTEGRATION_COMMIT)

.PHONY: integration_figures

# No stage target here: the tables are only written from reports that already exist, and a missing one stops the
# generator. The build needs make signoff, make clock_regions and make handoff done.
integration_figures:
	python3 $(INTEGRATION_ROOT)/scripts/integration_figures.py --build $(INTEGRATION_BUILD) \
	  --commit $(INTEGRATION_COMMIT) --run '$(INTEGRATION_RUN)'
