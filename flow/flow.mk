# -----------------------------------------------------------------------------
# flow.mk
# Synthesis and layout stages with content stamps
# -----------------------------------------------------------------------------
# Each stage reruns when the content of its inputs changes, never on dates
# alone. A stamp file holds their hash and is rewritten only when that hash
# changes.

FLOW_DIR   ?= build/flow
RTL_FILES  ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
DESIGN      = brickwork_l1d
FUNC_SDC    = constraints/func.sdc
SDC_FILES   = $(wildcard constraints/*.sdc)

LAYOUT_COMMON     = flow/settings.tcl flow/setup.tcl flow/port_cells.tcl $(SDC_FILES)
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl signoff/release_2_1_pins.def
PLACE_SCRIPTS     = flow/place.tcl flow/scan.tcl

export FLOW_DIR

# A stage that fails after saving leaves no database, so it runs again.
.DELETE_ON_ERROR:

.PHONY: synth floorplan place cts route final final_report timing_classes equiv_final check_final picture_spares spare_figures views equiv picture check_floorplan check_def early clock_report bus_report bus_build hold_report hold_report_cases reset_report port_report layer_use check_views FORCE

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/5_route.odb
final:     $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/$(DESIGN)_final.png

# The words are settings that change a stage's result. The thread count is
# not one of them: results were the same at 3, 4 and 8 threads. Each make
# writes its own temporary file, so two makes on one build never share one.
# A SPEF is hashed without its *DATE line, so that extracting an unchanged
# layout again reruns nothing after it.
# $(call stamp,NAME,FILES,WORDS)
define stamp
	@mkdir -p $(FLOW_DIR)/logs
	@new=$(FLOW_DIR)/$(1).sum.$$$$; \
	 { echo '$(3)'; echo '$(TOOL_VERSIONS)'; \
	   for file in $(2); do \
	     case $$file in *.spef) grep -v '^\*DATE' $$file | sha256sum | sed "s|-$$|$$file|" ;; *) sha256sum $$file ;; esac; \
	   done; } | sha256sum > $$new; \
	 if cmp -s $$new $(FLOW_DIR)/$(1).sum; then rm $$new; \
	 else mv $$new $(FLOW_DIR)/$(1).sum; echo "$(1): inputs changed"; fi
endef

# $(call run,NAME,COMMAND): logs the command and its run time. A second
# make that reaches the same stage waits for the first.
define run
	@echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	 if flock $(FLOW_DIR)/logs/$(1).lock env $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	   echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/times.txt; \
	 else tail -30 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed"; exit 1; fi
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(FLOW_DIR)/synth.sum: FORCE
	$(call stamp,synth,$(RTL_FILES) $(SDC_FILES) flow/settings.tcl tools/synth.tcl)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sum
	@rm -rf $(FLOW_DIR)/synth && mkdir -p $(FLOW_DIR)/synth
	$(call run,synth,$(SYNTHESIZE) $(FLOW_DIR)/synth $(FUNC_SDC) $(THREADS) $(RTL_FILES))
	@cp $(FLOW_DIR)/synth/$(DESIGN).v $@

# -----------------------------------------------------------------------------
# Floorplan, macros, pins, grid and scan flops
# -----------------------------------------------------------------------------
$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,floorplan,$< $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPTS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run,floorplan,$(LAYOUT) flow/floorplan.tcl)

# -----------------------------------------------------------------------------
# Placement: global placement and scan, spare cells, repair
# -----------------------------------------------------------------------------
$(FLOW_DIR)/place_global.sum: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,place_global,$< $(LAYOUT_COMMON) flow/place_global.tcl flow/scan.tcl)

$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/place_global.sum
	$(call run,place_global,$(LAYOUT) flow/place_global.tcl)

$(FLOW_DIR)/spares.sum: $(FLOW_DIR)/3_1_global.odb FORCE
	$(call stamp,spares,$< $(LAYOUT_COMMON) flow/spares.tcl flow/spare_sites.tcl)

$(FLOW_DIR)/3_2_spares.odb: $(FLOW_DIR)/spares.sum
	$(call run,spares,$(LAYOUT) flow/spares.tcl)

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/3_2_spares.odb FORCE
	$(call stamp,place,$< $(LAYOUT_COMMON) flow/place.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sum
	$(call run,place,$(LAYOUT) flow/place.tcl)

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------
$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,cts,$< $(LAYOUT_COMMON) flow/cts.tcl flow/scan.tcl,$(CTS_TOOL_ARGS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sum
	$(call run,cts,$(LAYOUT) flow/cts.tcl)

$(FLOW_DIR)/route.sum: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,route,$< $(LAYOUT_COMMON) flow/route.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sum
	$(call run,route,$(LAYOUT) flow/route.tcl)

# -----------------------------------------------------------------------------
# Hold closure on sign-off parasitics, in two rounds
# -----------------------------------------------------------------------------
# Each round reads parasitics extracted from its input DEF as sign-off
# extracts them, pads the ends under the margin at any corner and routes
# the new cells. The second round mends what the first one's routing took.
# $(call extract,NAME,DEF,SPEF)
extract = $(call run,$(1),env EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3) openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl)

HOLD_COMMON = $(LAYOUT_COMMON) flow/corners.tcl flow/hold.tcl

$(FLOW_DIR)/extract_route.sum: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,extract_route,$(FLOW_DIR)/5_route.def flow/settings.tcl flow/extract.tcl)

$(FLOW_DIR)/5_route.spef: $(FLOW_DIR)/extract_route.sum
	$(call extract,extract_route,$(FLOW_DIR)/5_route.def,$@)

$(FLOW_DIR)/hold_1.sum: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef FORCE
	$(call stamp,hold_1,$(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef $(HOLD_COMMON))

$(FLOW_DIR)/6_1_hold.odb: $(FLOW_DIR)/hold_1.sum
	$(call run,hold_1,env HOLD_ROUND=1 HOLD_IN=$(FLOW_DIR)/5_route HOLD_OUT=$(FLOW_DIR)/6_1_hold $(LAYOUT) flow/hold.tcl)

$(FLOW_DIR)/extract_hold.sum: $(FLOW_DIR)/6_1_hold.odb FORCE
	$(call stamp,extract_hold,$(FLOW_DIR)/6_1_hold.def flow/settings.tcl flow/extract.tcl)

$(FLOW_DIR)/6_1_hold.spef: $(FLOW_DIR)/extract_hold.sum
	$(call extract,extract_hold,$(FLOW_DIR)/6_1_hold.def,$@)

$(FLOW_DIR)/final.sum: $(FLOW_DIR)/6_1_hold.odb $(FLOW_DIR)/6_1_hold.spef FORCE
	$(call stamp,final,$(FLOW_DIR)/6_1_hold.odb $(FLOW_DIR)/6_1_hold.spef $(HOLD_COMMON))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.sum
	$(call run,final,env HOLD_ROUND=2 HOLD_IN=$(FLOW_DIR)/6_1_hold HOLD_OUT=$(FLOW_DIR)/6_final $(LAYOUT) flow/hold.tcl)

$(FLOW_DIR)/extract_final.sum: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,extract_final,$(FLOW_DIR)/6_final.def flow/settings.tcl flow/extract.tcl)

$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/extract_final.sum
	$(call extract,extract_final,$(FLOW_DIR)/6_final.def,$@)

# Setup and hold of both modes at SS, TT and FF, failing under the margin
FINAL_REPORT = REPORT_DB=$(FLOW_DIR)/6_final.odb REPORT_SPEF=$(FLOW_DIR)/6_final.spef REPORT_NAME=final

final_report: $(FLOW_DIR)/6_final.spef
	$(call run,final_report_func,env $(FINAL_REPORT) REPORT_MODE=func $(LAYOUT) flow/corners_report.tcl)
	$(call run,final_report_shift,env $(FINAL_REPORT) REPORT_MODE=shift $(LAYOUT) flow/corners_report.tcl)
	@{ printf '%-6s %-8s %10s %10s\n' mode corner setup_ps hold_ps; cat $(FLOW_DIR)/reports/slack_final_func.rpt \
	   $(FLOW_DIR)/reports/slack_final_shift.rpt; } | tee $(FLOW_DIR)/reports/slack_final.rpt

# -----------------------------------------------------------------------------
# GDS, picture and clock report of the final design
# -----------------------------------------------------------------------------
PLATFORM   ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LAYERS  = $(PLATFORM)/KLayout/asap7.lyt
TECH_LEF    = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS   = $(foreach flavour,L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS  = $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x34,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS    = $(foreach flavour,L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_DIR)/gds.sum: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,gds,$(FLOW_DIR)/6_final.def flow/gds.py)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.sum
	$(call run,gds,$(PYTHON_EXE) flow/gds.py $@ $(FLOW_DIR)/6_final.def $(GDS_LAYERS) \
	    $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) -- $(CELL_GDS))

$(FLOW_DIR)/picture.sum: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,picture,$(FLOW_DIR)/6_final.def flow/picture.tcl)

$(FLOW_DIR)/$(DESIGN)_final.png: $(FLOW_DIR)/picture.sum
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW_DIR)/6_final.def IMAGE=$@ PICTURE_LAYERS="M4 M5 M6 M7" \
	    openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/final_picture.log 2>&1

# The report fails on a port register off the mean arrival; it keeps the
# database, so it is a check of its own rather than part of the stage.
clock_report: $(FLOW_DIR)/6_final.odb
	$(LAYOUT) flow/clock_report.tcl

# Routed worst slack of each bus stage of the bus plan
bus_report: $(FLOW_DIR)/6_final.odb
	$(LAYOUT) flow/bus_report.tcl

# Repeaters and routed length by layer of each bus stage, beside the plan's
bus_build: $(FLOW_DIR)/6_final.odb
	$(LAYOUT) flow/bus_build.tcl

# Failing setup ends by class at the 1.2 GHz period, on this layout or on
# another one named by CLASS_DB and CLASS_SPEF (release 2.1's layout is at
# build/release_2_1/build/eco/final once make release_pins has run)
CLASS_DB     ?= $(FLOW_DIR)/6_final.odb
CLASS_SPEF   ?= $(FLOW_DIR)/6_final.spef
CLASS_NAME   ?= final
CLASS_PERIOD ?= 833

timing_classes:
	CLASS_DB=$(CLASS_DB) CLASS_SPEF=$(CLASS_SPEF) CLASS_NAME=$(CLASS_NAME) CLASS_PERIOD=$(CLASS_PERIOD) \
	    $(LAYOUT) flow/timing_classes.tcl

# Hold cells by endpoint class and the corner that asked for them
hold_report: $(FLOW_DIR)/6_final.odb
	$(LAYOUT) flow/hold_report.tcl

# Planted trees of layout F12: the report must file a tree that only the
# margin asks for, and one that only TT asks for, as such.
hold_report_cases: $(FLOW_DIR)/6_final.odb
	$(call run,hold_report_cases,HOLD_PLANT=tests/cases/hold_typical_only.tcl HOLD_NAME=hold_cases $(LAYOUT) flow/hold_report.tcl)
	python3 tests/hold_report_cases.py $(FLOW_DIR)/reports/hold_cases_trees.rpt tests/cases/hold_report_cases.txt

# Worst slack of each port group
port_report: $(FLOW_DIR)/6_final.odb
	$(LAYOUT) flow/port_report.tcl

# Reset registers' fanout, buffer stages and worst slack
reset_report: $(FLOW_DIR)/6_final.odb
	$(LAYOUT) flow/reset_report.tcl

# Routed track use over the data macros, held to the plan's M6 estimate
layer_use: $(FLOW_DIR)/6_final.odb
	python3 flow/layer_use.py $(FLOW_DIR)/6_final.def --tech $(TECH_LEF) \
	    --lef $(PLATFORM)/lef/fakeram_256x64.lef --max M6 50 | tee $(FLOW_DIR)/reports/layer_use.rpt

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Liberty for each mode and corner, one session each, the abstract and the
# written constraints, with copies of the GDS, netlist and parasitics.
VIEWS_DIR   = $(FLOW_DIR)/views

views: $(VIEWS_DIR)/$(DESIGN).lef

$(FLOW_DIR)/views.sum: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.gds FORCE
	$(call stamp,views,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.gds $(LAYOUT_COMMON) flow/views.tcl flow/spare_report.tcl flow/spare_sites.tcl)

$(VIEWS_DIR)/$(DESIGN).lef: $(FLOW_DIR)/views.sum
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	$(call run,views_func_slow,VIEW_MODE=func VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
	$(call run,views_func_fast,VIEW_MODE=func VIEW_CORNER=fast $(LAYOUT) flow/views.tcl)
	$(call run,views_func_1100mhz_slow,VIEW_MODE=func VIEW_CORNER=slow VIEW_PERIOD=909 $(LAYOUT) flow/views.tcl)
	$(call run,views_func_1100mhz_fast,VIEW_MODE=func VIEW_CORNER=fast VIEW_PERIOD=909 $(LAYOUT) flow/views.tcl)
	$(call run,views_shift_slow,VIEW_MODE=shift VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
	$(call run,views_shift_fast,VIEW_MODE=shift VIEW_CORNER=fast $(LAYOUT) flow/views.tcl)
	cp $(FLOW_DIR)/6_final.gds  $(VIEWS_DIR)/$(DESIGN).gds
	cp $(FLOW_DIR)/6_final.v    $(VIEWS_DIR)/$(DESIGN).v
	cp $(FLOW_DIR)/6_final.spef $(VIEWS_DIR)/$(DESIGN).spef
	$(call run,spare_report,SPARE_REPORT=$(VIEWS_DIR)/$(DESIGN)_spares.rpt $(LAYOUT) flow/spare_report.tcl)

# Spare cells by master with their area and leakage at TT
spare_figures:
	python3 flow/spare_figures.py $(VIEWS_DIR)/$(DESIGN)_spares.rpt $(PLATFORM)/lib/NLDM $(CELL_LEFS) \
	    | tee $(FLOW_DIR)/reports/spare_figures.rpt

# Pins against the abstract and the released layout, arcs on every port in
# use, fast below slow. The check reads the views as they stand, so that a
# damaged view is not rebuilt.
RELEASED_PINS ?= signoff/release_2_1_pins.def

check_views:
	@test -s $(VIEWS_DIR)/$(DESIGN).lef || { echo "check_views: FAIL no views in $(VIEWS_DIR)"; exit 1; }
	python3 flow/check_views.py $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
	    $(foreach mode,func func_1100mhz shift,$(mode):$(VIEWS_DIR)/$(DESIGN)_$(mode)_slow.lib:$(VIEWS_DIR)/$(DESIGN)_$(mode)_fast.lib) \
	    --constant scan_en --pins-def $(RELEASED_PINS) | tee $(FLOW_DIR)/reports/check_views.rpt

SPARE_CLOSE_UP ?= 118 0 142 20

# -----------------------------------------------------------------------------
# Checks and picture of the placed design
# -----------------------------------------------------------------------------
equiv: $(FLOW_DIR)/3_place.odb
	$(call run,equiv,$(EQUIVALENCE) $(FLOW_DIR)/equiv $(FLOW_DIR)/3_place.v $(FLOW_DIR)/synth/stages $(THREADS) $(RTL_FILES))

# The routed netlist, whose clock gates the tree builder copied
equiv_final: $(FLOW_DIR)/6_final.odb
	$(call run,equiv_final,CLONED_GATES=allow $(EQUIVALENCE) $(FLOW_DIR)/equiv_final $(FLOW_DIR)/6_final.v \
	    $(FLOW_DIR)/synth/stages $(THREADS) $(RTL_FILES))

check_floorplan: $(FLOW_DIR)/3_place.odb
	LAYOUT_DEF=$(FLOW_DIR)/2_floorplan.def SPARES=none $(LAYOUT) flow/check_floorplan.tcl
	LAYOUT_DEF=$(FLOW_DIR)/3_place.def $(LAYOUT) flow/check_floorplan.tcl

# The floorplan, scan and spare-cell targets on the routed layout
check_final: $(FLOW_DIR)/6_final.odb
	LAYOUT_DEF=$(FLOW_DIR)/6_final.def $(LAYOUT) flow/check_floorplan.tcl

# The floorplan check on one DEF, for planted faults
check_def:
	$(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) LAYOUT_DEF=$(LAYOUT_DEF) $(LAYOUT) flow/check_floorplan.tcl

# The routed block with its spare cells highlighted, and one cluster close up
picture_spares: $(FLOW_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW_DIR)/6_final.def IMAGE=$(FLOW_DIR)/$(DESIGN)_spares.png \
	    PICTURE_LAYERS="M4 M5 M6 M7" PICTURE_HIGHLIGHT="spare_*" \
	    openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/spares_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW_DIR)/6_final.def IMAGE=$(FLOW_DIR)/$(DESIGN)_spare_cluster.png \
	    PICTURE_LAYERS="M1 M2" PICTURE_HIGHLIGHT="spare_*" PICTURE_AREA="$(SPARE_CLOSE_UP)" \
	    openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/spare_cluster_picture.log 2>&1

picture: $(FLOW_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW_DIR)/3_place.def IMAGE=$(FLOW_DIR)/$(DESIGN).png \
	    openroad -exit -no_splash flow/picture.tcl

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/3_place.def --out $(FLOW_DIR)/early
