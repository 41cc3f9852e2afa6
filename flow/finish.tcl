# Fill, final views and GDS

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $BUILD_DIR/9_hold.odb
set block [ord::get_db_block]

# Fill every gap in the rows
filler_placement $FILL_CELLS
global_connect
check_placement -verbose -report_file_name $BUILD_DIR/reports/final_placement.rpt

# Check that no row keeps a gap, summing row and cell widths on each row line
set row_width [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set covered [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [dict exists $row_width [$box yMin]]} {
        dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
    }
}
set gaps 0
dict for {y width} $row_width {
    if {![dict exists $covered $y] || [dict get $covered $y] < $width} {
        incr gaps
    }
}
puts "[dict size $row_width] row lines, $gaps with a gap"
if {$gaps > 0} {
    utl::error FLW 60 "$gaps row lines keep a gap after fill"
}

# Write the database, DEF and netlist
write_db $BUILD_DIR/final.odb
write_def $BUILD_DIR/final.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $BUILD_DIR/final.v

# Stream the GDS with the kit's cell layouts, the macros staying black boxes
set command [list $::env(PYTHON_EXE) [file join [file dirname [info script]] merge_gds.py] \
    --def $BUILD_DIR/final.def --top [$block getName] --tech $KLAYOUT_TECH --out $BUILD_DIR/final.gds]
foreach lef [concat [list $TECH_LEF] $SC_LEF $ADDITIONAL_LEFS] {
    lappend command --lef [file normalize $lef]
}
foreach gds $GDS_FILES {
    lappend command --gds $gds
}
foreach master $MACRO_MASTERS {
    lappend command --empty $master
}
puts [exec {*}$command 2>@1]
puts [format "stage final done in %d s" [expr {[clock seconds] - $stage_start}]]
