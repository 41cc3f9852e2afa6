# Lane capture arrivals

source flow/settings.tcl
set corner $::env(CAPTURE_CORNER)
set libraries [dict create slow $LIB_FILES fast $FAST_LIB_FILES]

# Read the layout at one corner with sign-off's parasitics
foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}
read_db $::env(CAPTURE_DB)
set ::clock_tree_built 1
read_sdc constraints/cmux_func.sdc
source $SET_RC_TCL
set_propagated_clock [all_clocks]
read_spef $::env(CAPTURE_SPEF)

# Write the latest and earliest arrival at D and CLK of every lane capture flop
set count 0
set channel [open $::env(CAPTURE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_lane[0-5]/rx_(data|start)_} $name]} {
        continue
    }
    foreach pin {D CLK} {
        set sta_pin [get_pins "[$inst getName]/$pin"]
        puts $channel [format "%s/%s\t%.4f\t%.4f" $name $pin [get_property $sta_pin arrival_max] \
            [get_property $sta_pin arrival_min]]
        incr count
    }
}
close $channel
if {$count == 0} {
    puts "FAIL capture arrivals: no lane capture flop found"
    exit 1
}
puts "capture arrivals: $count pins at the $corner corner written to $::env(CAPTURE_OUT)"
