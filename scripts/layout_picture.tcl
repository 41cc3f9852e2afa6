# Layout picture

source flow/settings.tcl
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/flow/6_place.def"}]
set image [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "runs/layout_place.png"}]

# Read the kit views and the placed design
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $def_file

# Show cells, macros, regions and the M9 straps, with the lower grid and vias hidden
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
# Mark each spare group with a box on the Pad layer, which the picture alone holds
set block [ord::get_db_block]
set pad [[[ord::get_db] getTech] findLayer Pad]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x1 y1 x2 y2
            dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
dict for {group box} $groups {
    lassign $box x1 y1 x2 y2
    odb::dbObstruction_create $block $pad [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}
puts "[dict size $groups] spare groups marked"

# Draw at 0.25 um a pixel, the coarsest scale at which the viewer still draws each cell
file mkdir [file dirname $image]
save_image -resolution 0.25 {*}$options $image
puts "wrote $image from $def_file"
