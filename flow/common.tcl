# Shared stage setup

source [file join [file dirname [info script]] settings.tcl]

set BUILD_DIR [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
set FLOW_SDC [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/cmux_func.sdc"}]
set PNR_THREADS [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
file mkdir $BUILD_DIR $BUILD_DIR/reports
set_thread_count $PNR_THREADS
set stage_start [clock seconds]

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Name without the escapes of the netlist, so queries read u_lane0/name
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc find_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc read_libraries {} {
    foreach lib $::LIB_FILES {
        read_liberty $lib
    }
}

proc read_kit_views {} {
    read_lef $::TECH_LEF
    foreach lef [concat $::SC_LEF $::ADDITIONAL_LEFS] {
        read_lef $lef
    }
    read_libraries
}

# Read the constraints and count those that match nothing
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::FLOW_SDC
    set log [utl::teeStringEnd]
    set misses [regexp -all -line {(not found|does nothing|matches nothing|no .* match)} $log]
    set ::sdc_unmatched $misses
    source $::SET_RC_TCL
    set_dont_use $::DONT_USE_CELLS
    return $misses
}

# Add the shift mode at both corners
# Its scenes must stand before its SDC is read, because the port budgets take their reference pin
# from the mode's own clock arrivals. Read first, they found none and were timed from the ideal
# clock edge, which put every shift-mode input about 230 ps short of hold, and repair padded them.
proc read_shift_mode {} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::LIB_FILES
    define_scene shift_fast -mode shift -liberty $::FAST_LIB_FILES
    set_mode func
    read_sdc -mode shift $::SHIFT_SDC
}

# Leave the lane capture paths that repair must not or cannot change out of it
# The router's timer gives no clock reconvergence credit to a path launched at an input delay's
# reference pin, and reads the lane inputs' shift-mode hold up to 18 ps short of sign-off, which
# meets it. Repair padded each input differently and broke the 50 ps band. scan_en reaches the
# capture flops over its own dont-touch branch, whose 110 um trunk placement estimates read 70 ps
# slower than extraction (139.6 against 67.8 ps), so repair resized 6,000 cells chasing a shift-mode
# setup miss that it cannot mend. Sign-off times both groups.
proc exclude_lane_capture_paths {} {
    set capture_enables {}
    foreach pattern {u_lane*/rx_data_* u_lane*/rx_start_*} {
        foreach inst [find_insts $pattern] {
            if {[$inst findITerm SE] ne "NULL"} {
                lappend capture_enables [plain_name $inst]/SE
            }
        }
    }
    set_mode shift
    set_false_path -hold -from [get_ports {rx_data[*] rx_start[*]}]
    set_false_path -setup -from [get_ports scan_en] -to [get_pins $capture_enables]
    set_mode func
}

proc load_stage {name} {
    read_libraries
    read_db $::BUILD_DIR/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::BUILD_DIR/$name.odb
    write_def $::BUILD_DIR/$name.def
    puts [format "stage %s done in %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# Worst and total setup slack for each path group, one a clock
proc report_clock_slack {{file ""}} {
    foreach {limit count} {1e30 1 0 1000000} {
        utl::redirectStringBegin
        report_checks -path_delay max -format end -group_path_count $count -endpoint_path_count 1 -slack_max $limit
        set text [utl::redirectStringEnd]
        set group ""
        foreach line [split $text "\n"] {
            if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
                if {![info exists worst($group)]} {
                    set worst($group) ""
                    set total($group) 0.0
                    set failing($group) 0
                }
                continue
            }
            if {$group eq "" || ![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
                continue
            }
            if {$limit > 0} {
                set worst($group) $slack
            } elseif {$slack < 0} {
                set total($group) [expr {$total($group) + $slack}]
                incr failing($group)
            }
        }
    }
    set lines [list [format "%-14s %10s %12s %9s" group "WNS (ps)" "TNS (ps)" failing]]
    foreach group [lsort [array names worst]] {
        lappend lines [format "%-14s %10s %12.1f %9d" $group $worst($group) $total($group) $failing($group)]
    }
    puts [join $lines "\n"]
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel [join $lines "\n"]
        close $channel
    }
}

# Area of a polygon given as x y pairs
proc polygon_area {points} {
    set area 0.0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        set area [expr {$area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]]
            - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
    }
    return [expr {abs($area) / 2.0}]
}

# Utilisation of the L, cell mix and each lane band's density
proc report_layout_figures {{file ""}} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set taps 0
    set slvt 0
    for {set lane 0} {$lane < $::LANE_COUNT} {incr lane} {
        set band_area($lane) 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
            incr taps
        } else {
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
        lassign [$inst getLocation] x y
        if {[um $x] < $::LANE_STRIP_WIDTH} {
            for {set lane 0} {$lane < $::LANE_COUNT} {incr lane} {
                lassign [lane_band $lane] bottom top
                if {[um $y] >= $bottom && [um $y] < $top} {
                    set band_area($lane) [expr {$band_area($lane) + $area}]
                }
            }
        }
    }
    set outline_area [polygon_area $::DIE_AREA]
    set lines {}
    lappend lines [format "outline area of the L     %10.1f um2" $outline_area]
    lappend lines [format "standard cells            %10d (and %d taps and end caps)" $cells $taps]
    lappend lines [format "cell area with taps       %10.1f um2" $cell_area]
    lappend lines [format "macro area                %10.1f um2" $macro_area]
    lappend lines [format "utilisation of the L      %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]
    lappend lines [format "SLVT share of cells       %10.1f %%" [expr {100.0 * $slvt / max($cells, 1)}]]
    for {set lane 0} {$lane < $::LANE_COUNT} {incr lane} {
        set band [expr {$::LANE_STRIP_WIDTH * $::LANE_BAND_HEIGHT}]
        lappend lines [format "lane %d band density       %10.1f %%" $lane [expr {100.0 * $band_area($lane) / $band}]]
    }
    puts [join $lines "\n"]
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel [join $lines "\n"]
        close $channel
    }
}

proc lane_band {lane} {
    set bottom [expr {$::LANE_BAND_BOTTOM + ($::LANE_COUNT - 1 - $lane) * $::LANE_BAND_HEIGHT}]
    return [list $bottom [expr {$bottom + $::LANE_BAND_HEIGHT}]]
}

# Keep the spare flops out of repair
# They carry no dont-touch of their own, which the tree builder refuses, so each repair step marks
# them by name first and clears the mark after.
proc hold_spare_flops {} {
    set flops [get_cells -quiet spare_g*_flop_*]
    if {[llength $flops] > 0} {
        set_dont_touch $flops
    }
}

proc release_spare_flops {} {
    set flops [get_cells -quiet spare_g*_flop_*]
    if {[llength $flops] > 0} {
        unset_dont_touch $flops
    }
}
