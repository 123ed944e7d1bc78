# -----------------------------------------------------------------------------
# settings.tcl
# Kit files and flow settings by stage
# -----------------------------------------------------------------------------

set design brickwork_l1d

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform/lib/NLDM

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_script  $platform/setRC.tcl
set site       asap7sc7p5t

set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x34}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Standard cells by corner, LVT first: it is the main flavour and sets units.
# Placement and routing time the slow and fast corners.
set layout_corners {slow fast}
set flavours {L SL}
array set corner_tag {slow SS fast FF}
foreach corner $layout_corners {
    set corner_libs($corner) {}
    foreach flavour $flavours {
        set code $corner_tag($corner)
        lappend corner_libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${flavour}VT_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${code}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}VT_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${code}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${code}_nldm_211120.lib.gz
    }
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Flops without a scan twin are barred so that every register maps to a
# DFFHQN, which the scan step swaps for an SDFH of the same footprint class.
set dont_use_cells {
    *x1p*_ASAP7*  *xp*_ASAP7*
    SDF*  DFFHQx4*  DFFLQx4*  DFFASRHQNx1*  DHL*  DLL*
}
set slvt_share_max 0.28

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline in um, derived in section 9.1 of the plan (doc/plan.rst) from the
# first synthesis at 52 % utilization. Core edges sit on the row and site grid.
set die_width        284.526
set die_height       160.11
set core_margin      2.16
set utilization_goal 0.52
set aspect_goal      1.8

set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25
set macro_row_halo   {1.08 1.08}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# x from the core's west edge, y from its south edge, in um.
set request_depth    30.0
set tag_gap          1.08
set tag_gap_east     4.32
set array_south      12.96
set pair_channel     12.0
set back_gap         2.16
set bank_gap         1.08
set region_gap       4.32
set region_channel   6.0
set macro_halo       1.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin is placed as in the release 2.1 layout. The check holds
# each edge to its layers.
set released_pins         signoff/release_2_1_pins.def
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set grid_layers    {M8 M9}

# Macro power in W for the drop on the floorplan, estimates of the
# specification since the macros have no power views.
array set macro_power {
    fakeram_256x64   0.003
    fakeram7_128x64  0.0015
    fakeram7_256x34  0.0015
}

# Width, spacing between the VDD and VSS strap of a set, pitch and offset.
array set strap {
    M5,width        0.12    M5,spacing        0.072   M5,pitch        5.4    M5,offset        0.3
    macro_M5,pitch  2.7     macro_M5,offset   1.0
    M6,width        0.288   M6,spacing        5.112   M6,pitch        10.8   M6,offset        2.656
    M7,width        0.288   M7,spacing        5.112   M7,pitch        10.8   M7,offset        2.656
    M8,width        1.6     M8,spacing        3.8     M8,pitch        10.8   M8,offset        2.0
    M9,width        1.6     M9,spacing        3.8     M9,pitch        10.8   M9,offset        2.0
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains      16
set scan_buffer      BUFx4_ASAP7_75t_L
set scan_fanout      32

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# One cluster for each region of the grid below that holds logic, at the
# density-weighted centre of its cells, with the mix below (master, flavour,
# count). A cluster carries its flops only where a spot within the shift of
# that centre lies within the site reach of an ungated register. The site
# reach is the flop reach less the 5 um that legalization spreads a cluster.
# Derived in section 12 of the plan (doc/plan.rst).
set spare_prefix       spare
set spare_grid         {7 4}
set spare_region_cells 150
set spare_flop_reach   20.0
set spare_site_reach   15.0
set spare_site_shift   20.0
set spare_reach        30.0
set spare_merge        12.0
set spare_mix {
    INVx2    L   3    BUFx2    L   2    HB1xp67  L   2
    NAND2x1  L   3    NOR2x1   L   3
    AND2x2   L   1    AND2x2   SL  1    OR2x2    L   2
    AO21x1   L   1    AO21x1   SL  1    OA21x2   L   2
    AO22x1   L   2    XOR2x1   L   1    SDFHx1   L   2
}
set spare_tie          TIELOx1_ASAP7_75t_L
set spare_tie_load     25

# Delay groups beside the registers that signal inputs feed, through at most
# one gate besides buffers. Each group holds the delay cells below and a tie
# of its own.
set spare_delay_cell   HB1xp67_ASAP7_75t_L
set spare_delay_count  2
set spare_delay_depth  1
set spare_delay_radius 8.0
set spare_delay_reach  12.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density    0.65

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------
# The goal of 6 ps is the room that a parent's flat timing takes. The flow
# pads every end to the margin at SS, TT and FF, so that a later metal-only
# change that moves a clock arrival by a few ps still meets the goal.
set hold_goal        6
set hold_margin      10

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------
# Each flavour needs fill of its own implant.
set fill_cells {}
foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
set setup_margin     0
