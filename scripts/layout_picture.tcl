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
# Draw at 0.25 um a pixel, the coarsest scale at which the viewer still draws each cell
file mkdir [file dirname $image]
save_image -resolution 0.25 {*}$options $image
puts "wrote $image from $def_file"
