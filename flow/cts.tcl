# Clock trees

source [file join [file dirname [info script]] common.tcl]

# Load the slow and fast corners, macros by their typical view in both
define_corners slow fast
foreach lib $LIB_FILES {
    read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
}
read_db $BUILD_DIR/6_place.odb
read_sdc -mode func $FLOW_SDC
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT
set_wire_rc -clock -layer $CTS_WIRE_LAYER

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Add a buffer driven from net that drives the given pins, placed at x y, on a net of clock type
proc add_branch_buffer {from_net pins name x y master} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    return $net
}

# Early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Take the capture flops and the SRAM clock pins off the trees
# The tree builder would balance both against the other flops. They are hung on the clock
# roots after the tree: the capture flops on one buffer at the lane's pins, the macros on an
# early branch of their own.
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    set capture_pins($lane) {}
    foreach pattern {rx_data_rise_q* rx_start_rise_q* rx_data_fall_q* rx_start_fall_q*} {
        foreach inst [find_insts u_lane$lane/$pattern] {
            set clock [$inst findITerm CLK]
            $clock disconnect
            lappend capture_pins($lane) $clock
        }
    }
}
# Each macro's clock pin hangs on its own clock gate, which moves to the branch with it.
set macros {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate [driver_inst [[$inst findITerm clk] getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            utl::error FLW 43 "the clock pin of [plain_name $inst] is not driven by its clock gate"
        }
        [$gate findITerm CLK] disconnect
        set sram_gate([$inst getName]) $gate
        lappend sram_gates $gate
        lappend macros $inst
    }
}
puts "[llength $macros] SRAM clock gates taken off the core tree"

# Buffer every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

# Fix each lane input's buffer in its pin's row, just east of the capture flops
# The data pin to D delay must match the clock pin to CK delay within a 50 ps band, and a buffer
# that the legaliser leaves 50 um away takes 70 ps.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match rx_data* [$bterm getName]] && ![string match rx_start* [$bterm getName]]} {
        continue
    }
    lassign [pin_center $bterm] x y
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        set row ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {[$box xMin] <= [dbu $CAPTURE_PORT_BUFFER_X] && [$box yMin] <= [dbu $y] && [dbu $y] < [$box yMax]} {
                set row $candidate
            }
        }
        set left [expr {[[$row getBBox] xMin] + ([dbu $CAPTURE_PORT_BUFFER_X] - [[$row getBBox] xMin]) / $site_width * $site_width}]
        $buffer setOrient [$row getOrient]
        $buffer setLocation $left [[$row getBBox] yMin]
        $buffer setPlacementStatus FIRM
        incr fixed_buffers
    }
}
puts "$fixed_buffers lane input buffers fixed beside their capture flops"
detailed_placement

# Build the scan clock's own trunk to the clock muxes
# Repair took scan_clk for data, as functional mode holds every mux off it, and left a chain of
# small cells that reached the lane muxes 200 ps late at the fast corner with slow edges, which
# every shift-mode path into and out of the lanes then carried.
set scan_net [[$block findBTerm scan_clk] getNet]
set frontier [list $scan_net]
set between {}
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match *_clock_mux/u_and_or [plain_name $inst]]} {
            set mux_input([plain_name $inst]) $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend between $inst
            lappend frontier [[output_iterm $inst] getNet]
        } else {
            utl::error FLW 42 "scan_clk reaches [plain_name $inst], which is no buffer or clock mux"
        }
    }
}
foreach iterm [lmap name [array names mux_input] {set mux_input($name)}] {
    $iterm disconnect
}
foreach inst $between {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set branch_net(root) $scan_net
foreach {name master location parent patterns} $SCAN_CLOCK_BRANCH {
    set pins {}
    foreach pattern $patterns {
        foreach inst [find_insts $pattern] {
            lappend pins $mux_input([plain_name $inst])
        }
    }
    set branch_net($name) [add_branch_buffer $branch_net($parent) $pins $name {*}$location $master]
}
puts "scan_clk: [llength $between] cells replaced by [expr {[llength $SCAN_CLOCK_BRANCH] / 5}] buffers to [array size mux_input] clock muxes"

# Give the capture flops' scan enable a branch of its own, kept out of repair
# In shift mode the falling-edge capture flops take scan_en half a cycle after it arrives, and the
# shared scan_en tree, with the hold buffers that repair puts on its trunk, reaches them too late.
# The rest of the tree moves behind a buffer of its own, where repair may pad it.
set enable_net [[$block findBTerm scan_en] getNet]
set other_loads [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $other_loads {
    $iterm disconnect
}
lassign [pin_center [$block findBTerm scan_en]] x y
set main_net [add_branch_buffer $enable_net $other_loads scan_enable_main $x [expr {$y + 2.0}] $SCAN_ENABLE_MAIN_BUFFER]
$main_net setSigType SIGNAL
set branch_net(root) $enable_net
set enable_nets {}
foreach {name master location parent patterns} $SCAN_ENABLE_BRANCH {
    set pins {}
    foreach pattern $patterns {
        foreach inst [find_insts $pattern] {
            set pin [$inst findITerm SE]
            $pin disconnect
            lappend pins $pin
        }
    }
    set branch_net($name) [add_branch_buffer $branch_net($parent) $pins $name {*}$location $master]
    $branch_net($name) setSigType SIGNAL
    lappend enable_nets [$branch_net($name) getName]
}
set_dont_touch [get_nets [concat [list [$enable_net getName]] $enable_nets]]
set_dont_touch [get_cells [lmap {name master location parent patterns} $SCAN_ENABLE_BRANCH {set name}]]
puts "scan_en: [llength $enable_nets] buffers to the capture flops"

# Give the clock gates a stronger drive
# An ICGx1 feeding the buffers behind it adds about 80 ps, which the free branches then wait for.
set gate_master [$db findMaster $CLOCK_GATE_MASTER]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gates $inst
    }
}
puts "[llength $gates] clock gates now $CLOCK_GATE_MASTER"

# Give the clock muxes the fastest threshold, as every tree starts behind one
set mux_master [$db findMaster $CLOCK_MUX_MASTER]
foreach inst [find_insts *_clock_mux/u_and_or] {
    $inst swapMaster $mux_master
}
detailed_placement

# Build the trees
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -sink_clustering_buffer $CTS_SINK_BUFFERS \
    -max_skew $CTS_MAX_SKEW \
    -max_slew $CTS_MAX_SLEW -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the core gates one level earlier where their flops trail the tree
# The tree builder hangs a gate on a leaf buffer, so the flops behind it trail the others by the
# gate and its own buffers. One level up brings them back into the spread of the tree.
proc first_sink {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            return [plain_name $inst]/CLK
        }
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            return [first_sink [$output getNet]]
        }
    }
    return ""
}

set core_flops [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered]
set arrivals [lsort -real [lmap pin $core_flops {lindex [clock_arrival $pin slow] 0}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set pulled 0
foreach gate $gates {
    if {$gate in $sram_gates} {
        continue
    }
    set sink [first_sink [[$gate findITerm GCLK] getNet]]
    if {$sink eq "" || [get_pins $sink] ni $core_flops} {
        continue
    }
    set clock [$gate findITerm CLK]
    set leaf [driver_inst [$clock getNet]]
    set trail [expr {[lindex [clock_arrival [get_pins $sink] slow] 0] - $median}]
    if {$trail > $GATE_PULL_MARGIN && $leaf ne "" && [input_iterm $leaf] ne ""} {
        set upper [[input_iterm $leaf] getNet]
        $clock disconnect
        $clock connect $upper
        incr pulled
    }
}
puts [format "%d core clock gates clocked one level earlier (median flop arrival %.1f ps)" $pulled $median]
estimate_parasitics -placement

# Put a buffer in front of a clock input pin, at that pin's cell
proc insert_clock_delay {iterm master name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [[$iterm getInst] getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $output
    $iterm connect $output
    return [$delay findITerm A]
}

# Hang each lane's capture flops on one buffer beside its clock mux
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    lassign [pin_center [$block findBTerm "rx_clk\[$lane\]"]] x y
    set mux [lindex [find_insts u_lane$lane/u_rx_clock_mux/u_and_or] 0]
    set net [add_branch_buffer [[output_iterm $mux] getNet] $capture_pins($lane) u_lane$lane/capture_clock_buffer \
        [expr {$x + $CAPTURE_BUFFER_OFFSET}] $y $CAPTURE_BUFFER]
    set capture_driver($lane) [[lindex [find_insts u_lane$lane/capture_clock_buffer] 0] findITerm A]
}
detailed_placement
estimate_parasitics -placement

# Delay each capture driver toward the lane tree, within the capture insertion limit
# The flops behind the capture stage sit some 150 ps deeper, and every picosecond closer spares
# hold buffers on those paths.
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    for {set added 0} {1} {incr added} {
        set pin [get_pins [plain_name [[lindex $capture_pins($lane) 0] getInst]]/CLK]
        set late [lindex [clock_arrival $pin slow] 1]
        if {$late + $CAPTURE_DELAY_STEP > $CAPTURE_INSERTION_TARGET || $added == $CAPTURE_DELAY_BUFFERS} {
            break
        }
        set capture_driver($lane) [insert_clock_delay $capture_driver($lane) $CAPTURE_DELAY_BUFFER \
            u_lane$lane/capture_clock_delay$added]
        estimate_parasitics -placement
    }
    puts [format "lane %d: %d capture flops behind %d delay buffers, %.1f ps at slow" $lane \
        [llength $capture_pins($lane)] $added $late]
}

# Build the SRAM branch from the core clock mux
# A macro clock pin loads 25 fF, so each macro's own clock gate is its leaf, moved beside the pin.
# Three levels of strong buffers above the gates reach every macro before the flop tree does.
set core_mux [lindex [find_insts u_core_clock_mux/u_and_or] 0]
set core_root [[output_iterm $core_mux] getNet]
set branch_net(root) $core_root
foreach {name master location parent leaf patterns} $SRAM_BRANCH {
    set branch_net($name) [add_branch_buffer $branch_net($parent) {} $name {*}$location $master]
    foreach pattern $patterns {
        foreach inst [find_insts $pattern] {
            set gate $sram_gate([$inst getName])
            lassign [[$inst findITerm clk] getAvgXY] found x y
            $gate swapMaster [$db findMaster $leaf]
            $gate setLocation [expr {$x + [dbu $SRAM_LEAF_OFFSET]}] $y
            $gate setPlacementStatus PLACED
            [$gate findITerm CLK] connect $branch_net($name)
        }
    }
}
foreach inst $macros {
    if {[[$sram_gate([$inst getName]) findITerm CLK] getNet] eq "NULL"} {
        utl::error FLW 41 "[plain_name $inst] has no place on the SRAM branch"
    }
}
detailed_placement
estimate_parasitics -placement

# Registers that drive macro inputs, whose clock the SRAM branch must lead
set driving {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            foreach start [get_fanin -to [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]] -startpoints_only -flat] {
                if {[string match */CLK [get_full_name $start]]} {
                    dict set driving [get_full_name $start] 1
                }
            }
        }
    }
}
set driving [get_pins [dict keys $driving]]
puts "[llength $driving] registers drive macro inputs"

# Lead of the SRAM branch: earliest driving register less the latest macro clock pin
proc sram_lead {scene} {
    set earliest 1e9
    foreach pin $::driving {
        set earliest [expr {min($earliest, [lindex [clock_arrival $pin $scene] 0])}]
    }
    set first 1e9
    set last -1e9
    foreach inst $::macros {
        lassign [clock_arrival [get_pins [plain_name $inst]/clk] $scene] early late
        set first [expr {min($first, $early)}]
        set last [expr {max($last, $late)}]
    }
    return [list [expr {$earliest - $last}] $first $last $earliest]
}

# Latest arrival at the core flops
proc core_insertion {scene} {
    set latest 0.0
    foreach pin $::core_flops {
        set latest [expr {max($latest, [lindex [clock_arrival $pin $scene] 1])}]
    }
    return $latest
}

# Delay the flop tree behind the core mux toward the lead that the SRAM branch needs
# The macro branch keeps its place at the mux, so each buffer ahead of the flop tree adds to the
# lead. The core insertion limit stops it first on this floorplan, and hold repair then covers
# what is left on the macro inputs.
foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal] && [plain_name [$iterm getInst]] ne [lindex $SRAM_BRANCH 0]} {
        set tree_root $iterm
    }
}
for {set added 0} {1} {incr added} {
    lassign [sram_lead fast] lead_fast
    lassign [sram_lead slow] lead first last earliest
    set insertion [core_insertion slow]
    puts [format "SRAM branch %.1f to %.1f ps, earliest driving register %.1f ps, core insertion %.1f ps, lead %.1f ps (%.1f ps at fast)" \
        $first $last $earliest $insertion $lead $lead_fast]
    if {$lead_fast >= $SRAM_LEAD_FAST || $insertion + $SRAM_LEAD_STEP > $CORE_INSERTION_BUDGET} {
        break
    }
    set tree_root [insert_clock_delay $tree_root $SRAM_LEAD_BUFFER core_tree_delay$added]
    detailed_placement
    estimate_parasitics -placement
}

# Split the leaves whose registers see a slow edge
# The tree builder found no room for more leaves in the full lane bands, and a leaf on 32 flops
# spread along a lane gave 67 ps at TT, over the 60 ps limit on clock pins. The wire sets that edge,
# so the far half of the flops gets a second leaf of the same cell beside them.
set split 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CTS_BUFFERS || [output_iterm $inst] eq "" || [[output_iterm $inst] getNet] eq "NULL"} {
        continue
    }
    set worst 0.0
    set sinks {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            set worst [expr {max($worst, [get_property [get_pins [plain_name [$iterm getInst]]/CLK] slew_max])}]
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    if {$worst <= $CLOCK_LEAF_SLEW || [llength $sinks] < 4} {
        continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    lassign [[output_iterm $inst] getAvgXY] found driver_x driver_y
    set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
    set ordered [lsort -integer -index $axis $sinks]
    set half [expr {[llength $ordered] / 2}]
    set near [lrange $ordered 0 [expr {$half - 1}]]
    set far [lrange $ordered $half end]
    if {abs([lindex $near 0 $axis] - $driver_at) > abs([lindex $far end $axis] - $driver_at)} {
        lassign [list $far $near] near far
    }
    set pins [lmap sink $far {lindex $sink 2}]
    foreach pin $pins {
        $pin disconnect
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 0}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / [llength $far]}]
    add_branch_buffer [[input_iterm $inst] getNet] $pins [plain_name $inst]_split [um $x] [um $y] \
        [[$inst getMaster] getName]
    incr split
}
puts "$split clock leaves split"
detailed_placement
estimate_parasitics -placement

# Delay the clock of the registers that feed only macro inputs
# The flop tree reaches them up to 30 ps before the SRAM branch at the fast corner, and most write
# data bits then took a hold buffer at their macro. A buffer in front of each leaf's share of them
# moves them later, kept within the core insertion budget at the slow corner.
proc feeds_only_macros {register} {
    set frontier [list [[output_iterm $register] getNet]]
    set macro_loads 0
    set seen 0
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [incr seen] > 256} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                incr macro_loads
            } elseif {[$load findITerm CLK] ne "NULL"} {
                if {$load ne $register && [[$iterm getMTerm] getName] ne "SI"} {
                    return 0
                }
            } else {
                lappend frontier [[output_iterm $load] getNet]
            }
        }
    }
    return [expr {$macro_loads > 0}]
}

set driving_names [dict create]
foreach pin $driving {
    dict set driving_names [get_full_name $pin] 1
}
lassign [sram_lead fast] lead_fast first_fast last_fast
set leaf_shares [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![dict exists $driving_names "[plain_name $inst]/CLK"] || ![feeds_only_macros $inst]} {
        continue
    }
    if {[lindex [clock_arrival [get_pins [plain_name $inst]/CLK] fast] 0] < $last_fast} {
        dict lappend leaf_shares [[$clock_pin getNet] getName] $clock_pin
    }
}
set delays {}
foreach {leaf pins} $leaf_shares {
    set net [$block findNet $leaf]
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        $pin disconnect
    }
    set name sram_driver_delay[llength $delays]
    add_branch_buffer $net $pins $name [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] [lindex $SRAM_DRIVER_DELAY_BUFFERS 0]
    lappend delays [list [$block findInst $name] $net $pins]
}
detailed_placement
estimate_parasitics -placement

# Step each delay to a faster cell, or take it out, until its registers meet the budget
set kept 0
foreach delay $delays {
    lassign $delay buffer net pins
    foreach master $SRAM_DRIVER_DELAY_BUFFERS {
        $buffer swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set late 0.0
        foreach pin $pins {
            set late [expr {max($late, [lindex [clock_arrival [get_pins [plain_name [$pin getInst]]/CLK] slow] 1])}]
        }
        if {$late <= $SRAM_DRIVER_INSERTION_BUDGET} {
            break
        }
    }
    if {$late > $SRAM_DRIVER_INSERTION_BUDGET} {
        set output [[$buffer findITerm Y] getNet]
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        continue
    }
    incr kept
    puts [format "%s: %d registers, %s, %.1f ps at slow" [plain_name $buffer] [llength $pins] \
        [[$buffer getMaster] getName] $late]
}
puts "[llength $delays] leaves hold registers that feed only macro inputs ahead of the SRAM branch, $kept delayed"
detailed_placement
estimate_parasitics -placement

# Time port budgets against the built tree
# The SDC takes the mean arrival at the registers once the tree is marked built.
set ::clock_tree_built 1
read_sdc -mode func $FLOW_SDC
source $SET_RC_TCL
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_propagated_clock [all_clocks]

# Add the shift mode at both corners
# Its scan clocks are generated on the mux outputs, which the tree builder refuses, so the mode
# joins only once the trees stand.
read_shift_mode
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Leave the lane capture paths out of repair
exclude_lane_capture_paths
estimate_parasitics -placement
report_clock_slack

# Repair slew and load with the test controls' case analysis lifted
# Sign-off judges slew on the scan_mode and scan_en trees although both modes hold them constant,
# and repair does not see a constant net.
hold_spare_flops
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_mode scan_en}]
}
repair_design -case_ports
set_mode shift
set_case_analysis 1 [get_ports scan_mode]
set_mode func
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Repair setup, then hold with a margin, in both modes at both corners
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN -repair_tns $TNS_END_PERCENT -max_utilization $MAX_REPAIR_UTILIZATION
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_utilization $MAX_REPAIR_UTILIZATION
detailed_placement
optimize_mirroring
release_spare_flops
global_connect

# Check placement and report the trees and timing
check_placement -verbose -report_file_name $BUILD_DIR/reports/7_cts_placement.rpt
estimate_parasitics -placement
report_clock_slack $BUILD_DIR/reports/7_cts_slack.rpt
foreach scene {slow fast} {
    report_checks -path_delay min -group_path_count 5 -scene $scene -format full_clock_expanded \
        > $BUILD_DIR/reports/7_cts_hold_$scene.rpt
    report_checks -path_delay max -group_path_count 5 -scene $scene -format full_clock_expanded \
        > $BUILD_DIR/reports/7_cts_setup_$scene.rpt
}
report_clock_skew > $BUILD_DIR/reports/7_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_cts -out_file $BUILD_DIR/reports/7_cts_tree.rpt
report_layout_figures $BUILD_DIR/reports/7_cts_figures.rpt

save_stage 7_cts

