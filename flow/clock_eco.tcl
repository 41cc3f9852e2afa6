# Clock leaf ECO

source [file join [file dirname [info script]] common.tcl]

# Time the routed layout on its extracted parasitics at the slow corner
# The clock tree stage's estimate reads a leaf wire too short where the tree builder left the buffer
# far from its flops. In r11 such a leaf, 77 um out of its lane's band, gave 83.6 ps of slew at TT.
define_corners slow
foreach lib $LIB_FILES {
    read_liberty -corner slow $lib
}
read_db $BUILD_DIR/8_route.odb
set ::clock_tree_built 1
read_sdc $FLOW_SDC
source $SET_RC_TCL
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_propagated_clock [all_clocks]
read_spef $BUILD_DIR/8_route.spef

# Each cell's master and place, to find the nets that the move touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Move each leaf whose flops see more than CLOCK_LEAF_SLEW to the centroid of those flops
set pulled {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CTS_BUFFERS} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL"} {
        continue
    }
    set worst 0.0
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$sink findITerm GCLK] eq "NULL"} {
            set pin [get_pins [string map {\\ {}} [$sink getName]]/CLK]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 4 || $worst <= $CLOCK_LEAF_SLEW} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend pulled [$inst getName]
    puts [format "clock leaf %s: %d flops at %.1f ps, moved %.1f um to (%.1f, %.1f)" [$inst getName] \
        [llength $xs] $worst [um [expr {abs($x - $old_x) + abs($y - $old_y)}]] [um $x] [um $y]]
}
puts "[llength $pulled] clock leaves pulled to their flops"

# Copy the routed layout through when no leaf moved
# The copy keeps the source's date, so each copy is dated now, or make would see the stage as stale.
if {[llength $pulled] == 0} {
    foreach suffix {odb def spef} {
        file copy -force $BUILD_DIR/8_route.$suffix $BUILD_DIR/8_clock.$suffix
        file mtime $BUILD_DIR/8_clock.$suffix [clock seconds]
    }
    puts [format "stage 8_clock done in %d s" [expr {[clock seconds] - $stage_start}]]
    exit
}

# Legalise, then route every net of a moved cell again
global_route -start_incremental
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict get $before [$inst getName]] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $BUILD_DIR/reports/8_clock_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $DRT_END_ITERATION -verbose 1
global_connect

# Save before extraction, which drops the router's patches
# The timing ECO that follows repairs on the parasitics extracted here, after the move.
save_stage 8_clock
extract_parasitics -ext_model_file $RCX_RULES
write_spef $BUILD_DIR/8_clock.spef
read_spef $BUILD_DIR/8_clock.spef
foreach name $pulled {
    set inst [$block findInst $name]
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$sink findITerm GCLK] eq "NULL"} {
            set worst [expr {max($worst, [get_property [get_pins [string map {\\ {}} [$sink getName]]/CLK] slew_max])}]
        }
    }
    puts [format "clock leaf %s: %.1f ps at the slow corner after the move" $name $worst]
}
