# Synthesis of cmux

# Take settings, libraries and sources from the make rule
set libraries {}
set lefs {}
set sources {}
foreach word $argv {
    if {[regexp {^(depth|threads|out|sdc)=(.*)$} $word -> key value]} {
        set setting($key) $value
    } elseif {[regexp {^lib=(.*)$} $word -> value]} {
        lappend libraries $value
    } elseif {[regexp {^lef=(.*)$} $word -> value]} {
        lappend lefs $value
    } else {
        lappend sources $word
    }
}
puts "synth: LANE_FIFO_DEPTH $setting(depth), [llength $sources] sources, $setting(threads) threads"

set_thread_count $setting(threads)

# Name flattened instances with a slash, as the constraints and layout scripts do
set_flatten_separator /

# Read cells of three thresholds and the macros, whose Liberty comes last
foreach library $libraries {
    read_liberty $library
}
read_lef $lefs

# Bar the kit's usual cells and the Q flops. DFFHQx4 and DFFLQx4 have no scan twin,
# so every register must map to a QN flop that the scan swap turns into SDFH or SDFL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Keep every register under its source name and in its own polarity, so the register
# check of sign-off and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_rtl -top cmux -parameter LANE_FIFO_DEPTH=$setting(depth) $sources
link_design

read_sdc -read_dir /opt/signoff $setting(sdc)

# Keep clock gates, clock muxes and their inverters as instantiated
set kept_cells [get_cells -hierarchical {*u_icg *u_and_or *u_select_inv}]
puts "synth: [llength $kept_cells] instantiated clock cells kept"
set_dont_touch $kept_cells

synthesize -effort high -stages $setting(out)/stages
report_results
report_checks -path_count 3

write_netlist -flat $setting(out)/cmux.v

# Count cells, flops, area and thresholds for the report
set cells 0
set flops 0
set macros 0
set area 0.0
array set threshold {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    if {[regexp {^(DFF|SDF)} $reference]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $reference -> flavour]} {
        incr threshold($flavour)
    }
}
set standard_cells [expr {$cells - $macros}]

set report [open $setting(out)/cmux_cells.rpt w]
puts $report "LANE_FIFO_DEPTH  $setting(depth)"
puts $report "cells            $cells"
puts $report "standard cells   $standard_cells"
puts $report "macros           $macros"
puts $report "flops            $flops"
puts $report [format "area             %.1f um2" $area]
foreach flavour {R L SL} name {RVT LVT SLVT} {
    puts $report [format "%-16s %d (%.1f%%)" $name $threshold($flavour) \
        [expr {100.0 * $threshold($flavour) / max(1, $standard_cells)}]]
}
puts $report [format "worst slack      %.1f ps" [worst_slack -max]]
close $report
