# Vetluga-CMUX limits from the specification
kind = "block"
kit = "asap7"

# Ceiling of twice the planned 48,000 placed instances
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
# Register port, two core periods
max_delay_ns = 1.86

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.930
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.080]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 2.712
uncertainty_ns = [0.010, 0.080]

# Scan clock and its copies behind each domain's clock mux (scan_clk_core, scan_clk_rx0 and so on)
[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.080]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Lanes: centre-aligned DDR, valid 0.45 ns either side of each edge at the pin
[[timing.port]]
name = ["rx_data*", "rx_start*"]
modes = ["func"]
input_ns = [0.45, 1.5845]
both_edges = true
against = "pin"

# TX
[[timing.port]]
name = ["tx_data*", "tx_start"]
modes = ["func"]
output_ns = [0.0, 1.22]

[[timing.port]]
name = "tx_frame_strobe"
modes = ["func"]
input_ns = [0.0, 1.09]

# Scan shift: every port, 40% of the scan period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop, from the specification
[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x34 = 0.6
macro_mw.fakeram_256x128 = 2.0

# Throughput: core cycles per output basic frame, from the workload's FIGURE frame_cycles
[[goal]]
figure = "bench_frame_cycles"
max = 280

# Outline fixed at RTL freeze: the bounding box of the L, 227.1 x 227.1 um, from 52% utilization of the measured area
[[goal]]
figure = "die_area_um2"
max = 51575
