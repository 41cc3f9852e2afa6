# Hand-off views

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $BUILD_DIR/views
file mkdir $view_dir

# Read one corner's libraries, so that no view takes another corner's delays
switch $corner {
    abstract -
    slow {
        set libraries $LIB_FILES
    }
    typical {
        set libraries $TYPICAL_LIB_FILES
    }
    fast {
        set libraries $FAST_LIB_FILES
    }
    default {
        utl::error FLW 70 "no view corner $corner"
    }
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $BUILD_DIR/final.odb
set block [ord::get_db_block]

if {$corner eq "abstract"} {
    # Write the SDC as timed on the built tree, and a copy without input drivers for the models
    # The models must not carry the drivers, or the integrator counts the driving cell twice.
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    write_sdc $view_dir/cmux.sdc
    set source [open $view_dir/cmux.sdc]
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
    set channel [open $view_dir/cmux.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "abstract: $cut blockages cut to the L"
    write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $view_dir/cmux.v
} else {
    # Time the corner on its own parasitics and the model SDC
    read_sdc $view_dir/cmux_model.sdc
    source $SET_RC_TCL
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $view_dir/cmux_$corner.spef
    read_spef $view_dir/cmux_$corner.spef
    write_timing_model -library_name cmux_$corner -cell_name cmux $view_dir/cmux_$corner.lib
}
puts [format "views for %s done in %d s" $corner [expr {[clock seconds] - $stage_start}]]
