# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_kit_views
read_verilog $::env(SYNTH_NETLIST)
link_design cmux

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# Make the L outline and its rows
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
source $MAKE_TRACKS

proc track_near {layer_name axis coord} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [dbu $coord]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [um $best]
}

# Place a pin on an edge of the L, its shape kept inside the outline
proc place_edge_pin {name edge position} {
    set inset 0.042
    switch $edge {
        west {
            set layer $::PIN_LAYER_VERTICAL_EDGE
            set location [list $inset [track_near $layer y $position]]
        }
        east {
            set layer $::PIN_LAYER_VERTICAL_EDGE
            set location [list [expr {$::DIE_WIDTH - $inset}] [track_near $layer y $position]]
        }
        notch_west {
            set layer $::PIN_LAYER_VERTICAL_EDGE
            set location [list [expr {$::NOTCH_X - $inset}] [track_near $layer y $position]]
        }
        south {
            set layer $::PIN_LAYER_HORIZONTAL_EDGE
            set location [list [track_near $layer x $position] $inset]
        }
        notch_south {
            set layer $::PIN_LAYER_HORIZONTAL_EDGE
            set location [list [track_near $layer x $position] [expr {$::NOTCH_Y - $inset}]]
        }
    }
    place_pin -pin_name $name -layer $layer -location $location
}

# Place lane pins, clock in the middle of the band
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    set order {}
    for {set bit 15} {$bit >= 8} {incr bit -1} {
        lappend order "rx_data\[[expr {16 * $lane + $bit}]\]"
    }
    lappend order "rx_start\[$lane\]" "rx_clk\[$lane\]" "rx_rst_n\[$lane\]"
    for {set bit 7} {$bit >= 0} {incr bit -1} {
        lappend order "rx_data\[[expr {16 * $lane + $bit}]\]"
    }
    lassign [lane_band $lane] bottom top
    set y [expr {($bottom + $top) / 2.0 + ([llength $order] - 1) / 2.0 * $LANE_PIN_PITCH}]
    foreach name $order {
        place_edge_pin $name west $y
        set y [expr {$y - $LANE_PIN_PITCH}]
    }
}

# Place tx pins on the east edge of the lower leg, clock in the middle
set order {}
for {set bit 63} {$bit >= 32} {incr bit -1} {
    lappend order "tx_data\[$bit\]"
}
lappend order tx_start tx_clk tx_frame_strobe tx_rst_n
for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend order "tx_data\[$bit\]"
}
set y [expr {$NOTCH_Y / 2.0 + ([llength $order] - 1) / 2.0 * $TX_PIN_PITCH}]
foreach name $order {
    place_edge_pin $name east $y
    set y [expr {$y - $TX_PIN_PITCH}]
}

# Place the register port on the notch's south edge
set order {reg_req reg_write}
for {set bit 11} {$bit >= 0} {incr bit -1} {
    lappend order "reg_addr\[$bit\]"
}
for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend order "reg_wdata\[$bit\]" "reg_rdata\[$bit\]"
}
lappend order reg_ack
set x [expr {($NOTCH_X + $DIE_WIDTH) / 2.0 - ([llength $order] - 1) / 2.0 * $REG_PIN_PITCH}]
foreach name $order {
    place_edge_pin $name notch_south $x
    set x [expr {$x + $REG_PIN_PITCH}]
}

# Place alarms on the notch's south edge, west of the register port and over the control unit
# On the notch's west edge their wires turned through the inner corner of the L, where every net
# between the control unit and the upper leg turns too.
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    place_edge_pin "lane_alarm\[$lane\]" notch_south [expr {$ALARM_PIN_X + $lane * $ALARM_PIN_PITCH}]
}

# Place clock, reset and scan pins on the south edge
place_edge_pin scan_clk south [expr {$CORE_CLOCK_PIN_X - 2 * $SCAN_PIN_PITCH}]
place_edge_pin core_rst_n south [expr {$CORE_CLOCK_PIN_X - $SCAN_PIN_PITCH}]
place_edge_pin core_clk south $CORE_CLOCK_PIN_X
place_edge_pin scan_mode south [expr {$CORE_CLOCK_PIN_X + $SCAN_PIN_PITCH}]
place_edge_pin scan_en south [expr {$CORE_CLOCK_PIN_X + 2 * $SCAN_PIN_PITCH}]

proc place_scan_pair {chain x} {
    place_edge_pin "scan_in\[$chain\]" south $x
    place_edge_pin "scan_out\[$chain\]" south [expr {$x + $::SCAN_PIN_PITCH}]
}

set x $LANE_SCAN_PIN_X
foreach chain $SCAN_LANE_CHAINS {
    place_scan_pair $chain $x
    set x [expr {$x + 2 * $SCAN_PIN_PITCH}]
}
lassign $CORE_SCAN_PIN_X first last
set step [expr {($last - $first) / ([llength $SCAN_CORE_CHAINS] - 1)}]
set x $first
foreach chain $SCAN_CORE_CHAINS {
    if {abs($x - $CORE_CLOCK_PIN_X) < 4 * $SCAN_PIN_PITCH} {
        set x [expr {$CORE_CLOCK_PIN_X + 4 * $SCAN_PIN_PITCH}]
    }
    place_scan_pair $chain $x
    set x [expr {$x + $step}]
}
place_scan_pair $SCAN_TX_CHAIN $TX_SCAN_PIN_X

# Check the macro sizes that the settings place by
foreach {master size} [list fakeram_256x64 $BANK_SIZE fakeram7_256x34 $PAGE_SIZE fakeram_256x128 $CM_BUFFER_SIZE] {
    set view [$db findMaster $master]
    if {abs([um [$view getWidth]] - [lindex $size 0]) > 1e-3 || abs([um [$view getHeight]] - [lindex $size 1]) > 1e-3} {
        utl::error FLW 5 "$master is [um [$view getWidth]] x [um [$view getHeight]] um, the settings take $size"
    }
}

# Place frame buffer banks, pins facing east toward the remapper
# Lanes 0 to 2 take the upper pairs, lanes 3 to 5 the lower, one column a lane, even bank on top.
proc place_by_name {name x y orient} {
    set found [find_insts $name]
    if {[llength $found] != 1} {
        utl::error FLW 1 "macro $name matched [llength $found] instances"
    }
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orient
    return [lindex $found 0]
}

lassign $BANK_SIZE bank_width bank_height
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    set x [lindex $BANK_COLUMN_X [expr {$lane % 3}]]
    set y [expr {$lane < 3 ? $BANK_UPPER_Y : $BANK_LOWER_Y}]
    place_by_name u_frame_buffer$lane/u_bank_odd/u_macro $x $y MY
    place_by_name u_frame_buffer$lane/u_bank_even/u_macro $x [expr {$y + $bank_height + $MACRO_STACK_GAP}] MY
}

# Place map pages stacked beside the remapper, pins facing it
set page_height [lindex $PAGE_SIZE 1]
place_by_name u_map_pages/u_page0/u_macro $PAGE_X $PAGE_Y MY
place_by_name u_map_pages/u_page1/u_macro $PAGE_X [expr {$PAGE_Y + $page_height + $MACRO_STACK_GAP}] MY

# Place the C&M buffer on the south edge, pins facing the framer
place_by_name u_framer/u_cm_buffer/u_macro $CM_BUFFER_X $CM_BUFFER_Y MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            utl::error FLW 2 "macro [plain_name $inst] has no place"
        }
        $inst setPlacementStatus FIRM
    }
}

# Keep the notch free on every layer
set notch [list [dbu $NOTCH_X] [dbu $NOTCH_Y] [dbu $DIE_WIDTH] [dbu $DIE_HEIGHT]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# Soft-block the mouths of the channels east of each bank column
# Logic may fill a channel beside the bank pins, but not the ends where the bank wires fan out.
lassign $MACRO_PLACE_HALO halo_x halo_y
foreach west $BANK_COLUMN_X east [concat [lrange $BANK_COLUMN_X 1 end] $PAGE_X] {
    set x1 [expr {$west + $bank_width + $halo_x}]
    set x2 [expr {$east - $halo_x}]
    foreach y [list $BANK_LOWER_Y $BANK_UPPER_Y] {
        set top [expr {$y + 2 * $bank_height + $MACRO_STACK_GAP}]
        foreach end [list $y $top] {
            set y1 [expr {max($end - $CHANNEL_MOUTH, 0.0)}]
            set y2 [expr {min($end + $CHANNEL_MOUTH, $DIE_HEIGHT)}]
            set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
            $blockage setSoft
        }
    }
}

# Insert taps and end caps, dropping slivers of rows beside macros
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y -row_min_width $ROW_MIN_WIDTH

# Keep room for hold buffers along the pin edge of every macro
# The SRAM inputs need 50 ps of hold, which later repair meets with a few buffers an input.
# A soft blockage keeps the placer out but lets repairs put their buffers there.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMax] + [dbu $MACRO_ROWS_HALO_X]}]
    set x2 [expr {min($x1 + [dbu $PIN_ROOM_WIDTH], [dbu $DIE_WIDTH])}]
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

# Fix cells beside their pins
# Each row's occupied spans are collected once, then every fixed cell takes the first free span
# of its scan twin's width at or after its x, so the later flop swap overlaps nothing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc scan_twin_width {master} {
    foreach {plain scan} $::SCAN_SWAP {
        if {[regsub "^${plain}(\\d)" [$master getName] "${scan}\\1" twin]} {
            return [[[ord::get_db] findMaster $twin] getWidth]
        }
    }
    return [$master getWidth]
}

proc place_fixed {inst x y} {
    global block occupied site_width row_height
    set target [dbu $y]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box xMin] <= [dbu $x] && [dbu $x] < [$box xMax]
                && ($row eq "" || abs([$box yMin] + $row_height / 2 - $target)
                    < abs([[$row getBBox] yMin] + $row_height / 2 - $target))} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        utl::error FLW 3 "no row under [plain_name $inst] at $x $y"
    }
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set width [scan_twin_width [$inst getMaster]]
    set left [expr {[$row_box xMin] + (([dbu $x] - [$row_box xMin]) / $site_width) * $site_width}]
    set left [expr {min($left, [$row_box xMax] - $width)}]
    set spans [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span x1 x2
            if {$left < $x2 && $x1 < $left + $width} {
                set left [expr {[$row_box xMin] + (($x2 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
                set moved 1
            }
        }
    }
    if {$left + $width > [$row_box xMax]} {
        utl::error FLW 4 "no room for [plain_name $inst] in its row at $x $y"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    dict lappend occupied $row_y [list $left [expr {$left + $width}]]
}

proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Place each lane's capture flops beside their data pins, rising edge nearest the pin
lassign $CAPTURE_COLUMN_X rise_x fall_x
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    set captured 0
    foreach {pattern x} [list rx_data_rise_q* $rise_x rx_start_rise_q* $rise_x rx_data_fall_q* $fall_x rx_start_fall_q* $fall_x] {
        foreach inst [find_insts u_lane$lane/$pattern] {
            set data [$inst findITerm D]
            if {$data eq "NULL" || [$data getNet] eq "NULL" || [llength [[$data getNet] getBTerms]] != 1} {
                continue
            }
            place_fixed $inst $x [pin_y [lindex [[$data getNet] getBTerms] 0]]
            incr captured
        }
    }
    set clock_pin [$block findBTerm "rx_clk\[$lane\]"]
    foreach inst [find_insts u_lane$lane/u_rx_clock_mux/*] {
        place_fixed $inst $rise_x [pin_y $clock_pin]
    }
    puts "lane $lane: $captured capture flops fixed at their pins"
}

# Place the tx output stage and the strobe capture beside their pins
# A port may sit behind an inverter or buffer, which goes between the flop and the pin.
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

set tx_stage 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {(![string match tx_data* $name] && $name ni {tx_start tx_frame_strobe}) || [$bterm getNet] eq "NULL"} {
        continue
    }
    set x [expr {$DIE_WIDTH - $CORE_MARGIN - 1.0}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        while {![$inst isFixed]} {
            if {[$inst findITerm CLK] ne "NULL"} {
                place_fixed $inst $TX_STAGE_COLUMN_X [pin_y $bterm]
                incr tx_stage
                break
            }
            set input [single_input $inst]
            if {$input eq "" || [$bterm getIoType] eq "INPUT" || [$input getNet] eq "NULL"} {
                break
            }
            place_fixed $inst $x [pin_y $bterm]
            set x [expr {$x - 0.5}]
            set inst ""
            foreach candidate [[$input getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set inst [$candidate getInst]
                }
            }
            if {$inst eq ""} {
                break
            }
        }
    }
}
puts "$tx_stage tx stage flops fixed at their pins"

# Place the core and tx clock muxes at their pins
set clock_pin [$block findBTerm core_clk]
foreach inst [find_insts u_core_clock_mux/*] {
    place_fixed $inst [pin_x $clock_pin] 0.0
}
set clock_pin [$block findBTerm tx_clk]
foreach inst [find_insts u_tx_fifo/u_tx_clock_mux/*] {
    place_fixed $inst [expr {$DIE_WIDTH - 3.0}] [pin_y $clock_pin]
}

# Give unnamed logic the unit of its neighbours
# The flat netlist names only registers and kept cells. Each unnamed cell joins the unit that
# most of its named or already joined neighbours belong to, over nets of a few pins, so the
# fences below hold whole units and not just their registers.
set units [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_]+[0-9]*)/} [plain_name $inst] -> unit]} {
        dict set units $inst $unit
    }
}
set neighbours [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $UNIT_NET_MAX_PINS} {
        continue
    }
    set members [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
    foreach inst $members {
        if {![dict exists $units $inst]} {
            dict lappend neighbours $inst {*}$members
        }
    }
}
for {set pass 0} {$pass < $UNIT_PASSES} {incr pass} {
    set joined 0
    dict for {inst others} $neighbours {
        if {[dict exists $units $inst]} {
            continue
        }
        set votes [dict create]
        foreach other $others {
            if {$other ne $inst && [dict exists $units $other]} {
                dict incr votes [dict get $units $other]
            }
        }
        if {[dict size $votes] > 0} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set units $inst $best
            incr joined
        }
    }
    puts "pass $pass: $joined unnamed cells joined a unit"
    if {$joined == 0} {
        break
    }
}

proc unit_cells {unit} {
    set cells {}
    dict for {inst name} $::units {
        if {$name eq $unit && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Fence each lane in its band, with channels between fences
# The fences are inclusive, so buffers that later repairs add for a lane can stay beside it.
proc make_region {name type boxes insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst $insts {
        if {![$inst isFixed]} {
            $group addInst $inst
            incr count
        }
    }
    set extent [lindex $boxes 0]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lassign $extent left bottom right top
        set extent [list [expr {min($x1, $left)}] [expr {min($y1, $bottom)}] [expr {max($x2, $right)}] [expr {max($y2, $top)}]]
    }
    puts [format "region %s %s: %d cells in %d boxes within {%.2f %.2f %.2f %.2f}" $name $type $count [llength $boxes] {*}$extent]
    return $region
}

for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    lassign [lane_band $lane] bottom top
    set gap [expr {$LANE_FENCE_GAP / 2.0}]
    set box [list 0.0 [expr {$bottom + $gap}] $LANE_STRIP_WIDTH [expr {$top - $gap}]]
    make_region lane$lane INCLUSIVE [list $box] [unit_cells u_lane$lane]
}

# Guide units to their areas
foreach {name unit_names boxes} $UNIT_REGIONS {
    set members {}
    foreach unit $unit_names {
        lappend members {*}[unit_cells $unit]
    }
    make_region $name INCLUSIVE $boxes $members
}

# Drive constants from tie cells
insert_tiecells [join $TIELO_CELL_AND_PORT /]
insert_tiecells [join $TIEHI_CELL_AND_PORT /]

save_stage 2_floorplan
