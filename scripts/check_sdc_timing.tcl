# Constraints read-back with the netlist and parasitics

source flow/settings.tcl
source scripts/view_timing.tcl
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$view_dir/cmux_$mode.sdc"}]
set facts_file $::env(SIGNOFF_FACTS)
set tolerance $::env(VIEW_SLACK_TOLERANCE)
set libraries [dict create slow $LIB_FILES typical $TYPICAL_LIB_FILES fast $FAST_LIB_FILES]
set failures 0
set checks 0
puts "timing $sdc_file at the $corner corner on $view_dir/cmux.v and cmux_$corner.spef"
puts "sign-off's figures from $facts_file"

proc report_check {name ok detail} {
    incr ::checks
    if {$ok} {
        puts [format "ok    %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr ::failures
    }
}

proc give_up {reason} {
    puts "FAIL constraints $::mode $::corner: $reason"
    exit 1
}

# Read sign-off's worst slacks and each endpoint's worst path
if {[catch {read_signoff_facts $facts_file} facts]} {
    give_up $facts
}
set signoff_worst [dict get $facts worst]
set signoff_ends [dict get $facts ends]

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
sta::redirect_string_begin
set read_fault [catch {read_sdc -echo $sdc_file} message]
set log [sta::redirect_string_end]
set unmatched [regexp -all -line {(not found|does nothing|matches nothing|no .* match|left out)} $log]
report_check "read" [expr {!$read_fault && $unmatched == 0}] \
    [expr {$read_fault ? "stopped: $message" : "$unmatched warnings of objects that match nothing"}]
if {$read_fault} {
    give_up "the SDC does not read"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "clocks: [join $clocks {, }]"

# Compare the worst setup and hold slack with sign-off's
foreach side {max min} label {setup hold} {
    set slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
    set reference [dict get $signoff_worst $side]
    set gap [expr {$slack - $reference}]
    report_check "$label slack" [expr {abs($gap) <= $tolerance}] \
        [format "%+.1f ps against sign-off's %+.1f ps (%+.1f, limit %s)" $slack $reference $gap $tolerance]
}

# Find each endpoint's worst path, as sign-off lists them
set view_ends {max {} min {}}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        dict lappend view_ends $side [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]]]
    }
}

# Clock of each register, for scan_en's domains
set register_clock [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set register_clock [get_full_name $cell] [get_name $clock]
    }
}
proc endpoint_clock {endpoint} {
    set cell [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    if {[dict exists $::register_clock $cell]} {
        return [dict get $::register_clock $cell]
    }
    return ""
}

# Port groups, and in shift mode scan_en into each clock domain
set groups [lmap group [port_groups] {concat $group {""}}]
if {$mode eq "shift"} {
    foreach clock $clocks {
        if {$clock ne "scan_clk"} {
            lappend groups [list "scan_en to $clock" start {scan_en} $clock]
        }
    }
}

foreach group $groups {
    lassign $group name kind names clock
    foreach side {max min} label {setup hold} {
        set view [group_worst [dict get $view_ends $side] $kind $names $clock]
        set signoff [group_worst [dict get $signoff_ends $side] $kind $names $clock]
        if {$view eq "" && $signoff eq ""} {
            puts [format "none  %-28s no path on either side" "$name $label"]
        } elseif {$view eq "" || $signoff eq ""} {
            report_check "$name $label" 0 [format "timed on one side only (views %s, sign-off %s)" \
                [expr {$view eq "" ? "none" : [format %+.1f $view]}] \
                [expr {$signoff eq "" ? "none" : [format %+.1f $signoff]}]]
        } else {
            set gap [expr {$view - $signoff}]
            report_check "$name $label" [expr {abs($gap) <= $tolerance}] \
                [format "%+.1f ps against sign-off's %+.1f ps (%+.1f)" $view $signoff $gap]
        }
    }
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

if {$failures > 0} {
    puts "FAIL constraints $mode $corner: $failures of $checks checks failed"
    exit 1
}
puts "PASS constraints $mode $corner: $checks checks"
