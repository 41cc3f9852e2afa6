# Timing ECO on the routed layout

source [file join [file dirname [info script]] common.tcl]

# Load both modes at both corners and the routed layout's extracted parasitics
define_corners slow fast
foreach lib $LIB_FILES {
    read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
}
read_db $BUILD_DIR/8_clock.odb
set ::clock_tree_built 1
read_sdc -mode func $FLOW_SDC
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
read_shift_mode
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Leave the lane capture paths out of repair
exclude_lane_capture_paths
read_spef $BUILD_DIR/8_clock.spef

proc worst_slack {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 2}
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
    return $slack
}

# Judge what is left on the routed layout
set setup [worst_slack max]
set hold [worst_slack min]
puts "routed layout: setup $setup ps, hold $hold ps"

# Note each cell's master and place, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew and load with a margin, setup where it fails and hold below its margin
# Sign-off extracts the layout afresh, so slew and load keep a margin even where nothing fails here.
# They are repaired with the test controls' case analysis lifted, because sign-off judges slew on
# the scan_mode and scan_en trees although both modes hold them constant.
global_route -start_incremental
hold_spare_flops
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_mode scan_en}]
}
repair_design -case_ports -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_SLEW_MARGIN
set_mode shift
set_case_analysis 1 [get_ports scan_mode]
set_mode func
set_case_analysis 0 [get_ports {scan_mode scan_en}]
if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -max_utilization $MAX_REPAIR_UTILIZATION
}
if {$hold < $ECO_HOLD_MARGIN} {
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -max_utilization $MAX_REPAIR_UTILIZATION
}
detailed_placement
release_spare_flops

# Find the nets of every new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}

# Copy the routed layout through when the repair changed nothing, else route those nets again
if {[dict size $touched] == 0} {
    puts "nothing to repair"
    foreach suffix {odb def spef} {
        file copy -force $BUILD_DIR/8_clock.$suffix $BUILD_DIR/9_eco.$suffix
    }
    puts [format "stage 9_eco done in %d s" [expr {[clock seconds] - $stage_start}]]
} else {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "[dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $BUILD_DIR/reports/9_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $DRT_END_ITERATION -verbose 1
    global_connect

    # Save, then time the result on new parasitics
    save_stage 9_eco
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $BUILD_DIR/9_eco.spef
    read_spef $BUILD_DIR/9_eco.spef
    report_clock_slack $BUILD_DIR/reports/9_eco_slack.rpt
    report_worst_slack -max
    report_worst_slack -min
}
