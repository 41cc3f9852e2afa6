{
  "top": "cmux",
  "files": [
    "rtl/cmux_sync.v",
    "rtl/cmux_reset_sync.v",
    "rtl/cmux_clock_gate.v",
    "rtl/cmux_clock_mux.v",
    "rtl/cmux_sram_256x64.v",
    "rtl/cmux_sram_256x34.v",
    "rtl/cmux_sram_256x128.v",
    "rtl/cmux_lane.v",
    "rtl/cmux_ingest.v",
    "rtl/cmux_frame_buffer.v",
    "rtl/cmux_map_pages.v",
    "rtl/cmux_remapper.v",
    "rtl/cmux_output_frame.v",
    "rtl/cmux_framer.v",
    "rtl/cmux_tx_fifo.v",
    "rtl/cmux_regs.v",
    "rtl/cmux.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.930, "target_ns": 0.930},
    {"port": "tx_clk", "period_ns": 2.712, "target_ns": 2.712},
    {"port": "rx_clk[0]", "period_ns": 4.069, "target_ns": 4.069},
    {"port": "rx_clk[1]", "period_ns": 4.069, "target_ns": 4.069},
    {"port": "rx_clk[2]", "period_ns": 4.069, "target_ns": 4.069},
    {"port": "rx_clk[3]", "period_ns": 4.069, "target_ns": 4.069},
    {"port": "rx_clk[4]", "period_ns": 4.069, "target_ns": 4.069},
    {"port": "rx_clk[5]", "period_ns": 4.069, "target_ns": 4.069},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cmux_tb",
    "files": ["model/cmux_model.sv", "tb/cmux_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 50,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=resets",
      "+test=option3",
      "+test=page_valid",
      "+test=strobe",
      "+test=regs",
      "+test=errors",
      "+test=caught_chain",
      "+test=short_disable",
      "+test=reg_timing",
      "+test=cut_start"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/cmux_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x34", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cmux_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
