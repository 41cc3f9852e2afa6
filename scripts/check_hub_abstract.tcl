# Abstract read-back in a hub

source flow/settings.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/views"}]
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$view_dir/cmux.lef"}]
set work_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks/views"}]
file mkdir $work_dir
set failures 0
set checks 0

proc report_check {name ok detail} {
    incr ::checks
    if {$ok} {
        puts [format "ok    %-26s %s" $name $detail]
    } else {
        puts [format "FAIL  %-26s %s" $name $detail]
        incr ::failures
    }
}

proc first {items {count 4}} {
    return [join [lrange $items 0 [expr {$count - 1}]] ", "]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

# Read the kit and the abstract, and make a top with one instance of the block
# The block comes in from its LEF alone, as the hub sees it, inside a larger die.
read_lef $TECH_LEF
foreach lef $SC_LEF {
    read_lef $lef
}
read_lef $lef_file
set db [ord::get_db]
set master [$db findMaster cmux]
if {$master eq "NULL"} {
    puts "FAIL hub read-back: $lef_file holds no macro cmux"
    exit 1
}
set scale [[$db getTech] getDbUnitsPerMicron]
proc dbu {value} {
    return [expr {round($value * $::scale)}]
}
proc um {value} {
    return [expr {double($value) / $::scale}]
}
set top_netlist $work_dir/hub_top.v
set channel [open $top_netlist w]
puts $channel "module hub_top ();\n  cmux u_cmux ();\nendmodule"
close $channel
read_verilog $top_netlist
link_design hub_top
set block [ord::get_db_block]
set tech [$db getTech]

# Place the block with a margin that is a whole number of every layer's track pitch
set margin $HUB_TEST_MARGIN
set die [expr {2 * $margin + max([um [$master getWidth]], [um [$master getHeight]])}]
initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list 0 0 $die $die] -site $PLACE_SITE
source $MAKE_TRACKS
set inst [$block findInst u_cmux]
$inst setOrigin [dbu $margin] [dbu $margin]
$inst setPlacementStatus FIRM
set origin [dbu $margin]
set die_dbu [dbu $die]
puts [format "block placed at (%.2f, %.2f) um in a %.2f um die" $margin $margin $die]

# Sort the abstract's shapes: supply pins, signal pins and obstructions, in die coordinates
proc moved {box} {
    return [list [expr {[$box xMin] + $::origin}] [expr {[$box yMin] + $::origin}] \
        [expr {[$box xMax] + $::origin}] [expr {[$box yMax] + $::origin}]]
}
set supply_pins [dict create VDD {} VSS {}]
set signal_terms {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend supply_pins [$mterm getName] [list [[$box getTechLayer] getName] {*}[moved $box]]
            }
        }
    } else {
        lappend signal_terms $mterm
    }
}
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [moved $box]
}

# Check that no obstruction covers a supply pin, and that the layer above is left to the hub
set covered {}
set strap_count 0
dict for {net shapes} $supply_pins {
    foreach shape $shapes {
        set layer [lindex $shape 0]
        incr strap_count [expr {$layer eq $PDN_PIN_LAYER}]
        foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
            if {[overlaps [lrange $shape 1 4] $box]} {
                lappend covered [format "%s at x %.2f" $net [um [expr {([lindex $shape 1] + [lindex $shape 3]) / 2 - $origin}]]]
                break
            }
        }
    }
}
report_check "supply pins" [expr {[llength $covered] == 0 && $strap_count > 0}] \
    [expr {[llength $covered] ? "[llength $covered] straps under an obstruction: [first $covered]" : \
        "$strap_count $PDN_PIN_LAYER straps, none under an obstruction"}]
set hub_layer_shapes [expr {[dict exists $obstructions $HUB_STRAP_LAYER] ? [llength [dict get $obstructions $HUB_STRAP_LAYER]] : 0}]
report_check "hub layer" [expr {$hub_layer_shapes == 0}] \
    "$hub_layer_shapes obstructions on $HUB_STRAP_LAYER, which the hub's grid uses over the block"

# Feed points, as the specification sets them: each hub crossing inside the L on the net's
# nearest strap
set feed_points [dict create VDD {} VSS {}]
set notch_x [expr {[dbu $NOTCH_X] + $origin}]
set notch_y [expr {[dbu $NOTCH_Y] + $origin}]
dict for {net shapes} $supply_pins {
    foreach x $PDN_FEED_POINTS {
        foreach y $PDN_FEED_POINTS {
            set fx [expr {[dbu $x] + $origin}]
            set fy [expr {[dbu $y] + $origin}]
            if {$fx > $notch_x && $fy > $notch_y} {
                continue
            }
            set best ""
            foreach shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                if {$layer ne $PDN_PIN_LAYER || $fy < $y1 || $fy > $y2} {
                    continue
                }
                if {$best eq "" || abs(($x1 + $x2) / 2 - $fx) < abs(([lindex $best 0] + [lindex $best 2]) / 2 - $fx)} {
                    set best [list $x1 $y1 $x2 $y2]
                }
            }
            dict lappend feed_points $net [list $best $fy]
        }
    }
}

# Draw the hub's straps across the die on the feed pitch
# They come in pairs, VDD below each crossing and VSS above it, the layer's spacing apart.
set hub_layer [$tech findLayer $HUB_STRAP_LAYER]
set pair_offset [expr {($HUB_STRAP_WIDTH + $HUB_STRAP_SPACING) / 2.0}]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    [$inst findITerm $name] connect $net
    set swire [odb::dbSWire_create $net ROUTED]
    set side [expr {$name eq "VDD" ? -1 : 1}]
    for {set crossing [expr {$margin + [lindex $PDN_FEED_POINTS 0]}]} {$crossing < $die} \
            {set crossing [expr {$crossing + $HUB_STRAP_PITCH}]} {
        set centre [expr {$crossing + $side * $pair_offset}]
        odb::dbSBox_create $swire $hub_layer 0 [dbu [expr {$centre - $HUB_STRAP_WIDTH / 2.0}]] $die_dbu \
            [dbu [expr {$centre + $HUB_STRAP_WIDTH / 2.0}]] STRIPE
    }
}

# Join the hub's straps to the block's straps of the same net wherever they cross
# The kit's generated V9 has 32 nm cuts, which its rule deck rejects, so each crossing gets an array
# of 40 nm cuts on a 120 nm pitch, 20 nm inside both straps.
set pin_layer [$tech findLayer $PDN_PIN_LAYER]
set cut_layer [$pin_layer getUpperLayer]
set cut [dbu $HUB_VIA_CUT]
set cut_pitch [dbu $HUB_VIA_PITCH]
set enclosure [dbu $HUB_VIA_ENCLOSURE]
set via_masters [dict create]
proc hub_via {width height} {
    global block pin_layer hub_layer cut_layer cut cut_pitch enclosure via_masters
    set key "${width}_$height"
    if {[dict exists $via_masters $key]} {
        return [dict get $via_masters $key]
    }
    set via [odb::dbVia_create $block hub_v9_$key]
    set x1 [expr {-$width / 2}]
    set y1 [expr {-$height / 2}]
    odb::dbBox_create $via $pin_layer $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]
    odb::dbBox_create $via $hub_layer $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]
    set columns [expr {($width - 2 * $enclosure - $cut) / $cut_pitch + 1}]
    set rows [expr {($height - 2 * $enclosure - $cut) / $cut_pitch + 1}]
    set left [expr {-(($columns - 1) * $cut_pitch + $cut) / 2}]
    set bottom [expr {-(($rows - 1) * $cut_pitch + $cut) / 2}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set cx [expr {$left + $column * $cut_pitch}]
            set cy [expr {$bottom + $row * $cut_pitch}]
            odb::dbBox_create $via $cut_layer $cx $cy [expr {$cx + $cut}] [expr {$cy + $cut}]
        }
    }
    dict set via_masters $key $via
    return $via
}
set hub_vias [dict create VDD {} VSS {}]
set hub_straps [dict create VDD 0 VSS 0]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $hub_layer} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    dict set hub_straps $name [llength $straps]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps {
        foreach shape [dict get $supply_pins $name] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ne $PDN_PIN_LAYER || ![overlaps $strap [lrange $shape 1 4]]} {
                continue
            }
            set ix1 [expr {max($x1, [lindex $strap 0])}]
            set iy1 [expr {max($y1, [lindex $strap 1])}]
            set ix2 [expr {min($x2, [lindex $strap 2])}]
            set iy2 [expr {min($y2, [lindex $strap 3])}]
            set via [hub_via [expr {$ix2 - $ix1}] [expr {$iy2 - $iy1}]]
            odb::dbSBox_create $swire $via [expr {($ix1 + $ix2) / 2}] [expr {($iy1 + $iy2) / 2}] STRIPE
            dict lappend hub_vias $name [list $ix1 $iy1 $ix2 $iy2]
        }
    }
}

# Write the supply layers' shapes for the rule deck: the block's straps, the hub's and the vias
set channel [open $work_dir/hub_grid_shapes.txt w]
puts $channel "# shapes in nm, die coordinates: layer x1 y1 x2 y2"
dict for {name shapes} $supply_pins {
    foreach shape $shapes {
        puts $channel $shape
    }
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                puts $channel [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                continue
            }
            set via [$wire getBlockVia]
            lassign [$wire getViaXY] vx vy
            foreach box [$via getBoxes] {
                puts $channel [list [[$box getTechLayer] getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                    [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
            }
        }
    }
}
close $channel

# Check that every feed point has a via on its strap, within the pair's offset of the crossing
set missing {}
set fed 0
set tolerance [expr {[dbu $pair_offset] + [dbu $HUB_STRAP_WIDTH] / 2}]
dict for {net points} $feed_points {
    foreach point $points {
        lassign $point strap fy
        set found 0
        if {$strap ne ""} {
            foreach via [dict get $hub_vias $net] {
                lassign $via vx1 vy1 vx2 vy2
                set vx [expr {($vx1 + $vx2) / 2}]
                set vy [expr {($vy1 + $vy2) / 2}]
                if {$vx > [lindex $strap 0] && $vx < [lindex $strap 2] && abs($vy - $fy) <= $tolerance} {
                    set found 1
                    break
                }
            }
        }
        if {$found} {
            incr fed
        } else {
            lappend missing [format "%s at (%.2f, %.2f)" $net \
                [expr {$strap eq "" ? -1 : [um [expr {([lindex $strap 0] + [lindex $strap 2]) / 2 - $origin}]]}] \
                [um [expr {$fy - $origin}]]]
        }
    }
}
set point_count [expr {[llength [dict get $feed_points VDD]] + [llength [dict get $feed_points VSS]]}]
report_check "feed points" [expr {[llength $missing] == 0 && $point_count > 0}] \
    [expr {[llength $missing] ? "[llength $missing] of $point_count without a via: [first $missing]" : \
        [format "%d VDD and %d VSS, each with a via from %s within %.1f um of its crossing" \
            [llength [dict get $feed_points VDD]] [llength [dict get $feed_points VSS]] $HUB_STRAP_LAYER \
            [um $tolerance]]}]

# Check that no obstruction of the abstract lies under a hub via
set blocked {}
dict for {net vias} $hub_vias {
    foreach via $vias {
        foreach layer [list $PDN_PIN_LAYER $HUB_STRAP_LAYER] {
            foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
                if {[overlaps $via $box]} {
                    lappend blocked "$net on $layer"
                }
            }
        }
    }
}
report_check "hub vias" [expr {[llength $blocked] == 0 && [llength [dict get $hub_vias VDD]] > 0 && [llength [dict get $hub_vias VSS]] > 0}] \
    [expr {[llength $blocked] ? "[llength $blocked] vias on an obstruction: [first $blocked]" : \
        "[llength [dict get $hub_vias VDD]] VDD and [llength [dict get $hub_vias VSS]] VSS vias, [dict get $hub_straps VDD] and [dict get $hub_straps VSS] straps, none on an obstruction"}]

# Give each signal pin a net from the die's edge, its port on the same layer and track
# A pin on an outer edge faces that edge of the die. A pin on the notch's edges faces across the
# notch: east from its upright edge, north from its level one.
set block_width [$master getWidth]
set block_height [$master getHeight]
foreach mterm $signal_terms {
    set name [$mterm getName]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $name] connect $net
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    set bpin [odb::dbBPin_create $bterm]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    if {$x1 == 0} {
        set port [list 0 [expr {$y1 + $origin}] $width [expr {$y2 + $origin}]]
    } elseif {$y1 == 0} {
        set port [list [expr {$x1 + $origin}] 0 [expr {$x2 + $origin}] $height]
    } elseif {$y2 == $block_height} {
        set port [list [expr {$x1 + $origin}] [expr {$die_dbu - $height}] [expr {$x2 + $origin}] $die_dbu]
    } elseif {$x2 == $block_width || [$layer getName] eq $PIN_LAYER_VERTICAL_EDGE} {
        set port [list [expr {$die_dbu - $width}] [expr {$y1 + $origin}] $die_dbu [expr {$y2 + $origin}]]
    } else {
        set port [list [expr {$x1 + $origin}] [expr {$die_dbu - $height}] [expr {$x2 + $origin}] $die_dbu]
    }
    odb::dbBox_create $bpin $layer {*}$port
    $bpin setPlacementStatus FIRM
}

# Route the signal nets on the block's signal layers and collect the router's markers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -guide_file $work_dir/hub_route.guide
set drc_file $work_dir/hub_route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -verbose 0
set unrouted {}
foreach mterm $signal_terms {
    set net [$block findNet [$mterm getName]]
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
report_check "signal nets" [expr {[llength $unrouted] == 0 && [llength $signal_terms] > 0}] \
    [expr {[llength $unrouted] ? "[llength $unrouted] of [llength $signal_terms] without wires: [first $unrouted]" : \
        "[llength $signal_terms] routed from the die's edge to the block's pins"}]
if {![file exists $drc_file]} {
    report_check "router markers" 0 "the router wrote no marker report"
} else {
    set channel [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    report_check "router markers" [expr {$markers == 0}] "$markers markers in $drc_file"
}
write_def $work_dir/hub_top.def

# Check that no routed wire or via lies on an obstruction of the abstract
# The router gives no marker for a wire that ends on a pin under the block's own obstruction, so
# the routed nets are read back from the DEF and each shape is laid against the obstructions of
# its layer, widened by the layer's spacing.
proc shape_clear {layer box net} {
    set spacing [[$::tech findLayer $layer] getSpacing]
    lassign $box x1 y1 x2 y2
    set grown [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    foreach obstruction [expr {[dict exists $::obstructions $layer] ? [dict get $::obstructions $layer] : {}}] {
        if {[overlaps $grown $obstruction]} {
            lappend ::on_obstruction "$net on $layer"
            return
        }
    }
}
set on_obstruction {}
set wire_shapes 0
set unread_lines {}
set channel [open $work_dir/hub_top.def]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS \d+ ;} $line]} {
        set section nets
        continue
    }
    if {$section ne "nets"} {
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+)} $line -> net_name]} {
        continue
    }
    if {![regexp {^\s*\+?\s*(?:ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$} $line -> layer rest]} {
        if {[string trim $line] ni {";" ""} && ![regexp {^\s*\+ USE} $line]} {
            lappend unread_lines [string trim $line]
        }
        continue
    }
    set last ""
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    foreach token [regexp -all -inline {RECT \( [^)]* \)|\( [^)]* \)|\S+} $rest] {
        if {[regexp {^RECT \( (\S+) (\S+) (\S+) (\S+) \)} $token -> dx1 dy1 dx2 dy2]} {
            lassign $last px py
            shape_clear $layer [list [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}]] $net_name
            incr wire_shapes
        } elseif {[regexp {^\( (\S+) (\S+)(?: \S+)? \)} $token -> x y]} {
            if {$last ne ""} {
                lassign $last px py
                set x [expr {$x eq "*" ? $px : $x}]
                set y [expr {$y eq "*" ? $py : $y}]
                shape_clear $layer [list [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                    [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]] $net_name
                incr wire_shapes
            }
            set last [list $x $y]
        } elseif {[set via [$tech findVia $token]] ne "NULL" || [set via [$block findVia $token]] ne "NULL"} {
            lassign $last px py
            foreach box [$via getBoxes] {
                shape_clear [[$box getTechLayer] getName] [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                    [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]] $net_name
            }
            set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
            set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
        } else {
            lappend unread_lines $token
        }
    }
}
close $channel
report_check "routes clear" [expr {[llength $on_obstruction] == 0 && [llength $unread_lines] == 0 && $wire_shapes > 0}] \
    [expr {[llength $on_obstruction] || [llength $unread_lines] ? \
        "[llength $on_obstruction] shapes on or beside an obstruction: [first $on_obstruction]; [llength $unread_lines] parts unread: [first $unread_lines]" : \
        "$wire_shapes routed shapes, none on or beside an obstruction"}]

# Pass only with every feed via, no obstruction on a supply pin or feed via, and clean routes
if {$failures > 0} {
    puts "FAIL hub read-back: $failures of $checks checks failed"
    exit 1
}
puts "PASS hub read-back: $checks checks"
