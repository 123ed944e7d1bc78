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

# Continuous integration: function checks of the release configuration,
# lock, design and bench of the ECO configuration on the patched sources,
# the flow through global placement, equivalence of the placed netlist,
# early sign-off and the floorplan check. The ECO layout and its equivalence
# are left to make signoff.
test: function eco_function place equiv early check_floorplan
	@echo "test: 6 passed, 0 failed"

# Every check, on the layout rebuilt from the committed files, then the
# project's own checks of what the sign-off command does not measure and
# the hand-off views. RELEASE=1.0 signs off the release 1.0 layout with its
# own configuration, and the default signs off the release 1.1 ECO layout.
# SIGNOFF_FLAGS=--record renews that configuration's rows of runs/signoff.csv.
RELEASE ?= 1.1

ifeq ($(RELEASE),1.0)
signoff: final views
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	$(MAKE) check_floorplan clock_report bus_report bus_build hold_report reset_report port_report layer_use scan-shift reset-x netlist-latency check_views
else
signoff: eco_final eco_views
	signoff run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/eco
	$(MAKE) eco_checks eco_check_views eco_report
endif
