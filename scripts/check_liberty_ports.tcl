# Timing model read-back against the flat netlist

source flow/settings.tcl
source scripts/view_timing.tcl
set view_dir $::env(VIEW_DIR)
set work_dir $::env(CHECK_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set side $::env(CHECK_SIDE)
set name ${mode}_$corner
set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$view_dir/cmux_$name.lib"}]
set netlist $view_dir/cmux.v
set context_file $work_dir/liberty_context_$name.sdc
set flat_table $work_dir/liberty_${name}_flat.tsv
set references_file $work_dir/liberty_references_$name.tsv
file mkdir $work_dir
set libraries [dict create slow $LIB_FILES typical $TYPICAL_LIB_FILES fast $FAST_LIB_FILES]

proc read_text {file} {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    return $text
}

# Read the flat netlist and write the constraints that both sides share
if {$side eq "flat"} {
    puts "flat netlist in $mode mode at the $corner corner, constrained from the pins of $view_dir/cmux_$name.lib"

    # Collect each pin's direction and the clocks and edges of its arcs from the model's text
    set directions [dict create]
    set arcs [dict create]
    set channel [open $view_dir/cmux_$name.lib]
    set pin ""
    set related ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*bus\s*\(} $line]} {
            set pin ""
            continue
        }
        if {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set directions $pin $direction
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            continue
        } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            if {[regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $type -> check edge]
                    || [regexp {^(rising|falling)_edge$} $type -> edge]} {
                dict set arcs $pin [list $related $edge] 1
            }
        }
    }
    close $channel
    set untimed {}
    foreach pin [lsort [dict keys $directions]] {
        if {![dict exists $arcs $pin]} {
            lappend untimed $pin
        }
    }
    puts "model: [dict size $directions] pins, [dict size $arcs] with clocked arcs; none on [join $untimed {, }]"

    # Sort the lines of the mode's model constraints into shared and flat only
    # The exceptions are left out, as they bound paths without clock latency, which a model
    # cannot tell apart. The clocks generated on inner pins and every derate apply on the flat
    # side only, since the model's arcs already relate to the source port and carry the derates.
    set text [read_text $view_dir/cmux_${mode}_model.sdc]
    set generated {}
    foreach {match clock} [regexp -all -inline -line {^create_generated_clock -name (\S+) } $text] {
        lappend generated $clock
    }
    set shared {}
    set flat_only {}
    set clock_of [dict create]
    set hold_free {}
    foreach line [split $text "\n"] {
        if {[string match "set_false_path -hold*" $line]} {
            foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
                lappend hold_free $port
            }
        }
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
            dict set clock_of $port $clock
        }
        set names [regexp -all -inline {[^\s\{\}\[\]]+} $line]
        set inner 0
        foreach clock $generated {
            if {$clock in $names} {
                set inner 1
            }
        }
        if {[regexp {^(create_generated_clock|set_timing_derate) } $line]} {
            lappend flat_only $line
        } elseif {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_case_analysis|set_load) } $line]} {
            if {$inner} {
                lappend flat_only $line
            } else {
                lappend shared $line
            }
        }
    }
    puts "constraints: [llength $shared] lines on both sides, [llength $flat_only] on the flat side only"

    # Time every clocked pin from or to its clock's edge at zero delay
    # The same constraints serve both sides, so each pin's slack holds only what the model and the
    # flat netlist give for it.
    set timed {}
    dict for {pin pairs} $arcs {
        foreach pair [dict keys $pairs] {
            lassign $pair related edge
            if {![dict exists $clock_of $related]} {
                continue
            }
            set command [expr {[dict get $directions $pin] eq "output" ? "set_output_delay" : "set_input_delay"}]
            set fall [expr {$edge eq "falling" ? "-clock_fall " : ""}]
            lappend shared "$command 0 -clock [dict get $clock_of $related] ${fall}-add_delay \[get_ports {$pin}\]"
        }
        lappend timed $pin
    }
    set channel [open $context_file w]
    puts $channel "# pins: [lsort $timed]"
    puts $channel "# hold dropped: [lsort -unique $hold_free]"
    puts $channel [join $shared "\n"]
    close $channel

    foreach lib [dict get $libraries $corner] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design cmux
    read_spef $view_dir/cmux_$corner.spef
    read_sdc $context_file
    foreach line $flat_only {
        eval $line
    }
} else {
    puts "timing model $liberty in $mode mode at the $corner corner, under a top of the netlist's ports"
    if {![file exists $context_file] || ![file exists $flat_table]} {
        puts "FAIL liberty $name: no flat timing in $work_dir; run the flat side first"
        exit 1
    }
    set channel [open $context_file]
    regexp {# pins: ([^\n]*)\n# hold dropped: ([^\n]*)} [read $channel] -> timed hold_free
    close $channel

    # Instantiate the model in a top that has the netlist's ports
    if {[catch {link_model_top $liberty $netlist $work_dir/liberty_top_$name.v} message]} {
        puts "FAIL liberty $name: the model does not link under the netlist's ports: $message"
        exit 1
    }
    read_sdc $context_file
}
puts "constrained [llength $timed] pins"

# Record the worst late and early slack of each pin
proc slack_text {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || abs($value) > 1e20} {
        return INF
    }
    return [format %.2f $value]
}
set slacks [dict create]
foreach pin [lsort $timed] {
    set port [get_ports $pin]
    dict set slacks $pin [list [slack_text $port slack_max] [slack_text $port slack_min]]
}
set table $work_dir/liberty_${name}_$side.tsv
set channel [open $table w]
dict for {pin values} $slacks {
    puts $channel [join [concat $pin $values] "\t"]
}
close $channel
puts "wrote the slack of [dict size $slacks] pins to $table"

# Measure the clock arrival at each reference pin of the mode's port budgets
# The timer counts a -max budget from the pin's late arrival and a -min budget from its early one,
# with the port drivers in place. An input budget on a generated clock also earns the spread of
# that clock's source latency as reconvergence credit, at the pin where the clock is generated.
# The model read-back under the budgets adds them, since the model has no inner pins.
if {$side eq "flat"} {
    set text [read_text $view_dir/cmux_$mode.sdc]
    set sources [dict create]
    foreach line [split $text "\n"] {
        if {[string match "set_driving_cell *" $line]} {
            eval $line
        }
        if {[regexp {^create_generated_clock -name (\S+) .*\[get_pins \{([^\}]+)\}\]\s*$} $line -> clock pin]} {
            dict set sources $clock $pin
        }
    }
    set references [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
                $line -> - clock pin]} {
            continue
        }
        set edge [expr {[string match "* -clock_fall *" $line] ? "fall" : "rise"}]
        if {[dict exists $references $pin $edge]} {
            continue
        }
        set waveform [[get_clocks $clock] waveform]
        set edge_time [expr {1e12 * [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]}]
        set object [get_pins $pin]
        set late [expr {[get_property $object arrival_max_$edge] - $edge_time}]
        set early [expr {[get_property $object arrival_min_$edge] - $edge_time}]
        set credit 0.0
        if {[dict exists $sources $clock]} {
            set source [get_pins [dict get $sources $clock]]
            set credit [expr {[get_property $source arrival_max_$edge] - [get_property $source arrival_min_$edge]}]
        }
        dict set references $pin $edge [list $late $early $credit]
    }
    set channel [open $references_file w]
    dict for {pin edges} $references {
        dict for {edge arrivals} $edges {
            lassign $arrivals late early credit
            puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.3f" $pin $edge $late $early $credit]
            puts [format "reference %s %s: late %.1f ps, early %.1f ps, credit %.1f ps" $pin $edge $late $early $credit]
        }
    }
    close $channel
    exit 0
}

# Compare each pin's slack with the flat side's
# A pin whose hold the constraints drop has no hold arc in the model, which is right for it.
set tolerance $::env(VIEW_LIBERTY_TOLERANCE)
set channel [open $flat_table]
set flat [dict create]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] pin late early
    dict set flat $pin [list $late $early]
}
close $channel
set worst [dict create late {0 ""} early {0 ""}]
set misses {}
set compared 0
set without_hold 0
dict for {pin values} $slacks {
    if {![dict exists $flat $pin]} {
        lappend misses "$pin has no flat slack"
        continue
    }
    foreach label {late early} model [dict get $slacks $pin] reference [dict get $flat $pin] {
        if {$model eq "INF" || $reference eq "INF"} {
            if {$label eq "early" && $model eq "INF" && $pin in $hold_free} {
                incr without_hold
            } elseif {$model ne $reference} {
                lappend misses "$pin $label $model against $reference"
            }
            continue
        }
        incr compared
        set gap [expr {$model - $reference}]
        if {abs($gap) > abs([lindex [dict get $worst $label] 0])} {
            dict set worst $label [list $gap $pin]
        }
        if {abs($gap) > $tolerance} {
            lappend misses [format "%s %s %+.2f ps (model %s, flat %s)" $pin $label $gap $model $reference]
        }
    }
}
foreach label {late early} {
    lassign [dict get $worst $label] gap pin
    puts [format "largest %s gap %+.2f ps at %s" $label $gap $pin]
}
puts "$without_hold pins have no hold arc, as the constraints drop their hold check"
foreach miss [lrange $misses 0 9] {
    puts "miss: $miss"
}
if {[llength $misses] > 0 || $compared == 0} {
    puts "FAIL liberty $name: [llength $misses] of $compared slacks off by more than $tolerance ps"
    exit 1
}
puts "PASS liberty $name: $compared slacks of [dict size $slacks] pins within $tolerance ps"
