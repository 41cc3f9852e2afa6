# Hold margin ECO

source [file join [file dirname [info script]] common.tcl]

# Time both modes at the fast corner on the routed parasitics
# The timing ECO pads hold to 12 ps in the flow's two-mode view, and the recovery stage's smaller cells
# take some of it back. A chip that times the block flat reads hold a few ps worse, so this last stage
# restores the margin as sign-off times it. Shift mode counts too: recovery left the register port's
# inputs at 9.1 ps there (r30 trial), under sign-off's 10.
foreach lib $FAST_LIB_FILES {
    read_liberty $lib
}
read_db $BUILD_DIR/9_recover.odb
set ::clock_tree_built 1
set_mode func
define_scene fast -mode func -liberty $FAST_LIB_FILES
read_sdc -mode func $FLOW_SDC
source $SET_RC_TCL
set_mode shift
define_scene shift_fast -mode shift -liberty $FAST_LIB_FILES
set_mode func
read_sdc -mode shift $SHIFT_SDC
exclude_lane_capture_paths
set_dont_use $DONT_USE_CELLS
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_spef $BUILD_DIR/9_recover.spef
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc worst_slack {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 2}
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
    return $slack
}

proc report_modes {when} {
    foreach mode {func shift} {
        set_mode $mode
        puts "fast corner, $mode mode, $when: setup [worst_slack max] ps, hold [worst_slack min] ps"
    }
    set_mode func
}
report_modes before

# Choose the endpoints below HOLD_ECO_TARGET
# Macro pins are left to their own hold buffer budget, and endpoints short of HOLD_ECO_MIN_SETUP are
# left alone, as one buffer would cost them setup.
set chosen {}
set chosen_names [dict create]
set skipped_macro 0
set skipped_setup 0
set ends {}
foreach mode {func shift} {
    set_mode $mode
    foreach path_end [find_timing_paths -path_delay min -slack_max $HOLD_ECO_TARGET -group_path_count 100000 \
            -endpoint_path_count 1] {
        lappend ends $path_end
        set pin [get_property $path_end endpoint]
        set cell [get_cells -of_objects $pin]
        if {[string match spare_* [get_full_name $cell]] || [dict exists $chosen_names [get_full_name $pin]]} {
            continue
        }
        if {[get_property $cell ref_name] in $MACRO_MASTERS} {
            incr skipped_macro
            continue
        }
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < $HOLD_ECO_MIN_SETUP} {
            incr skipped_setup
            continue
        }
        dict set chosen_names [get_full_name $pin] 1
        lappend chosen $pin
    }
}
set_mode func
puts [format "%d endpoints below %s ps of hold: %d chosen, %d on macros and %d short of setup left alone" \
    [llength $ends] $HOLD_ECO_TARGET [llength $chosen] $skipped_macro $skipped_setup]
if {[llength $chosen] > $HOLD_ECO_MAX_BUFFERS} {
    utl::error FLW 90 "[llength $chosen] endpoints want a hold buffer, more than HOLD_ECO_MAX_BUFFERS ($HOLD_ECO_MAX_BUFFERS)"
}

# Insert the buffers, with every placed cell locked so that only the new ones move
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
set buffers {}
foreach pin $chosen {
    lappend buffers [insert_buffer -load_pins $pin -buffer_cell $HOLD_ECO_CELL -buffer_name hold_margin \
        -net_name hold_margin]
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}

# Route the nets of the new buffers again
set touched [dict create]
foreach buffer $buffers {
    set inst [expr {[string match "_*" $buffer] || [llength [info commands $buffer]] ? $buffer : [$block findInst $buffer]}]
    if {$inst eq "NULL"} {
        utl::error FLW 91 "inserted buffer $buffer not found"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[llength $buffers] buffers inserted, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $BUILD_DIR/reports/9_hold_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $DRT_END_ITERATION -verbose 1
global_connect

# Save, then time the result on new parasitics
save_stage 9_hold
extract_parasitics -ext_model_file $RCX_RULES
write_spef $BUILD_DIR/9_hold.spef
read_spef $BUILD_DIR/9_hold.spef
report_modes after
