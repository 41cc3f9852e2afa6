# Hand-off views

source [file join [file dirname [info script]] common.tcl]

set step $::env(VIEW_STEP)
set view_dir $BUILD_DIR/views
file mkdir $view_dir

proc corner_libraries {corner} {
    switch $corner {
        slow {
            return $::LIB_FILES
        }
        typical {
            return $::TYPICAL_LIB_FILES
        }
        fast {
            return $::FAST_LIB_FILES
        }
        default {
            utl::error FLW 70 "no view corner $corner"
        }
    }
}

# Design-wide early and late derates of an SDC, as {early FACTOR late FACTOR}
# Only a derate that covers cells and nets, clock and data paths and both edges alike lets a
# whole arc scale by it, so any other kind of design-wide derate stops the step.
proc design_derates {sdc} {
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set factors [dict create]
    foreach line $lines {
        if {![regexp {^\s*set_timing_derate\s+(.*)$} $line -> words] || [string match {*\[get_*} $words]} {
            continue
        }
        if {![regexp {(^|\s)-(early|late)\s} "$words " -> - side]
                || ![regexp {(?:^|\s)([0-9.]+)\s*$} $words -> factor]} {
            utl::error FLW 74 "unreadable derate in $sdc: $line"
        }
        if {[regexp {(^|\s)-(clock|data|rise|fall|cell_check)(\s|$)} $words]} {
            utl::error FLW 75 "the models can only carry a derate of whole paths: $line"
        }
        set kinds {}
        foreach kind {cell_delay net_delay} {
            if {[string match "*-$kind*" $words]} {
                lappend kinds $kind
            }
        }
        if {$kinds eq ""} {
            set kinds {cell_delay net_delay}
        }
        foreach kind $kinds {
            dict set factors $side $kind $factor
        }
    }
    set result [dict create]
    foreach side {early late} {
        if {![dict exists $factors $side]} {
            dict set result $side 1.0
            continue
        }
        set cell [expr {[dict exists $factors $side cell_delay] ? [dict get $factors $side cell_delay] : 1.0}]
        set net [expr {[dict exists $factors $side net_delay] ? [dict get $factors $side net_delay] : 1.0}]
        if {$cell != $net} {
            utl::error FLW 76 "the $side derate differs on cells ($cell) and nets ($net)"
        }
        dict set result $side $cell
    }
    return $result
}

# Scale the delay tables of a model's delay arcs, early arcs by EARLY and late arcs by LATE
# The writer gives each delay arc twice and marks the early copy with an sdf_cond. Checks, clock
# tree latencies and slews are left as they are. Returns the text and the counts of late and
# early arcs.
proc derate_delay_arcs {text early late} {
    set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall
        three_state_enable three_state_disable clear preset}
    set result {}
    set group {}
    set depth 0
    set pin ""
    set pairs [dict create]
    set counts {late 0 early 0}
    foreach line [split $text "\n"] {
        if {$depth == 0} {
            regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
            if {[regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
                set group [list $line]
                set depth 1
            } else {
                lappend result $line
            }
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth > 0} {
            continue
        }

        # Scale the values of cell_rise and cell_fall in one timing group
        set body [join $group "\n"]
        set type combinational
        regexp {timing_type\s*:\s*(\w+)\s*;} $body -> type
        if {$type ni $delay_types} {
            lappend result {*}$group
            continue
        }
        set related ""
        regexp {related_pin\s*:\s*"([^"]+)"} $body -> related
        set side [expr {[regexp {sdf_cond\s*:} $body] ? "early" : "late"}]
        set factor [expr {$side eq "early" ? $early : $late}]
        dict incr counts $side
        dict incr pairs [list $pin $related $type] [expr {$side eq "early" ? 1 : -1}]
        set table ""
        set in_values 0
        foreach entry $group {
            if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $entry -> word]} {
                set table $word
            }
            if {$table in {cell_rise cell_fall} && [string match "*values(*" $entry]} {
                set in_values 1
            }
            if {$in_values} {
                set scaled ""
                set rest $entry
                while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
                    append scaled [string range $rest 0 [lindex $whole 0]]
                    set numbers [split [string range $rest {*}$inner] ","]
                    append scaled [join [lmap number $numbers {
                        string trimright [string trimright [format %.3f [expr {$number * $factor}]] 0] .
                    }] ","]
                    append scaled "\""
                    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
                }
                set entry "$scaled$rest"
                if {[string match "*)*" $rest]} {
                    set in_values 0
                }
            }
            lappend result $entry
        }
    }

    # Stop unless every delay arc came as an early and a late copy
    dict for {arc balance} $pairs {
        if {$balance != 0} {
            utl::error FLW 77 "the model has no early and late copy of the arc [join $arc { }]"
        }
    }
    set note "  /* Delay arcs carry the constraints' derates: early $early, late $late. */"
    set at [lsearch -regexp $result {^\s*library\s*\(}]
    set result [linsert $result [expr {$at + 1}] $note]
    return [list [join $result "\n"] [dict get $counts late] [dict get $counts early]]
}

# Channel through the obstructions from each signal pin to the edge that it faces
# The channel is the pin widened by ABSTRACT_PIN_CLEARANCE on every side and carried out to the
# outline. Pins on the notch's edges stand NOTCH_PIN_INSET back from it, so their channel also
# crosses that inset.
proc abstract_pin_channels {block} {
    set clearance [dbu $::ABSTRACT_PIN_CLEARANCE]
    set channels [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                # Distance to each edge of the L that the pin can face
                set gaps [list west $x1 south $y1 east [expr {[dbu $::DIE_WIDTH] - $x2}] \
                    north [expr {[dbu $::DIE_HEIGHT] - $y2}]]
                if {$y1 >= [dbu $::NOTCH_Y]} {
                    lappend gaps notch_east [expr {[dbu $::NOTCH_X] - $x2}]
                }
                if {$x1 >= [dbu $::NOTCH_X]} {
                    lappend gaps notch_north [expr {[dbu $::NOTCH_Y] - $y2}]
                }
                set facing ""
                foreach {edge gap} $gaps {
                    if {$gap >= 0 && ($facing eq "" || $gap < $best)} {
                        set facing $edge
                        set best $gap
                    }
                }
                set cut [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
                    [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
                switch $facing {
                    west {lset cut 0 0}
                    south {lset cut 1 0}
                    east {lset cut 2 [dbu $::DIE_WIDTH]}
                    north {lset cut 3 [dbu $::DIE_HEIGHT]}
                    notch_east {lset cut 2 [dbu $::NOTCH_X]}
                    notch_north {lset cut 3 [dbu $::NOTCH_Y]}
                }
                dict lappend channels [[$box getTechLayer] getName] $cut
            }
        }
    }
    return $channels
}

# Rectangles that cover PIECES less the box CUT, each piece split at most in four
proc subtract_box {pieces cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set result {}
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        set ix1 [expr {max($x1, $cx1)}]
        set iy1 [expr {max($y1, $cy1)}]
        set ix2 [expr {min($x2, $cx2)}]
        set iy2 [expr {min($y2, $cy2)}]
        if {$ix1 >= $ix2 || $iy1 >= $iy2} {
            lappend result $piece
            continue
        }
        if {$ix1 > $x1} {
            lappend result [list $x1 $y1 $ix1 $y2]
        }
        if {$ix2 < $x2} {
            lappend result [list $ix2 $y1 $x2 $y2]
        }
        if {$iy1 > $y1} {
            lappend result [list $ix1 $y1 $ix2 $iy1]
        }
        if {$iy2 < $y2} {
            lappend result [list $ix1 $iy2 $ix2 $y2]
        }
    }
    return $result
}

switch $step {
    abstract {
        read_db $BUILD_DIR/final.odb
        set block [ord::get_db_block]

        # Write the abstract, then its obstructions anew
        # The writer blocks each layer over the whole bounding box. The obstructions are rebuilt over
        # the L only: the layers below the supply pins cover it less a channel from each signal pin
        # to its edge, the supply pins' layer holds the straps alone, and the layers above are left
        # to the hub's grid.
        write_abstract_lef -bloat_occupied_layers $view_dir/cmux.lef
        set channel [open $view_dir/cmux.lef]
        set text [read $channel]
        close $channel
        if {![regexp -indices {\n  OBS\n.*\n  END\n(?=END cmux)} $text span]} {
            utl::error FLW 71 "the abstract has no obstruction section to rewrite"
        }
        set layers [regexp -all -inline {LAYER \S+ ;} [string range $text {*}$span]]
        set open_layers {}
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= \
                    [[[[ord::get_db] getTech] findLayer $PDN_PIN_LAYER] getRoutingLevel]} {
                lappend open_layers [$layer getName]
            }
        }
        set channels [abstract_pin_channels $block]
        set section "\n  OBS\n"
        set counts {}
        foreach entry $layers {
            set layer [lindex $entry 1]
            if {$layer in $open_layers} {
                continue
            }
            set pieces [list [list 0 0 [dbu $DIE_WIDTH] [dbu $NOTCH_Y]] \
                [list 0 [dbu $NOTCH_Y] [dbu $NOTCH_X] [dbu $DIE_HEIGHT]]]
            if {[dict exists $channels $layer]} {
                foreach cut [dict get $channels $layer] {
                    set pieces [subtract_box $pieces $cut]
                }
            }
            append section "    LAYER $layer ;\n"
            foreach piece $pieces {
                append section "     RECT  [join [lmap value $piece {um $value}] { }] ;\n"
            }
            lappend counts "$layer [llength $pieces]"
        }
        append section "  END\n"
        set text [string replace $text {*}$span $section]
        set channel [open $view_dir/cmux.lef w]
        puts -nonewline $channel $text
        close $channel
        puts "abstract: obstructions over the L, rectangles per layer: [join $counts {, }]"
        puts "abstract: no obstruction on [join $open_layers {, }]"

        # Write the netlist without fill and taps
        write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $view_dir/cmux.v
    }
    parasitics {
        # Extract from the DEF in the open extractor, as sign-off does
        # The router's own extractor read up to 14% more capacitance on a net than sign-off's in r20,
        # which moved scan_en's paths into the core by 32 ps.
        read_lef $TECH_LEF
        foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
            read_lef $lef
        }
        read_def $BUILD_DIR/final.def

        # Set the cut resistances in ohms, which the technology LEF leaves out
        # They are the platform's RC settings, which give V9 none, so V9 takes V8's.
        set via_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
        foreach {layer ohms} $via_resistance {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $RCX_RULES

        # Give every corner the same file, as the kit has one set of extraction rules
        foreach corner {slow typical fast} {
            write_spef $view_dir/cmux_$corner.spef
        }
    }
    constraints {
        set mode $::env(VIEW_MODE)
        foreach lib $LIB_FILES {
            read_liberty $lib
        }
        read_db $BUILD_DIR/final.odb
        read_spef $view_dir/cmux_slow.spef

        # Resolve the port budgets on the built tree at the slow corner
        # The constraints take the register nearest the mean clock arrival as reference pin. The
        # written SDC names that pin, so it reads without the procedure that chose it.
        set ::clock_tree_built 1
        set sources [dict create func $FLOW_SDC shift $SHIFT_SDC]
        if {![dict exists $sources $mode]} {
            utl::error FLW 72 "no view mode $mode"
        }
        read_sdc [dict get $sources $mode]
        set_propagated_clock [all_clocks]
        write_sdc $view_dir/cmux_$mode.sdc
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1

        # Copy the SDC without input drivers for the timing models
        # The models must not carry the drivers, or the integrator counts the driving cell twice.
        set source [open $view_dir/cmux_$mode.sdc]
        set model [open $view_dir/cmux_${mode}_model.sdc w]
        set dropped 0
        foreach line [split [read $source] "\n"] {
            if {[string match set_driving_cell* [string trim $line]]} {
                incr dropped
                continue
            }
            puts $model $line
        }
        close $source
        close $model
        puts "$mode model SDC written without $dropped set_driving_cell lines"
    }
    liberty {
        # Time the mode and corner alone on its own parasitics and the mode's model SDC
        # With several corners loaded, the fast model takes the slow clock-to-output delays.
        set mode $::env(VIEW_MODE)
        set corner $::env(VIEW_CORNER)
        set name cmux_${mode}_$corner
        set model_sdc $view_dir/cmux_${mode}_model.sdc
        foreach lib [corner_libraries $corner] {
            read_liberty $lib
        }
        read_db $BUILD_DIR/final.odb
        read_spef $view_dir/cmux_$corner.spef
        read_sdc $model_sdc
        set derates [design_derates $model_sdc]
        puts "$name: derates early [dict get $derates early], late [dict get $derates late]"
        write_timing_model -library_name $name -cell_name cmux $view_dir/$name.raw

        # Derate the delay arcs, which the writer leaves at nominal
        # The writer derates the setup and hold arcs but not the clock-to-output arcs, early or late.
        # The constraints derate every cell and net of those paths by the same factor, so the whole
        # arc scales by it. An SRAM on such a path, with its own 10%, would show as a gap in the
        # read-back against flat timing.
        set channel [open $view_dir/$name.raw]
        set text [read $channel]
        close $channel
        lassign [derate_delay_arcs $text [dict get $derates early] [dict get $derates late]] text late early
        set channel [open $view_dir/$name.lib w]
        puts -nonewline $channel $text
        close $channel
        file delete $view_dir/$name.raw
        puts "$name: $late late and $early early delay arcs derated"
    }
    default {
        utl::error FLW 73 "no view step $step"
    }
}
puts [format "views: %s done in %d s" $step [expr {[clock seconds] - $stage_start}]]
