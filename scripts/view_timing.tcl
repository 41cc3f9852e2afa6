# Port groups and sign-off figures for the views' timing read-backs

# Read sign-off's worst slacks and each endpoint's worst path, in ps
# Rows: slack SIDE CHECK PORT SLACK ENDPOINT STARTPOINT, and worst SIDE SLACK, in ns. Returns
# {worst {max PS min PS} ends {max {{PS ENDPOINT STARTPOINT} ...} min {...}}}.
proc read_signoff_facts {file} {
    if {![file readable $file]} {
        error "sign-off's timing figures $file are missing"
    }
    set worst [dict create]
    set ends {max {} min {}}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
            worst {
                if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
                    close $channel
                    error "unreadable line in $file: $line"
                }
                dict set worst [lindex $fields 1] [expr {1000.0 * [lindex $fields 2]}]
            }
            slack {
                lassign $fields - side role - slack endpoint startpoint
                if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
                    close $channel
                    error "unreadable line in $file: $line"
                }
                dict lappend ends $side [list [expr {1000.0 * $slack}] $endpoint $startpoint]
            }
        }
    }
    close $channel
    foreach side {max min} {
        if {![dict exists $worst $side] || [llength [dict get $ends $side]] == 0} {
            error "$file has no $side slack"
        }
    }
    return [dict create worst $worst ends $ends]
}

# Port groups: name, the end of a path that the port is (start or end), the ports
proc port_groups {} {
    set groups {}
    foreach lane {0 1 2 3 4 5} {
        set patterns [list "rx_start\[$lane\]"]
        for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
            lappend patterns "rx_data\[$bit\]"
        }
        lappend groups [list "lane $lane inputs" start [port_names $patterns]]
    }
    lappend groups [list "tx outputs" end [port_names {tx_data[*] tx_start}]]
    lappend groups [list "tx strobe" start [port_names {tx_frame_strobe}]]
    lappend groups [list "register inputs" start [port_names {reg_req reg_write reg_addr[*] reg_wdata[*]}]]
    lappend groups [list "register outputs" end [port_names {reg_ack reg_rdata[*]}]]
    lappend groups [list "reset inputs" start [port_names {core_rst_n tx_rst_n rx_rst_n[*]}]]
    lappend groups [list "lane alarms" end [port_names {lane_alarm[*]}]]
    lappend groups [list "scan inputs" start [port_names {scan_in[*]}]]
    lappend groups [list "scan outputs" end [port_names {scan_out[*]}]]
    return $groups
}

proc port_names {patterns} {
    lsort [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Worst slack of the rows whose path starts or ends at one of NAMES, or empty
# With CLOCK, only endpoints that endpoint_clock gives that clock count.
proc group_worst {rows kind names {clock ""}} {
    set worst ""
    foreach row $rows {
        lassign $row slack endpoint startpoint
        set port [expr {$kind eq "start" ? $startpoint : $endpoint}]
        if {$port ni $names} {
            continue
        }
        if {$clock ne "" && [endpoint_clock $endpoint] ne $clock} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Link the timing model LIBERTY as u_cmux in a top with the ports of NETLIST, written to TOP_FILE
proc link_model_top {liberty netlist top_file} {
    read_liberty $liberty
    set channel [open $netlist]
    set header {}
    while {[gets $channel line] >= 0 && ![regexp {^\s*wire } $line]} {
        lappend header $line
    }
    close $channel
    set header [regsub {^module cmux } [join $header "\n"] "module cmux_top "]
    set connections {}
    foreach {match port} [regexp -all -inline -line {^\s*(?:input|output|inout)\s*(?:\[[^\]]*\])?\s*(\w+);} $header] {
        lappend connections ".$port\($port\)"
    }
    set channel [open $top_file w]
    puts $channel "$header\n cmux u_cmux ([join $connections {, }]);\nendmodule"
    close $channel
    read_verilog $top_file
    link_design cmux_top
}
