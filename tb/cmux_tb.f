--timescale 1ns/1fs
sim/asap7_cells.v
sim/fakeram_256x64.v
sim/fakeram7_256x34.v
sim/fakeram_256x128.v
rtl/cmux_sync.v
rtl/cmux_reset_sync.v
rtl/cmux_clock_gate.v
rtl/cmux_clock_mux.v
rtl/cmux_sram_256x64.v
rtl/cmux_sram_256x34.v
rtl/cmux_sram_256x128.v
rtl/cmux_lane.v
rtl/cmux_ingest.v
rtl/cmux_frame_buffer.v
rtl/cmux_map_pages.v
rtl/cmux_remapper.v
rtl/cmux_output_frame.v
rtl/cmux_framer.v
rtl/cmux_tx_fifo.v
rtl/cmux_regs.v
rtl/cmux.v
model/cmux_model.sv
tb/cmux_tb.sv
