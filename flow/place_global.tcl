# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT

# Place and fix the spare groups first, so the logic places around them
source [file join [file dirname [info script]] spares.tcl]

# Place by wire length alone to order the scan chains
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED -skip_routability

# Stitch scan chains on these places
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place for timing and routes, from the first places
set options [list -density $PLACE_DENSITY -random_seed $PLACE_SEED -incremental]
if {$GPL_TIMING_DRIVEN} {
    lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
    lappend options -routability_driven
}
global_placement {*}$options

# Legalise, so the checks below and in CI see cells on rows
detailed_placement
global_connect

# Report timing per clock
estimate_parasitics -placement
report_clock_slack

# Checks that stop the flow
set failures {}

# Endpoints without a constraint, and constraints that match nothing
# check_setup also lists endpoints that only a set_max_delay from an unclocked port bounds.
# Those have a timed path, so only endpoints where report_checks finds none count here.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set log [utl::redirectStringEnd]
set unconstrained {}
foreach line [split $log "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin]} {
        continue
    }
    if {[llength $unconstrained] < $UNCONSTRAINED_LISTED} {
        set endpoint [get_pins -quiet $pin]
        if {$endpoint eq ""} {
            set endpoint [get_ports -quiet $pin]
        }
        utl::redirectStringBegin
        report_checks -to $endpoint -format end
        if {[regexp {\((MET|VIOLATED)\)} [utl::redirectStringEnd]]} {
            continue
        }
    }
    lappend unconstrained $pin
}
if {[llength $unconstrained] > 0} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}
if {$sdc_unmatched > 0} {
    lappend failures "$sdc_unmatched constraints in $FLOW_SDC match nothing"
}

# Macros inside the outline, clear of the notch and of each other, on the grid and on track
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set notch [list [dbu $NOTCH_X] [dbu $NOTCH_Y] [dbu $DIE_WIDTH] [dbu $DIE_HEIGHT]]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
        lappend failures "macro $name reaches into the notch"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {![info exists tracks([$layer getName])]} {
            set track_grid [$block findTrackGrid $layer]
            set tracks([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
        }
        set pin [$iterm getBBox]
        set center [expr {[$layer getDirection] eq "HORIZONTAL" ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
        if {[lsearch -exact -integer -sorted $tracks([$layer getName]) $center] < 0} {
            lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
            break
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [plain_name $other]"
        }
    }
}

# Every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $BUILD_DIR/reports/grid_$net.rpt} message]} {
        lappend failures "supply net $net is broken: $message"
    }
}

save_stage 5_gplace

set report [open $BUILD_DIR/reports/5_gplace_checks.rpt w]
foreach failure $failures {
    puts $report $failure
    puts "check failed: $failure"
}
close $report
if {[llength $failures] > 0} {
    utl::error FLW 30 "global placement failed [llength $failures] checks"
}
puts "global placement checks passed"
