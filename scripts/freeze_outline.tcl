# Outline at RTL freeze

set settings [expr {[info exists ::env(OUTLINE_SETTINGS)] ? $::env(OUTLINE_SETTINGS) : "flow/settings.tcl"}]
set db_file [expr {[info exists ::env(OUTLINE_DB)] ? $::env(OUTLINE_DB) : "build/flow/final.odb"}]
source $settings
read_db $db_file
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Measure the standard-cell area S, taps and tie cells included, fill and macros left out
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        incr fill
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macros != 15 || $cells == 0} {
    puts "FAIL  expected 15 macros and some cells, found $macros macros and $cells cells"
    exit 1
}

# Derive the outline as the specification fixes it at RTL freeze (Floorplan, Main sizes)
# A = (S + macro area) / 0.52, and the L keeps the trial outline's proportions: the bounding square's
# side is the square root of A / 0.82, and the notch takes 40% of the width and 45% of the height.
set utilization 0.52
set l_share 0.82
set notch_width_share 0.40
set notch_height_share 0.45
set outline [expr {($cell_area + $macro_area) / $utilization}]
set side [expr {sqrt($outline / $l_share)}]
set trial [expr {$DIE_WIDTH * $DIE_HEIGHT - ($DIE_WIDTH - $NOTCH_X) * ($DIE_HEIGHT - $NOTCH_Y)}]

puts [format "layout                      %s" $db_file]
puts [format "standard cells and taps     %d cells, S = %.0f um2 (%d fill cells left out)" $cells $cell_area $fill]
puts [format "macros                      %d, %.0f um2" $macros $macro_area]
puts [format "utilisation of the trial L  %.1f%% of %.0f um2" [expr {100.0 * ($cell_area + $macro_area) / $trial}] $trial]
puts [format "outline at 52%%              A = %.0f um2" $outline]
puts [format "bounding box                %.1f x %.1f um" $side $side]
puts [format "notch (northeast)           %.1f x %.1f um, from x %.1f and y %.1f to the corner" \
    [expr {$notch_width_share * $side}] [expr {$notch_height_share * $side}] \
    [expr {(1.0 - $notch_width_share) * $side}] [expr {(1.0 - $notch_height_share) * $side}]]
