# Port drivers, loads and derates

# Drive every input, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 4 [all_outputs]

# Derate cells and nets by 5% both ways
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAM macros by 10% instead, because they have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
