# Spare cell groups

proc spare_box_text {box} {
    return [format "%.4f %.4f %.4f %.4f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Describe the rows and everything already on them
set spare_layout $BUILD_DIR/reports/spare_layout.txt
set out [open $spare_layout w]
set rows [$block getRows]
puts $out "site [um [[[lindex $rows 0] getSite] getWidth]]"
foreach row $rows {
    puts $out "row [spare_box_text [$row getBBox]]"
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro [spare_box_text [$inst getBBox]]"
    } else {
        puts $out "block [spare_box_text [$inst getBBox]]"
    }
    if {[regexp {^u_lane\d+/rx_(data|start)_(rise|fall)_q} [plain_name $inst]]} {
        puts $out "capture [spare_box_text [$inst getBBox]]"
    }
}
foreach blockage [$block getBlockages] {
    puts $out "block [spare_box_text [$blockage getBBox]]"
}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        puts $out "region [$region getName] [spare_box_text $boundary]"
    }
}
close $out

# Split a group over two rows
set spare_kinds {}
set total 0
foreach {kind master count} $SPARE_CELLS {
    set width [[[ord::get_db] findMaster $master] getWidth]
    for {set index 1} {$index <= $count} {incr index} {
        lappend spare_kinds [list ${kind}_$index $master $width]
        set total [expr {$total + $width}]
    }
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set group_width [expr {(($total / 2 + $site_width - 1) / $site_width) * $site_width}]
set lower {}
set upper {}
set lower_width 0
foreach cell $spare_kinds {
    lassign $cell name master width
    if {$lower_width + $width <= $group_width} {
        lappend lower $cell
        incr lower_width $width
    } else {
        lappend upper $cell
    }
}
set upper_width [tcl::mathop::+ 0 {*}[lmap cell $upper {lindex $cell 2}]]
while {$upper_width > $group_width} {
    incr group_width $site_width
}

# Cover the rows with groups
set spare_places $BUILD_DIR/reports/spare_places.txt
if {[catch {exec python3 [file join [file dirname [info script]] spare_cover.py] cover --layout $spare_layout \
        --limit $SPARE_REACH --margin $SPARE_REACH_MARGIN --width [um $group_width] --step $SPARE_CANDIDATE_STEP \
        --sample $SPARE_SAMPLE_STEP --out $spare_places 2>@1} log]} {
    puts $log
    utl::error FLW 70 "no cover of the rows by spare groups"
}
puts $log

# Place, tie and fix each group
set row_at [dict create]
foreach row $rows {
    dict set row_at [[$row getBBox] yMin] $row
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set spare_list [open $BUILD_DIR/spares.txt w]
set group_count 0
set places [open $spare_places]
while {[gets $places line] >= 0} {
    lassign $line group x y class
    set y [dbu $y]
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    set members {}
    foreach cells [list $lower $upper] row_y [list $y [expr {$y + $row_height}]] {
        set orient [[dict get $row_at $row_y] getOrient]
        set left [dbu $x]
        foreach cell $cells {
            lassign $cell name master width
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$name]
            $inst setOrient $orient
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            incr left $width
            lappend members $inst
            puts $spare_list [format "%s %s %d %d %s" [$inst getName] $master {*}[$inst getLocation] $orient]
        }
    }
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match *_tie_* [$inst getName]])} {
                $iterm connect $tie_net
            }
        }
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    if {$class ne "open" && ![string match channel* $class]} {
        set region_group [$block findGroup $class]
        if {$region_group eq "NULL"} {
            utl::error FLW 71 "spare group $group lies in $class, which has no group"
        }
        foreach inst $members {
            $region_group addInst $inst
        }
    }
    incr group_count
}
close $places
close $spare_list
puts [format "spares: %d groups of %d cells, %.2f x %.2f um each" $group_count [llength $spare_kinds] \
    [um $group_width] [um [expr {2 * $row_height}]]]
