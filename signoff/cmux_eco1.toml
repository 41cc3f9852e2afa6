# Vetluga-CMUX release 1.2 sign-off configuration: lane error counters as an ECO on release 1.1
include = "signoff/cmux.limits.toml"
design = "build/eco/design.json"
patience = 3

# The patched copy's netlist, synthesized with the unchanged script, and the ECO's layout
[files]
synth = "build/eco/synth/cmux.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cmux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmux_shift.sdc"]

# SRAMs with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Scan added in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# Supply feed: the hub grid's strap crossings on a 40 um pitch inside the 227.1 um L, each on the
# net's nearest M9 strap, as the placement stage writes them to build/flow/reports/feed_NET.csv
[power]
sources.VDD = [
    ["M9", 20.28, 20.0], ["M9", 20.28, 60.0], ["M9", 20.28, 100.0], ["M9", 20.28, 140.0], ["M9", 20.28, 180.0],
    ["M9", 20.28, 220.0], ["M9", 63.48, 20.0], ["M9", 63.48, 60.0], ["M9", 63.48, 100.0], ["M9", 63.48, 140.0],
    ["M9", 63.48, 180.0], ["M9", 63.48, 220.0], ["M9", 95.88, 20.0], ["M9", 95.88, 60.0], ["M9", 95.88, 100.0],
    ["M9", 95.88, 140.0], ["M9", 95.88, 180.0], ["M9", 95.88, 220.0], ["M9", 139.08, 20.0], ["M9", 139.08, 60.0],
    ["M9", 139.08, 100.0], ["M9", 182.28, 20.0], ["M9", 182.28, 60.0], ["M9", 182.28, 100.0], ["M9", 214.68, 20.0],
    ["M9", 214.68, 60.0], ["M9", 214.68, 100.0],
]
sources.VSS = [
    ["M9", 14.88, 20.0], ["M9", 14.88, 60.0], ["M9", 14.88, 100.0], ["M9", 14.88, 140.0], ["M9", 14.88, 180.0],
    ["M9", 14.88, 220.0], ["M9", 58.08, 20.0], ["M9", 58.08, 60.0], ["M9", 58.08, 100.0], ["M9", 58.08, 140.0],
    ["M9", 58.08, 180.0], ["M9", 58.08, 220.0], ["M9", 101.28, 20.0], ["M9", 101.28, 60.0], ["M9", 101.28, 100.0],
    ["M9", 101.28, 140.0], ["M9", 101.28, 180.0], ["M9", 101.28, 220.0], ["M9", 144.48, 20.0], ["M9", 144.48, 60.0],
    ["M9", 144.48, 100.0], ["M9", 176.88, 20.0], ["M9", 176.88, 60.0], ["M9", 176.88, 100.0], ["M9", 220.08, 20.0],
    ["M9", 220.08, 60.0], ["M9", 220.08, 100.0],
]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register port's request is an outside pin of a four-phase handshake with no clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.read_gray_q", "u_lane*.write_gray_q", "u_tx_fifo.rd_gray", "u_tx_fifo.wr_gray"]
reason = "Gray-coded pointers of the lane FIFOs and the output FIFO, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.activity_toggle_q", "u_lane*.overflow_toggle_q", "u_tx_fifo.strobe_toggle", "u_tx_fifo.underflow_toggle", "u_tx_fifo.reading", "u_framer.align_armed"]
reason = "single-bit toggles and levels: the lane activity monitor, overflow and underflow events, the radio-frame strobe, the tx reading flag and the alignment arm"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.lane_enable", "u_regs.lane_option"]
reason = "lane configuration, which software changes only while the lane is disabled or in reset"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
reason = "outside reset pin, asserted at once and released through the reset synchronisers of the tx side and the output FIFO's core side"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "outside reset pins, asserted at once and released through each lane's rx and read-side reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_core_reset_sync.reset_q", "u_lane*.lane_dead_q", "u_lane*.u_rx_reset_sync.reset_q", "u_tx_fifo.core_up", "u_tx_fifo.u_tx_reset_sync.reset_q"]
reason = "a reset of either side of a crossing FIFO resets both sides: these drive only the asynchronous inputs of the other domain's reset synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.entry*"]
reason = "output FIFO words, read only at entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry[*].tag_q", "u_lane*.g_entry[*].high_q", "u_lane*.g_entry[*].low_q"]
reason = "lane FIFO words, read only at entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_wdata", "reg_addr"]
reason = "register port address, data and direction are held by the requester while reg_req is high, and are captured only after the synchronised request"

# Release 1.1's routed database, kept but for the cells that the change removes and the new sinks
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "the ECO removes the gates that its new cones leave dead and adds the counters as clock sinks; the list is written by scripts/eco_except.py from the ECO stage's reports"
except = [
    # Removed: the old gates of reg_rdata[31:24]'s data, which the new cones leave driving nothing
    "_43011_",
    "_43012_",
    "_43013_",
    "_43016_",
    "_43017_",
    "_43020_",
    "_43021_",
    "_43024_",
    "_43025_",
    "_43027_",
    "_43029_",
    "_43031_",
    "_43033_",
    "rebuffer7683",
    "rebuffer7689",
    # Added to the clock tree: the error counters and their frame flags, new sinks on the register
    # block's core_clk leaves
    "u_regs.error_count[0]$_DFFE_PP_",
    "u_regs.error_count[10]$_DFFE_PP_",
    "u_regs.error_count[11]$_DFFE_PP_",
    "u_regs.error_count[12]$_DFFE_PP_",
    "u_regs.error_count[13]$_DFFE_PP_",
    "u_regs.error_count[14]$_DFFE_PP_",
    "u_regs.error_count[15]$_DFFE_PP_",
    "u_regs.error_count[16]$_DFFE_PP_",
    "u_regs.error_count[17]$_DFFE_PP_",
    "u_regs.error_count[18]$_DFFE_PP_",
    "u_regs.error_count[19]$_DFFE_PP_",
    "u_regs.error_count[1]$_DFFE_PP_",
    "u_regs.error_count[20]$_DFFE_PP_",
    "u_regs.error_count[21]$_DFFE_PP_",
    "u_regs.error_count[22]$_DFFE_PP_",
    "u_regs.error_count[23]$_DFFE_PP_",
    "u_regs.error_count[24]$_DFFE_PP_",
    "u_regs.error_count[25]$_DFFE_PP_",
    "u_regs.error_count[26]$_DFFE_PP_",
    "u_regs.error_count[27]$_DFFE_PP_",
    "u_regs.error_count[28]$_DFFE_PP_",
    "u_regs.error_count[29]$_DFFE_PP_",
    "u_regs.error_count[2]$_DFFE_PP_",
    "u_regs.error_count[30]$_DFFE_PP_",
    "u_regs.error_count[31]$_DFFE_PP_",
    "u_regs.error_count[32]$_DFFE_PP_",
    "u_regs.error_count[33]$_DFFE_PP_",
    "u_regs.error_count[34]$_DFFE_PP_",
    "u_regs.error_count[35]$_DFFE_PP_",
    "u_regs.error_count[36]$_DFFE_PP_",
    "u_regs.error_count[37]$_DFFE_PP_",
    "u_regs.error_count[38]$_DFFE_PP_",
    "u_regs.error_count[39]$_DFFE_PP_",
    "u_regs.error_count[3]$_DFFE_PP_",
    "u_regs.error_count[40]$_DFFE_PP_",
    "u_regs.error_count[41]$_DFFE_PP_",
    "u_regs.error_count[42]$_DFFE_PP_",
    "u_regs.error_count[43]$_DFFE_PP_",
    "u_regs.error_count[44]$_DFFE_PP_",
    "u_regs.error_count[45]$_DFFE_PP_",
    "u_regs.error_count[46]$_DFFE_PP_",
    "u_regs.error_count[47]$_DFFE_PP_",
    "u_regs.error_count[4]$_DFFE_PP_",
    "u_regs.error_count[5]$_DFFE_PP_",
    "u_regs.error_count[6]$_DFFE_PP_",
    "u_regs.error_count[7]$_DFFE_PP_",
    "u_regs.error_count[8]$_DFFE_PP_",
    "u_regs.error_count[9]$_DFFE_PP_",
    "u_regs.error_counted[0]$_DFF_P_",
    "u_regs.error_counted[1]$_DFF_P_",
    "u_regs.error_counted[2]$_DFF_P_",
    "u_regs.error_counted[3]$_DFF_P_",
    "u_regs.error_counted[4]$_DFF_P_",
    "u_regs.error_counted[5]$_DFF_P_",
]

# Release 1.1 targets, carried over
[[goal]]
figure = "power_mw"
max = 43.4

[[goal]]
figure = "placed_cells"
max = 57000

# Bounds of the ECO, derived before its first run
# Cells added: the cones of the 62 changed registers hold 319 gates and 54 new flops (373). At
# release 1.1's rates, repair adds 10.9% (4,265 setup and slew cells over 39,255 logic cells, 41),
# the new scan hops 0.0247 hold buffers a flop (467 over 18,931, 2 for 55 hops), and the new
# data endpoints 0.0366 (693 over 18,931, 3 for 62). Two leaf buffers are allowed in case the new
# sinks need them: 373 + 41 + 2 + 3 + 2 = 421, rounded to 425.
[[goal]]
figure = "cells_added"
max = 425

# Nets rerouted: the cones' 65 leaf nets on flops of the base layout gain loads, 54 new sinks take
# at most 15 clock leaves and 15 scan enable nets, one chain hop is split, the 8 old data nets of
# reg_rdata[31:24] change, and the 30 input nets of the old cones lose loads: 134 nets. The router's
# rip-up of neighbouring nets is allowed as many again: 268, rounded to 270.
[[goal]]
figure = "nets_rerouted"
max = 270
