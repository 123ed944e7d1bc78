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

# Continuous integration: function checks of release 2.0, lock, design and
# bench of the release 2.1 ECO on its patched sources, the flow through
# global placement and spare cells, equivalence of the placed netlist, early
# sign-off and the floorplan check. Routing, hold closure, the ECO layout and
# the whole sign-off are left to make signoff.
test: function eco_function place equiv early check_floorplan
	@echo "test: 6 passed, 0 failed"

# Every check of release 2.0 and of release 2.1, its metal-only ECO, on the
# layouts rebuilt from the committed files, then the project's own checks
# of what the sign-off command does not measure and the hand-off views of
# both. SIGNOFF_FLAGS=--record renews both configurations' rows of
# runs/signoff.csv.
signoff: final views eco_final eco_views
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	signoff run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/eco
	$(MAKE) final_report check_floorplan check_final clock_report bus_report bus_build hold_report reset_report \
	    port_report layer_use scan-shift reset-x netlist-latency check_views
	$(MAKE) eco_checks eco_check_views eco_paths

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
