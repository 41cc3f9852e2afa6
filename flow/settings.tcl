# Vetluga-CMUX layout settings

# Kit
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF {}
foreach vt {R L SL} {
    lappend SC_LEF $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set MACRO_MASTERS {fakeram_256x64 fakeram7_256x34 fakeram_256x128}
set ADDITIONAL_LEFS {}
set ADDITIONAL_LIBS {}
foreach master $MACRO_MASTERS {
    lappend ADDITIONAL_LEFS $PLATFORM_DIR/lef/$master.lef
    lappend ADDITIONAL_LIBS $PLATFORM_DIR/lib/NLDM/$master.lib
}

# Slow corner (SS, 0.63 V, 100 C), cell libraries ahead of the macros for the ps time unit
set LIB_FILES {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
        lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
set LIB_FILES [concat $LIB_FILES $ADDITIONAL_LIBS]

set PLACE_SITE asap7sc7p5t
set MAKE_TRACKS $PLATFORM_DIR/openRoad/make_tracks.tcl
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TIEHI_CELL_AND_PORT {TIEHIx1_ASAP7_75t_R H}
set TIELO_CELL_AND_PORT {TIELOx1_ASAP7_75t_R L}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# Routing layers, M8 and M9 left to the supply
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# Floorplan: outline
# The bounding box loses its northeast notch, which holds nothing of this block on any layer.
set DIE_WIDTH 200.0
set DIE_HEIGHT 200.0
set NOTCH_X 120.0
set NOTCH_Y 110.0
set DIE_AREA [list 0 0 $DIE_WIDTH 0 $DIE_WIDTH $NOTCH_Y $NOTCH_X $NOTCH_Y $NOTCH_X $DIE_HEIGHT 0 $DIE_HEIGHT]
# Keep the rails and straps inside the die
set CORE_MARGIN 1.08
set CORE_AREA [list $CORE_MARGIN $CORE_MARGIN [expr {$DIE_WIDTH - $CORE_MARGIN}] $CORE_MARGIN \
    [expr {$DIE_WIDTH - $CORE_MARGIN}] [expr {$NOTCH_Y - $CORE_MARGIN}] [expr {$NOTCH_X - $CORE_MARGIN}] \
    [expr {$NOTCH_Y - $CORE_MARGIN}] [expr {$NOTCH_X - $CORE_MARGIN}] [expr {$DIE_HEIGHT - $CORE_MARGIN}] \
    $CORE_MARGIN [expr {$DIE_HEIGHT - $CORE_MARGIN}]]
set CORE_UTILIZATION_TARGET 52

# Floorplan: lane strip, lane 0 in the northern band
set LANE_COUNT 6
# The fences reach the halo of the first bank column, 4 um past the 30 um strip.
set LANE_STRIP_WIDTH 34.0
set LANE_BAND_HEIGHT 33.0
set LANE_BAND_BOTTOM 1.0
set LANE_FENCE_GAP 1.08
set LANE_PIN_PITCH 1.44
set CAPTURE_COLUMN_X {1.35 2.97}

# Floorplan: macros, halos and blockages
set MACRO_PLACE_HALO {2.0 2.0}
set MACRO_ROWS_HALO_X 2.0
set MACRO_ROWS_HALO_Y 2.0
set BANK_COLUMN_X {36.0 62.0 88.0}
set BANK_UPPER_Y 112.0
set BANK_LOWER_Y 2.0
set MACRO_STACK_GAP 2.0
set PAGE_X 110.0
set PAGE_Y 20.0
set CM_BUFFER_X 164.0
set CM_BUFFER_Y 2.0
set CHANNEL_MOUTH 4.0
set PIN_ROOM_WIDTH 1.5
set ROW_MIN_WIDTH 3.0

# Floorplan: unnamed cells join a unit over nets of at most this many pins
set UNIT_NET_MAX_PINS 8
set UNIT_PASSES 12

# Floorplan: unit regions {llx lly urx ury}, kept apart because the legaliser takes no overlap
set UNIT_REGIONS {
    remapper {u_remapper} {122.0 30.0 159.46 94.5}
    control {u_regs} {122.0 95.58 200.0 109.8}
    output {u_framer u_tx_fifo} {160.0 0.0 200.0 94.5}
}
set TX_STAGE_COLUMN_X 196.0

# Floorplan: pins
set PIN_LAYER_VERTICAL_EDGE M4
set PIN_LAYER_HORIZONTAL_EDGE M5
set TX_PIN_PITCH 1.2
set REG_PIN_PITCH 0.96
set ALARM_PIN_Y 112.0
set ALARM_PIN_PITCH 2.0
set CORE_CLOCK_PIN_X 110.0
set SCAN_PIN_PITCH 1.2
set LANE_SCAN_PIN_X 3.0
set CORE_SCAN_PIN_X {40.0 176.0}
set TX_SCAN_PIN_X 186.0

# Floorplan: taps
set TAPCELL_DISTANCE 25

# Power grid
set PDN_PIN_LAYER M9
set PDN_RAIL_WIDTH 0.018
set PDN_M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set PDN_M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M8 straps sit between M6 pairs, so the M5 to M8 via stacks never cross an M6 strap
set PDN_M8 {width 1.6 spacing 3.8 pitch 21.6 offset 2.1}
set PDN_M9 {width 1.6 spacing 3.8 pitch 21.6 offset 3.0}
set PDN_CUT_PITCH_V6 0.08
set PDN_CUT_PITCH_V8 0.114
set PDN_LAYER_RC {M8 8.4e-3 M9 8.9e-3}
set PDN_VOLTAGE 0.70
set PDN_FEED_POINTS {20 60 100 140 180}
set PDN_FEED_SIZE 1.6

# Scan
set SCAN_CHAIN_COUNT 16
set SCAN_LANE_CHAINS {0 1 2 3 4 5}
set SCAN_TX_CHAIN 6
set SCAN_CORE_CHAINS {7 8 9 10 11 12 13 14 15}
set SCAN_SWAP {DFFHQNx SDFHx DFFLQNx SDFLx}
set SCAN_EXCLUDE {*reset_sync/*}
set SCAN_BIN_HEIGHT 2.7

# Global placement
set PLACE_DENSITY 0.60
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
set PLACE_SEED 1
set UNCONSTRAINED_LISTED 200

# Detailed placement and repair
set SETUP_SLACK_MARGIN 0.0
set TNS_END_PERCENT 100
set MAX_REPAIR_UTILIZATION 70
set GRT_LAYER_ADJUSTMENT 0.25

# Floorplan check limits
set CHECK_MAX_UTILIZATION 65
set LANE_BAND_MAX_DENSITY 70
set CAPTURE_MAX_DISTANCE 5.0
