# -----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the cache
# -----------------------------------------------------------------------------
SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := place

CONFIG        := signoff/brickwork_l1d.toml
SIGNOFF_DIR   := build/signoff
JOBS          ?= 8
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tests/tests.mk
include eco/eco.mk

.PHONY: test function signoff

# Function checks of the sign-off command: bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_DIR)/function

# Continuous integration: function checks, the flow through global placement,
# equivalence of the placed netlist, early sign-off and the floorplan check
test: function place equiv early check_floorplan
	@echo "test: 5 passed, 0 failed"

# Every check, on the layout rebuilt from the committed files, then the
# project's own checks of what the sign-off command does not measure and
# the hand-off views.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final views
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	$(MAKE) check_floorplan clock_report bus_report bus_build hold_report reset_report port_report layer_use scan-shift reset-x netlist-latency check_views
