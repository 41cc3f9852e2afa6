# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 5_gplace
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT
estimate_parasitics -placement

# Take out the buffers of timing-driven global placement
# They were placed on the first wire estimates and lengthen the routes. Repair below puts back
# those that slew or timing still needs.
set placement_buffers {}
foreach inst [find_insts rebuffer*] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend placement_buffers [plain_name $inst]
    }
}
if {[llength $placement_buffers] > 0} {
    remove_buffers [get_cells $placement_buffers]
}
puts "[llength $placement_buffers] buffers of global placement removed"
estimate_parasitics -placement

# Repair slew, load and fanout
# Ports under case analysis are buffered too, which gives scan_en and scan_mode their trees.
hold_spare_flops
repair_design -case_ports
repair_tie_fanout [join $TIELO_CELL_AND_PORT /]
repair_tie_fanout [join $TIEHI_CELL_AND_PORT /]

# Legalise
detailed_placement
estimate_parasitics -placement
report_clock_slack

# Repair setup at the slow corner, then legalise again
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns $TNS_END_PERCENT -max_utilization $MAX_REPAIR_UTILIZATION
detailed_placement
optimize_mirroring
release_spare_flops
global_connect

# Check placement and supplies
check_placement -verbose -report_file_name $BUILD_DIR/reports/6_place_placement.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $BUILD_DIR/reports/6_place_grid_$net.rpt
}

# Report timing, area and lane bands
estimate_parasitics -placement
report_clock_slack $BUILD_DIR/reports/6_place_slack.rpt
report_design_area
report_layout_figures $BUILD_DIR/reports/6_place_figures.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $BUILD_DIR/reports/6_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $BUILD_DIR/reports/6_place_limits.rpt
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_en port drives $scan_en_loads pins"

save_stage 6_place

# Estimate the static drop, fed at the hub's strap crossings on the nearest M9 strap of each net
# The activity is the tool's default, not the workload's, so this is a first look only.
foreach {layer resistance} $PDN_LAYER_RC {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach {net voltage} [list VDD $PDN_VOLTAGE VSS 0.0] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $PDN_PIN_LAYER} {
                lappend straps [list [um [expr {([$wire xMin] + [$wire xMax]) / 2}]] [um [$wire yMin]] [um [$wire yMax]]]
            }
        }
    }
    set sources [open $BUILD_DIR/reports/feed_$net.csv w]
    foreach x $PDN_FEED_POINTS {
        foreach y $PDN_FEED_POINTS {
            if {$x > $NOTCH_X && $y > $NOTCH_Y} {
                continue
            }
            set best ""
            foreach strap $straps {
                lassign $strap strap_x y1 y2
                if {$y >= $y1 && $y <= $y2 && ($best eq "" || abs($strap_x - $x) < abs($best - $x))} {
                    set best $strap_x
                }
            }
            puts $sources "$best, $y, $PDN_FEED_SIZE, $voltage"
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -vsrc $BUILD_DIR/reports/feed_$net.csv
}

# Estimate congestion by a global route that is not saved
global_route -allow_congestion -congestion_report_file $BUILD_DIR/reports/6_place_congestion.rpt
