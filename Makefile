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

CONFIG_1200   := signoff/brickwork_l1d_1200mhz.toml

.PHONY: test function function_1200mhz signoff release_pins

# Function checks of the sign-off command at 1.1 GHz: bench, coverage and
# mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_DIR)/function

# Lock, design and bench of the 1.2 GHz grade, whose bench runs at 833 ps
function_1200mhz:
	signoff run $(CONFIG_1200) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_DIR)/function_1200mhz

# Continuous integration: function checks at both grades, the flow through
# global placement and spare cells, equivalence of the placed netlist, early
# sign-off and the floorplan check. Routing, hold closure and the whole
# sign-off are left to make signoff.
test: function function_1200mhz place equiv early check_floorplan
	@echo "test: 6 passed, 0 failed"

# Every check of both grades on the one layout rebuilt from the committed
# files, then the project's own checks of what the sign-off command does not
# measure and the hand-off views. SIGNOFF_FLAGS=--record renews both
# configurations' rows of runs/signoff.csv.
signoff: final views
	signoff run $(CONFIG_1200) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full_1200mhz
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	$(MAKE) final_report timing_classes check_floorplan check_final clock_report bus_report bus_build hold_report hold_report_cases \
	    reset_report port_report layer_use scan-shift reset-x netlist-latency netlist-latency-synth check_views \
	    equiv_final

# Outline and pins of release 2.1, which release 3.0 keeps: its layout is
# rebuilt at its commit in a clone, and the pins are taken from its DEF.
RELEASE_2_1_COMMIT = c2b33c1
RELEASE_2_1_DIR    = build/release_2_1

release_pins:
	rm -rf $(RELEASE_2_1_DIR) && git clone -q . $(RELEASE_2_1_DIR)
	git -C $(RELEASE_2_1_DIR) checkout -q $(RELEASE_2_1_COMMIT)
	$(MAKE) -C $(RELEASE_2_1_DIR) eco
	python3 flow/frozen_pins.py $(RELEASE_2_1_DIR)/build/eco/7_final.def signoff/release_2_1_pins.def \
	    --release 2.1 --commit $(RELEASE_2_1_COMMIT)
