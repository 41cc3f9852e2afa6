# Scan chain stitching by location

set block [ord::get_db_block]

# Clock domain of a flop, found at the clock mux behind its clock pin
# Clock gates are passed through their CLK pin, buffers and inverters through their input.
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set name [plain_name $source]
        if {[string match *clock_mux/u_and_or $name]} {
            return [string range $name 0 end-[string length /u_and_or]]
        }
        set next [$source findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach candidate [$source getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set iterm $next
    }
    return ""
}

# Clock gate in front of a flop, or "" when the flop hangs on the free tree
proc clock_gate {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm GCLK] ne "NULL"} {
            return [expr {$driver eq "" ? "" : [plain_name $driver]}]
        }
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set iterm [$driver findITerm A]
    }
    return ""
}

# Order flops gate by gate, so that a chain leaves a gated leaf only once
# The flops behind one clock gate share its leaves, whose arrivals lie within a few ps, while two
# gates' leaves can be 30 ps apart, which a direct Q to SI hop cannot cover at the fast corner.
# Free flops are grouped by tile, as the tree builder clusters them by place. Groups follow one
# another up one strip of the die and down the next, and each group is ordered along its rows.
proc gate_order {flops} {
    set groups [dict create]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set gate [clock_gate $inst]
        if {$gate eq ""} {
            set gate [format "free %d %d" [expr {int([um $x] / $::SCAN_FREE_TILE)}] [expr {int([um $y] / $::SCAN_FREE_TILE)}]]
        }
        dict lappend groups $gate [list $x $y $inst]
    }
    set keyed {}
    dict for {gate members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
        set strip [expr {int([um $x] / $::SCAN_GROUP_STRIP)}]
        lappend keyed [list $strip [expr {$strip % 2 == 0 ? $y : -$y}] [lmap member $members {lindex $member 2}]]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered {*}[row_order [lindex $item 2]]
    }
    return $ordered
}

# Order flops along rows of bins, alternating direction from the bottom up
proc row_order {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int([um $y] / $::SCAN_BIN_HEIGHT)}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc falling_edge {inst} {
    return [string match SDFL* [[$inst getMaster] getName]]
}

proc split_by_edge {flops} {
    set falling {}
    set rising {}
    foreach inst $flops {
        if {[falling_edge $inst]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    return [list $falling $rising]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 20 "no port $name"
    }
    return $bterm
}

# Put a flop other than a synchroniser's first stage at the end of the chain
proc safe_end {chain} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![string match *sync_meta_q* [plain_name [lindex $chain $i]]]} {
            set last [lindex $chain $i]
            return [concat [lreplace $chain $i $i] [list $last]]
        }
    }
    return $chain
}

# Connect scan_in, the flops in order, and scan_out
proc stitch_chain {index chain} {
    set block [ord::get_db_block]
    set in_port [port_net "scan_in\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $net
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[plain_name $inst]_scan_q"]
            [$inst findITerm QN] connect $net
        }
    }

    # Move scan_out from its tie to the last flop
    set out_port [port_net "scan_out\[$index\]"]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    remove_dead_drivers $old
}

# Remove the buffers and tie cells that drove the scan outputs and now drive nothing
proc remove_dead_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
}

# Sort scan flops into chains by domain
set lane_flops [dict create]
set tx_flops {}
set core_flops {}
set strays {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    set domain [clock_domain $inst]
    if {$domain eq "u_core_clock_mux"} {
        lappend core_flops $inst
    } elseif {$domain eq "u_tx_fifo/u_tx_clock_mux"} {
        lappend tx_flops $inst
    } elseif {[regexp {^u_lane(\d+)/u_rx_clock_mux$} $domain -> lane]} {
        dict lappend lane_flops $lane $inst
    } else {
        lappend strays "[plain_name $inst] ($domain)"
    }
}
if {[llength $strays] > 0} {
    foreach name [lrange $strays 0 9] {
        puts "no clock domain: $name"
    }
    utl::error FLW 21 "[llength $strays] scan flops are behind no known clock mux"
}

# Lane chains, falling-edge flops first and the capture flops at their head
set chains [dict create]
foreach chain $SCAN_LANE_CHAINS lane [lsort -integer [dict keys $lane_flops]] {
    set capture {}
    set falling {}
    set rising {}
    foreach inst [dict get $lane_flops $lane] {
        set name [plain_name $inst]
        if {[string match u_lane$lane/rx_data_fall_q* $name] || [string match u_lane$lane/rx_start_fall_q* $name]} {
            lappend capture $inst
        } elseif {[falling_edge $inst]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [concat [row_order $capture] [gate_order $falling] [gate_order $rising]]
    dict set chains $chain [list u_lane$lane [safe_end $order]]
}

# The tx chain
lassign [split_by_edge $tx_flops] falling rising
dict set chains $SCAN_TX_CHAIN [list u_tx_fifo [safe_end [concat [gate_order $falling] [gate_order $rising]]]]

# Core chains, balanced cuts of one gate-ordered sequence
lassign [split_by_edge $core_flops] falling rising
set sequence [concat [gate_order $falling] [gate_order $rising]]
set count [llength $SCAN_CORE_CHAINS]
set total [llength $sequence]
for {set k 0} {$k < $count} {incr k} {
    set order [lrange $sequence [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    dict set chains [lindex $SCAN_CORE_CHAINS $k] [list u_core [safe_end $order]]
}

# Stitch and report
puts [format "%5s  %-12s %6s  %-40s %s" chain domain flops first last]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] domain chain
    if {[llength $chain] == 0} {
        utl::error FLW 22 "scan chain $index in $domain has no flops"
    }
    stitch_chain $index $chain
    puts [format "%5d  %-12s %6d  %-40s %s" $index $domain [llength $chain] \
        [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
}
