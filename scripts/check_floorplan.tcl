# Floorplan and scan check

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/6_place.def"}]
source $settings
puts "checking $def_file against $settings"

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [$block getDbUnitsPerMicron]
set failures 0

set failed_checks {}

proc report_check {name ok detail} {
    if {$ok} {
        puts [format "ok    %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr ::failures
        lappend ::failed_checks $name
    }
}

proc um {dbu} {
    return [expr {double($dbu) / $::scale}]
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc in_notch {x1 y1 x2 y2} {
    return [expr {$x2 > $::NOTCH_X + 1e-6 && $y2 > $::NOTCH_Y + 1e-6}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Routing layers in the settings
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PIN_LAYER_VERTICAL_EDGE PIN_LAYER_HORIZONTAL_EDGE} {
    if {![info exists $name] || [[$tech findLayer [set $name]] getRoutingLevel] > $top_level} {
        lappend high "$name=[expr {[info exists $name] ? [set $name] : {unset}}]"
    }
}
report_check "signal layers M1 to M7" [expr {[llength $high] == 0}] [expr {[llength $high] ? $high : "top $MAX_ROUTING_LAYER"}]

# Outline: the L that DIE_SIDE gives, with the notch at 40% of the width and 45% of the height
set die_area [$block getDieArea]
lassign [box_um $die_area] die_x1 die_y1 die_x2 die_y2
report_check "outline bounding box" [expr {abs($die_x2 - $DIE_WIDTH) < 1e-3 && abs($die_y2 - $DIE_HEIGHT) < 1e-3}] \
    [format "%.3f x %.3f um (DIE_SIDE %.3f)" $die_x2 $die_y2 $DIE_SIDE]
set die_points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend die_points [format "%.3f %.3f" [um [lindex $point 0]] [um [lindex $point 1]]]
}
set outline_points {}
foreach {x y} $DIE_AREA {
    lappend outline_points [format "%.3f %.3f" $x $y]
}
set notch_share_x [expr {100.0 * ($DIE_WIDTH - $NOTCH_X) / $DIE_WIDTH}]
set notch_share_y [expr {100.0 * ($DIE_HEIGHT - $NOTCH_Y) / $DIE_HEIGHT}]
report_check "outline notch" [expr {[lsort $die_points] eq [lsort $outline_points]
        && abs($NOTCH_X - 0.60 * $DIE_WIDTH) <= 0.216 && abs($NOTCH_Y - 0.55 * $DIE_HEIGHT) <= 0.135}] \
    [format "x %.3f and y %.3f to the corner, %.1f%% x %.1f%% (die vertices %s)" $NOTCH_X $NOTCH_Y \
        $notch_share_x $notch_share_y [join [lsort -real -index 0 $die_points] ", "]]
set notch_rows 0
foreach row [$block getRows] {
    if {[in_notch {*}[box_um [$row getBBox]]]} {
        incr notch_rows
    }
}
report_check "no rows in the notch" [expr {$notch_rows == 0}] "$notch_rows rows"

# Nothing of the block in the notch
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [in_notch {*}[box_um [$inst getBBox]]]} {
        lappend intruders [plain_name $inst]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[in_notch {*}[box_um $wire]]} {
                lappend intruders "[$net getName] supply shape"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch {*}[box_um $box]]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
report_check "notch free" [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders]: [lrange $intruders 0 4]" : "no cell, pin or strap"}]

# Obstructions over the notch on every routing layer keep the router's wires out
set covered {}
foreach obstruction [$block getObstructions] {
    lassign [box_um [$obstruction getBBox]] x1 y1 x2 y2
    if {$x1 <= $NOTCH_X + 1e-6 && $y1 <= $NOTCH_Y + 1e-6 && $x2 >= $DIE_WIDTH - 1e-6 && $y2 >= $DIE_HEIGHT - 1e-6} {
        lappend covered [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch -exact $covered [$layer getName]] < 0} {
        lappend open_layers [$layer getName]
    }
}
report_check "notch obstructed" [expr {[llength $open_layers] == 0}] \
    [expr {[llength $open_layers] ? "open on $open_layers" : "[llength $covered] routing layers"}]

# Utilisation of the L
set cell_area 0.0
set macros {}
proc is_filler {inst} {
    return [expr {[lsearch -exact $::FILL_CELLS [[$inst getMaster] getName]] >= 0}]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $inst]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set outline_area [expr {$DIE_WIDTH * $DIE_HEIGHT - ($DIE_WIDTH - $NOTCH_X) * ($DIE_HEIGHT - $NOTCH_Y)}]
set utilisation [expr {100.0 * $cell_area / $outline_area}]
report_check "utilisation of the L" [expr {$utilisation <= $CHECK_MAX_UTILIZATION}] \
    [format "%.1f%% of %.0f um2 (limit %.0f%%, outline sized for %.0f%%)" $utilisation $outline_area \
        $CHECK_MAX_UTILIZATION $CORE_UTILIZATION_TARGET]

# Macros: count, orientation, placement and halos
set expected [dict create]
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    dict set expected u_frame_buffer$lane/u_bank_even/u_macro MY
    dict set expected u_frame_buffer$lane/u_bank_odd/u_macro MY
}
dict set expected u_map_pages/u_page0/u_macro MY
dict set expected u_map_pages/u_page1/u_macro MY
dict set expected u_framer/u_cm_buffer/u_macro MY
set found [dict create]
foreach inst $macros {
    dict set found [plain_name $inst] $inst
}
set wrong {}
dict for {name orient} $expected {
    if {![dict exists $found $name]} {
        lappend wrong "$name missing"
    } elseif {[[dict get $found $name] getOrient] ne $orient || ![[dict get $found $name] isFixed]} {
        lappend wrong "$name [[dict get $found $name] getOrient] [[dict get $found $name] getPlacementStatus]"
    }
}
report_check "macros fixed, pins east" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [lrange $wrong 0 3] : "[dict size $expected] macros"}]

set stacking {}
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    set even u_frame_buffer$lane/u_bank_even/u_macro
    set odd u_frame_buffer$lane/u_bank_odd/u_macro
    if {[dict exists $found $even] && [dict exists $found $odd]} {
        if {[[[dict get $found $even] getBBox] yMin] < [[[dict get $found $odd] getBBox] yMax]} {
            lappend stacking "lane $lane"
        }
    }
}
report_check "even bank above odd" [expr {[llength $stacking] == 0}] [expr {[llength $stacking] ? $stacking : "6 lanes"}]

# Halos: no standard cell within the halo of a macro
proc dbu_of {microns} {
    return [expr {round($microns * $::scale)}]
}
set halo_x [dbu_of $MACRO_ROWS_HALO_X]
set halo_y [dbu_of $MACRO_ROWS_HALO_Y]
set tolerance [dbu_of 0.01]
set crowding {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        if {[$box xMax] > [$halo xMin] - $halo_x + $tolerance && [$box xMin] < [$halo xMax] + $halo_x - $tolerance
                && [$box yMax] > [$halo yMin] - $halo_y + $tolerance && [$box yMin] < [$halo yMax] + $halo_y - $tolerance} {
            lappend crowding "[plain_name $inst] at [plain_name $macro]"
        }
    }
}
report_check "macro halos clear" [expr {[llength $crowding] == 0}] \
    [expr {[llength $crowding] ? "[llength $crowding]: [lrange $crowding 0 2]" : "$MACRO_ROWS_HALO_X um around each"}]

# Soft blockages over the channel mouths
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
report_check "channel mouths blocked" [expr {$soft >= 2 * [llength $BANK_COLUMN_X]}] "$soft soft blockages"

# Pin sides
proc pin_side {bterm} {
    lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x1 y1 x2 y2
    set edge 0.2
    if {$x1 < $edge} {
        return [list west [expr {($y1 + $y2) / 2}]]
    }
    if {$y1 < $edge} {
        return [list south [expr {($x1 + $x2) / 2}]]
    }
    if {$x2 > $::DIE_WIDTH - $edge && $y2 <= $::NOTCH_Y} {
        return [list east [expr {($y1 + $y2) / 2}]]
    }
    if {abs($y2 - $::NOTCH_Y) < $edge && $x1 >= $::NOTCH_X} {
        return [list notch_south [expr {($x1 + $x2) / 2}]]
    }
    if {abs($x2 - $::NOTCH_X) < $edge && $y1 >= $::NOTCH_Y} {
        return [list notch_west [expr {($y1 + $y2) / 2}]]
    }
    return [list inside 0]
}

proc lane_band {lane} {
    set bottom [expr {$::LANE_BAND_BOTTOM + ($::LANE_COUNT - 1 - $lane) * $::LANE_BAND_HEIGHT}]
    return [list $bottom [expr {$bottom + $::LANE_BAND_HEIGHT}]]
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
        if {[$bterm getSigType] eq "SIGNAL"} {
            lappend misplaced "$name unplaced"
        }
        continue
    }
    incr counted
    lassign [pin_side $bterm] side position
    set lane ""
    if {[regexp {^rx_data\[(\d+)\]$} $name -> bit]} {
        set lane [expr {$bit / 16}]
    } elseif {[regexp {^rx_(clk|start|rst_n)\[(\d+)\]$} $name -> kind index]} {
        set lane $index
    }
    if {$lane ne ""} {
        lassign [lane_band $lane] bottom top
        set want west
        if {$side eq "west" && ($position < $bottom || $position > $top)} {
            lappend misplaced "$name outside lane $lane band"
        }
    } elseif {[string match tx_* $name]} {
        set want east
    } elseif {[string match reg_* $name]} {
        set want notch_south
    } elseif {[string match lane_alarm* $name]} {
        set want notch_south
    } else {
        set want south
    }
    if {$side ne $want} {
        lappend misplaced "$name on $side, not $want"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend misplaced "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
report_check "pin sides" [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced]: [lrange $misplaced 0 3]" : "$counted signal pins"}]

# Capture flops beside their pins, tx stage beside the east edge
set far {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![regexp {^u_lane\d+/rx_(data|start)_(rise|fall)_q} $name]} {
        continue
    }
    # Look through the port buffer, which the routed layouts have in front of D
    set data [$inst findITerm D]
    set net [expr {$data eq "NULL" ? "NULL" : [$data getNet]}]
    for {set depth 0} {$depth < 2 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        set net [expr {$buffer eq "" ? "NULL" : [[$buffer findITerm A] getNet]}]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        lappend far "$name not on its pin"
        continue
    }
    lassign [box_um [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]] px1 py1 px2 py2
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set distance [expr {abs(($x1 + $x2) / 2 - ($px1 + $px2) / 2) + abs(($y1 + $y2) / 2 - ($py1 + $py2) / 2)}]
    if {$distance > $CAPTURE_MAX_DISTANCE} {
        lappend far [format "%s %.1f um" $name $distance]
    }
}
report_check "capture flops at pins" [expr {[llength $far] == 0}] \
    [expr {[llength $far] ? "[llength $far]: [lrange $far 0 2]" : "within $CAPTURE_MAX_DISTANCE um"}]

# Driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follow each tx output back through buffers and inverters to its flop
set far {}
set stage 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || ![string match tx_* $name] || [$bterm getNet] eq "NULL"
            || [llength [$bterm getBPins]] == 0} {
        continue
    }
    lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px1 py1 px2 py2
    set net [$bterm getNet]
    set flop ""
    for {set depth 0} {$depth < 4 && $flop eq ""} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            set flop $inst
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    if {$flop eq ""} {
        lappend far "$name has no flop"
        continue
    }
    incr stage
    lassign [box_um [$flop getBBox]] x1 y1 x2 y2
    set distance [expr {abs(($x1 + $x2) / 2 - ($px1 + $px2) / 2) + abs(($y1 + $y2) / 2 - ($py1 + $py2) / 2)}]
    if {$distance > $TX_STAGE_MAX_DISTANCE} {
        lappend far [format "%s %.1f um" [plain_name $flop] $distance]
    }
}
report_check "tx stage at pins" [expr {$stage > 0 && [llength $far] == 0}] \
    [expr {[llength $far] ? "[llength $far]: [lrange $far 0 2]" : "$stage flops within $TX_STAGE_MAX_DISTANCE um"}]

# Lane band density
set band_area [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [is_filler $inst]} {
        continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x1 >= $LANE_STRIP_WIDTH} {
        continue
    }
    for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
        lassign [lane_band $lane] bottom top
        if {($y1 + $y2) / 2 >= $bottom && ($y1 + $y2) / 2 < $top} {
            set area [expr {($x2 - $x1) * ($y2 - $y1)}]
            dict set band_area $lane [expr {[dict exists $band_area $lane] ? [dict get $band_area $lane] + $area : $area}]
        }
    }
}
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    set area [expr {[dict exists $band_area $lane] ? [dict get $band_area $lane] : 0.0}]
    set density [expr {100.0 * $area / ($LANE_STRIP_WIDTH * $LANE_BAND_HEIGHT)}]
    report_check "lane $lane band density" [expr {$density <= $LANE_BAND_MAX_DENSITY && $density > 0}] \
        [format "%.1f%% (limit %.0f%%) of %.1f x %.1f um" $density $LANE_BAND_MAX_DENSITY $LANE_STRIP_WIDTH $LANE_BAND_HEIGHT]
}

# Unit regions: cells with their centre in the box over the rows inside it
proc overlap {a1 a2 b1 b2} {
    return [expr {max(0.0, min($a2, $b2) - max($a1, $b1))}]
}

set row_boxes [lmap row [$block getRows] {box_um [$row getBBox]}]
set placed_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![is_filler $inst]} {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        lappend placed_cells [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {($x2 - $x1) * ($y2 - $y1)}]]
    }
}
foreach {name units planned} $UNIT_REGIONS {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        report_check "region $name density" 0 "no region $name in the layout"
        continue
    }
    set members 0
    foreach group [$region getGroups] {
        incr members [llength [$group getInsts]]
    }
    set row_area 0.0
    set cell_area 0.0
    set extent ""
    foreach boundary [$region getBoundaries] {
        lassign [box_um $boundary] bx1 by1 bx2 by2
        if {$extent eq ""} {
            set extent [list $bx1 $by1 $bx2 $by2]
        }
        lassign $extent ex1 ey1 ex2 ey2
        set extent [list [expr {min($ex1, $bx1)}] [expr {min($ey1, $by1)}] [expr {max($ex2, $bx2)}] [expr {max($ey2, $by2)}]]
        foreach row $row_boxes {
            lassign $row rx1 ry1 rx2 ry2
            set row_area [expr {$row_area + [overlap $bx1 $bx2 $rx1 $rx2] * [overlap $by1 $by2 $ry1 $ry2]}]
        }
        foreach cell $placed_cells {
            lassign $cell x y area
            if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
                set cell_area [expr {$cell_area + $area}]
            }
        }
    }
    set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    report_check "region $name density" [expr {$members > 0 && $row_area > 0 && $density <= $REGION_MAX_DENSITY}] \
        [format "%.1f%% (limit %.0f%%), %.1f um2 of cells in %.1f um2 of rows, %d members of %s, %d boxes within {%.1f %.1f %.1f %.1f}" \
            $density $REGION_MAX_DENSITY $cell_area $row_area $members $units [llength [$region getBoundaries]] {*}$extent]
}

# Bank pins to the nearest remapper register that drives or receives them
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set facing(address) {}
set facing(data) {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach kind {address data} patterns [list $BANK_ADDRESS_REGISTERS $BANK_DATA_REGISTERS] {
        if {[matches_any $name $patterns]} {
            lassign [box_um [$inst getBBox]] x1 y1 x2 y2
            lappend facing($kind) [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $name]
        }
    }
}
set worst(address) {-1 ""}
set worst(data) {-1 ""}
set pins(address) 0
set pins(data) 0
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set kind [expr {[matches_any $pin $BANK_ADDRESS_PINS] ? "address" : ([matches_any $pin $BANK_DATA_PINS] ? "data" : "")}]
        if {$kind eq "" || [llength $facing($kind)] == 0} {
            continue
        }
        incr pins($kind)
        lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
        set px [expr {($x1 + $x2) / 2}]
        set py [expr {($y1 + $y2) / 2}]
        set nearest ""
        foreach register $facing($kind) {
            lassign $register rx ry rname
            set distance [expr {abs($rx - $px) + abs($ry - $py)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $rname]
            }
        }
        if {[lindex $nearest 0] > [lindex $worst($kind) 0]} {
            set worst($kind) [list [lindex $nearest 0] "[plain_name $inst]/$pin to [lindex $nearest 1]"]
        }
    }
}
foreach kind {address data} {
    set distance [lindex $worst($kind) 0]
    report_check "bank $kind pins" [expr {$distance >= 0 && $distance <= $BANK_PIN_MAX_DISTANCE}] \
        [expr {$distance < 0 ? "no bank pins or no registers ([llength $facing($kind)] registers)"
            : [format "%.1f um (limit %.0f um) over %d pins, %s" $distance $BANK_PIN_MAX_DISTANCE $pins($kind) [lindex $worst($kind) 1]]}]
}

# Scan chains: one domain each, falling-edge capture first in lane chains, no synchroniser at the end
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32 && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} {
            return "[[$iterm getNet] getName] port"
        }
        set source [$driver getInst]
        if {[string match *clock_mux/u_and_or [plain_name $source]]} {
            return [string range [plain_name $source] 0 end-9]
        }
        set next [$source findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach candidate [$source getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            set next [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
        }
        set iterm $next
    }
    return unknown
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && ![string match spare_* [$inst getName]]} {
        dict set scan_flops $inst 0
    }
}
# Follow a net through buffers and inverters to the scan input or scan output that it feeds
# Repairs may put any cell of one input and one output there, clock inverters among them.
proc passes_through {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        incr inputs [$iterm isInputSignal]
        incr outputs [$iterm isOutputSignal]
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc scan_loads {net chain} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            lappend found end
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[passes_through $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] $chain]
                }
            }
        }
    }
    return $found
}

set chain_faults {}
set chain_lines {}
for {set chain 0} {$chain < $SCAN_CHAIN_COUNT} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan_in"
        continue
    }
    set net [$port getNet]
    set members {}
    set ended 0
    while {[llength $members] <= [dict size $scan_flops]} {
        set loads [scan_loads $net $chain]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain branches or stops after [llength $members] flops"
            break
        }
        if {$loads eq "end"} {
            set ended 1
            break
        }
        lappend members $loads
        dict incr scan_flops $loads
        set net [[$loads findITerm QN] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    set domains [lsort -unique [lmap inst $members {clock_domain $inst}]]
    if {[llength $domains] != 1} {
        lappend chain_faults "chain $chain crosses domains [lrange $domains 0 3]"
    }
    if {[llength $members] > 0 && [string match *sync_meta_q* [plain_name [lindex $members end]]]} {
        lappend chain_faults "chain $chain ends on [plain_name [lindex $members end]]"
    }
    if {[regexp {^u_lane(\d+)/u_rx_clock_mux$} [lindex $domains 0] -> lane]} {
        set rising_seen 0
        set capture 0
        foreach inst $members {
            set falling [string match SDFL* [[$inst getMaster] getName]]
            if {$falling && $rising_seen} {
                lappend chain_faults "chain $chain has [plain_name $inst] behind a rising-edge flop"
                break
            }
            if {!$falling} {
                set rising_seen 1
            }
            if {[regexp {/rx_(data|start)_fall_q} [plain_name $inst]]} {
                incr capture
            }
        }
        if {$capture != 17} {
            lappend chain_faults "chain $chain holds $capture falling-edge capture flops, not 17"
        }
    }
    lappend chain_lines [format "%d:%s:%d" $chain [lindex $domains 0] [llength $members]]
}
set unchained 0
set twice 0
dict for {inst count} $scan_flops {
    if {$count == 0} {
        incr unchained
    } elseif {$count > 1} {
        incr twice
    }
}
if {$unchained > 0} {
    lappend chain_faults "$unchained scan flops on no chain"
}
if {$twice > 0} {
    lappend chain_faults "$twice scan flops on several chains"
}
report_check "scan chains" [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? "[llength $chain_faults]: [lrange $chain_faults 0 3]" : "[dict size $scan_flops] flops"}]
puts "chains (index:domain:flops): [join $chain_lines { }]"

# Spare groups: kinds, places, ties and reach
set spare_reference [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "build/flow/spares.txt"}]
set kind_master [dict create]
set kind_count [dict create]
foreach {kind master count} $SPARE_CELLS {
    dict set kind_master $kind $master
    dict set kind_count $kind $count
}
set spare_faults {}
set groups [dict create]
set by_kind [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_(g\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind index] || ![dict exists $kind_master $kind]} {
        lappend spare_faults "$name is no spare kind"
        continue
    }
    dict lappend groups $group $inst
    dict incr by_kind $kind
    if {[[$inst getMaster] getName] ne [dict get $kind_master $kind]} {
        lappend spare_faults "$name changed to [[$inst getMaster] getName]"
    }
}

# Compare with the places that the spare step wrote
set listed 0
if {[catch {open $spare_reference} reference]} {
    lappend spare_faults "no spare list $spare_reference"
} else {
    while {[gets $reference line] >= 0} {
        lassign $line name master x y orient
        incr listed
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend spare_faults "$name is gone"
            continue
        }
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            lappend spare_faults [format "%s moved from %.3f %.3f %s to %.3f %.3f %s" $name [um $x] [um $y] $orient \
                [um $now_x] [um $now_y] [$inst getOrient]]
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend spare_faults "$name is [[$inst getMaster] getName], listed as $master"
        }
        if {![$inst isFixed]} {
            lappend spare_faults "$name is not fixed"
        }
    }
    close $reference
}
set found [tcl::mathop::+ 0 {*}[dict values $by_kind]]
if {$listed != $found} {
    lappend spare_faults "$found spare cells in the layout, $listed listed"
}

# Tie every input of a group to its own tie net and leave the outputs open
dict for {group members} $groups {
    set kinds [dict create]
    foreach inst $members {
        regexp {^spare_g\d+_([a-z0-9]+)_} [plain_name $inst] -> kind
        dict incr kinds $kind
    }
    dict for {kind count} $kind_count {
        if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
            lappend spare_faults "group $group holds [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $kind, not $count"
        }
    }
    set tie_name spare_${group}_tie
    foreach inst $members {
        set flop [[$inst getMaster] isSequential]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [plain_name $net]}]
            set tie_output [expr {[string match *_tie_* [plain_name $inst]] && [$iterm isOutputSignal]}]
            if {[$iterm isInputSignal] || $tie_output} {
                if {$net_name ne $tie_name} {
                    if {$flop && $pin eq "CLK"} {
                        lappend spare_faults "spare flop [plain_name $inst] is on clock net $net_name"
                    } elseif {$flop && $pin eq "SI"} {
                        lappend spare_faults "spare flop [plain_name $inst] is on a chain at $net_name"
                    } else {
                        lappend spare_faults "[plain_name $inst]/$pin is on $net_name, not $tie_name"
                    }
                }
            } elseif {$net_name ne ""} {
                lappend spare_faults [expr {$flop ? "spare flop [plain_name $inst] drives $net_name" \
                    : "spare output [plain_name $inst]/$pin drives $net_name"}]
            }
        }
    }
    set tie_net [$block findNet $tie_name]
    if {$tie_net eq "NULL"} {
        lappend spare_faults "group $group has no net $tie_name"
        continue
    }
    if {[llength [$tie_net getBTerms]] > 0} {
        lappend spare_faults "$tie_name reaches a port"
    }
    foreach iterm [$tie_net getITerms] {
        if {![string match spare_${group}_* [plain_name [$iterm getInst]]]} {
            lappend spare_faults "$tie_name reaches [plain_name [$iterm getInst]]"
        }
    }
}

# Measure the reach from every row site, the capture flops' row parts aside
file mkdir build/checks
set reach_file build/checks/[file rootname [file tail $def_file]]_spare_reach.txt
set out [open $reach_file w]
puts $out "site [um [[[lindex [$block getRows] 0] getSite] getWidth]]"
foreach row [$block getRows] {
    puts $out "row [box_um [$row getBBox]]"
}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^u_lane\d+/rx_(data|start)_(rise|fall)_q} $name]} {
        puts $out "capture [box_um [$inst getBBox]]"
    } elseif {[regexp {^spare_(g\d+)_} $name -> group]} {
        puts $out "group $group [box_um [$inst getBBox]]"
    }
}
close $out
set reach_status [catch {exec python3 flow/spare_cover.py reach --layout $reach_file --limit $SPARE_REACH 2>@1} reach_log]
puts $reach_log
set largest [expr {[regexp {largest distance ([0-9.]+) um} $reach_log -> distance] ? $distance : ""}]
if {$largest eq ""} {
    lappend spare_faults "no reach figure"
} elseif {$reach_status != 0 || $largest > $SPARE_REACH} {
    lappend spare_faults "a row site lies $largest um from the nearest group"
}
set counts [lmap kind [dict keys $kind_count] {format "%s %d" $kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]}]
report_check "spare groups" [expr {[llength $spare_faults] == 0 && [dict size $groups] > 0}] \
    [expr {[llength $spare_faults] ? "[llength $spare_faults]: [lrange $spare_faults 0 3]" \
        : [format "%d groups (%s), largest distance %s um (limit %.0f um)" [dict size $groups] [join $counts {, }] $largest $SPARE_REACH]}]

if {$failures > 0} {
    puts "floorplan check: $failures failed: [join $failed_checks {, }]"
    exit 1
}
puts "floorplan check: all passed"
