# -----------------------------------------------------------------------------
# tests.mk
# Scan, reset and latency checks on RTL and netlists
# -----------------------------------------------------------------------------

NETLIST       ?= $(FLOW_DIR)/6_final.v
CHECKS_DIR    ?= build/checks
TEST_THREADS  ?= 4
TEST_SEED     ?= 1
SCAN_SPREAD   ?= 1
# Spare flops that a metal-only ECO spliced into a chain
SCAN_SPARE_FLOPS ?= 0
CHECK_SECONDS ?= 600
CELL_MODELS    = $(CHECKS_DIR)/cells/cells.v
MACRO_MODELS   = $(sort $(wildcard tb/models/*.v))
RUN_BENCH      = tests/run_bench.sh

.PHONY: scan-shift reset-x netlist-latency netlist-latency-synth

$(CELL_MODELS): tests/cell_models.sh
	tests/cell_models.sh $@

# $(call file_list,FILE,SOURCES)
define file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# $(call need_netlist,CHECK)
define need_netlist
	@test -s $(NETLIST) || { echo "$(1): FAIL no netlist at $(NETLIST)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Scan shift through every chain of the netlist
# -----------------------------------------------------------------------------
scan-shift: $(CELL_MODELS)
	$(call need_netlist,scan-shift)
	$(call file_list,$(CHECKS_DIR)/scan_shift/files.f,$(MACRO_MODELS) $(CELL_MODELS) $(NETLIST) tests/scan_shift_tb.sv)
	@flops=$$(grep -E '^\s*SDFH\w+_ASAP7_75t_\w+ ' $(NETLIST) | grep -cvE '^\s*\S+\s+\\?spare_' || true); \
	 flops=$$((flops + $(SCAN_SPARE_FLOPS))); \
	 $(RUN_BENCH) scan-shift $(CHECKS_DIR)/scan_shift/sim.log $(CHECK_SECONDS) \
	    $(SIMULATE_BENCH) $(CHECKS_DIR)/scan_shift/files.f scan_shift_tb $(TEST_SEED) $(TEST_THREADS) +flops=$$flops +spread=$(SCAN_SPREAD)

# -----------------------------------------------------------------------------
# Four-state reset from an unknown start, RTL then netlist
# -----------------------------------------------------------------------------
reset-x: $(CELL_MODELS)
	$(call file_list,$(CHECKS_DIR)/reset_x/rtl.f,$(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) tests/reset_x_tb.sv)
	$(call file_list,$(CHECKS_DIR)/reset_x/netlist.f,$(MACRO_MODELS) $(CELL_MODELS) $(NETLIST) tests/reset_x_tb.sv)
	@failed=0; \
	 $(RUN_BENCH) reset-x $(CHECKS_DIR)/reset_x/rtl.log $(CHECK_SECONDS) \
	    $(SIMULATE_BENCH) $(CHECKS_DIR)/reset_x/rtl.f reset_x_tb $(TEST_SEED) $(TEST_THREADS) +design=rtl || failed=1; \
	 if [ -s $(NETLIST) ]; then \
	   $(RUN_BENCH) reset-x $(CHECKS_DIR)/reset_x/netlist.log $(CHECK_SECONDS) \
	      $(SIMULATE_BENCH) $(CHECKS_DIR)/reset_x/netlist.f reset_x_tb $(TEST_SEED) $(TEST_THREADS) +design=netlist || failed=1; \
	 else echo "reset-x: FAIL no netlist at $(NETLIST)"; failed=1; fi; \
	 exit $$failed

# -----------------------------------------------------------------------------
# Testbench runs and latency bounds on the netlist
# -----------------------------------------------------------------------------
netlist-latency:
	$(call need_netlist,netlist-latency)
	@status=0; timeout $$(( 3 * $(CHECK_SECONDS) )) tests/netlist_latency.sh $(NETLIST) \
	    $(CHECKS_DIR)/netlist_latency $(TEST_THREADS) || status=$$?; \
	 if [ $$status -eq 124 ]; then echo "netlist-latency: FAIL time-out after $$(( 3 * $(CHECK_SECONDS) )) s"; fi; \
	 exit $$status

# The same runs and bounds on the synthesized netlist
netlist-latency-synth:
	$(MAKE) netlist-latency NETLIST=$(FLOW_DIR)/1_synth.v CHECKS_DIR=$(CHECKS_DIR)/synth
