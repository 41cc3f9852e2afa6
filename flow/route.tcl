# Routing

source [file join [file dirname [info script]] common.tcl]

# Load both modes at both corners and time against the built tree
define_corners slow fast
foreach lib $LIB_FILES {
    read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
}
read_db $BUILD_DIR/7_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $FLOW_SDC
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
read_shift_mode
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Leave the lane capture paths out of repair
exclude_lane_capture_paths

# Leave the register port's shift-mode hold to the timing ECO on the routed layout
# Its inputs count from the mean clock arrival, and the register block's leaves stand about 26 ps
# after it at the fast corner. Global-route estimates read the gap wider than extraction, and repair
# here gave each bit of reg_wdata and reg_addr a buffer more than sign-off needs (67 buffers in r27).
set_mode shift
set_false_path -hold -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_mode func

# Set the pins on the notch's edges back from it, and keep wires off its edges
# The checker takes the notch as wide metal and wants 72 nm between it and any wire, which the
# router does not keep there. The pins on the notch's edges move into the L, and a narrow band of
# blockage runs along both edges inside the L on every signal layer.
set moved 0
foreach bterm [$block getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMax] == [dbu $NOTCH_X] && [$box yMin] >= [dbu $NOTCH_Y]} {
        place_pin -pin_name [$bterm getName] -layer $layer -location [list [expr {$x - $NOTCH_PIN_INSET}] $y]
        incr moved
    } elseif {[$box yMax] == [dbu $NOTCH_Y] && [$box xMin] >= [dbu $NOTCH_X]} {
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$y - $NOTCH_PIN_INSET}]]
        incr moved
    }
}
set tech [[ord::get_db] getTech]
set bottom [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set top [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $bottom || $level > $top} {
        continue
    }
    set band [dbu $NOTCH_BAND]
    odb::dbObstruction_create $block $layer [expr {[dbu $NOTCH_X] - $band}] [expr {[dbu $NOTCH_Y] - $band}] \
        [dbu $NOTCH_X] [dbu $DIE_HEIGHT]
    odb::dbObstruction_create $block $layer [dbu $NOTCH_X] [expr {[dbu $NOTCH_Y] - $band}] \
        [dbu $DIE_WIDTH] [dbu $NOTCH_Y]
}
puts "$moved notch pins set back by $NOTCH_PIN_INSET um, blockage bands of $NOTCH_BAND um along the notch"

# Worst slack of one side, in ps
proc worst_slack {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 2}
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
    return $slack
}

# Route globally, which stops on overflow
global_route -congestion_report_file $BUILD_DIR/reports/8_route_congestion.rpt
estimate_parasitics -global_routing
puts "after global route"
report_clock_slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $BUILD_DIR/reports/8_groute_paths.rpt

# Repair on the global routes, then update them
# Slew and load are repaired with the test controls' case analysis lifted, because sign-off judges
# slew on the scan_mode and scan_en trees although both modes hold them constant.
global_route -start_incremental
hold_spare_flops
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_mode scan_en}]
}
repair_design -case_ports -slew_margin $ROUTE_SLEW_MARGIN -cap_margin $ROUTE_SLEW_MARGIN
set_mode shift
set_case_analysis 1 [get_ports scan_mode]
set_mode func
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN -repair_tns $TNS_END_PERCENT -max_utilization $MAX_REPAIR_UTILIZATION
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_utilization $MAX_REPAIR_UTILIZATION
detailed_placement
release_spare_flops
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
puts "after repair on the global routes"
report_clock_slack $BUILD_DIR/reports/8_groute_slack.rpt
report_checks -path_delay min -group_path_count 10 -format end > $BUILD_DIR/reports/8_groute_hold.rpt
report_worst_slack -min

# Stop here unless timing is nearly met, since detailed routing takes most of the run
set setup [worst_slack max]
set hold [worst_slack min]
if {$setup < $ROUTE_MIN_SETUP_SLACK || $hold < $ROUTE_MIN_HOLD_SLACK} {
    utl::error FLW 50 "global route leaves setup $setup ps and hold $hold ps, short of detailed routing's entry"
}

# Route in detail
detailed_route -output_drc $BUILD_DIR/reports/8_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $DRT_END_ITERATION -verbose 1

# Repair antennas and route again where any are left
set antennas [check_antennas -report_file $BUILD_DIR/reports/8_route_antenna.rpt]
puts "$antennas antenna violations after detailed route"
if {$antennas > 0} {
    repair_antennas
    detailed_placement
    detailed_route -output_drc $BUILD_DIR/reports/8_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $DRT_END_ITERATION -verbose 1
    check_antennas -report_file $BUILD_DIR/reports/8_route_antenna.rpt
}
global_connect

# Save before extraction, which drops the router's patches
save_stage 8_route

# Time the routed layout on extracted parasitics at both corners
extract_parasitics -ext_model_file $RCX_RULES
write_spef $BUILD_DIR/8_route.spef
read_spef $BUILD_DIR/8_route.spef
puts "after detailed route, extracted"
report_clock_slack $BUILD_DIR/reports/8_route_slack.rpt
foreach scene {slow fast} {
    report_checks -path_delay max -group_path_count 5 -scene $scene -format full_clock_expanded \
        > $BUILD_DIR/reports/8_route_setup_$scene.rpt
    report_checks -path_delay min -group_path_count 5 -scene $scene -format full_clock_expanded \
        > $BUILD_DIR/reports/8_route_hold_$scene.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $BUILD_DIR/reports/8_route_limits.rpt
report_layout_figures $BUILD_DIR/reports/8_route_figures.rpt
