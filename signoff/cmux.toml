# Vetluga-CMUX sign-off configuration
include = "signoff/cmux.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/cmux.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
from = ["u_lane*.enable_to_rx_q", "u_lane*.option_to_rx_q", "u_lane*.u_config_sync.sync_q"]
reason = "lane enable and option as levels: the core side holds a disable until the rx side's enable, synchronised back, shows it, and moves the option only while both sides show the lane disabled, a core cycle before the enable rises, so the rx side sees every disable and never the enable before the option"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_q", "u_lane*.u_rx_reset_sync.reset_q", "u_tx_fifo.core_up", "u_tx_fifo.u_tx_reset_sync.reset_q"]
reason = "single-bit levels into two-flop synchronisers: the core reset and the tx side's state into the tx side, and each side's reset state into the other side's read or start logic, which acts on them a cycle or more after they settle"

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
from = ["core_rst_n", "u_lane*.lane_dead_q"]
reason = "a reset of either side of a crossing FIFO resets both sides: these drive only the asynchronous inputs of the other domain's reset synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.entry*"]
reason = "output FIFO words, read only at entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.strobe_claimed"]
reason = "the strobe's claim flag, which changes only with the strobe toggle and holds until the next strobe edge at least two tx cycles later, and which the core takes only in the cycle in which the synchronised toggle shows that edge"

[[crossing]]
scheme = "qualified"
from = ["u_framer.align_loaded"]
reason = "whether the latest take reloaded the timer, set in the cycle in which the arm falls and held until the next take, which needs a new claim after the tx side has seen the fall, and used by the tx side only in the cycle in which the synchronised arm shows the fall"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry[*].tag_q", "u_lane*.g_entry[*].high_q", "u_lane*.g_entry[*].low_q"]
reason = "lane FIFO words, read only at entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_wdata", "reg_addr"]
reason = "register port address, data and direction are held by the requester while reg_req is high, and are captured a core cycle after the synchronised request is seen, at least three core periods after reg_req reaches its synchroniser and one more than their 1.86 ns bound inside the block"

# Release 1.1 targets: power with the sustained workload, and placed cells as sign-off counts them
[[goal]]
figure = "power_mw"
max = 43.4

[[goal]]
figure = "placed_cells"
max = 57000
