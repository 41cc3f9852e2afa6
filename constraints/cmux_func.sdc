# Functional mode

# Core clock
create_clock -name core_clk -period 930 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2 3 4 5} {
    create_clock -name rx_clk$lane -period 4069 [get_ports "rx_clk\[$lane\]"]
}
set_clock_uncertainty -setup 80 [get_clocks rx_clk*]

# TX clock
create_clock -name tx_clk -period 2712 [get_ports tx_clk]
set_clock_uncertainty -setup 80 [get_clocks tx_clk]

set_clock_uncertainty -hold 10 [all_clocks]

# Select the functional clock at every clock mux and let the reset synchronisers drive
# the resets, as scan_mode is tied low on the chip outside test
set_case_analysis 0 [get_ports scan_mode]

# Hold the clock gates' test enable low, since scan_en only moves during shift
set_case_analysis 0 [get_ports scan_en]

source constraints/cmux_common.sdc

# Lanes
#
# Data and rx_start are centre-aligned DDR, valid 450 ps before and after each edge at
# the pin. Each edge launches the half word that the opposite edge captures, so both
# edges get the same window, and the delays count from the clock pin without latency.
foreach lane {0 1 2 3 4 5} {
    set lane_inputs [get_ports "rx_start\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend lane_inputs [get_ports "rx_data\[$bit\]"]
    }
    set_input_delay -clock rx_clk$lane -max 1584.5 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 450 $lane_inputs
    set_input_delay -clock rx_clk$lane -clock_fall -add_delay -max 1584.5 $lane_inputs
    set_input_delay -clock rx_clk$lane -clock_fall -add_delay -min 450 $lane_inputs
}

# TX
#
# The TX budgets count from the mean arrival of tx_clk at its registers. Before the clock
# tree is built (::clock_tree_built unset or 0) at_mean_arrival gives the clock alone,
# afterwards also the register nearest the mean as reference pin.
source /opt/signoff/sdc.tcl
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 1220 [get_ports {tx_data[*] tx_start}]
set_output_delay {*}$tx_outside -min 0 [get_ports {tx_data[*] tx_start}]
set_input_delay {*}$tx_outside -max 1090 [get_ports tx_frame_strobe]
set_input_delay {*}$tx_outside -min 0 [get_ports tx_frame_strobe]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# Bound the register port inputs to two core periods without hold. The port is a
# four-phase handshake with no clock. reg_req passes a two-flop synchroniser, and the bus is
# captured a cycle after the synchronised request is seen, at least three core periods
# (2.79 ns) after reg_req reaches the synchroniser. A bus that reaches its pins at most
# 0.8 ns after reg_req then settles at the capture flops 0.13 ns early, which covers their
# setup and the core_clk skew between them and the synchroniser. The requester holds the
# bus until it has seen reg_ack, so no hold applies.
set_max_delay 1860 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs

# Bound reg_ack like the inputs, and reg_rdata to one core period. reg_rdata is loaded two
# core periods before reg_ack rises, so it settles at its pins at least 0.86 ns before
# reg_ack leaves its flop, less the core_clk skew between them. It holds until the
# requester drops reg_req, which it does only after its own synchroniser has seen reg_ack.
set_max_delay 1860 -ignore_clock_latency -to [get_ports reg_ack]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {reg_rdata[*]}]
set_false_path -hold -to $register_outputs

# Alarms and resets
set alarm_outputs [get_ports {lane_alarm[*]}]
set reset_inputs [get_ports {core_rst_n tx_rst_n rx_rst_n[*]}]

# Bound lane_alarm like the register port. It is a sticky level that the hub reads with
# no clock of this block, and it changes at most once per core cycle.
set_max_delay 1860 -ignore_clock_latency -to $alarm_outputs
set_false_path -hold -to $alarm_outputs

# Bound the reset inputs like the register port. They clear the reset synchronisers at
# once and are released through two flops of each domain, so neither the arrival nor
# hold against any clock is meaningful beyond a bounded wire.
set_max_delay 1860 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Bound the scan ports like the register port, without hold. With scan_en held low no
# flop selects its scan input, and scan_out carries nothing that the hub reads in this
# mode, so neither has a clock here. Shift mode times them to scan_clk.
set_max_delay 1860 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 1860 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# Crossings
#
# The clocks are asynchronous. Each crossing is a Gray pointer or a toggle through a
# two-flop synchroniser, a FIFO word that is read only after its pointer has crossed, a
# reset release or a quasi-static setting. A bound of one core period keeps the skew
# between the bits of a pointer and between a word and its pointer below one core cycle,
# and hold between asynchronous clocks has no meaning.

# Bound lane to core: write pointers, FIFO words, activity toggles, rx reset release
set_max_delay 930 -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
# Drop hold on lane to core, as its clocks are asynchronous
set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]

# Bound core to lane: read pointers, lane_dead into the rx reset synchroniser, lane option
set_max_delay 930 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
# Drop hold on core to lane, as its clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk*]

# Bound TX to core: read pointer, strobe toggle, tx reset release
set_max_delay 930 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Drop hold on TX to core, as its clocks are asynchronous
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Bound core to TX: write pointer, FIFO words, alignment arm level, core reset release
set_max_delay 930 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Drop hold on core to TX, as its clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
