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

.PHONY: test function signoff release_pins

# Function checks of the sign-off command: bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_DIR)/function

# Continuous integration: function checks, the flow through global
# placement and spare cells, equivalence of the placed netlist, early
# sign-off and the floorplan check. Routing, hold closure and the whole
# sign-off are left to make signoff.
test: function place equiv early check_floorplan
	@echo "test: 5 passed, 0 failed"

# Every check, on the layout rebuilt from the committed files, then the
# project's own checks of what the sign-off command does not measure and
# the hand-off views. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final views
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	$(MAKE) final_report check_floorplan check_final clock_report bus_report bus_build hold_report reset_report \
	    port_report layer_use scan-shift reset-x netlist-latency check_views

# Outline and pins of release 1.1, which release 2.0 keeps: its layout is
# rebuilt at its commit in a clone, and the pins are taken from its DEF.
RELEASE_1_1_COMMIT = e0a555a
RELEASE_1_1_DIR    = build/release_1_1

release_pins:
	rm -rf $(RELEASE_1_1_DIR) && git clone -q . $(RELEASE_1_1_DIR)
	git -C $(RELEASE_1_1_DIR) checkout -q $(RELEASE_1_1_COMMIT)
	$(MAKE) -C $(RELEASE_1_1_DIR) eco
	python3 flow/frozen_pins.py $(RELEASE_1_1_DIR)/build/eco/8_final.def signoff/release_1_1_pins.def \
	    --release 1.1 --commit $(RELEASE_1_1_COMMIT)
