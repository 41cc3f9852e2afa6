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
# The side follows from the cell area at RTL freeze, and the northeast notch takes 40% of the width
# and 45% of the height. The notch's west edge lies on a common multiple of the site and M5 pitches
# and its south edge on the row grid, so rows and pin tracks end cleanly at it. A test case may set
# DIE_SIDE before it sources this file.
if {![info exists DIE_SIDE]} {
    set DIE_SIDE 227.1
}
set DIE_WIDTH $DIE_SIDE
set DIE_HEIGHT $DIE_SIDE
set NOTCH_X [expr {round(0.60 * $DIE_WIDTH / 0.432) * 432 / 1000.0}]
set NOTCH_Y [expr {round(0.55 * $DIE_HEIGHT / 0.27) * 270 / 1000.0}]
set DIE_AREA [list 0 0 $DIE_WIDTH 0 $DIE_WIDTH $NOTCH_Y $NOTCH_X $NOTCH_Y $NOTCH_X $DIE_HEIGHT 0 $DIE_HEIGHT]
# Keep the rails and straps inside the die
set CORE_MARGIN 1.08
set CORE_AREA [list $CORE_MARGIN $CORE_MARGIN [expr {$DIE_WIDTH - $CORE_MARGIN}] $CORE_MARGIN \
    [expr {$DIE_WIDTH - $CORE_MARGIN}] [expr {$NOTCH_Y - $CORE_MARGIN}] [expr {$NOTCH_X - $CORE_MARGIN}] \
    [expr {$NOTCH_Y - $CORE_MARGIN}] [expr {$NOTCH_X - $CORE_MARGIN}] [expr {$DIE_HEIGHT - $CORE_MARGIN}] \
    $CORE_MARGIN [expr {$DIE_HEIGHT - $CORE_MARGIN}]]
set CORE_UTILIZATION_TARGET 52

# Floorplan: lane strip, lane 0 in the northern band
# The fences reach the halo of the first bank column.
set LANE_COUNT 6
set LANE_STRIP_WIDTH 16.0
set LANE_BAND_HEIGHT [expr {$DIE_HEIGHT / $LANE_COUNT}]
set LANE_BAND_BOTTOM 0.0
set LANE_FENCE_GAP 1.08
set LANE_PIN_PITCH 1.44
set CAPTURE_COLUMN_X {1.35 2.97}

# Floorplan: macros, halos and blockages
# Sizes as in the kit's LEFs, which the floorplan compares with them
set BANK_SIZE {16.72 42.0}
set PAGE_SIZE {8.93 42.0}
set CM_BUFFER_SIZE {16.72 84.0}
set MACRO_PLACE_HALO {2.0 2.0}
set MACRO_ROWS_HALO_X 2.0
set MACRO_ROWS_HALO_Y 2.0
set MACRO_STACK_GAP 2.0
set CHANNEL_MOUTH 4.0
set PIN_ROOM_WIDTH 1.5
set ROW_MIN_WIDTH 3.0

# Floorplan: bank columns
# Column k holds lane k in its upper pair and lane k + 3 below, even bank above odd, the upper
# pair 2 um under the north edge. The channels east of the columns carry the bank pins, and the
# gap between the pairs lets the lane strip's wires cross on the lower layers.
set BANK_CHANNEL_WIDTH 9.28
set BANK_PAIR_GAP 10.0
set BANK_COLUMN_X {}
foreach column {0 1 2} {
    lappend BANK_COLUMN_X [expr {$LANE_STRIP_WIDTH + $MACRO_ROWS_HALO_X
        + $column * ([lindex $BANK_SIZE 0] + $BANK_CHANNEL_WIDTH)}]
}
set BANK_UPPER_Y [expr {$DIE_HEIGHT - $MACRO_ROWS_HALO_Y - 2 * [lindex $BANK_SIZE 1] - $MACRO_STACK_GAP}]
set BANK_LOWER_Y [expr {$BANK_UPPER_Y - $BANK_PAIR_GAP - 2 * [lindex $BANK_SIZE 1] - $MACRO_STACK_GAP}]

# Floorplan: units east of the banks
# Control runs along the notch under the register pins. Below it the output-frame buffers fill the
# lower leg from the last bank channel to the framer's column on the east edge. The remapper sits
# above the buffers in the inner corner of the L, with the map pages stacked on its west side.
set CONTROL_HEIGHT 12.0
set REMAPPER_HEIGHT 60.0
set OUTPUT_WIDTH 40.0
set REGION_GAP 1.08
set CONTROL_Y [expr {$NOTCH_Y - $CONTROL_HEIGHT}]
set PAGE_X [expr {[lindex $BANK_COLUMN_X end] + [lindex $BANK_SIZE 0] + $BANK_CHANNEL_WIDTH}]
set PAGE_Y [expr {$CONTROL_Y + $MACRO_ROWS_HALO_Y}]
set REMAPPER_X [expr {$PAGE_X + [lindex $PAGE_SIZE 0] + 3.0}]
set OUTPUT_X [expr {$DIE_WIDTH - $OUTPUT_WIDTH}]
set CM_BUFFER_X [expr {$OUTPUT_X + 4.0}]
set CM_BUFFER_Y 2.0
set TX_STAGE_COLUMN_X [expr {$DIE_WIDTH - 4.0}]

# Floorplan: unnamed cells join a unit over nets of at most this many pins
set UNIT_NET_MAX_PINS 8
set UNIT_PASSES 12

# Floorplan: unit regions, each a list of boxes {llx lly urx ury} kept apart because the legaliser
# takes no overlap
# The placer keeps every cell out of a region that it does not belong to, repair buffers included.
# The output-frame and framer regions are therefore cut into slabs of rows with free bands between
# them, where the buffers of their wide nets can stand near their loads.
set REGION_SLAB 20.0
set REGION_BAND 1.62
proc region_slabs {x1 y1 x2 y2} {
    set count [expr {max(1, round(($y2 - $y1) / $::REGION_SLAB))}]
    set pitch [expr {($y2 - $y1) / $count}]
    set slabs {}
    for {set slab 0} {$slab < $count} {incr slab} {
        set bottom [expr {$slab == 0 ? $y1 : $y1 + $slab * $pitch + $::REGION_BAND / 2}]
        set top [expr {$slab == $count - 1 ? $y2 : $y1 + ($slab + 1) * $pitch - $::REGION_BAND / 2}]
        lappend slabs [list $x1 [expr {round($bottom / 0.27) * 270 / 1000.0}] $x2 [expr {round($top / 0.27) * 270 / 1000.0}]]
    }
    return $slabs
}
set UNIT_REGIONS [list \
    remapper {u_remapper} [list [list $REMAPPER_X $CONTROL_Y [expr {$NOTCH_X - $REGION_GAP}] [expr {$CONTROL_Y + $REMAPPER_HEIGHT}]]] \
    output_frame {u_output_frame} [region_slabs $PAGE_X 0.0 [expr {$OUTPUT_X - $REGION_GAP}] [expr {$CONTROL_Y - $REGION_GAP}]] \
    framer {u_framer u_tx_fifo} [region_slabs $OUTPUT_X 0.0 $DIE_WIDTH [expr {$CONTROL_Y - $REGION_GAP}]] \
    control {u_regs} [list [list $NOTCH_X $CONTROL_Y $DIE_WIDTH $NOTCH_Y]]]

# Floorplan: pins
set PIN_LAYER_VERTICAL_EDGE M4
set PIN_LAYER_HORIZONTAL_EDGE M5
set TX_PIN_PITCH 1.2
set REG_PIN_PITCH 0.96
set ALARM_PIN_X [expr {$NOTCH_X + 2.0}]
set ALARM_PIN_PITCH 0.96
set CORE_CLOCK_PIN_X $PAGE_X
set SCAN_PIN_PITCH 1.2
set LANE_SCAN_PIN_X 3.0
set CORE_SCAN_PIN_X [list [expr {[lindex $BANK_COLUMN_X 0] + 4.0}] [expr {$OUTPUT_X + 16.0}]]
set TX_SCAN_PIN_X [expr {$DIE_WIDTH - 14.0}]

# Abstract: the channel left free around each signal pin in the obstruction of its layer. An
# obstruction counts as wide metal, which M4 and M5 keep 72 nm from; two tracks (96 nm) leave the
# pin's own track as the only way in.
set ABSTRACT_PIN_CLEARANCE 0.096

# Floorplan: taps
set TAPCELL_DISTANCE 25

# Power grid
set PDN_PIN_LAYER M9
set PDN_RAIL_WIDTH 0.018
set PDN_M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set PDN_M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M8 straps sit between M6 pairs, so the M5 to M8 via stacks never cross an M6 strap. The M8 and
# M9 straps of the two nets alternate every 5.4 um. At a 21.6 um pitch a feed point lay up to
# 10.8 um of M9 from its net's nearest M8 crossing, and cells right under the feed points already
# read 17 to 25 mV of the worst 33.5 mV.
set PDN_M8 {width 1.6 spacing 3.8 pitch 10.8 offset 2.1}
set PDN_M9 {width 1.6 spacing 3.8 pitch 10.8 offset 3.0}
set PDN_CUT_PITCH_V6 0.08
# Rows of cuts in the M5 to M8 stacks: the M6 pad of a stack is as tall as its array, and M6 may
# be at most 640 nm wide across its direction, which 7 rows at 80 nm keep.
set PDN_STACK_ROWS 7
set PDN_CUT_PITCH_V8 0.114
set PDN_LAYER_RC {M8 8.4e-3 M9 8.9e-3}
set PDN_VOLTAGE 0.70
# Feed points at the hub grid's strap crossings, 20 um in from the origin on a 40 um pitch
set PDN_FEED_POINTS {}
for {set feed 20} {$feed < $DIE_SIDE} {incr feed 40} {
    lappend PDN_FEED_POINTS $feed
}
set PDN_FEED_SIZE 1.6
# The hub's straps over the block, which the integration notes give: Pad, the layer above M9, in
# pairs on the feed pitch, VDD below each crossing and VSS above it at Pad's spacing of 2 um
set HUB_STRAP_LAYER Pad
set HUB_STRAP_WIDTH 2.0
set HUB_STRAP_SPACING 2.0
set HUB_STRAP_PITCH 40.0
# Vias from the block's M9 straps to the hub's: 40 nm cuts, the only V9 size that the kit's rule
# deck takes, 120 nm apart (the deck asks 57 nm of space) and 20 nm inside both straps
set HUB_VIA_CUT 0.04
set HUB_VIA_PITCH 0.12
set HUB_VIA_ENCLOSURE 0.02
# Margin of the hub read-back's die around the block: 5 times 8.64 um, which is a whole number of
# tracks on every layer, so that the block's pins stay on the die's tracks
set HUB_TEST_MARGIN 43.2

# Scan
set SCAN_CHAIN_COUNT 16
set SCAN_LANE_CHAINS {0 1 2 3 4 5}
set SCAN_TX_CHAIN 6
set SCAN_CORE_CHAINS {7 8 9 10 11 12 13 14 15}
set SCAN_SWAP {DFFHQNx SDFHx DFFLQNx SDFLx}
set SCAN_EXCLUDE {*reset_sync/*}
set SCAN_BIN_HEIGHT 2.7
set SCAN_GROUP_STRIP 20.0
set SCAN_FREE_TILE 15.0

# Spare cells
# Every group holds one scan flop and the gates of a small fix, tied low by its own tie cell, in
# the logic's threshold. A spare gate 20 um from the net that it mends drives about 4 fF of wire,
# some 40 ps at SS, which is as far as a fix on a path with the usual slack can reach.
set SPARE_REACH 20.0
set SPARE_REACH_MARGIN 0.5
set SPARE_CELLS {
    flop  SDFHx1_ASAP7_75t_R  1
    nand2 NAND2x2_ASAP7_75t_R 2
    nor2  NOR2x2_ASAP7_75t_R  2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2  XOR2x2_ASAP7_75t_R  1
    inv   INVx2_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R   2
    tie   TIELOx1_ASAP7_75t_R 1
}
set SPARE_TIE_PIN L
set SPARE_CANDIDATE_STEP 2.16
set SPARE_SAMPLE_STEP 1.08

# Global placement
# At 0.60 the logic between the third bank column, the pages and the remapper (x 100 to 120,
# y 40 to 120) packed so that global routing detoured the ingest's status paths by up to 160 ps.
# Spreading it cut the congestion from 435 tracks over capacity to 390 at 0.55 and 361 at 0.50,
# and the routed setup slack went from a stop at global route to +21 and +31 ps.
set PLACE_DENSITY 0.50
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
set LANE_BAND_MAX_DENSITY 65
set REGION_MAX_DENSITY 65
set CAPTURE_MAX_DISTANCE 5.0
set TX_STAGE_MAX_DISTANCE 10.0
# Bank pins of cycles c + 1 and c + 2, and the remapper registers on the other end of their wires
set BANK_PIN_MAX_DISTANCE 200.0
set BANK_ADDRESS_PINS {addr_in* ce_in}
set BANK_ADDRESS_REGISTERS {u_remapper/rd_addr_* u_remapper/rd_en_q*}
set BANK_DATA_PINS {rd_out*}
set BANK_DATA_REGISTERS {u_remapper/fetch_q*}

# Fast corner (FF, 0.77 V, 25 C) for hold, beside the slow one; the macros have a typical view only
set FAST_LIB_FILES {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_FF_nldm_211120.lib.gz INVBUF_%_FF_nldm_220122.lib.gz OA_%_FF_nldm_211120.lib.gz
                   SEQ_%_FF_nldm_220123.lib SIMPLE_%_FF_nldm_211120.lib.gz} {
        lappend FAST_LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
set FAST_LIB_FILES [concat $FAST_LIB_FILES $ADDITIONAL_LIBS]

# Typical corner (TT, 0.70 V, 25 C), for the hand-off views only
set TYPICAL_LIB_FILES {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                   SEQ_%_TT_nldm_220123.lib SIMPLE_%_TT_nldm_211120.lib.gz} {
        lappend TYPICAL_LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
set TYPICAL_LIB_FILES [concat $TYPICAL_LIB_FILES $ADDITIONAL_LIBS]

# Clock trees
set PORT_BUFFER BUFx2_ASAP7_75t_R
set CAPTURE_PORT_BUFFER_X 5.0

# Clock wires are estimated on M5, whose resistance is near 19 ohm/um, not at the platform's 51.
set CTS_WIRE_LAYER M5
set CTS_BUFFERS {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
# The cells that drive the sink clusters are LVT, and may be as small as BUFx6f. In SLVT BUFx12f the
# leaves took 1.9 mW of internal power, the largest share of the clock's 5.2 mW. LVT BUFx12f leaves
# saved 0.26 mW for about 6 ps more insertion, and sizes down to BUFx6f about 1.0 mW more (r22 trials).
set CTS_SINK_BUFFERS {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx24_ASAP7_75t_L}
set CLOCK_GATE_MASTER ICGx4_ASAP7_75t_SL
set CLOCK_MUX_MASTER AO22x2_ASAP7_75t_SL
set CTS_MAX_SKEW 60
set CTS_MAX_SLEW 45
set CTS_CLUSTER_DIAMETER 30
# Leaves whose registers see more than this at the slow corner are split (the limit is 60 ps at
# TT, which reads within 5 ps of the slow corner on these wire-bound leaves)
set CLOCK_LEAF_SLEW 55
set CAPTURE_BUFFER BUFx12f_ASAP7_75t_SL
set CAPTURE_BUFFER_OFFSET 3.5

set CAPTURE_DELAY_BUFFER BUFx4_ASAP7_75t_SL
set CAPTURE_DELAY_STEP 15
set CAPTURE_DELAY_BUFFERS 4
set CAPTURE_INSERTION_TARGET 125

# Clock trees: SRAM branch, ahead of the registers that drive the macro inputs
# Each row: buffer, cell, place, the buffer or root that drives it, the cell of the clock gate
# that is the leaf of each of its macros, and those macros. The trunk runs up the channel east of
# the last bank column to the gap between the bank pairs, where it splits to both pairs and the
# pages. The C&M buffer's branch takes a detour north through a buffer of its own, so that its
# gate sees as much wire and as many stages as the banks' gates; straight from the root it came
# 113 ps ahead of them in the first trial. Its gate is weaker, because it clocks one macro.
set SRAM_TRUNK_X [expr {[lindex $BANK_COLUMN_X end] + [lindex $BANK_SIZE 0] + $BANK_CHANNEL_WIDTH / 2.0}]
set SRAM_TRUNK_Y [expr {$BANK_UPPER_Y - $BANK_PAIR_GAP / 2.0}]
set SRAM_LOWER_Y [expr {$BANK_LOWER_Y + [lindex $BANK_SIZE 1] + $MACRO_STACK_GAP / 2.0}]
set SRAM_UPPER_Y [expr {$BANK_UPPER_Y + [lindex $BANK_SIZE 1] + $MACRO_STACK_GAP / 2.0}]
set SRAM_DETOUR [list [expr {($CORE_CLOCK_PIN_X + $CM_BUFFER_X) / 2.0}] [expr {$NOTCH_Y / 2.0 + 30.0}]]
set SRAM_BRANCH [list \
    sram_clock_root    BUFx24_ASAP7_75t_SL  [list [expr {$CORE_CLOCK_PIN_X + 3.0}] 4.0]        root             {}                 {} \
    sram_clock_trunk   BUFx24_ASAP7_75t_SL  [list $SRAM_TRUNK_X $SRAM_TRUNK_Y]                sram_clock_root  {}                 {} \
    sram_clock_lower   BUFx24_ASAP7_75t_SL  [list $SRAM_TRUNK_X $SRAM_LOWER_Y]                sram_clock_trunk ICGx4_ASAP7_75t_SL {u_frame_buffer[345]/u_bank_*/u_macro} \
    sram_clock_upper   BUFx24_ASAP7_75t_SL  [list $SRAM_TRUNK_X $SRAM_UPPER_Y]                sram_clock_trunk ICGx4_ASAP7_75t_SL {u_frame_buffer[012]/u_bank_*/u_macro u_map_pages/u_page*/u_macro} \
    sram_clock_detour  BUFx12f_ASAP7_75t_SL $SRAM_DETOUR                                      sram_clock_root  {}                 {} \
    sram_clock_control BUFx12f_ASAP7_75t_SL [list [expr {$CM_BUFFER_X - 4.0}] 44.0]           sram_clock_detour ICGx2_ASAP7_75t_SL {u_framer/u_cm_buffer/u_macro} \
]
set SRAM_LEAF_OFFSET 3.0
set SRAM_LEAD_FAST 50
set SRAM_LEAD_BUFFER BUFx8_ASAP7_75t_SL
set SRAM_LEAD_STEP 21
# The delay ahead of the flop tree stops 30 ps short of the 350 ps limit, which routing eats into
set CORE_INSERTION_BUDGET 320
# Registers that feed only macro inputs get one delay buffer a leaf. Trials of the cell in front of
# each leaf's share of them start with the slowest and keep the first within their budget. The routed
# tree came out 8 ps under the tree stage's estimate (329.1 against 321.2 ps at the slow corner), so
# their budget runs 10 ps short of the limit.
set SRAM_DRIVER_INSERTION_BUDGET 340
set SRAM_DRIVER_DELAY_BUFFERS {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set GATE_PULL_MARGIN 25

# Clock trees: scan clock trunk to the clock muxes, along the south edge and up the lane strip
proc lane_middle {lane} {
    return [expr {$::LANE_BAND_BOTTOM + ($::LANE_COUNT - 0.5 - $lane) * $::LANE_BAND_HEIGHT}]
}
set SCAN_CLOCK_BRANCH [list \
    scan_clock_root  BUFx24_ASAP7_75t_SL  [list [expr {$CORE_CLOCK_PIN_X - 4.0}] 4.0]           root             {u_core_clock_mux/u_and_or} \
    scan_clock_east  BUFx12f_ASAP7_75t_SL [list [expr {($CORE_CLOCK_PIN_X + $DIE_WIDTH) / 2.0}] 4.0] scan_clock_root  {} \
    scan_clock_tx    BUFx12f_ASAP7_75t_SL [list [expr {$DIE_WIDTH - 6.0}] [expr {$NOTCH_Y / 2.0 - 6.0}]] scan_clock_east  {u_tx_fifo/u_tx_clock_mux/u_and_or} \
    scan_clock_west  BUFx24_ASAP7_75t_SL  [list [expr {$CORE_CLOCK_PIN_X / 2.0}] 4.0]           scan_clock_root  {} \
    scan_clock_lower BUFx24_ASAP7_75t_SL  [list 6.0 [lane_middle 4]]                             scan_clock_west  {u_lane[345]/u_rx_clock_mux/u_and_or} \
    scan_clock_upper BUFx24_ASAP7_75t_SL  [list 6.0 [lane_middle 1]]                             scan_clock_lower {u_lane[012]/u_rx_clock_mux/u_and_or} \
]

# Scan enable branch to the capture flops, beside the scan clock trunk
set SCAN_ENABLE_MAIN_BUFFER BUFx12f_ASAP7_75t_SL
set SCAN_ENABLE_BRANCH [list \
    scan_enable_root  BUFx12f_ASAP7_75t_SL [list [expr {$CORE_CLOCK_PIN_X + 4.0}] 6.0] root              {} \
    scan_enable_west  BUFx12f_ASAP7_75t_SL [list [expr {$CORE_CLOCK_PIN_X / 2.0}] 6.0] scan_enable_root  {} \
    scan_enable_lower BUFx12f_ASAP7_75t_SL [list 8.0 [lane_middle 4]]                  scan_enable_west  {} \
    scan_enable_upper BUFx12f_ASAP7_75t_SL [list 8.0 [lane_middle 1]]                  scan_enable_lower {} \
]
foreach lane {5 4 3 2 1 0} {
    lappend SCAN_ENABLE_BRANCH scan_enable_lane$lane BUFx8_ASAP7_75t_SL [list 6.0 [lane_middle $lane]] \
        [expr {$lane >= 3 ? "scan_enable_lower" : "scan_enable_upper"}] [list u_lane$lane/rx_data_* u_lane$lane/rx_start_*]
}

# Repair after the tree, in the functional mode of the flow and in shift mode
set SHIFT_SDC constraints/cmux_shift.sdc
set HOLD_SLACK_MARGIN 5
set CTS_SETUP_MARGIN 0

# Routing
# Detailed routing starts only when global routing leaves timing this close to met. Hold on global
# routes reads up to 65 ps worse than after extraction on single gated branches, and the ECO stage
# repairs what is left on the routed layout.
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules
set ROUTE_SETUP_MARGIN 0
set ROUTE_MIN_SETUP_SLACK -25
set ROUTE_MIN_HOLD_SLACK -80
set DRT_END_ITERATION 64
set ROUTE_SLEW_MARGIN 20
set NOTCH_PIN_INSET 0.1
set NOTCH_BAND 0.026

# Finish
# Each threshold has its own fillers, as the fill must continue the implant of its neighbours.
set FILL_CELLS {}
foreach vt {R L SL} {
    lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set KLAYOUT_TECH $PLATFORM_DIR/KLayout/asap7.lyt
set GDS_FILES {}
foreach vt {R L SL} {
    lappend GDS_FILES $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# ECO on the routed layout
# Hold is repaired to 12 ps in both modes at both corners on the routed layout's extraction, so that
# the hold margin ECO, which times the functional mode alone, finds few endpoints left.
set ECO_HOLD_MARGIN 12
set ECO_SLEW_MARGIN 20

# Hold margin ECO: a delay buffer in front of each endpoint below 13 ps of hold at the fast corner,
# timed as sign-off times it but on the flow's own extraction, which read the scan hops up to 2.6 ps
# better than sign-off (r18 trial). A chip that times the block flat reads hold inside it 4 to 6 ps
# worse than the block alone, and 10 ps at sign-off leaves that. Endpoints with less than 500 ps of
# setup at that corner are left alone, so that the buffer's 25 ps or so at the slow corner cannot cost
# a critical path. More than 200 buffers here would mean that a cause of hold misses is back.
set HOLD_ECO_TARGET 13
set HOLD_ECO_MIN_SETUP 500
set HOLD_ECO_CELL BUFx2_ASAP7_75t_R
set HOLD_ECO_MAX_BUFFERS 200

# Size and threshold recovery on the routed layout
# The release keeps 20 ps of setup at the slow corner, as the SRAM views are typical-only estimates.
# After the swaps sign-off read the worst path 4 ps below the flow (21.5 against 25.4 ps in an r22
# trial), so the swaps stop at 30 ps.
set RECOVER_SETUP_MARGIN 30
# Sizing aims 20 ps further, as routing the resized cells' nets again took 10 ps from its aim of 30 ps
# (r22 trial). The hold margin ECO after this stage mends the hold that smaller loads take.
set RECOVER_SIZE_MARGIN 50
# Slack beyond the margin that a cell needs in each pass, largest first
set RECOVER_PASS_DELTAS {120 60 30 15}
