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

switch $step {
    abstract {
        read_db $BUILD_DIR/final.odb

        # Write the abstract, its blockages cut to the L
        # The writer blocks each layer over the bounding box, so the notch is taken out of every
        # blockage and the abstract shows the outline that the integrator must keep clear.
        write_abstract_lef -bloat_occupied_layers $view_dir/cmux.lef
        set channel [open $view_dir/cmux.lef]
        set text [read $channel]
        close $channel
        set whole [format "RECT  0 0 %g %g ;" $DIE_WIDTH $DIE_HEIGHT]
        set legs [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $DIE_WIDTH $NOTCH_Y $NOTCH_Y $NOTCH_X $DIE_HEIGHT]
        set cut [regsub -all [string map {. \\.} $whole] $text [subst -nocommands -novariables $legs] text]
        if {$cut == 0} {
            utl::error FLW 71 "the abstract has no blockage over the whole outline to cut to the L"
        }
        set channel [open $view_dir/cmux.lef w]
        puts -nonewline $channel $text
        close $channel
        puts "abstract: $cut blockages cut to the L"

        # Write the netlist without fill and taps
        write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $view_dir/cmux.v
    }
    parasitics {
        set corner $::env(VIEW_CORNER)
        foreach lib [corner_libraries $corner] {
            read_liberty $lib
        }
        read_db $BUILD_DIR/final.odb

        # Extract the corner's parasitics with its cells loaded
        # Without Liberty the extractor splits the wires otherwise, and the slow setup slack read
        # 7 ps better than on the flow's own extraction. The kit has one set of rules, so the
        # corners' files differ only where the cells' pins do.
        source $SET_RC_TCL
        extract_parasitics -ext_model_file $RCX_RULES
        write_spef $view_dir/cmux_$corner.spef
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

        # Copy the functional SDC without input drivers for the timing models
        # The models must not carry the drivers, or the integrator counts the driving cell twice.
        if {$mode eq "func"} {
            set source [open $view_dir/cmux_func.sdc]
            set model [open $view_dir/cmux_model.sdc w]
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
            puts "model SDC written without $dropped set_driving_cell lines"
        }
    }
    liberty {
        # Time the corner alone on its own parasitics and the model SDC
        # With several corners loaded, the fast model takes the slow clock-to-output delays.
        set corner $::env(VIEW_CORNER)
        foreach lib [corner_libraries $corner] {
            read_liberty $lib
        }
        read_db $BUILD_DIR/final.odb
        read_spef $view_dir/cmux_$corner.spef
        read_sdc $view_dir/cmux_model.sdc
        write_timing_model -library_name cmux_$corner -cell_name cmux $view_dir/cmux_$corner.lib
    }
    default {
        utl::error FLW 73 "no view step $step"
    }
}
puts [format "views: %s done in %d s" $step [expr {[clock seconds] - $stage_start}]]
