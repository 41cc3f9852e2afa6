# Abstract and netlist read-back

source flow/settings.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/views"}]
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$view_dir/cmux.lef"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$view_dir/cmux.v"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/final.def"}]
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

# Read the routed DEF's outline, pins and cell count
# The DEF is parsed as text, so that the views go into a database of their own.
puts "reading $def_file"
set channel [open $def_file]
set section ""
set die_points {}
set def_pins [dict create]
set components 0
set physical 0
set physical_masters [concat $FILL_CELLS $TAP_CELL_NAME]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_scale]} {
        continue
    }
    if {[string match "DIEAREA *" $line]} {
        foreach {x y} [regexp -all -inline {\-?\d+} $line] {
            lappend die_points $x $y
        }
        continue
    }
    if {[regexp {^(COMPONENTS|PINS) \d+ ;} $line -> section]} {
        continue
    }
    if {[regexp {^END (COMPONENTS|PINS)} $line]} {
        if {$section eq "PINS"} {
            break
        }
        set section ""
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^- (\S+) (\S+)} $line -> name master]} {
        incr components
        if {$master in $physical_masters} {
            incr physical
        }
    } elseif {$section eq "PINS"} {
        if {[regexp {^- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
            set direction [expr {[regexp {DIRECTION (\w+)} $rest -> word] ? $word : ""}]
            dict set def_pins $pin [dict create direction $direction shapes {} origin {}]
        }
        if {[regexp {\+ LAYER (\S+) \( (\-?\d+) (\-?\d+) \) \( (\-?\d+) (\-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            dict with def_pins $pin {
                lappend shapes [list $layer $x1 $y1 $x2 $y2]
            }
        }
        if {[regexp {\+ (?:FIXED|PLACED) \( (\-?\d+) (\-?\d+) \) (\S+)} $line -> x y orient]} {
            dict set def_pins $pin origin [list $x $y $orient]
        }
    }
}
close $channel

# Place each DEF pin's shapes, which are given about its origin
set pin_shapes [dict create]
set unread {}
dict for {pin fields} $def_pins {
    lassign [dict get $fields origin] x y orient
    if {$orient ne "N"} {
        lappend unread "$pin ($orient)"
        continue
    }
    set placed {}
    foreach shape [dict get $fields shapes] {
        lassign $shape layer x1 y1 x2 y2
        lappend placed [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    dict set pin_shapes $pin [lsort $placed]
}
report_check "DEF read" [expr {[llength $die_points] >= 8 && [dict size $def_pins] > 0 && [llength $unread] == 0}] \
    [format "%d outline points, %d pins, %d components" [expr {[llength $die_points] / 2}] [dict size $def_pins] $components]

# Read the kit and the views into a fresh database
puts "reading $lef_file and $netlist"
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
foreach lib $LIB_FILES {
    read_liberty $lib
}
read_lef $lef_file
read_verilog $netlist
link_design cmux
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster cmux]
set scale [[$db getTech] getDbUnitsPerMicron]
report_check "views read" [expr {$master ne "NULL" && $scale == $def_scale}] \
    [format "abstract of %s, netlist with %d instances, %d units a micron in both" \
        [expr {$master eq "NULL" ? "nothing" : [$master getName]}] [llength [$block getInsts]] $scale]
if {$master eq "NULL"} {
    puts "FAIL abstract: the LEF holds no macro cmux"
    exit 1
}

# Split the bounding box at the outline's coordinates and keep the cells outside the L
proc inside_outline {x y points} {
    set inside 0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
        set j [expr {($i + 1) % $count}]
        lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * double($x2 - $x1) / ($y2 - $y1)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}
set xs {}
set ys {}
foreach {x y} $die_points {
    lappend xs $x
    lappend ys $y
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set die_box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
set outside {}
set outline_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
        lassign $cell x1 y1 x2 y2
        if {[inside_outline [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $die_points]} {
            set outline_area [expr {$outline_area + double($x2 - $x1) * ($y2 - $y1)}]
        } else {
            lappend outside $cell
        }
    }
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {max(0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0, min($ay2, $by2) - max($ay1, $by1))}]
}

proc in_notch {box} {
    foreach cell $::outside {
        if {[overlap $box $cell] > 0} {
            return 1
        }
    }
    return 0
}

proc within_box {box} {
    lassign $box x1 y1 x2 y2
    lassign $::die_box dx1 dy1 dx2 dy2
    return [expr {$x1 >= $dx1 && $y1 >= $dy1 && $x2 <= $dx2 && $y2 <= $dy2}]
}

# Compare the abstract's size with the DEF's bounding box
lassign $die_box dx1 dy1 dx2 dy2
report_check "size" [expr {$dx1 == 0 && $dy1 == 0 && [$master getWidth] == $dx2 && [$master getHeight] == $dy2}] \
    [format "%.3f x %.3f um against %.3f x %.3f um" [expr {double([$master getWidth]) / $scale}] \
        [expr {double([$master getHeight]) / $scale}] [expr {double($dx2) / $scale}] [expr {double($dy2) / $scale}]]

# Check each layer's blockages
# Below the supply pins' layer they cover the L, less a channel of ABSTRACT_PIN_CLEARANCE around
# each signal pin on that layer out to its edge, and touch no signal pin. The supply pins' layer
# and those above carry no blockage: the straps are pins and the hub's grid runs above them.
set open_level [[[$db getTech] findLayer $PDN_PIN_LAYER] getRoutingLevel]
set clearance [expr {round($ABSTRACT_PIN_CLEARANCE * $scale)}]
set inset [expr {round($NOTCH_PIN_INSET * $scale)}]
set channel_bound [dict create]
set signal_boxes [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set width [expr {min([$box getDX], [$box getDY])}]
            set depth [expr {max([$box getDX], [$box getDY])}]
            set layer [[$box getTechLayer] getName]
            dict set channel_bound $layer [expr {([dict exists $channel_bound $layer] ? [dict get $channel_bound $layer] : 0.0) + \
                double($width + 2 * $clearance) * ($depth + $clearance + $inset)}]
            dict lappend signal_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set obstructed [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set partial {}
set intruding {}
set above {}
set on_pins {}
dict for {layer boxes} $obstructed {
    set tech_layer [[$db getTech] findLayer $layer]
    if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] >= $open_level} {
        lappend above $layer
        continue
    }
    set area 0.0
    foreach box $boxes {
        set area [expr {$area + [overlap $box $die_box]}]
        if {[in_notch $box] || ![within_box $box]} {
            lappend intruding $layer
        }
        foreach pin [expr {[dict exists $signal_boxes $layer] ? [dict get $signal_boxes $layer] : {}}] {
            if {[overlap $box $pin] > 0} {
                lappend on_pins $layer
            }
        }
    }
    set least [expr {$outline_area - ([dict exists $channel_bound $layer] ? [dict get $channel_bound $layer] : 0.0)}]
    if {$area > $outline_area + 1.0 || $area < $least - 1.0} {
        lappend partial [format "%s %.2f%%" $layer [expr {100.0 * $area / $outline_area}]]
    }
}
set routing {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $open_level && ![dict exists $obstructed [$layer getName]]} {
        lappend routing [$layer getName]
    }
}
set faults {}
foreach {items text} [list $partial "cover differs on" $routing "none on" $above "blocked from $PDN_PIN_LAYER up:" \
        [lsort -unique $on_pins] "on signal pins on"] {
    if {[llength $items]} {
        lappend faults "$text [first $items]"
    }
}
report_check "obstructions" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : \
        "[dict size $obstructed] layers below $PDN_PIN_LAYER, each covering the L of [format %.1f [expr {$outline_area / $scale / $scale}]] um2 less the pins' channels; none from $PDN_PIN_LAYER up"}]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[in_notch $shape] || ![within_box $shape]} {
                lappend intruding [$mterm getName]
            }
        }
    }
}
report_check "notch free" [expr {[llength $intruding] == 0}] \
    [expr {[llength $intruding] ? "shapes in the notch or outside the box: [first [lsort -unique $intruding]]" : \
        "no blockage or pin in the notch"}]

# Compare the pins' names, shapes and directions with the DEF
set lef_shapes [dict create]
set lef_directions [dict create]
foreach mterm [$master getMTerms] {
    set placed {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set lef_shapes [$mterm getName] [lsort $placed]
    dict set lef_directions [$mterm getName] [$mterm getIoType]
}
set missing {}
set extra {}
set moved {}
set turned {}
foreach pin [lsort [dict keys $pin_shapes]] {
    if {![dict exists $lef_shapes $pin]} {
        lappend missing $pin
        continue
    }
    if {[dict get $lef_shapes $pin] ne [dict get $pin_shapes $pin]} {
        lappend moved $pin
    }
    if {[dict get $lef_directions $pin] ne [dict get $def_pins $pin direction]} {
        lappend turned $pin
    }
}
foreach pin [dict keys $lef_shapes] {
    if {![dict exists $pin_shapes $pin]} {
        lappend extra $pin
    }
}
report_check "pin names" [expr {[llength $missing] + [llength $extra] == 0}] \
    [expr {[llength $missing] + [llength $extra] ? "missing [first $missing], not in the DEF [first $extra]" : \
        "[dict size $lef_shapes] pins"}]
report_check "pin shapes" [expr {[llength $moved] == 0}] \
    [expr {[llength $moved] ? "[llength $moved] differ from the DEF: [first $moved]" : "layers and positions as in the DEF"}]
report_check "pin directions" [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? "[llength $turned] differ: [first $turned]" : "as in the DEF"}]

# Check that each signal pin reaches its edge on that edge's layer
# The route stage sets the pins on the notch's edges NOTCH_PIN_INSET back into the L, so those
# may stop short of their edge by that much and no more.
proc pin_edge {box} {
    lassign $box x1 y1 x2 y2
    lassign $::die_box dx1 dy1 dx2 dy2
    set inset [expr {round($::NOTCH_PIN_INSET * $::scale)}]
    set count [expr {[llength $::die_points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $::die_points [expr {2 * $i}] [expr {2 * $i + 1}]] ex1 ey1
        set j [expr {($i + 1) % $count}]
        lassign [lrange $::die_points [expr {2 * $j}] [expr {2 * $j + 1}]] ex2 ey2
        set outer [expr {$ex1 == $ex2 ? ($ex1 == $dx1 || $ex1 == $dx2) : ($ey1 == $dy1 || $ey1 == $dy2)}]
        set slack [expr {$outer ? 0 : $inset}]
        if {$ex1 == $ex2 && $y1 >= min($ey1, $ey2) && $y2 <= max($ey1, $ey2)} {
            foreach gap [list [expr {$ex1 - $x2}] [expr {$x1 - $ex1}]] {
                if {$gap >= 0 && $gap <= $slack} {
                    return [list vertical [expr {$gap > 0}]]
                }
            }
        }
        if {$ey1 == $ey2 && $x1 >= min($ex1, $ex2) && $x2 <= max($ex1, $ex2)} {
            foreach gap [list [expr {$ey1 - $y2}] [expr {$y1 - $ey1}]] {
                if {$gap >= 0 && $gap <= $slack} {
                    return [list horizontal [expr {$gap > 0}]]
                }
            }
        }
    }
    return ""
}
set adrift {}
set wrong_layer {}
set signal_pins 0
set set_back 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    foreach shape [dict get $lef_shapes [$mterm getName]] {
        lassign [pin_edge [lrange $shape 1 4]] edge back
        if {$edge eq ""} {
            lappend adrift [$mterm getName]
            continue
        }
        incr set_back $back
        if {[lindex $shape 0] ne [expr {$edge eq "vertical" ? $PIN_LAYER_VERTICAL_EDGE : $PIN_LAYER_HORIZONTAL_EDGE}]} {
            lappend wrong_layer "[$mterm getName] on [lindex $shape 0]"
        }
    }
}
report_check "pins on edges" [expr {[llength $adrift] == 0}] \
    [expr {[llength $adrift] ? "[llength $adrift] off every edge: [first $adrift]" : \
        "$signal_pins signal pins, $set_back of them set back from the notch"}]
report_check "pin layers" [expr {[llength $wrong_layer] == 0}] \
    [expr {[llength $wrong_layer] ? "[llength $wrong_layer] on another layer: [first $wrong_layer]" : \
        "$PIN_LAYER_VERTICAL_EDGE on upright edges, $PIN_LAYER_HORIZONTAL_EDGE on level ones"}]

# Compare the netlist's ports with the signal pins and its cells with the DEF's
set port_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $lef_directions $name]} {
        lappend port_faults "$name not in the abstract"
    } elseif {[dict get $lef_directions $name] ne [$bterm getIoType]} {
        lappend port_faults "$name [$bterm getIoType]"
    }
}
if {[llength [$block getBTerms]] != $signal_pins} {
    lappend port_faults "[llength [$block getBTerms]] ports for $signal_pins signal pins"
}
report_check "netlist ports" [expr {[llength $port_faults] == 0}] \
    [expr {[llength $port_faults] ? [first $port_faults] : "[llength [$block getBTerms]] ports, as the signal pins"}]
set filled 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_masters} {
        incr filled
    }
}
set cells [llength [$block getInsts]]
report_check "netlist cells" [expr {$filled == 0 && $cells == $components - $physical}] \
    [format "%d instances, %d of them fill or taps; the DEF has %d components less %d fill and taps" \
        $cells $filled $components $physical]

if {$failures > 0} {
    puts "FAIL abstract: $failures of $checks checks failed"
    exit 1
}
puts "PASS abstract: $checks checks"
