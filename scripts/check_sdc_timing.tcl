# Constraints read-back with the netlist and parasitics

source flow/settings.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/flow/views"}]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$view_dir/cmux_$mode.sdc"}]
lassign $::env(VIEW_REFERENCE) reference_setup reference_hold
set tolerance $::env(VIEW_SLACK_TOLERANCE)
set libraries [dict create slow $LIB_FILES typical $TYPICAL_LIB_FILES fast $FAST_LIB_FILES]
set failures 0
set checks 0
puts "timing $sdc_file at the $corner corner on $view_dir/cmux.v and cmux_$corner.spef"

proc report_check {name ok detail} {
    incr ::checks
    if {$ok} {
        puts [format "ok    %-20s %s" $name $detail]
    } else {
        puts [format "FAIL  %-20s %s" $name $detail]
        incr ::failures
    }
}

# Look for what a timer outside this project lacks
# The file must carry its own values, without procedures, sourced files, paths or variables. Names
# hold a $ of their own (stored_q[7]$_DFF_P_), so only a $ that starts a word counts.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set found {}
foreach pattern {{^\s*source\s} {^\s*proc\s} {(^|\s)\$[A-Za-z_:]} {/opt/} {(^|[\s\{"])(build|flow|constraints)/}
                 {at_mean_arrival} {mean_clock_arrival} {clock_tree_built} {::env}} {
    if {[regexp -line -- $pattern $text match]} {
        lappend found [string trim $match]
    }
}
report_check "self-contained" [expr {[llength $found] == 0}] \
    [expr {[llength $found] ? "holds [join $found {, }]" : "no procedure, sourced file, path or variable"}]
set derates [regexp -all -line {^set_timing_derate } $text]
report_check "derates" [expr {$derates > 0}] "$derates set_timing_derate lines"

# Read the netlist, the kit's cells of the corner, the parasitics and the SDC
foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}
read_verilog $view_dir/cmux.v
link_design cmux
read_spef $view_dir/cmux_$corner.spef
utl::teeStringBegin
set read_fault [catch {read_sdc $sdc_file} message]
set log [utl::teeStringEnd]
set unmatched [regexp -all -line {(not found|does nothing|matches nothing|no .* match|left out)} $log]
report_check "read" [expr {!$read_fault && $unmatched == 0}] \
    [expr {$read_fault ? "stopped: $message" : "$unmatched warnings of objects that match nothing"}]
if {$read_fault} {
    puts "FAIL constraints $mode $corner: the SDC does not read"
    exit 1
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "clocks: [join $clocks {, }]"

# Compare the worst setup and hold slack with sign-off's
proc worst_slack {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 2}
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
        return ""
    }
    return $slack
}
foreach side {max min} label {setup hold} reference [list $reference_setup $reference_hold] {
    set slack [worst_slack $side]
    if {$slack eq ""} {
        report_check "$label slack" 0 "no $label path timed"
        continue
    }
    set gap [expr {$slack - $reference}]
    report_check "$label slack" [expr {abs($gap) <= $tolerance}] \
        [format "%+.1f ps against sign-off's %+.1f ps (%+.1f, limit %s)" $slack $reference $gap $tolerance]
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

if {$failures > 0} {
    puts "FAIL constraints $mode $corner: $failures of $checks checks failed"
    exit 1
}
puts "PASS constraints $mode $corner: $checks checks"
