# Power grid

source [file join [file dirname [info script]] common.tcl]

read_db $BUILD_DIR/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, an M5 and M6 mesh, and an M8 and M9 mesh whose M9 straps are the pins.
# M7 carries signals only, so M5 reaches M8 through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
foreach layer {M5 M6 M8 M9} {
    set strap [set PDN_$layer]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than the generated arrays, which break the kit's cut spacing,
# and keep the stacks' M6 pads within M6's maximum width
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $PDN_CUT_PITCH_V6 -max_rows $PDN_STACK_ROWS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_CUT_PITCH_V8

# SRAM supply pins on M4, reached by the M5 straps over them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $MACRO_PLACE_HALO
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check both nets
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $BUILD_DIR/reports/grid_$net.rpt
}

save_stage 3_pdn
