# Threshold recovery

source [file join [file dirname [info script]] common.tcl]

# Load both modes at both corners
define_corners slow fast
foreach lib $LIB_FILES {
    read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
}
read_db $BUILD_DIR/9_eco.odb
set ::clock_tree_built 1
read_sdc -mode func $FLOW_SDC
source $SET_RC_TCL
read_shift_mode
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Leave the lane capture paths out, as the timing ECO does
exclude_lane_capture_paths
read_spef $BUILD_DIR/9_eco.spef
set db [ord::get_db]
set block [ord::get_db_block]

# Start the report, which takes each line as it comes
set report_file $BUILD_DIR/reports/9_recover.rpt
close [open $report_file w]
proc note {line} {
    puts "recover: $line"
    set channel [open $::report_file a]
    puts $channel $line
    close $channel
}

proc worst_slack {scene side} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

proc threshold_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    return [format "R %d, L %d, SL %d" {*}[dict values $counts]]
}

proc leakage {} {
    with_output_to_variable text {report_power -scene slow -digits 4}
    foreach line [split $text "\n"] {
        if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
            return [format "%.1f uW" [expr {$watts * 1e6}]]
        }
    }
    return "unknown"
}

# Hold slack by endpoint, the worst over its path groups
proc hold_slacks {scene {limit 1e30}} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $limit \
            -group_path_count 10000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $slacks $endpoint] || $slack < [lindex [dict get $slacks $endpoint] 0]} {
            dict set slacks $endpoint [list $slack $path_end]
        }
    }
    return $slacks
}

# Allow half of the 0.01 ps that reports show
proc lost_hold {slack old} {
    return [expr {$slack < $old - 0.005}]
}

# List limit violators without the test controls' case analysis
# Sign-off judges slew, load and fanout on the scan_mode and scan_en trees, which both modes hold
# constant.
proc limit_violators {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_mode scan_en}]
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
    }
    set_mode shift
    set_case_analysis 1 [get_ports scan_mode]
    set_mode func
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set violators [dict create]
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            continue
        }
        if {$kind ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            dict set violators "$kind $pin" 1
        }
    }
    return $violators
}

proc count_kinds {violators} {
    set counts [dict create slew 0 capacitance 0 fanout 0]
    foreach key [dict keys $violators] {
        dict incr counts [lindex $key 0]
    }
    return [format "slew %d, capacitance %d, fanout %d" {*}[dict values $counts]]
}

proc slack_line {label figures} {
    return [format "%s: worst setup at the slow corner %.2f ps func, %.2f ps shift;\
        worst hold at the fast corner %.2f ps func, %.2f ps shift" $label [dict get $figures setup_slow]\
        [dict get $figures setup_shift_slow] [dict get $figures hold_fast] [dict get $figures hold_shift_fast]]
}

proc pin_arrivals {pins} {
    set arrivals [dict create]
    foreach pin $pins {
        dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max] [get_property $pin arrival_min]]
    }
    return $arrivals
}

proc largest_change {before after} {
    set largest 0.0
    dict for {name times} $before {
        foreach old $times new [dict get $after $name] {
            if {[string is double -strict $old] && [string is double -strict $new]} {
                set largest [expr {max($largest, abs($new - $old))}]
            }
        }
    }
    return $largest
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Find the capture window
set capture_flops {}
foreach pattern {rx_data_rise_q* rx_data_fall_q* rx_start_rise_q* rx_start_fall_q*} {
    lappend capture_flops {*}[get_cells u_lane*/$pattern]
}
set port_buffers [get_cells -of_objects [get_nets -of_objects [get_ports {rx_data[*] rx_start[*]}]]]
set window_pins [get_pins -of_objects $capture_flops -filter "name == D || name == CLK"]
set window_nets [dict create]
foreach pin [concat $window_pins [get_pins -of_objects $port_buffers]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict set window_nets [get_full_name $net] 1
    }
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
        lappend register_clock_pins $pin
    }
}

# Size cells down where setup slack allows
# Repair gives spare slack to power down to RECOVER_SIZE_MARGIN, with no threshold swap, while the
# capture window keeps its cells. Clock trees and the dont-touch scan enable branches stay as they are.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS
set hold_start [expr {min([worst_slack fast min], [worst_slack shift_fast min])}]
set sized_before [dict create]
foreach inst [$block getInsts] {
    dict set sized_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_dont_touch [concat $capture_flops $port_buffers]
hold_spare_flops
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $RECOVER_SIZE_MARGIN -skip_vt_swap
unset_dont_touch [concat $capture_flops $port_buffers]
release_spare_flops

# Legalise with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $sized_before [$inst getName]] && [dict get $sized_before [$inst getName]] eq $now
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the nets of every resized, moved or new cell again
set touched [dict create]
set resized 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $sized_before [$inst getName]] || [dict get $sized_before [$inst getName]] ne $now} {
        incr resized
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $BUILD_DIR/reports/9_recover_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $DRT_END_ITERATION -verbose 1
global_connect
extract_parasitics -ext_model_file $RCX_RULES
write_spef $BUILD_DIR/9_recover.spef
read_spef $BUILD_DIR/9_recover.spef
# Take the sizing back on paths that routing left under the margin
# Sizing judges wires by the global route, so a driver sized down can meet a longer routed wire
# (36 ps under the estimate on one lane's lead path). Such cells get their old masters, and
# their nets are routed again.
set inst_by_name [dict create]
foreach inst [$block getInsts] {
    dict set inst_by_name [plain_name $inst] $inst
}
foreach round {1 2 3} {
    set restore [dict create]
    foreach scene {slow shift_slow} {
        foreach path_end [find_timing_paths -path_delay max -scenes $scene -slack_max $RECOVER_SETUP_MARGIN \
                -group_path_count 1000 -endpoint_path_count 1] {
            foreach point [get_property $path_end points] {
                set name [instance_of [get_full_name [get_property $point pin]]]
                if {![dict exists $inst_by_name $name]} {
                    continue
                }
                set inst [dict get $inst_by_name $name]
                if {![dict exists $sized_before [$inst getName]]} {
                    continue
                }
                set old_master [lindex [dict get $sized_before [$inst getName]] 0]
                if {[[$inst getMaster] getName] ne $old_master} {
                    dict set restore $name $old_master
                }
            }
        }
    }
    if {[dict size $restore] == 0} {
        break
    }
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $restore [plain_name $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set restore_nets [dict create]
    dict for {name old_master} $restore {
        set inst [dict get $inst_by_name $name]
        $inst swapMaster [$db findMaster $old_master]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set restore_nets [$net getName] $net
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {name net} $restore_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $BUILD_DIR/reports/9_recover_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $DRT_END_ITERATION -verbose 1
    global_connect
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $BUILD_DIR/9_recover.spef
    read_spef $BUILD_DIR/9_recover.spef
    note [format "sizing taken back on %d cells under %d ps (round %d); worst setup at the slow corner %.2f ps\
        func, %.2f ps shift" [dict size $restore] $RECOVER_SETUP_MARGIN $round [worst_slack slow max] \
        [worst_slack shift_slow max]]
}
set hold_sized [expr {min([worst_slack fast min], [worst_slack shift_fast min])}]
note [format "sizing: %d cells changed, %d nets routed again; worst setup at the slow corner %.2f ps func,\
    %.2f ps shift; worst hold at the fast corner %.2f ps, %.2f ps before" $resized [dict size $touched] \
    [worst_slack slow max] [worst_slack shift_slow max] $hold_sized $hold_start]
if {$hold_sized < 0} {
    utl::error FLW 108 "sizing left $hold_sized ps of hold, which the hold margin ECO is not meant to repair"
}

# Sort out the candidates
set sta_cells [dict create]
foreach cell [get_cells *] {
    dict set sta_cells [get_full_name $cell] $cell
}
set left_alone [dict create clock 0 capture 0 named 0 footprint 0]
set candidates [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> base vt]} {
        continue
    }
    set name [plain_name $inst]
    if {[regexp {^(TAPCELL|TIE|ICG)} [$master getName]] || [$inst isDoNotTouch] || [string match spare_* $name]
            || [regexp {(^|/)(scan_enable_|capture_clock_|sram_clock_|scan_clock_|core_tree_delay)} $name]
            || [string match *_clock_mux/* $name]} {
        dict incr left_alone named
        continue
    }
    set cell [dict get $sta_cells $name]
    set beside_window [expr {$cell in $capture_flops || $cell in $port_buffers}]
    foreach net [get_nets -quiet -of_objects $cell] {
        if {[dict exists $window_nets [get_full_name $net]]} {
            set beside_window 1
        }
    }
    if {$beside_window} {
        dict incr left_alone capture
        continue
    }
    set target_ok 1
    foreach target [expr {$vt eq "SL" ? [list ${base}L ${base}R] : [list ${base}R]}] {
        set other [$db findMaster $target]
        if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
            set target_ok 0
        }
    }
    if {!$target_ok} {
        dict incr left_alone footprint
        continue
    }
    dict set candidates $name $base
}

# Leave alone every cell with a pin on a clock network in either mode, registers included
# A register's clock pin loads its leaf of the tree, and its capacitance differs by up to 6%
# between thresholds, so a swapped register would move the clock of its neighbours on the leaf.
foreach mode {func shift} {
    set_mode $mode
    dict for {name base} $candidates {
        foreach pin [get_pins -of_objects [dict get $sta_cells $name]] {
            if {[get_property $pin clocks] ne ""} {
                dict unset candidates $name
                dict incr left_alone clock
                break
            }
        }
    }
}
set_mode func
note [format "candidates: %d cells; left alone: %d on clock networks, %d at the capture window, %d by name or\
    type, %d without a same-footprint master" [dict size $candidates] {*}[dict values $left_alone]]
note "capture window: [llength $capture_flops] capture flops, [llength $port_buffers] port buffers,\
    [llength $window_pins] D and CLK pins"

# Record the figures before
set before [dict create]
dict set before counts [threshold_counts]
foreach scene {slow shift_slow} {
    dict set before setup_$scene [worst_slack $scene max]
    if {[dict get $before setup_$scene] < $RECOVER_SETUP_MARGIN} {
        utl::error FLW 100 "setup slack in scene $scene is [dict get $before setup_$scene] ps before any swap,\
            under RECOVER_SETUP_MARGIN ($RECOVER_SETUP_MARGIN ps)"
    }
}
foreach scene {fast shift_fast} {
    dict set before hold_$scene [worst_slack $scene min]
}
dict set before leakage [leakage]
set hold_before [dict create]
foreach scene {slow fast shift_slow shift_fast} {
    dict for {endpoint value} [hold_slacks $scene] {
        dict set hold_before "$scene $endpoint" [lindex $value 0]
    }
}
set limits_before [limit_violators]
set window_before [pin_arrivals $window_pins]
set clock_before [pin_arrivals $register_clock_pins]
note "before: [dict get $before counts]; leakage at the slow corner [dict get $before leakage]"
note [slack_line before $before]
note "before: limit violators with the case analysis lifted: [count_kinds $limits_before];\
    [dict size $hold_before] hold checks recorded"

# Track each swapped cell's masters
set history [dict create]
set swap_pass [dict create]

# Find the swapped cells nearest a path
# Look on the path's own nets first, then on the other nets of its cells, then one net further.
# A higher threshold has a smaller input capacitance, so a swapped load beside a path speeds it up
# and can cost hold there. No swapped cell sits on a clock net.
proc swapped_near {path_end exclude} {
    set pins [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
        lappend pins [get_property $point pin]
    }
    set nets [get_nets -quiet -of_objects $pins]
    set seen [dict create]
    for {set level 0} {$level < 3} {incr level} {
        set found [dict create]
        set cells [dict create]
        foreach net $nets {
            set net_name [get_full_name $net]
            if {[dict exists $seen $net_name] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                continue
            }
            dict set seen $net_name 1
            foreach other [get_pins -quiet -of_objects $net] {
                set name [instance_of [get_full_name $other]]
                dict set cells $name 1
                if {[dict exists $::history $name] && $name ni $exclude} {
                    dict set found $name 1
                }
            }
        }
        if {[dict size $found] > 0} {
            return [dict keys $found]
        }
        set nets {}
        foreach name [dict keys $cells] {
            lappend nets {*}[get_nets -quiet -of_objects [dict get $::sta_cells $name]]
        }
    }
    return {}
}

# List a path's swapped cells as {name pass delay}
proc swapped_on {path_end} {
    set on_path {}
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $path_end points] {
        set name [instance_of [get_full_name [get_property $point pin]]]
        set arrival [get_property $point arrival]
        if {$name ne "" && $name eq $previous && [dict exists $::history $name]} {
            lappend on_path [list $name [dict get $::swap_pass $name] [expr {$arrival - $previous_arrival}]]
        }
        set previous $name
        set previous_arrival $arrival
    }
    return $on_path
}

# Revert swaps until the checks pass
proc settle {full} {
    set reverted 0
    while {1} {
        set round [dict create]

        # Revert on setup paths under the margin
        # Take the latest pass and the longest delay first, until the estimated gain covers the shortfall.
        foreach scene {slow shift_slow} {
            foreach path_end [find_timing_paths -path_delay max -scenes $scene -slack_max $::RECOVER_SETUP_MARGIN \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set shortfall [expr {$::RECOVER_SETUP_MARGIN - [get_property $path_end slack]}]
                if {$shortfall <= 0} {
                    continue
                }
                set names {}
                set gained 0.0
                set on_path [lsort -decreasing -real -index 2 [swapped_on $path_end]]
                foreach entry [lsort -decreasing -integer -index 1 $on_path] {
                    lassign $entry name pass delay
                    if {$gained >= $shortfall} {
                        break
                    }
                    lappend names $name
                    set gained [expr {$gained + $delay * $::added_share}]
                }
                if {[llength $names] == 0} {
                    set names [swapped_near $path_end {}]
                }
                if {[llength $names] == 0} {
                    utl::error FLW 101 "setup slack [get_property $path_end slack] ps at\
                        [get_full_name [get_property $path_end endpoint]] in scene $scene is under\
                        RECOVER_SETUP_MARGIN with no swapped cell to revert"
                }
                foreach name $names {
                    dict set round $name 1
                }
            }
        }

        # Revert beside hold checks that lost slack
        # Checks within 30 ps of their limit are compared on every round, and all of them when full.
        foreach scene {slow fast shift_slow shift_fast} {
            dict for {endpoint value} [hold_slacks $scene [expr {$full ? 1e30 : 30}]] {
                lassign $value slack path_end
                set key "$scene $endpoint"
                set old [expr {[dict exists $::hold_before $key] ? [dict get $::hold_before $key] : 1e30}]
                if {![lost_hold $slack $old]} {
                    continue
                }
                set on_path {}
                foreach entry [swapped_on $path_end] {
                    lappend on_path [lindex $entry 0]
                }
                set names [swapped_near $path_end $on_path]
                if {[llength $names] == 0} {
                    set names $on_path
                }
                if {[llength $names] == 0} {
                    utl::error FLW 102 "hold at $endpoint in scene $scene went from $old to $slack ps\
                        with no swapped cell to revert"
                }
                foreach name $names {
                    dict set round $name 1
                }
            }
        }

        # Revert on the nets of new limit violators
        if {[dict size $round] == 0 && $full} {
            dict for {key flag} [limit_violators] {
                if {[dict exists $::limits_before $key]} {
                    continue
                }
                set names {}
                set pattern [string map {[ \\[ ] \\]} [lindex $key 1]]
                set pin [get_pins -quiet $pattern]
                if {$pin eq ""} {
                    set pin [get_ports -quiet $pattern]
                }
                foreach net [get_nets -quiet -of_objects $pin] {
                    foreach other [get_pins -quiet -of_objects $net] {
                        set name [instance_of [get_full_name $other]]
                        if {[dict exists $::history $name]} {
                            lappend names $name
                        }
                    }
                }
                if {[llength $names] == 0} {
                    utl::error FLW 103 "new [lindex $key 0] violation at [lindex $key 1]\
                        with no swapped cell on its net"
                }
                foreach name $names {
                    dict set round $name 1
                }
            }
        }

        if {[dict size $round] == 0} {
            return $reverted
        }
        foreach name [dict keys $round] {
            set masters [dict get $::history $name]
            replace_cell [dict get $::sta_cells $name] [lindex $masters end-1]
            if {[llength $masters] == 2} {
                dict unset ::history $name
            } else {
                dict set ::history $name [lrange $masters 0 end-1]
            }
            dict set ::frozen $name 1
        }
        incr reverted [dict size $round]
        puts "recover: reverted [dict size $round] cells, checking again"
    }
}

# Measure a cell from its latest input arrival
proc cell_delay {cell} {
    set in 0.0
    set out 0.0
    foreach pin [get_pins -of_objects $cell] {
        set arrival [get_property $pin arrival_max]
        if {![string is double -strict $arrival]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set in [expr {max($in, $arrival)}]
        } else {
            set out [expr {max($out, $arrival)}]
        }
    }
    return [expr {$out - $in}]
}

# Swap in passes with a shrinking slack delta
# The first pass of each step measures how much slower the higher threshold is, which gives the
# share of a swapped cell's delay that a revert wins back.
set pass 0
set total_reverted 0
foreach {from to} {SL L L R} {
    set frozen [dict create]
    set added_share 0.2
    foreach delta $RECOVER_PASS_DELTAS {
        incr pass
        set first [expr {$delta == [lindex $RECOVER_PASS_DELTAS 0]}]
        set last [expr {$delta == [lindex $RECOVER_PASS_DELTAS end]}]

        # Choose by worst pin slack
        set chosen {}
        dict for {name base} $candidates {
            set cell [dict get $sta_cells $name]
            if {[dict exists $frozen $name] || [get_property $cell ref_name] ne "$base$from"} {
                continue
            }
            set worst 1e30
            foreach pin [get_pins -of_objects $cell] {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack]} {
                    set worst [expr {min($worst, $slack)}]
                }
            }
            if {$worst > $RECOVER_SETUP_MARGIN + $delta} {
                lappend chosen $name
            }
        }

        # Swap, measuring the first pass
        set delays [dict create]
        if {$first} {
            foreach name $chosen {
                if {![get_property [dict get $sta_cells $name] is_sequential]} {
                    dict set delays $name [cell_delay [dict get $sta_cells $name]]
                }
            }
        }
        foreach name $chosen {
            set base [dict get $candidates $name]
            if {![dict exists $history $name]} {
                dict set history $name [list $base$from]
            }
            dict lappend history $name $base$to
            dict set swap_pass $name $pass
            if {![replace_cell [dict get $sta_cells $name] $base$to]} {
                utl::error FLW 104 "$name could not take $base$to"
            }
        }
        set ratios {}
        dict for {name delay} $delays {
            set delay_after [cell_delay [dict get $sta_cells $name]]
            if {$delay > 1.0 && $delay < 200.0 && $delay_after > 0.0} {
                lappend ratios [expr {$delay_after / $delay}]
            }
        }
        if {[llength $ratios] >= 20} {
            set ratio [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]
            set added_share [expr {max(0.05, 1.0 - 1.0 / $ratio)}]
            note [format "%s to %s: worst arcs %.0f%% slower, the median of %d cells" $from $to \
                [expr {100.0 * ($ratio - 1.0)}] [llength $ratios]]
        }

        puts "recover: pass $pass, $from to $to: [llength $chosen] swapped, checking"
        set reverted [settle $last]
        incr total_reverted $reverted
        note [format "pass %d, %s to %s, slack above %g ps: %d swapped, %d reverted;\
            worst setup %.2f ps func, %.2f ps shift" \
            $pass $from $to [expr {$RECOVER_SETUP_MARGIN + $delta}] [llength $chosen] $reverted \
            [worst_slack slow max] [worst_slack shift_slow max]]
    }
}

# Compare with the figures before
set after [dict create]
dict set after counts [threshold_counts]
foreach scene {slow shift_slow} {
    dict set after setup_$scene [worst_slack $scene max]
}
foreach scene {fast shift_fast} {
    dict set after hold_$scene [worst_slack $scene min]
}
dict set after leakage [leakage]
set limits_after [limit_violators]
set new_limits 0
foreach key [dict keys $limits_after] {
    if {![dict exists $limits_before $key]} {
        incr new_limits
    }
}
set hold_worse 0
foreach scene {slow fast shift_slow shift_fast} {
    dict for {endpoint value} [hold_slacks $scene] {
        set key "$scene $endpoint"
        set old [expr {[dict exists $hold_before $key] ? [dict get $hold_before $key] : 1e30}]
        if {[lost_hold [lindex $value 0] $old]} {
            incr hold_worse
        }
    }
}
set window_moved [largest_change $window_before [pin_arrivals $window_pins]]
set clock_moved [largest_change $clock_before [pin_arrivals $register_clock_pins]]
note "after: [dict get $after counts]; leakage at the slow corner [dict get $after leakage]"
note [slack_line after $after]
note "after: limit violators with the case analysis lifted: [count_kinds $limits_after], $new_limits new;\
    $hold_worse hold checks worse than before"
note [format "after: arrivals at the capture flops' D and CLK moved by at most %.3f ps,\
    at register clock pins by at most %.3f ps" \
    $window_moved $clock_moved]
note "[dict size $history] cells kept at a higher threshold after $pass passes and $total_reverted reverts;\
    $resized cells were sized before the swaps"

if {min([dict get $after setup_slow], [dict get $after setup_shift_slow]) < $RECOVER_SETUP_MARGIN} {
    utl::error FLW 105 "worst setup slack is under RECOVER_SETUP_MARGIN ($RECOVER_SETUP_MARGIN ps) after recovery"
}
if {$new_limits > 0 || $hold_worse > 0} {
    utl::error FLW 106 "recovery left $new_limits new limit violators and $hold_worse hold checks worse than before"
}
if {$window_moved > 0.0 || $clock_moved > 0.0} {
    utl::error FLW 107 "recovery moved the capture window by $window_moved ps and register clocks by $clock_moved ps"
}

# Save, keeping the parasitics extracted after sizing, since a threshold swap keeps every footprint and wire
save_stage 9_recover
