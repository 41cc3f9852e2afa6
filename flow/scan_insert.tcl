# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_db $BUILD_DIR/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Enable net from the port
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# Replace a flop by its twin in place, keeping name, place, fence and nets
# The odb master swap refuses masters with more pins, so a new instance takes over.
proc replace_flop {inst master scan_en} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set twin [odb::dbInst_create $block $master ${name}_scan]
    $twin setOrient [$inst getOrient]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus [$inst getPlacementStatus]
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $twin
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_en
}

# Swap every flop but the reset synchronisers' for its scan twin, which keeps QN
set swapped [dict create]
set kept {}
set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $SCAN_SWAP {
        if {[regsub "^${plain}(\\d)_" $master "${scan}\\1_" twin]} {
            break
        }
        set twin ""
    }
    set excluded 0
    foreach pattern $SCAN_EXCLUDE {
        if {[string match $pattern [plain_name $inst]]} {
            set excluded 1
        }
    }
    if {[string match DFF* $master] && $twin eq ""} {
        if {$excluded} {
            lappend kept [plain_name $inst]
        } else {
            lappend missing "[plain_name $inst] ($master)"
        }
        continue
    }
    if {$twin eq "" || $excluded} {
        if {$twin ne ""} {
            lappend kept [plain_name $inst]
        }
        continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        lappend missing "[plain_name $inst] ($master, no $twin)"
        continue
    }
    replace_flop $inst $twin_master $scan_en
    dict incr swapped $twin
}
global_connect

dict for {master count} $swapped {
    puts [format "swapped %5d flops to %s" $count $master]
}
puts "kept [llength $kept] reset synchroniser flops"
if {[llength $missing] > 0} {
    puts "flops without a scan twin:"
    foreach name [lrange $missing 0 19] {
        puts "  $name"
    }
    utl::error FLW 10 "[llength $missing] flops have no scan twin"
}

save_stage 4_scan
