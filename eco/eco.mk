# -----------------------------------------------------------------------------
# eco.mk
# Release 2.1: the notice filter-off bit as a metal-only ECO on release 2.0
# -----------------------------------------------------------------------------
# The patches apply to copies of the RTL and testbench, so that release 2.0
# still rebuilds from rtl/ and tb/ as they stand. The layout stages start
# from release 2.0's routed database, which flow.mk builds.

ECO_DIR       = build/eco
ECO_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_CONFIG    = signoff/$(DESIGN)_eco.toml

.PHONY: eco_sources eco_synth

eco_sources: $(ECO_DIR)/sources.done
eco_synth:   $(ECO_DIR)/1_synth.v

# $(call eco_stamp,NAME,FILES,WORDS)
define eco_stamp
	@mkdir -p $(ECO_DIR)/logs
	@new=$(ECO_DIR)/$(1).sum.$$$$; \
	 { echo '$(3)'; echo '$(TOOL_VERSIONS)'; sha256sum $(2); } | sha256sum > $$new; \
	 if cmp -s $$new $(ECO_DIR)/$(1).sum; then rm $$new; \
	 else mv $$new $(ECO_DIR)/$(1).sum; echo "eco $(1): inputs changed"; fi
endef

# $(call eco_run,NAME,COMMAND): logs the command and its run time
define eco_run
	@echo "eco $(1): running, log in $(ECO_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	 if flock $(ECO_DIR)/logs/$(1).lock env $(2) > $(ECO_DIR)/logs/$(1).log 2>&1; then \
	   echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt; \
	 else tail -30 $(ECO_DIR)/logs/$(1).log; echo "eco $(1): failed"; exit 1; fi
endef

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
$(ECO_DIR)/sources.sum: FORCE
	$(call eco_stamp,sources,$(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh tb/*.txt)) $(ECO_PATCHES))

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.sum
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@cp $(RTL_FILES) $(ECO_DIR)/rtl/
	@cp tb/*.sv tb/*.svh tb/*.txt $(ECO_DIR)/tb/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	@touch $@
	@echo "eco_sources: $(ECO_PATCHES) applied in $(ECO_DIR)"

$(ECO_RTL_FILES): $(ECO_DIR)/sources.done

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the ECO netlist
# -----------------------------------------------------------------------------
$(ECO_DIR)/synth.sum: $(ECO_DIR)/sources.done FORCE
	$(call eco_stamp,synth,$(ECO_RTL_FILES) $(SDC_FILES) flow/settings.tcl tools/synth.tcl)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.sum
	@rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	$(call eco_run,synth,$(SYNTHESIZE) $(ECO_DIR)/synth $(FUNC_SDC) $(THREADS) $(ECO_RTL_FILES))
	@cp $(ECO_DIR)/synth/$(DESIGN).v $@
