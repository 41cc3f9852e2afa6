# Timing model read-back under the port budgets

source flow/settings.tcl
source scripts/view_timing.tcl
set view_dir $::env(VIEW_DIR)
set work_dir $::env(CHECK_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name ${mode}_$corner
set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$view_dir/cmux_$name.lib"}]
set facts_file $::env(SIGNOFF_FACTS)
set tolerance $::env(VIEW_SLACK_TOLERANCE)
set references_file $work_dir/liberty_references_$name.tsv
set failures 0
set checks 0
puts "timing model $liberty under the port budgets of cmux_$mode.sdc at the $corner corner"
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
    puts "FAIL model $::name: $reason"
    exit 1
}

if {[catch {read_signoff_facts $facts_file} facts]} {
    give_up $facts
}

# Read the reference pins' arrivals that the flat side of the liberty read-back measured
if {![file readable $references_file]} {
    give_up "no reference arrivals in $work_dir; run the flat side of the liberty read-back first"
}
set references [dict create]
set channel [open $references_file]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] pin edge late early credit
    dict set references $pin $edge [dict create max $late min $early credit $credit]
}
close $channel

# Carry the mode's constraints to the model's ports
# A clock generated on an inner pin becomes its source port's clock, and a budget that counts from
# a reference pin counts from the port with that pin's arrival added, late for -max and early for
# -min as the timer takes it. An input budget also keeps the reconvergence credit that the timer
# gives it on a generated clock. Derates stay out, as the
# model carries them. Exceptions on inner pins have no object here. One that bounds a port without
# clock latency cannot be matched by a model, whose arcs hold the clock's latency, so that port's
# side is left out of the comparison.
set channel [open $view_dir/cmux_$mode.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set port_clock [dict create]
foreach {match clock port} [regexp -all -inline -line {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]} $text] {
    dict set port_clock $port $clock
}
set source_clock [dict create]
foreach line [split $text "\n"] {
    if {![regexp {^create_generated_clock -name (\S+) (.*)$} $line -> clock words]} {
        continue
    }
    if {![regexp {\-source \[get_ports \{([^\}]+)\}\]} $words -> port] || ![dict exists $port_clock $port]
            || ![regexp {\-divide_by 1 } $words] || [regexp {\-(invert|multiply_by|edges|edge_shift|combinational) } $words]} {
        give_up "generated clock $clock is not a copy of a port's clock: $line"
    }
    dict set source_clock $clock [dict get $port_clock $port]
}
proc port_side_clock {clock} {
    if {[dict exists $::source_clock $clock]} {
        return [dict get $::source_clock $clock]
    }
    return $clock
}
set kept {}
set bound [dict create max {} min {}]
set left_out [dict create]
foreach line [split $text "\n"] {
    set command [lindex [split [string trim $line]] 0]
    set names [regexp -all -inline {[^\s\{\}\[\]]+} $line]
    set inner 0
    foreach clock [dict keys $source_clock] {
        if {$clock in $names} {
            set inner 1
        }
    }
    switch -- $command {
        create_clock - set_case_analysis - set_load - set_driving_cell - set_input_transition {
            lappend kept $line
        }
        set_clock_uncertainty - set_propagated_clock {
            if {$inner} {
                dict incr left_out "$command of a generated clock"
            } else {
                lappend kept $line
            }
        }
        set_input_delay - set_output_delay {
            if {![regexp {^(\S+) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)$} $line -> - value clock rest]} {
                give_up "unreadable port delay: $line"
            }
            set found [regexp -all -inline {(?:^|\s)-(?:max|min)(?=\s)} $rest]
            if {[llength $found] != 1} {
                give_up "port delay without one of -max and -min: $line"
            }
            set delay_side [string trimleft [string trim [lindex $found 0]] -]
            if {[regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $rest -> before pin after]} {
                set edge [expr {[string match "*-clock_fall *" $rest] ? "fall" : "rise"}]
                if {![dict exists $references $pin $edge]} {
                    give_up "no measured arrival at reference pin $pin ($edge)"
                }
                set arrivals [dict get $references $pin $edge]
                if {$command eq "set_input_delay"} {
                    set credit [dict get $arrivals credit]
                    set value [expr {$value + [dict get $arrivals $delay_side] + ($delay_side eq "max" ? -$credit : $credit)}]
                } else {
                    set value [expr {$value - [dict get $arrivals $delay_side]}]
                }
                set rest "$before$after"
            }
            lappend kept [format "%s %.4f -clock \[get_clocks {%s}\] %s" $command $value [port_side_clock $clock] $rest]
        }
        set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
            if {[regexp {get_(pins|cells) } $line]} {
                dict incr left_out "$command on inner pins"
            } elseif {[regexp {get_ports } $line]} {
                set sides {max min}
                if {$command eq "set_max_delay" || [string match "* -setup*" $line]} {
                    set sides max
                } elseif {$command eq "set_min_delay" || [string match "* -hold*" $line]} {
                    set sides min
                }
                foreach side $sides {
                    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
                        dict lappend bound $side $port
                    }
                }
                dict incr left_out "$command on ports"
            } elseif {$inner} {
                dict incr left_out "$command between generated clocks"
            } else {
                lappend kept $line
            }
        }
        set_timing_derate {
            dict incr left_out $command
        }
        default {
            if {$command ne "" && ![string match "#*" $command] && $command ne "current_design"} {
                dict incr left_out $command
            }
        }
    }
}
set model_sdc $work_dir/model_budgets_$name.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "constraints at the model's ports: [llength $kept] lines in $model_sdc"
dict for {what count} $left_out {
    puts "left out: $count $what"
}
if {[dict size $source_clock] > 0} {
    puts "clocks carried to their source: [join [lmap {clock port} $source_clock {string cat $clock " to " $port}] {, }]"
}

# Time the model under a top of the netlist's ports, with the kit's cells for the port drivers
foreach lib [dict get [dict create slow $LIB_FILES typical $TYPICAL_LIB_FILES fast $FAST_LIB_FILES] $corner] {
    read_liberty $lib
}
if {[catch {link_model_top $liberty $view_dir/cmux.v $work_dir/model_top_$name.v} message]} {
    give_up "the model does not link under the netlist's ports: $message"
}
read_sdc $model_sdc

# Worst slack of each port, at the model's pin for an input and at the port for an output
# Every path through a model pin starts at its port, so the pin's slack is the worst path that
# starts there, as sign-off lists the paths of an input.
proc port_slack {kind port side} {
    set object [expr {$kind eq "start" ? [get_pins u_cmux/$port] : [get_ports $port]}]
    set value [get_property $object slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# Compare each port group's worst slack with sign-off's
set groups [port_groups]
if {$mode eq "shift"} {
    lappend groups [list "scan_en" start {scan_en}]
}
set skipped {}
foreach group $groups {
    lassign $group group_name kind names
    foreach side {max min} label {setup hold} {
        set compared {}
        foreach port $names {
            if {$port ni [dict get $bound $side]} {
                lappend compared $port
            }
        }
        if {[llength $compared] == 0} {
            lappend skipped "$group_name $label"
            continue
        }
        set model ""
        foreach port $compared {
            set slack [port_slack $kind $port $side]
            if {$slack ne "" && ($model eq "" || $slack < $model)} {
                set model $slack
            }
        }
        set signoff [group_worst [dict get $facts ends $side] $kind $compared]
        if {$model eq "" && $signoff eq ""} {
            puts [format "none  %-28s no path on either side" "$group_name $label"]
        } elseif {$model eq "" || $signoff eq ""} {
            report_check "$group_name $label" 0 [format "timed on one side only (model %s, sign-off %s)" \
                [expr {$model eq "" ? "none" : [format %+.1f $model]}] \
                [expr {$signoff eq "" ? "none" : [format %+.1f $signoff]}]]
        } else {
            set gap [expr {$model - $signoff}]
            report_check "$group_name $label" [expr {abs($gap) <= $tolerance}] \
                [format "%+.1f ps against sign-off's %+.1f ps (%+.1f)" $model $signoff $gap]
        }
    }
}

if {[llength $skipped] > 0} {
    puts "skip: [join $skipped {, }], each bound by an exception without clock latency"
}

if {$failures > 0 || $checks == 0} {
    puts "FAIL model $name: $failures of $checks port groups off sign-off's by more than $tolerance ps"
    exit 1
}
puts "PASS model $name: $checks port groups within $tolerance ps of sign-off's"
