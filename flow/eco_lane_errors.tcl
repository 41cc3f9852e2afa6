# Lane error counter ECO

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set base_dir $::env(ECO_BASE_DIR)
source $::env(ECO_CONE_FILE)

# Load both modes at both corners and the base layout
define_corners slow fast
foreach lib $LIB_FILES {
    read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
}
read_db $base_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Time both modes at both corners on extracted parasitics
proc read_timing {spef} {
    set ::clock_tree_built 1
    read_sdc -mode func $::FLOW_SDC
    source $::SET_RC_TCL
    set_dont_use $::DONT_USE_CELLS
    read_shift_mode
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    exclude_lane_capture_paths
    read_spef $spef
}

proc worst_slack {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 2}
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
    return $slack
}

read_timing $base_dir/9_hold.spef

# Note every start cell and net, with its master and place
set start_cells [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set by_name [plain_name $inst] $inst
}
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_signature $net]
    }
}
global_route -start_incremental

proc escaped {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc new_net_name {name} {
    return "$::ECO_PREFIX[regsub -all {[^A-Za-z0-9_]} $name _]"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Put each new cell in the group of the region that it stands in
# The legalizer keeps other cells out of a region, so a new cell must join the unit around it. A
# cell that stands in no region moves into the fallback region and joins it.
proc join_regions {cells {fallback ""}} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst $cells {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        lassign [inst_center $inst] x y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [$block findGroup [$region getName]] addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} {
                break
            }
        }
        if {[$inst getGroup] eq "NULL" && $fallback ne ""} {
            set box [lindex [[$block findRegion $fallback] getBoundaries] 0]
            set x [expr {max([$box xMin], min([$box xMax] - [[$inst getMaster] getWidth], $x))}]
            set y [expr {max([$box yMin], min([$box yMax] - [[$inst getMaster] getHeight], $y))}]
            $inst setLocation $x $y
            [$block findGroup $fallback] addInst $inst
            incr joined
        }
    }
    return $joined
}

# Take the fillers out, so that new cells find free sites
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco: $fillers fillers removed"

# Hold every start cell in place until the layout is written
# Repair and legalization then move only new cells.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}

# Find the register block's flops, their centroid, clock leaves and scan enables
set regs_flops {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    if {[string match "u_regs/*" [plain_name $inst]] && [$inst findITerm SE] ne "NULL"} {
        lappend regs_flops $inst
        lassign [inst_center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
}
set centroid [list [expr {$sum_x / [llength $regs_flops]}] [expr {$sum_y / [llength $regs_flops]}]]
puts [format "eco: %d register block flops around (%.1f, %.1f) um" [llength $regs_flops] \
    [um [lindex $centroid 0]] [um [lindex $centroid 1]]]

# Resolve the cone's leaves to nets of the base layout
# A leaf takes the net of its signal's buffer and inverter tree, of the signal's own polarity, whose
# driver is nearest the block. The new wires then start beside the block, and the nets of distant
# units, such as the lanes' overflow flags beside their capture clocks, keep their wiring. A port
# leaf never takes the port's own net. The clock muxes' select inverters are left out.
proc signal_tree_nets {start} {
    set queue [list [list $start 0]]
    set found {}
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || [string match "*clock_mux*" [plain_name $inst]]} {
                continue
            }
            if {[regexp {^(BUF|INV)} $master -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
                    }
                }
            }
        }
    }
    return $found
}

proc nearest_driven_net {nets point} {
    set best ""
    set best_distance 1e18
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set d [distance [inst_center [$iterm getInst]] $point]
                if {$d < $best_distance} {
                    set best $net
                    set best_distance $d
                }
            }
        }
    }
    return $best
}

set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master pins
    if {![dict exists $by_name $name]} {
        lappend new_registers $name
    }
}

set leaf_nets [dict create]
set missing {}
set tapped 0
foreach {net leaf} $eco_leaves {
    lassign $leaf kind value
    if {$kind eq "port"} {
        set tree [signal_tree_nets [[$block findBTerm $value] getNet]]
        set nearest [nearest_driven_net [lrange $tree 1 end] $centroid]
        if {$nearest eq ""} {
            set nearest [lindex $tree 0]
        }
        dict set leaf_nets $net $nearest
        puts "eco: port $value taken from net [$nearest getName] ([llength $tree] nets of its polarity)"
        continue
    }
    regexp {^(.*)/([^/]+)$} $value -> owner pin
    if {$owner in $new_registers} {
        continue
    }
    if {![dict exists $by_name $owner]} {
        lappend missing $owner
        continue
    }
    set iterm [[dict get $by_name $owner] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend missing $value
        continue
    }
    set nearest [nearest_driven_net [signal_tree_nets [$iterm getNet]] $centroid]
    if {$nearest ne [$iterm getNet]} {
        incr tapped
    }
    dict set leaf_nets $net $nearest
}
if {[llength $missing]} {
    utl::error FLW 120 "cone leaves missing from the base layout: [join $missing {, }]"
}
puts "eco: [dict size $leaf_nets] leaf nets of the base layout, $tapped of them down their buffer trees"

# Give the new loads of a critical start net a buffer of their own beside its driver
# Loads hung straight on a net with less than ECO_ISOLATE_SLACK slowed its old paths by up to
# 150 ps, which repair could not mend without touching start cells.
set isolated {}
set isolated_nets [dict create]
foreach net [lsort -unique [dict values $leaf_nets]] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    if {![string is double -strict $slack] || $slack >= $ECO_ISOLATE_SLACK} {
        continue
    }
    set index [llength $isolated]
    set buffer [odb::dbInst_create $block [$db findMaster $ECO_ISOLATE_CELL] ${ECO_PREFIX}isolate_$index]
    set output [odb::dbNet_create $block ${ECO_PREFIX}isolate_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend isolated $buffer
    dict set isolated_nets [$net getName] $output
}
dict for {name net} $leaf_nets {
    if {[dict exists $isolated_nets [$net getName]]} {
        dict set leaf_nets $name [dict get $isolated_nets [$net getName]]
    }
}
puts "eco: [llength $isolated] start nets under $ECO_ISOLATE_SLACK ps of setup slack take an isolating buffer"

# Create the new nets, registers and gates
set eco_nets [dict create]
proc eco_net {name} {
    if {[dict exists $::leaf_nets $name]} {
        return [dict get $::leaf_nets $name]
    }
    if {![dict exists $::eco_nets $name]} {
        dict set ::eco_nets $name [odb::dbNet_create [ord::get_db_block] [new_net_name $name]]
    }
    return [dict get $::eco_nets $name]
}

proc scan_master {master} {
    foreach {plain scan} $::SCAN_SWAP {
        if {[regsub "^${plain}(\\d)_" $master "${scan}\\1_" twin]} {
            return $twin
        }
    }
    utl::error FLW 121 "no scan twin for $master"
}

set new_cells {}
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name master pins
    if {[dict exists $by_name $name]} {
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] [escaped $name]]
    lappend new_cells $inst
    lappend new_flops $inst
    dict set by_name $name $inst
}
foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $ECO_PREFIX[regsub -all {[^A-Za-z0-9_]} $name _]]
    if {$inst eq "NULL"} {
        utl::error FLW 122 "cannot create $name ($master)"
    }
    lappend new_cells $inst
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
}

# Connect the registers' data and outputs
# A changed register of the base layout leaves its old data net, whose gates then sweep away.
set changed_registers 0
foreach entry $eco_registers {
    lassign $entry name master pins
    set inst [dict get $by_name $name]
    foreach {pin net} $pins {
        if {$pin eq "CLK"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$inst in $new_flops} {
            $iterm connect [eco_net $net]
        } elseif {$pin eq "D"} {
            $iterm disconnect
            $iterm connect [eco_net $net]
            incr changed_registers
        }
    }
}
puts "eco: [llength $new_flops] new flops, [expr {[llength $new_cells] - [llength $new_flops]}] gates, \
    $changed_registers registers of the base layout take new data"

# Sweep the gates that no longer drive anything
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
            continue
        }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
        }
        if {$outputs > 0 && $loads == 0} {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend nets [$iterm getNet]
                }
            }
            lappend removed [list [$inst getName] [$master getName]]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            set sweep 1
        }
    }
}
puts "eco: [llength $removed] dead cells removed"
set channel [open $BUILD_DIR/reports/eco_removed.txt w]
foreach item $removed {
    puts $channel [join $item "\t"]
}
close $channel
set channel [open $BUILD_DIR/reports/eco_new_flops.txt w]
foreach flop $new_flops {
    puts $channel [join [list [plain_name $flop] [[$flop getMaster] getName]] "\t"]
}
close $channel

# Place the new cells beside the register block
# Each gate starts at the mean of the cells that it connects, drawn toward the block's flops, and
# the legalizer then moves only the new cells.
set radius [dbu $ECO_PLACE_RADIUS]
set macro_boxes {}
set halo [dbu 2]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Keep a target off the SRAMs, which sit just above the register block
proc clamp_to_block {point} {
    lassign $point x y
    lassign $::centroid cx cy
    set x [expr {$cx + max(-$::radius, min($::radius, $x - $cx))}]
    set y [expr {$cy + max(-$::radius, min($::radius, $y - $cy))}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
                [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
            set best [lindex [lsort -integer -index 0 [lmap move $moves {
                list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move}]] 0]
            set x [expr {$x + [lindex $best 1]}]
            set y [expr {$y + [lindex $best 2]}]
        }
    }
    return [list $x $y]
}
set centroid [clamp_to_block $centroid]
foreach inst $new_cells {
    lassign $centroid x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [inst_center [$other getInst]] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            lassign [clamp_to_block [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]] x y
            $inst setLocation $x $y
        }
    }
}

lappend new_cells {*}$isolated
puts "eco: [join_regions $new_cells control] new cells joined the region around them or the block's own"
detailed_placement
set moved 0
foreach inst $new_cells {
    incr moved [distance [inst_center $inst] $centroid]
}
puts [format "eco: new cells placed, mean distance from the block's centroid %.1f um" \
    [expr {[um $moved] / max(1, [llength $new_cells])}]]

# Hang the new flops on the block's clock leaves and scan enables, nearest first
proc nearest_pin_net {inst pin candidates counts limit} {
    upvar $counts used
    set best ""
    set best_distance 1e18
    set center [inst_center $inst]
    foreach flop $candidates {
        set net [[$flop findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {[dict exists $used $name] && [dict get $used $name] >= $limit} {
            continue
        }
        set d [distance [inst_center $flop] $center]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        utl::error FLW 123 "no $pin net left for [$inst getName]"
    }
    dict incr used [$best getName]
    return $best
}
set clock_uses [dict create]
set enable_uses [dict create]
foreach flop $new_flops {
    [$flop findITerm CLK] connect [nearest_pin_net $flop CLK $regs_flops clock_uses $ECO_SINKS_PER_LEAF]
    [$flop findITerm SE] connect [nearest_pin_net $flop SE $regs_flops enable_uses $ECO_SE_PINS_PER_NET]
}
puts "eco: new flops on [dict size $clock_uses] clock leaves and [dict size $enable_uses] scan enable nets"

# Stitch the new flops into the nearest hop between two of the block's flops
set new_center [list 0 0]
foreach flop $new_flops {
    lassign [inst_center $flop] x y
    lset new_center 0 [expr {[lindex $new_center 0] + $x}]
    lset new_center 1 [expr {[lindex $new_center 1] + $y}]
}
set new_center [list [expr {[lindex $new_center 0] / [llength $new_flops]}] [expr {[lindex $new_center 1] / [llength $new_flops]}]]
set hop ""
set best_distance 1e18
foreach flop $regs_flops {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SE] ne "NULL"
                && [string match "u_regs/*" [plain_name [$iterm getInst]]]} {
            set d [distance [inst_center $flop] $new_center]
            if {$d < $best_distance} {
                set hop [list [$iterm getInst] $flop $net]
                set best_distance $d
            }
        }
    }
}
if {$hop eq ""} {
    utl::error FLW 124 "no scan hop between two register block flops"
}
lassign $hop from_flop to_flop hop_net
set order {}
set left $new_flops
set point [inst_center $from_flop]
while {[llength $left]} {
    set best 0
    set best_distance 1e18
    for {set i 0} {$i < [llength $left]} {incr i} {
        set d [distance [inst_center [lindex $left $i]] $point]
        if {$d < $best_distance} {
            set best $i
            set best_distance $d
        }
    }
    set flop [lindex $left $best]
    lappend order $flop
    set left [lreplace $left $best $best]
    set point [inst_center $flop]
}
set previous $hop_net
foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [new_net_name "[plain_name $flop]_scan"]]
        [$flop findITerm QN] connect $previous
    }
}
[$to_flop findITerm SI] disconnect
[$to_flop findITerm SI] connect $previous
puts "eco: [llength $order] new flops stitched between [plain_name $from_flop] and [plain_name $to_flop]"
global_connect

# Route every net that is new or whose pins changed or moved
proc route_changes {round} {
    set block [ord::get_db_block]
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_signature $net]} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict get $::start_cells [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
                lappend touched $net
                break
            }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round routes [llength $touched] nets"
    global_route -end_incremental
    detailed_route -output_drc $::BUILD_DIR/reports/eco_route_$round.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
        -top_routing_layer $::MAX_ROUTING_LAYER -droute_end_iter $::DRT_END_ITERATION -verbose 1
    global_connect
}

proc report_modes {label} {
    puts "eco: $label, both modes: setup [worst_slack max] ps, hold [worst_slack min] ps"
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
}

route_changes 1
extract_parasitics -ext_model_file $RCX_RULES
write_spef $BUILD_DIR/eco_1.spef
read_spef $BUILD_DIR/eco_1.spef
report_modes "routed"

# Repair the new and changed paths
# Start cells keep their size and place, and start nets whose pins did not change keep their
# wiring. A start net that gained loads may be buffered, since its old paths slow down too.
global_route -start_incremental
set kept_flags {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend kept_flags $inst [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
}
set changed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $start_nets [$net getName]]} {
        continue
    }
    if {[dict get $start_nets [$net getName]] ne [net_signature $net]} {
        incr changed_nets
        continue
    }
    lappend kept_flags $net [$net isDoNotTouch]
    $net setDoNotTouch 1
}
puts "eco: $changed_nets nets of the base layout gained or lost pins and may take buffers"

set before_repair [llength [$block getInsts]]
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_mode scan_en}]
}
repair_design -case_ports -slew_margin $ECO_REPAIR_SLEW_MARGIN -cap_margin $ECO_REPAIR_SLEW_MARGIN
set_mode shift
set_case_analysis 1 [get_ports scan_mode]
set_mode func
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -setup_margin 0
set repaired [expr {[llength [$block getInsts]] - $before_repair}]
puts "eco: repair added $repaired cells"
set cone_names [dict create]
foreach inst $new_cells {
    dict set cone_names [$inst getName] 1
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $cone_names [$inst getName]]} {
        lappend repair_cells $inst
    }
}
puts "eco: [join_regions $repair_cells] repair cells joined the region around them"
detailed_placement
foreach {object flag} $kept_flags {
    $object setDoNotTouch $flag
}
route_changes 2
extract_parasitics -ext_model_file $RCX_RULES
write_spef $BUILD_DIR/eco_2.spef
read_spef $BUILD_DIR/eco_2.spef
report_modes "repaired"
report_clock_slack $BUILD_DIR/reports/eco_slack.rpt

# Give the start cells back their own status, and save the layout before fill for the floorplan check
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
save_stage eco_place

# Fill the rows again and check that none keeps a gap
filler_placement $FILL_CELLS
global_connect
check_placement -verbose -report_file_name $BUILD_DIR/reports/eco_placement.rpt

# Count what changed against the base layout
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved"

# Write the database, DEF, netlist and GDS
write_db $BUILD_DIR/final.odb
write_def $BUILD_DIR/final.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $BUILD_DIR/final.v
set command [list $::env(PYTHON_EXE) [file join [file dirname [info script]] merge_gds.py] \
    --def $BUILD_DIR/final.def --top [$block getName] --tech $KLAYOUT_TECH --out $BUILD_DIR/final.gds]
foreach lef [concat [list $TECH_LEF] $SC_LEF $ADDITIONAL_LEFS] {
    lappend command --lef [file normalize $lef]
}
foreach gds $GDS_FILES {
    lappend command --gds $gds
}
foreach master $MACRO_MASTERS {
    lappend command --empty $master
}
puts [exec {*}$command 2>@1]
puts [format "stage eco done in %d s" [expr {[clock seconds] - $stage_start}]]
