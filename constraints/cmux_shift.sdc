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
# Every port is timed to scan_clk, 2000 ps each way. scan_clk itself reaches no register,
# only its domain copies do, so at_mean_arrival gives the clock alone and the delays count
# from the scan_clk pin. Port paths then keep clear of the bounds between the copies below.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {rx_data[*] rx_start[*] rx_rst_n[*] tx_rst_n tx_frame_strobe
    reg_req reg_write reg_addr[*] reg_wdata[*] core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 2000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Crossings
#
# The domain copies all come from scan_clk, but the functional crossings between them
# keep their bounds of one core period. No scan chain crosses a domain, so the only
# paths between copies are these crossings, and their hold checks are dropped as in
# functional mode, where the clocks are asynchronous.

# Bound lane to core as in functional mode
set_max_delay 930 -ignore_clock_latency -from [get_clocks scan_clk_rx*] -to [get_clocks scan_clk_core]
# Drop hold on lane to core, which no chain crosses
set_false_path -hold -from [get_clocks scan_clk_rx*] -to [get_clocks scan_clk_core]

# Bound core to lane as in functional mode
set_max_delay 930 -ignore_clock_latency -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_rx*]
# Drop hold on core to lane, which no chain crosses
set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_rx*]

# Bound TX to core as in functional mode
set_max_delay 930 -ignore_clock_latency -from [get_clocks scan_clk_tx] -to [get_clocks scan_clk_core]
# Drop hold on TX to core, which no chain crosses
set_false_path -hold -from [get_clocks scan_clk_tx] -to [get_clocks scan_clk_core]

# Bound core to TX as in functional mode
set_max_delay 930 -ignore_clock_latency -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_tx]
# Drop hold on core to TX, which no chain crosses
set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_tx]
