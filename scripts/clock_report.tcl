# Lane and clock tree report

source flow/settings.tcl
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT_FILE)] ? $::env(CLOCK_REPORT_FILE) : "$build_dir/views/clock_report.txt"}]

# Limits in ps, from the specification's clock tree targets
# CLOCK_REPORT_LIMITS can tighten them by name, as in "capture_spread 1".
set limits [dict create \
    capture_insertion 150 capture_spread 20 capture_band 50 \
    tree_insertion 350 tree_skew 80 sram_spread 30 sram_hold_buffers 250]
if {[info exists ::env(CLOCK_REPORT_LIMITS)]} {
    foreach {name value} $::env(CLOCK_REPORT_LIMITS) {
        if {![dict exists $limits $name]} {
            error "no limit named $name"
        }
        dict set limits $name $value
    }
}

# Load the routed layout at the slow and fast corners with extracted parasitics
puts "reading $database"
define_corners slow fast
foreach lib $LIB_FILES {
    read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/cmux_func.sdc"}]
source $SET_RC_TCL
set_propagated_clock [all_clocks]
puts "extracting parasitics"
extract_parasitics -ext_model_file $RCX_RULES -for_timing
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Early and late arrival at a pin for a clock edge (^ or v) and a transition there (r or f)
proc arrival {pin scene edge transition} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    foreach line [split $text "\n"] {
        if {[regexp {\(\S+ ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> at rise_early rise_late fall_early fall_late]
                && $at eq $edge} {
            return [expr {$transition eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
        }
    }
    return {}
}

# Lists of numbers
proc maximum {values} {
    return [tcl::mathfunc::max {*}$values]
}

proc minimum {values} {
    return [tcl::mathfunc::min {*}$values]
}

set lines {}
set failures 0

proc judge {name value limit sense text {unit ps}} {
    set ok [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
    set line [format "%-4s %-44s %8.1f %-3s (limit %s %s)" [expr {$ok ? "ok" : "FAIL"}] $text $value $unit \
        [expr {$sense eq "max" ? "at most" : "at least"}] $limit]
    lappend ::lines $line
    puts $line
    if {!$ok} {
        incr ::failures
    }
}

# Lane capture flops, from the rx_clk pin through the scan mux to CK, and from each data pin to D
for {set lane 0} {$lane < $LANE_COUNT} {incr lane} {
    set clock_port [get_ports "rx_clk\[$lane\]"]
    set half [expr {[get_property [get_clocks rx_clk$lane] period] / 2.0}]
    foreach scene {slow fast} {
        set insertions {}
        set offsets {}
        foreach pattern {rx_data_rise_q* rx_start_rise_q* rx_data_fall_q* rx_start_fall_q*} {
            set edge [expr {[string match *fall* $pattern] ? "v" : "^"}]
            set transition [expr {$edge eq "v" ? "f" : "r"}]
            set source [lindex [arrival $clock_port $scene $edge $transition] 1]
            foreach flop [get_cells u_lane$lane/$pattern] {
                set name [get_full_name $flop]
                set clock [expr {[lindex [arrival [get_pins $name/CLK] $scene $edge $transition] 1] - $source}]
                lappend insertions $clock
                set data_port [get_ports -of_objects [get_nets -of_objects [get_pins $name/D]]]
                if {$data_port eq ""} {
                    set data_port [lindex [get_fanin -to [get_pins $name/D] -startpoints_only -flat] 0]
                }
                set data {}
                foreach kind {r f} {
                    set at_port [lindex [arrival $data_port $scene ^ $kind] 1]
                    set at_pin [lindex [arrival [get_pins $name/D] $scene ^ $kind] 1]
                    lappend data [expr {$at_pin - $at_port}]
                }
                lappend offsets [expr {[maximum $data] - $clock}]
            }
        }
        set count [llength $insertions]
        judge capture_insertion [maximum $insertions] [dict get $limits capture_insertion] max \
            "lane $lane $scene capture insertion ($count flops)"
        judge capture_spread [expr {[maximum $insertions] - [minimum $insertions]}] \
            [dict get $limits capture_spread] max "lane $lane $scene capture spread"
        judge capture_band [expr {[maximum $offsets] - [minimum $offsets]}] \
            [dict get $limits capture_band] max "lane $lane $scene data to D minus clock to CK band"
    }
}

# Core and tx trees over their flip-flops, clock gates and macros left out
foreach clock_name {core_clk tx_clk} {
    set source_port [get_ports $clock_name]
    set flops [all_registers -rise_clock [get_clocks $clock_name] -clock_pins -edge_triggered]
    foreach scene {slow fast} {
        set source [lindex [arrival $source_port $scene ^ r] 1]
        set late {}
        foreach pin $flops {
            set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
            if {$master in $::MACRO_MASTERS || [string match ICG* $master]} {
                continue
            }
            set at [arrival $pin $scene ^ r]
            if {$at ne ""} {
                lappend late [expr {[lindex $at 1] - $source}]
            }
        }
        judge tree_insertion [maximum $late] [dict get $limits tree_insertion] max \
            "$clock_name $scene insertion ([llength $late] flops)"
        judge tree_skew [expr {[maximum $late] - [minimum $late]}] [dict get $limits tree_skew] max \
            "$clock_name $scene skew"
    }
}

# SRAM branch: spread over the macro clock pins, and its lead on the registers that drive macro inputs
set macros {}
set driving {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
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
puts "[dict size $driving] registers drive the inputs of [llength $macros] macros"
foreach scene {slow fast} {
    set early {}
    set late {}
    foreach inst $macros {
        lassign [arrival [get_pins [plain_name $inst]/clk] $scene ^ r] first last
        lappend early $first
        lappend late $last
    }
    set registers [lmap pin [dict keys $driving] {lindex [arrival [get_pins $pin] $scene ^ r] 0}]
    judge sram_spread [expr {[maximum $late] - [minimum $late]}] [dict get $limits sram_spread] max \
        "SRAM clock pins $scene spread"
    set lead [expr {[minimum $registers] - [maximum $late]}]
    set line [format "info %-44s %8.1f ps" "SRAM branch lead at $scene" $lead]
    lappend lines $line
    puts $line
}

# Count the hold buffers on macro inputs, walking back through buffers from each input
set hold_buffers [dict create]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            if {[string match hold* [plain_name $driver]]} {
                dict set hold_buffers [plain_name $driver] 1
            }
            set net [[$driver findITerm A] getNet]
        }
    }
}
judge sram_hold_buffers [dict size $hold_buffers] [dict get $limits sram_hold_buffers] max \
    "hold buffers on macro inputs" buffers

# Write the report and fail on a missed limit
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Lane and clock tree report of $database"
puts $channel "Late arrivals with the derates, from each clock pin, at the slow and fast corners."
puts $channel [join $lines "\n"]
close $channel
puts "wrote $report_file"
if {$failures > 0} {
    puts "$failures limits missed"
    exit 1
}
puts "every limit met"
