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

# -----------------------------------------------------------------------------
# Metal-only layout change on release 2.0's routed database
# -----------------------------------------------------------------------------
# Spares are wired by netlist edits, the touched nets are routed with every
# other wire held as special wiring, and their wiring is put back into the
# edited DEF. No cell is added, removed, moved or resized.
ECO_LAYOUT = env ECO_DIR=$(ECO_DIR) ECO_START=$(FLOW_DIR)/6_final.odb $(LAYOUT)

.PHONY: eco eco_report

eco: $(ECO_DIR)/1_synth.v $(ECO_DIR)/7_final.odb $(ECO_DIR)/7_final.spef $(ECO_DIR)/7_final.gds

$(ECO_DIR)/connect.sum: $(FLOW_DIR)/6_final.odb FORCE
	$(call eco_stamp,connect,$(FLOW_DIR)/6_final.odb flow/settings.tcl eco/connect.tcl)

$(ECO_DIR)/7_1_connect.def: $(ECO_DIR)/connect.sum
	@mkdir -p $(ECO_DIR)/reports
	$(call eco_run,connect,$(ECO_LAYOUT) eco/connect.tcl)

$(ECO_DIR)/7_2_held.def: $(ECO_DIR)/7_1_connect.def eco/hold_wires.py
	$(call eco_run,hold_wires,python3 eco/hold_wires.py $< $(ECO_DIR)/touched_nets.txt $(TECH_LEF) $@)

$(ECO_DIR)/route.sum: $(ECO_DIR)/7_2_held.def FORCE
	$(call eco_stamp,route,$(ECO_DIR)/7_2_held.def flow/settings.tcl eco/route.tcl)

$(ECO_DIR)/7_3_routed.def: $(ECO_DIR)/route.sum
	$(call eco_run,route,$(ECO_LAYOUT) eco/route.tcl)

$(ECO_DIR)/7_4_spliced.def: $(ECO_DIR)/7_3_routed.def eco/splice.py
	$(call eco_run,splice,python3 eco/splice.py $(ECO_DIR)/7_1_connect.def $< $(ECO_DIR)/touched_nets.txt $@)

$(ECO_DIR)/final.sum: $(ECO_DIR)/7_4_spliced.def FORCE
	$(call eco_stamp,final,$(ECO_DIR)/7_4_spliced.def flow/settings.tcl eco/final.tcl)

$(ECO_DIR)/7_final.odb: $(ECO_DIR)/final.sum
	$(call eco_run,final,$(ECO_LAYOUT) eco/final.tcl)

$(ECO_DIR)/7_final.spef: $(ECO_DIR)/7_final.odb flow/extract.tcl
	$(call eco_run,extract,env EXTRACT_DEF=$(ECO_DIR)/7_final.def EXTRACT_SPEF=$@ \
	    openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl)

$(ECO_DIR)/7_final.gds: $(ECO_DIR)/7_final.odb flow/gds.py
	$(call eco_run,gds,$(PYTHON_EXE) flow/gds.py $@ $(ECO_DIR)/7_final.def $(GDS_LAYERS) \
	    $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) -- $(CELL_GDS))

# Setup and hold of both modes at SS, TT and FF, failing under the margin
eco_report: $(ECO_DIR)/7_final.spef
	$(call eco_run,report,env FLOW_DIR=$(ECO_DIR) REPORT_DB=$(ECO_DIR)/7_final.odb REPORT_SPEF=$(ECO_DIR)/7_final.spef \
	    REPORT_NAME=final $(LAYOUT) flow/corners_report.tcl)
	@cat $(ECO_DIR)/reports/slack_final.rpt

# -----------------------------------------------------------------------------
# Own checks and views on the ECO layout
# -----------------------------------------------------------------------------
# The ECO layout is linked under the final stage's names, so that release
# 2.0's report, check and view targets read it unchanged. Those files are
# never remade from the flow's stages there.
ECO_FINAL  = $(ECO_DIR)/final
ECO_CHECKS = $(ECO_DIR)/checks
ECO_USED   = SPARES_USED=$(ECO_DIR)/spares_used.txt
ECO_MAKE   = $(ECO_USED) $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FINAL) \
             $(foreach kind,odb def v spef gds,-o $(ECO_FINAL)/6_final.$(kind))

.PHONY: eco_paths eco_final eco_floorplan eco_checks eco_views eco_check_views eco_equiv eco_function \
        eco_scan_shift eco_reset_x eco_netlist_latency eco_pictures

eco_final: eco
	@mkdir -p $(ECO_FINAL)/reports
	@for kind in odb def v spef gds; do ln -sfn ../7_final.$$kind $(ECO_FINAL)/6_final.$$kind; done

eco_floorplan: eco_final
	$(ECO_USED) LAYOUT_DEF=$(ECO_FINAL)/6_final.def $(LAYOUT) flow/check_floorplan.tcl

eco_checks: eco_final eco_floorplan
	$(ECO_MAKE) final_report clock_report bus_report bus_build hold_report reset_report port_report layer_use
	$(MAKE) --no-print-directory eco_scan_shift eco_reset_x eco_netlist_latency

# Scan, reset and latency checks on an ECO netlist, with the patched RTL and
# testbench. They read no layout stage, so planted faults can run them alone.
ECO_NETLIST ?= $(ECO_DIR)/7_final.v

eco_scan_shift:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS) \
	    SCAN_SPARE_FLOPS=$$(grep -c SDFH $(ECO_DIR)/spares_used.txt)

eco_reset_x: eco_sources
	$(MAKE) --no-print-directory reset-x NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS) RTL_FILES="$(ECO_RTL_FILES)"

eco_netlist_latency: eco_sources
	BENCH_DIR=$(ECO_DIR)/tb $(MAKE) --no-print-directory netlist-latency NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS)

eco_views: eco_final
	$(ECO_MAKE) views

eco_check_views:
	$(ECO_MAKE) check_views RELEASED_PINS=$(FLOW_DIR)/6_final.def

# -----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# -----------------------------------------------------------------------------
# The ECO netlist is past the clock tree, whose builder copies clock gates.
# The result is recorded as it stands: the routed 2.0 netlist was left
# undecided by the same run.
eco_equiv: $(ECO_DIR)/7_final.odb $(ECO_DIR)/1_synth.v
	$(call eco_run,equiv,env CLONED_GATES=allow $(EQUIVALENCE) $(ECO_DIR)/equiv $(ECO_DIR)/7_final.v $(ECO_DIR)/synth/stages $(THREADS) $(ECO_RTL_FILES))

# -----------------------------------------------------------------------------
# Sign-off of the ECO
# -----------------------------------------------------------------------------
# Lock, design and bench of the ECO configuration need only the sources.
eco_function: eco_sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_DIR)/eco_function

# -----------------------------------------------------------------------------
# Pictures of the ECO layout
# -----------------------------------------------------------------------------
# The whole block with the used spares and the ECO's nets highlighted, and
# cluster 02 beside the register port close up
ECO_PICTURE = QT_QPA_PLATFORM=offscreen PLACED_DEF=$(ECO_DIR)/7_final.def \
              PICTURE_HIGHLIGHT="$$(cut -f1 $(ECO_DIR)/spares_used.txt | tr '\n' ' ')" \
              PICTURE_NETS="$$(tr '\n' ' ' < $(ECO_DIR)/touched_nets.txt)"

eco_pictures: eco_final
	$(ECO_PICTURE) IMAGE=$(ECO_DIR)/$(DESIGN)_eco.png PICTURE_LAYERS="M4 M5 M6 M7" \
	    openroad -exit -no_splash flow/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1
	$(ECO_PICTURE) IMAGE=$(ECO_DIR)/$(DESIGN)_eco_port.png PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	    PICTURE_AREA="90 0 126 22" openroad -exit -no_splash flow/picture.tcl > $(ECO_DIR)/logs/picture_port.log 2>&1

# -----------------------------------------------------------------------------
# Touched paths before and after
# -----------------------------------------------------------------------------
# Worst setup at SS and hold at FF, TT and SS through every touched net and
# on the bit's clock leaf, on release 2.0 and on the ECO layout.
ECO_PATHS = env TOUCHED_NETS=$(ECO_DIR)/touched_nets.txt REPORT_LEAF=clknet_leaf_117_clk FLOW_DIR=$(ECO_DIR)

eco_paths: $(ECO_DIR)/7_final.spef $(FLOW_DIR)/6_final.spef
	$(call eco_run,paths_release,$(ECO_PATHS) REPORT_DB=$(FLOW_DIR)/6_final.odb REPORT_SPEF=$(FLOW_DIR)/6_final.spef \
	    REPORT_OUT=$(ECO_DIR)/reports/paths_release.rpt $(LAYOUT) eco/paths.tcl)
	$(call eco_run,paths_eco,$(ECO_PATHS) REPORT_DB=$(ECO_DIR)/7_final.odb REPORT_SPEF=$(ECO_DIR)/7_final.spef \
	    REPORT_OUT=$(ECO_DIR)/reports/paths_eco.rpt $(LAYOUT) eco/paths.tcl)
	@paste -d'|' $(ECO_DIR)/reports/paths_release.rpt $(ECO_DIR)/reports/paths_eco.rpt | tee $(ECO_DIR)/reports/paths.rpt
