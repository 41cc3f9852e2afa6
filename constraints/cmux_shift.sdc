# Scan shift mode

# Scan clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Domain copies of the scan clock behind each clock mux
create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -divide_by 1 \
    [get_pins u_core_clock_mux/u_and_or/Y]
foreach lane {0 1 2 3 4 5} {
    create_generated_clock -name scan_clk_rx$lane -source [get_ports scan_clk] -divide_by 1 \
        [get_pins u_lane$lane/u_rx_clock_mux/u_and_or/Y]
}
create_generated_clock -name scan_clk_tx -source [get_ports scan_clk] -divide_by 1 \
    [get_pins u_tx_fifo/u_tx_clock_mux/u_and_or/Y]

set_clock_uncertainty -setup 80 [get_clocks scan_clk*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk*]

# Select scan_clk at every clock mux and hold the synchronised resets inactive
set_case_analysis 1 [get_ports scan_mode]

source constraints/cmux_common.sdc

# Ports
#
# Every port is timed, 2000 ps each way, against the mean arrival of the domain copy that its
# registers run on, because scan_clk itself reaches no register. A lane's ports go to its own
# copy, the register port and scan_en to the core's, and each chain's scan_in and scan_out to
# the copy of the domain that the chain belongs to.
source /opt/signoff/sdc.tcl

# Lane ports
foreach lane {0 1 2 3 4 5} {
    set lane_outside [at_mean_arrival scan_clk_rx$lane]
    set first [expr {16 * $lane}]
    set last [expr {16 * $lane + 15}]
    set lane_inputs [get_ports [list rx_start[$lane] rx_rst_n[$lane] scan_in[$lane]]]
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend lane_inputs [get_ports rx_data[$bit]]
    }
    set_input_delay {*}$lane_outside -max 2000 $lane_inputs
    set_input_delay {*}$lane_outside -min 0 $lane_inputs
    set_output_delay {*}$lane_outside -max 2000 [get_ports scan_out[$lane]]
    set_output_delay {*}$lane_outside -min 0 [get_ports scan_out[$lane]]
}

# TX ports
set tx_outside [at_mean_arrival scan_clk_tx]
set tx_inputs [get_ports {tx_rst_n tx_frame_strobe scan_in[6]}]
set tx_outputs [get_ports {tx_data[*] tx_start scan_out[6]}]
set_input_delay {*}$tx_outside -max 2000 $tx_inputs
set_input_delay {*}$tx_outside -min 0 $tx_inputs
set_output_delay {*}$tx_outside -max 2000 $tx_outputs
set_output_delay {*}$tx_outside -min 0 $tx_outputs

# Core ports and scan_en
set core_outside [at_mean_arrival scan_clk_core]
set core_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] core_rst_n scan_en
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {reg_ack reg_rdata[*] lane_alarm[*]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Crossings
#
# The domain copies all come from scan_clk, but the functional crossings between them keep
# their bounds of one core period, and their hold checks are dropped as in functional mode,
# where the clocks are asynchronous. No scan chain crosses a domain. The bounds start at
# register clock pins, so that ports timed to one copy, scan_en into every domain above all,
# stay ordinary paths between copies of one clock.
set rx_launch [all_registers -clock [get_clocks scan_clk_rx*] -clock_pins]
set core_launch [all_registers -clock [get_clocks scan_clk_core] -clock_pins]
set tx_launch [all_registers -clock [get_clocks scan_clk_tx] -clock_pins]

# Bound lane to core as in functional mode
set_max_delay 930 -ignore_clock_latency -from $rx_launch -to [get_clocks scan_clk_core]
# Drop hold on lane to core, which no chain crosses
set_false_path -hold -from $rx_launch -to [get_clocks scan_clk_core]

# Bound core to lane as in functional mode
set_max_delay 930 -ignore_clock_latency -from $core_launch -to [get_clocks scan_clk_rx*]
# Drop hold on core to lane, which no chain crosses
set_false_path -hold -from $core_launch -to [get_clocks scan_clk_rx*]

# Bound TX to core as in functional mode
set_max_delay 930 -ignore_clock_latency -from $tx_launch -to [get_clocks scan_clk_core]
# Drop hold on TX to core, which no chain crosses
set_false_path -hold -from $tx_launch -to [get_clocks scan_clk_core]

# Bound core to TX as in functional mode
set_max_delay 930 -ignore_clock_latency -from $core_launch -to [get_clocks scan_clk_tx]
# Drop hold on core to TX, which no chain crosses
set_false_path -hold -from $core_launch -to [get_clocks scan_clk_tx]
