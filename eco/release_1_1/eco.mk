# -----------------------------------------------------------------------------
# eco.mk
# Release 1.1 filter-off ECO on the release layout
# -----------------------------------------------------------------------------
# The patches apply to copies of the locked RTL and testbench, so that the
# release database still rebuilds from rtl/ and tb/ as they stand.

ECO_DIR       = build/eco
ECO_PATCHES   = eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_CONFIG    = signoff/$(DESIGN)_eco.toml

.PHONY: eco_sources eco_synth eco eco_equiv

eco_sources: $(ECO_DIR)/sources.done
eco_synth:   $(ECO_DIR)/1_synth.v
eco:         $(ECO_DIR)/1_synth.v $(ECO_DIR)/8_final.odb $(ECO_DIR)/8_final.spef $(ECO_DIR)/8_final.gds

# $(call eco_stamp,NAME,FILES,WORDS)
define eco_stamp
	@mkdir -p $(ECO_DIR)/logs
	@{ echo '$(3)'; echo '$(TOOL_VERSIONS)'; sha256sum $(2); } | sha256sum > $(ECO_DIR)/$(1).sum.new
	@if cmp -s $(ECO_DIR)/$(1).sum.new $(ECO_DIR)/$(1).sum; then rm $(ECO_DIR)/$(1).sum.new; \
	 else mv $(ECO_DIR)/$(1).sum.new $(ECO_DIR)/$(1).sum; echo "$(1): inputs changed"; fi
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
# Synthesis of the patched RTL, the equivalence reference
# -----------------------------------------------------------------------------
$(ECO_DIR)/synth.sum: $(ECO_DIR)/sources.done FORCE
	$(call eco_stamp,synth,$(ECO_RTL_FILES) $(SDC_FILES) flow/settings.tcl tools/synth.tcl)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.sum
	@rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	@echo "eco_synth: running, log in $(ECO_DIR)/logs/synth.log"
	@$(SYNTHESIZE) $(ECO_DIR)/synth $(FUNC_SDC) $(THREADS) $(ECO_RTL_FILES) > $(ECO_DIR)/logs/synth.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/logs/synth.log; echo "eco_synth: failed"; exit 1; }
	@cp $(ECO_DIR)/synth/$(DESIGN).v $@

# $(call eco_run,NAME,COMMAND): logs the command and its run time
define eco_run
	@echo "eco $(1): running, log in $(ECO_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	 if $(2) > $(ECO_DIR)/logs/$(1).log 2>&1; then \
	   echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt; \
	 else tail -30 $(ECO_DIR)/logs/$(1).log; echo "eco $(1): failed"; exit 1; fi
endef

# Parasitics as sign-off extracts them: $(call eco_extract,NAME,DEF,SPEF)
eco_extract = $(call eco_run,$(1),env EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3) openroad -no_splash -threads $(THREADS) -exit eco/extract.tcl)

ECO_LAYOUT = env ECO_DIR=$(ECO_DIR) $(LAYOUT)
ECO_COMMON = eco/setup.tcl $(LAYOUT_COMMON)

# -----------------------------------------------------------------------------
# Function: new logic, scan link and incremental routing
# -----------------------------------------------------------------------------
$(ECO_DIR)/function.sum: $(FLOW_DIR)/6_final.odb FORCE
	$(call eco_stamp,function,$(FLOW_DIR)/6_final.odb $(ECO_COMMON) eco/function.tcl,$(THREADS))

$(ECO_DIR)/7_function.odb: $(ECO_DIR)/function.sum
	$(call eco_run,function,$(ECO_LAYOUT) eco/function.tcl)

$(ECO_DIR)/7_function.spef: $(ECO_DIR)/7_function.odb eco/extract.tcl
	$(call eco_extract,extract_function,$(ECO_DIR)/7_function.def,$@)

# -----------------------------------------------------------------------------
# Timing repair and hold margin
# -----------------------------------------------------------------------------
$(ECO_DIR)/hold.sum: $(ECO_DIR)/7_function.odb $(ECO_DIR)/7_function.spef FORCE
	$(call eco_stamp,hold,$(ECO_DIR)/7_function.odb $(ECO_DIR)/7_function.spef $(ECO_COMMON) eco/hold.tcl,$(THREADS))

$(ECO_DIR)/8_final.odb: $(ECO_DIR)/hold.sum
	$(call eco_run,hold,$(ECO_LAYOUT) eco/hold.tcl)

$(ECO_DIR)/8_final.spef: $(ECO_DIR)/8_final.odb eco/extract.tcl
	$(call eco_extract,extract_final,$(ECO_DIR)/8_final.def,$@)

$(ECO_DIR)/8_final.gds: $(ECO_DIR)/8_final.odb flow/gds.py
	$(call eco_run,gds,$(PYTHON_EXE) flow/gds.py $@ $(ECO_DIR)/8_final.def $(GDS_LAYERS) \
	    $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) -- $(CELL_GDS))

# -----------------------------------------------------------------------------
# Timing by mode and corner, before and after
# -----------------------------------------------------------------------------
$(ECO_DIR)/6_release.spef: $(FLOW_DIR)/6_final.odb eco/extract.tcl
	$(call eco_extract,extract_release,$(FLOW_DIR)/6_final.def,$@)

eco_report: $(ECO_DIR)/6_release.spef $(ECO_DIR)/8_final.spef
	$(call eco_run,report_release,env REPORT_DB=$(FLOW_DIR)/6_final.odb REPORT_SPEF=$(ECO_DIR)/6_release.spef REPORT_NAME=release $(ECO_LAYOUT) eco/report.tcl)
	$(call eco_run,report_final,env REPORT_DB=$(ECO_DIR)/8_final.odb REPORT_SPEF=$(ECO_DIR)/8_final.spef REPORT_NAME=final $(ECO_LAYOUT) eco/report.tcl)
	@paste $(ECO_DIR)/reports/slack_release.rpt $(ECO_DIR)/reports/slack_final.rpt | tee $(ECO_DIR)/reports/slack.rpt

# -----------------------------------------------------------------------------
# Own checks and views on the ECO layout
# -----------------------------------------------------------------------------
# The ECO layout is linked under the final stage's names, so that the
# release's report, check and view targets read it unchanged. Those files
# are never remade from the release flow's stages there.
ECO_FINAL  = $(ECO_DIR)/final
ECO_CHECKS = $(ECO_DIR)/checks
ECO_MAKE   = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FINAL) $(foreach kind,odb gds,-o $(ECO_FINAL)/6_final.$(kind))

.PHONY: eco_final eco_checks eco_views eco_check_views eco_floorplan eco_equiv eco_report \
        eco_scan_shift eco_reset_x eco_netlist_latency eco_function eco_pictures

eco_final: eco
	@mkdir -p $(ECO_FINAL)/reports
	@for kind in odb def v spef gds; do ln -sfn ../8_final.$$kind $(ECO_FINAL)/6_final.$$kind; done

# The new flop joins the chain that passes it, so chains may differ by two.
eco_floorplan: eco_final
	LAYOUT_DEF=$(ECO_FINAL)/6_final.def SCAN_SPREAD=2 $(LAYOUT) flow/check_floorplan.tcl

eco_checks: eco_final eco_floorplan
	$(ECO_MAKE) clock_report bus_report bus_build hold_report reset_report port_report layer_use
	$(MAKE) --no-print-directory eco_scan_shift eco_reset_x eco_netlist_latency

# Scan, reset and latency checks on an ECO netlist, with the patched RTL and
# testbench. They read no layout stage, so planted faults can run them alone.
ECO_NETLIST ?= $(ECO_DIR)/8_final.v

eco_scan_shift:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS) SCAN_SPREAD=2

eco_reset_x: eco_sources
	$(MAKE) --no-print-directory reset-x NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS) RTL_FILES="$(ECO_RTL_FILES)"

eco_netlist_latency: eco_sources
	BENCH_DIR=$(ECO_DIR)/tb $(MAKE) --no-print-directory netlist-latency NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS)

eco_views: eco_final
	$(ECO_MAKE) views

eco_check_views:
	$(ECO_MAKE) check_views

# -----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# -----------------------------------------------------------------------------
# The ECO netlist is past the clock tree, whose builder copies clock gates.
eco_equiv: $(ECO_DIR)/8_final.odb $(ECO_DIR)/1_synth.v
	$(call eco_run,equiv,env CLONED_GATES=allow $(EQUIVALENCE) $(ECO_DIR)/equiv $(ECO_DIR)/8_final.v $(ECO_DIR)/synth/stages $(THREADS) $(ECO_RTL_FILES))

# -----------------------------------------------------------------------------
# Sign-off of the ECO
# -----------------------------------------------------------------------------
# Lock, design and bench of the ECO configuration need only the sources.
eco_function: eco_sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_DIR)/eco_function

# -----------------------------------------------------------------------------
# Pictures of the ECO layout
# -----------------------------------------------------------------------------
# The whole block as the release picture shows it, and a close view of the
# register port with the function's cells highlighted
eco_pictures: $(ECO_DIR)/8_final.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(ECO_DIR)/8_final.def IMAGE=$(ECO_DIR)/$(DESIGN)_eco.png PICTURE_LAYERS="M4 M5 M6 M7" \
	    openroad -exit -no_splash flow/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(ECO_DIR)/8_final.def IMAGE=$(ECO_DIR)/$(DESIGN)_eco_port.png PICTURE_AREA="98 0 126 18" \
	    openroad -exit -no_splash eco/picture.tcl > $(ECO_DIR)/logs/picture_port.log 2>&1
