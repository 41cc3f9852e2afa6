Integration notes
=================

Vetluga-CMUX is delivered as a hard block for the radio hub, one instance for each 24.33 Gb/s uplink.
This page tells you what the block needs from the chip around it. The behaviour at the ports and the
registers is specified in the interface description, and the design itself in the specification.

Release 2.2
===========

Release 2.2 replaces release 2.1 in the hub. Its registers, ports, pins, outline, supply and spare cells
are those of release 2.1. It mends faults at the lanes, the mapping table's order check, the strobe
alignment and the register port, and these things change for you:

* The register port captures the bus a core cycle later and raises reg_ack two core cycles after
  reg_rdata is loaded, so an access takes at most 13 core cycles from reg_req to reg_ack. reg_rdata is
  bounded to 1.0 ns inside the block, and the bus may reach the pins up to 0.8 ns after reg_req (see
  Register port).
* A lane disabled however briefly writes nothing until its next rx_start after the enable.
* A realignment takes the first strobe sampled from the second tx_clk edge after realign_pending rises
  (see Bringing the block up). The timer and the tx frame counter align to that same strobe.
* The layout is rebuilt from synthesis, so every view is new. Take the GDS, abstract, netlist, SPEF and
  the func and shift timing models of release 2.2 together, and drop those of release 2.1. The timing
  models come for two modes, each at the slow, typical and fast corners, with the 5% derate in their arcs
  (see Views).

Release 2.1 moved the six lane_alarm pins from the notch's west edge to its south edge (see Pins) and
added the spare cells (see Spare cells).
Release 2.0 put the LANE_STATUS errors field (bits 31:24) into the RTL. It reads as in release 1.2 (see
Bringing the block up).

The measured figures on this page name the run that gave them, all of release 1.1 or earlier.

Views
=====

``make views`` builds the hand-off views from the routed database into ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``cmux.gds``
     - Layout, with the kit's cells and the SRAM macros as instances
   * - ``cmux.lef``
     - Abstract for the chip's floorplan and router, with the L outline
   * - ``cmux_func_<corner>.lib``, ``cmux_shift_<corner>.lib``
     - Timing models of functional mode and of scan shift at the slow, typical and fast corners
   * - ``cmux.v``
     - Routed netlist, scan chains included
   * - ``cmux_<corner>.spef``
     - Parasitics of the block's own nets
   * - ``cmux_func.sdc``, ``cmux_shift.sdc``
     - The constraints the block was closed with

Each mode has its own timing models, written from that mode's SDC without the port driver cells, in a
session for each corner, so that the chip's own drivers are not counted twice. Use
``cmux_func_<corner>.lib`` for functional timing and ``cmux_shift_<corner>.lib`` for scan shift, with
scan_mode held at 1. In the shift models every arc is related to scan_clk, because the block generates
its shift clocks from scan_clk at its own clock muxes.

The setup, hold and clock-to-output arcs of the models carry the 5% early and late derate that the block
was closed with. The clock-to-output arcs are given twice. The copy with an ``sdf_cond`` holds the early
delays and the other copy the late ones, so your timer takes the early copy for hold and the late one
for setup. Leave the instance out of your own design-wide derate, or it is counted twice. Set its cell
derate to 1.0 instead, with ``set_timing_derate -early 1.0 -cell_delay`` and
``set_timing_derate -late 1.0 -cell_delay`` on the instance. The clock tree latency arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``) are not derated.

In functional mode the register port's inputs, the resets and scan_in have no hold arcs, because the
constraints bound them by a maximum delay only. Each SDC stands alone: it reads in a fresh timer
session with the netlist, the kit's Liberty and the SPEF.

The SPEF is extracted from the routed DEF with the platform's extraction rules and cut resistances, the
way sign-off extracts it. The kit has one set of rules, so the three corners' files are the same
extraction.

Each port budget in the SDCs counts from a reference pin, the block's register nearest the mean arrival
of its clock, as in sign-off. Your timer must give a path that starts at such a port the same clock
reconvergence credit as a path between registers, for the part of the clock tree that the reference pin
shares with the capturing register. OpenSTA does. A timer that gives none reads the port paths worse by
up to the clock's spread at the common point: in r20 the shift-mode hold of the lane inputs read +25.0 ps
instead of +41.6 ps on rx_data[76], where sign-off credits 18.4 ps at the lane's clock mux. The
functional lane inputs count from the clock pin and are not affected.

``make views-check`` reads every view back in a fresh session: the LEF and netlist match the final DEF's
pins and outline, and each mode's timing model matches flat timing of the same ports, derated as
sign-off derates, within 2 ps at every corner. Each mode's SDC, timed with the netlist and SPEF alone,
must reproduce sign-off's worst setup and hold slack, and those of each port group, within 10 ps at the
slow and fast corners. The groups are each lane's inputs, the TX outputs, the radio-frame strobe, the
register port's inputs and outputs, the resets, the alarms, the scan ports, and in shift mode scan_en
into each clock domain.

Each mode's timing model must also reproduce sign-off's slack of each port group within 10 ps at every
corner, when it is placed under a top with that mode's port budgets. The model has no inner pins, so each
budget that counts from a reference pin counts from the port instead, with that pin's late arrival
added for ``-max`` and its early arrival for ``-min``. An input budget on a clock generated inside the
block keeps the reconvergence credit that the timer gives it at the clock's mux. In shift mode scan_en
is one group, since the model relates all of its arcs to scan_clk. A group whose ports a maximum delay
bounds without clock latency is left out, because the model's arcs include the clock's latency. In
functional mode that applies to the register port, the resets, the alarms and the scan ports.

The read-back also places the abstract in a larger die as the hub does, feeds it and routes a net to
every signal pin (see Supply).

Outline and keep-out
====================

The block is an L, a 227.1 um by 227.1 um bounding box without its northeast corner (x 136.08 to
227.1 um, y 125.01 to 227.1 um), 42,282 um2 in all. The notch is 91.02 um wide and 102.09 um tall, and it
belongs to the hub's timing unit. The block puts no cell, wire, via or supply strap there on any layer,
and you can route the chip's own signals through it on every layer. Over the L, the abstract obstructs
every layer from the wells to M8, less a channel from each signal pin to its edge (see Pins). On M9 it
holds only the supply straps, as pins that no obstruction covers, and on Pad, the layer of the hub's grid,
it has nothing. The outline was fixed at the RTL freeze of
revision 2 from the measured cell area at 52% utilisation. The layout of r15 filled 52.2% of it, and
that of release 1.1 (r23), with fewer buffers, fills 49.5%.

Pins
====

The signal pins on the west and east edges are on M4, and those on the south edge and the notch's south
edge are on M5. Each pin is 0.024 um wide along its edge and 0.084 um deep.
The positions below are pin centres in um, from the routed DEF of r15, the alarms from that of r28. Pins that are listed as a range
stand at an even pitch in the order given.

The 85 pins on the notch's south edge are set back 0.1 um into the L (their shapes end at y 124.91 um). The router's checker takes the notch as wide metal and wants 72 nm between it and any
wire, so the block also keeps a 26 nm band along both notch edges free of its own wires.

In the abstract, the obstruction of each pin's layer leaves a channel from the pin to its edge: the pin
widened by 96 nm on every side (two tracks) and carried out to the outline, across the 0.1 um set-back
for the notch pins. An obstruction counts as wide metal, which M4 and M5 keep 72 nm from, so the pin's
own track is the only way in. Reach each pin on its own layer and track from outside the L; a via onto
a pin, or a wire on a neighbouring track inside the channel, breaks the spacing to the obstruction.

Each lane's 19 pins are centred in its own band of the west edge, 37.85 um tall, lane 0 at the north.

.. list-table:: West edge, M4, x 0.042 um, 1.44 um pitch
   :header-rows: 1

   * - Lane
     - rx_data[16i] to rx_data[16i+7]
     - rx_rst_n[i]
     - rx_clk[i]
     - rx_start[i]
     - rx_data[16i+8] to rx_data[16i+15]
   * - 0
     - 195.228 to 205.308
     - 206.748
     - 208.188
     - 209.628
     - 211.068 to 221.148
   * - 1
     - 157.356 to 167.436
     - 168.876
     - 170.316
     - 171.756
     - 173.196 to 183.276
   * - 2
     - 119.532 to 129.612
     - 131.052
     - 132.492
     - 133.932
     - 135.372 to 145.452
   * - 3
     - 81.660 to 91.740
     - 93.180
     - 94.620
     - 96.060
     - 97.500 to 107.580
   * - 4
     - 43.836 to 53.916
     - 55.356
     - 56.796
     - 58.236
     - 59.676 to 69.756
   * - 5
     - 5.964 to 16.044
     - 17.484
     - 18.924
     - 20.364
     - 21.804 to 31.884

.. list-table:: East edge of the lower leg, M4, x 227.058 um, 1.2 um pitch
   :header-rows: 1

   * - Pins, south to north
     - y (um)
   * - tx_data[0] to tx_data[31]
     - 22.284 to 59.484
   * - tx_rst_n
     - 60.684
   * - tx_frame_strobe
     - 61.884
   * - tx_clk
     - 63.084
   * - tx_start
     - 64.284
   * - tx_data[32] to tx_data[63]
     - 65.484 to 102.684

.. list-table:: South edge of the notch, M5, y 124.868 um, 0.96 um pitch
   :header-rows: 1

   * - Pins, west to east
     - x (um)
   * - lane_alarm[0] to lane_alarm[5]
     - 138.060 to 142.860
   * - reg_req
     - 144.156
   * - reg_write
     - 145.116
   * - reg_addr[11] to reg_addr[0]
     - 146.076 to 156.636
   * - reg_wdata[31], reg_rdata[31], reg_wdata[30] and so on to reg_rdata[0], alternating
     - 157.596 to 218.076 (reg_wdata[k] at 157.596 + 1.92 (31 − k), reg_rdata[k] 0.96 um east of it)
   * - reg_ack
     - 219.036


.. list-table:: South edge, M5, y 0.042 um
   :header-rows: 1

   * - Pins, west to east
     - x (um)
   * - scan_in[k] and scan_out[k], k = 0 to 5
     - scan_in[k] at 2.988 + 2.4k, scan_out[k] 1.2 um east of it (up to 16.188)
   * - scan_in[7], scan_out[7]
     - 21.996, 23.196
   * - scan_in[8], scan_out[8]
     - 44.652, 45.852
   * - scan_in[9], scan_out[9]
     - 67.260, 68.460
   * - scan_in[10], scan_out[10]
     - 89.916, 91.116
   * - scan_clk, core_rst_n, core_clk, scan_mode, scan_en
     - 93.612, 94.812, 96.012, 97.212, 98.412
   * - scan_in[11], scan_out[11]
     - 112.572, 113.772
   * - scan_in[12], scan_out[12]
     - 135.180, 136.380
   * - scan_in[13], scan_out[13]
     - 157.836, 159.036
   * - scan_in[14], scan_out[14]
     - 180.444, 181.644
   * - scan_in[15], scan_out[15]
     - 203.100, 204.300
   * - scan_in[6], scan_out[6]
     - 213.084, 214.284

The block's signals use M1 to M7. M8 and M9 carry only the supply.

Supply
======

The supply pins are the block's M9 straps, 1.6 um wide. Each net has a strap every 10.8 um and the two
nets alternate every 5.4 um. The straps west of the notch run the full height, and those east of it end
under the notch.

.. list-table:: Supply pins (M9 straps, r15)
   :header-rows: 1

   * - Net
     - Strap centres, x (um)
     - y (um)
   * - VDD
     - 9.48 to 128.28, 12 straps
     - 1.071 to 225.999
   * - VDD
     - 139.08 to 225.48, 9 straps
     - 1.071 to 124.01
   * - VSS
     - 4.08 to 133.68, 13 straps
     - 1.071 to 225.999
   * - VSS
     - 144.48 to 220.08, 8 straps
     - 1.071 to 124.01

Below the straps, an M8 mesh of the same width and pitch crosses them, and M5 and M6 stripes (5.4 um
for each net) and the M1 and M2 rails carry the supply to the cells. The macros' supply pins are on M4
and connect to the M5 and M6 stripes above them.

The block is fed where the hub's grid crosses it, not along whole straps. The specification puts those
crossings on a 40 um pitch in both directions, at x and y of 20, 60, 100 and so on inside the L, each on
the net's nearest M9 strap. That gives 27 feed points for each net, and every one lies within 5.4 um of
its hub crossing. Connect the hub's grid at these points, which are also the supply sources of the
sign-off's drop analysis.

What the hub's grid does over the block
---------------------------------------

The block puts nothing on Pad, and its abstract leaves Pad free over the whole L. Run the hub's grid
over the block on Pad, as horizontal straps crossing the block's M9 straps:

* a VDD and a VSS strap for each crossing row, at y = 20, 60, 100 um and so on from the block's origin
  (40 um pitch, the specification's feed pitch), VDD centred 2 um below the crossing and VSS 2 um
  above it, each 2 um wide and 2 um apart (Pad's minimum spacing);
* a V9 via array wherever a strap crosses an M9 strap of its own net: at least the crossing that the
  feed-point table gives for each net and row, and every other crossing of the same net as well, which
  only lowers the drop;
* V9 cuts of 40 nm, at least 57 nm apart and 20 nm inside both straps, as the kit's rule deck wants.
  The kit's generated V9 via has 32 nm cuts, which the deck rejects, so give the grid generator a via
  of your own (120 nm pitch served in the read-back below).

With the straps 2 um from the crossing, each feed point is 2 um from the point at which the sign-off's
drop analysis fed it; the other crossings on the same strap feed the block as well. The drop of the hub's
own grid is not part of the block's 3%.

M9 between the block's straps holds nothing of the block, and its abstract does not block it. The M8
mesh under the straps is obstructed.

Read-back as the hub takes the block
------------------------------------

``make views-check`` places the block from its LEF alone at (43.2, 43.2) um in a 313.5 um die (the
margin is a whole number of tracks on every layer), draws the hub's straps and vias as above over the
whole die, and routes one net from the die's edge to each signal pin with the router, on M2 to M7
(``scripts/check_hub_abstract.tcl``). It requires a via within 3 um of every feed point of both nets, no
obstruction over a supply strap or under a via or a routed shape (read back from the routed DEF), and no
router marker. ``scripts/check_hub_grid.py`` then runs the kit's KLayout rule deck on the M9, V9 and Pad
shapes of that die. In r18 both passed: 27 feed points of each net with their vias, 99 VDD and 102 VSS
via arrays in all, 304 nets routed with no marker and no shape on or beside an obstruction, and no
finding in the deck's 258 rules. ``make views-check-bad`` shows the read-back failing on an abstract with
one feed point covered on M9 and on one with a signal pin covered on M4, and the rule check failing on
a 32 nm cut. The router gives no marker for a wire that ends on a pin under the block's own obstruction,
which is why the routed shapes are read back.

What the read-back does not show: it routes each pin straight from the die's edge with nothing else
in the die, so it shows that every pin can be reached, not that a full chip routes. The router checks
the supply shapes only near the nets that it routes; the rule deck checks them everywhere, but only on
M9, V9 and Pad. The block's own GDS is not merged into that die.

.. list-table:: Feed points (x on the net's M9 strap, y at the hub's crossing)
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 20.28, 63.48, 95.88
     - 20, 60, 100, 140, 180, 220
   * - VDD
     - 139.08, 182.28, 214.68
     - 20, 60, 100
   * - VSS
     - 14.88, 58.08, 101.28
     - 20, 60, 100, 140, 180, 220
   * - VSS
     - 144.48, 176.88, 220.08
     - 20, 60, 100

Spare cells
===========

Release 2.1 carries 116 groups of 13 spare cells (1,508 in all, r28), placed and fixed over the rows so
that every row site outside the macros and their halos lies within 20 um of a group (19.49 um at most).
Each group holds one scan flop, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, two inverters and two
buffers in RVT, and one tie-low cell that holds every input of the group. Their outputs are open and they
are on no scan chain and no clock net. They are named spare_g<N>_<kind>_<index> (spare_g17_nand2_1), and
the placed list with masters, places and orientations is build/flow/spares.txt of the release build. They
add leakage only, which sign-off's power includes. For the hub nothing changes, and a later metal-only fix
of the block keeps every base layer, the placement and the fill as released.

Power and IR drop
=================

Power and static IR drop were measured in the sign-off of r23 with the activity of the sustained
workload, the bench run test=workload. It runs six lanes (three at option 7 or 7A, two at option 5 and
one at option 3) with two random tables of 240 entries and a page swap. The SRAMs are counted at 1.2 mW
for each 256x64, 0.6 mW for each 256x34 and 2.0 mW for the 256x128, as the specification sets, on top of
their views' clock and leakage power. Each SRAM's clock is gated by its chip enable inside the block, so
the macros' clock power follows their accesses.

.. list-table:: Power and drop with the sustained workload (estimates)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Power
     - at most 43.4 mW from release 1.1
     - 42.5 mW, of which 28.5 mW in the macros
     - r23
   * - Static IR drop on VDD, fed at the 27 points
     - 3% (21 mV at 0.70 V)
     - 1.25% (8.7 mV)
     - r23
   * - Static IR drop on VSS, fed at the 27 points
     - 3% (21 mV at 0.70 V)
     - 1.37% (9.6 mV)
     - r23

These figures are estimates, because they rest on the SRAMs' views, which are typical only, and on the
specification's macro power. The 3% is the block's own share of the drop. The hub's grid above the feed
points adds its own drop, so the chip's budget must leave the block its 3%.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency (period closed at)
     - Source
     - What the source must provide
   * - core_clk
     - 1.0752 GHz (0.930 ns)
     - Chip PLL
     - Jitter within the 30 ps setup and 10 ps hold uncertainty
   * - rx_clk[5:0]
     - 245.76, 122.88 or 61.44 MHz for options 7 and 7A, 5 and 3 (4.069 ns)
     - Forwarded by each lane's PCS
     - Data on both edges, centred in the window given under Timing at the pins. Jitter within 80 ps
       setup and 10 ps hold uncertainty. The rate must match LANE_CONFIG.option.
   * - tx_clk
     - 368.64 MHz (2.712 ns)
     - Uplink PHY
     - Jitter within 80 ps setup and 10 ps hold uncertainty
   * - scan_clk
     - 200 MHz at most (5.0 ns)
     - Tester
     - Shift only, 80 ps setup and 10 ps hold uncertainty

The functional clocks have no fixed phase to each other, but they must be locked in frequency through the
hub reference, as CPRI requires. The ratios are then exact (core to tx 35:12, core to a 245.76 MHz lane
35:8), and the levels of the block's FIFOs do not drift. A lane whose rx_clk stops for 48 core cycles is
declared dead, held in reset and alarmed. It comes up again after four toggles of its clock, with no gap
of 48 core cycles between them, and writes again from its next rx_start. The insertion of each tree from
its pin is given in the Per-lane skew report.

Resets
======

Each clock has its own active-low reset. You can assert a reset at any time and for any length, and the
block synchronises its release to the domain's own clock. The clock must run for two rising edges after
the release before the domain works. An output takes its reset value at the first edge of its domain's
clock after the pin is asserted, so an output whose clock is stopped keeps its value until the clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After the release
   * - core_rst_n
     - The whole core is reset: the timer stops, the page-valid flag is cleared, every register and alarm
       returns to its reset value and every lane is disabled. The register port does not acknowledge, and
       tx_data is zero.
     - The timer waits for the first strobe, and the lanes stay disabled until you enable them. A request
       that is still high is served once.
   * - tx_rst_n
     - tx_data is zero and tx_start is 0, and the strobe is ignored. The core, the lanes and the register
       port run on. A strobe first sampled high less than 2.4 tx cycles before the assertion can be
       ignored too, and a realignment request then stays pending. If that strobe was sampled 1 tx cycle
       or more before the assertion, strobes first sampled by the second and third tx_clk edges after the
       release are checked as usual, and the first one sampled from the fourth edge realigns.
     - The stream restarts at a later hyperframe start with the same transit delay. Keep tx_clk running
       while tx_rst_n alone is asserted. If it stops, the stream can stay stopped (STATUS.tx_running 0)
       until a realignment. Set CONTROL.realign, and the next strobe aligns the tx frame counter again.
   * - rx_rst_n[i]
     - Lane i ignores its inputs, and its alarm is held set while it is enabled.
     - The lane writes from its first rx_start. An rx_start in the first two rx_clk cycles after the
       release may be taken or ignored. From the third it is taken.

The block needs no order between the resets, because each clock-crossing FIFO is reset with either of its
sides and transfers nothing until both are out of reset. Release core_rst_n and tx_rst_n before the
strobe that the block is to align to, because a strobe is ignored while either side is in reset, and a
strobe that is already high when the tx side leaves reset is not a rising edge. A strobe first sampled
high by the second tx_clk rising edge after the release, or later, is taken. One sampled by the first edge
is ignored. Tie scan_mode low in functional mode, because scan_mode holds every reset inactive.

Register port
=============

The register port is a four-phase handshake with no clock:

#. You set reg_write, reg_addr and reg_wdata, then raise reg_req. You may set them in the same cycle
   as reg_req, but they must reach the block's pins no later than 0.8 ns after reg_req, and you must hold
   them while reg_req is high.
#. The core performs the access once and raises reg_ack. reg_rdata is valid when reg_ack rises and holds
   until the next access. After a write it is zero.
#. You drop reg_req.
#. The core drops reg_ack. You raise reg_req again only after reg_ack has fallen.

The core synchronises reg_req through two flops and captures the bus a core cycle later, and you must
synchronise reg_ack before you read reg_rdata. reg_rdata is loaded two core periods before reg_ack rises
and is bounded to 1.0 ns inside the block, so it has settled at the pins before reg_ack leaves its flop. reg_ack rises within 16 core cycles of reg_req and falls within 4 core cycles
of reg_req falling. It does not rise while core_rst_n is asserted, or while a shadow write is held
behind a pending swap. Every access is acknowledged, including those to unmapped addresses and
read-only registers.

.. list-table:: Registers used below (addresses are word addresses)
   :header-rows: 1

   * - Address
     - Register
     - Use
   * - 0x001
     - CONTROL
     - master_lane (bits 2:0), realign (bit 8)
   * - 0x002
     - STATUS
     - timer_running, page_valid, swap_pending, realign_pending, tx_running (bits 0 to 4)
   * - 0x003
     - SWAP
     - Write 1 to request a swap. Reads 1 while it is pending.
   * - 0x004
     - ALARM
     - lane (bits 5:0), table_error (8), strobe_moved (9), tx_fifo_error (10), write 1 to clear
   * - 0x005
     - ENTRY_HIGH
     - Bits 33:32 of the next entry written (last, and bit 2 of the source lane)
   * - 0x010 + i
     - LANE_CONFIG i
     - option (1:0), enable (4), delay D (11:8, reset 2)
   * - 0x018 + i
     - LANE_STATUS i
     - up, dead, in_reset (bits 0 to 2), lead (15:8), last_x (23:16), errors (31:24)
   * - 0x100 + k
     - MAP_ENTRY k
     - Bits 31:0 of shadow entry k

Mapping table
=============

A table has up to 240 entries of 34 bits, applied to every output frame. Entry k issues in issue slot k
of every frame, so every well-formed table is carried whole.

.. list-table:: Mapping entry
   :header-rows: 1

   * - Bits
     - Field
   * - 33
     - last (the last entry of the table)
   * - 32:30
     - Source lane, 0 to 5 (6 and 7 give stuffing)
   * - 29:19
     - Source bit offset in the IQ bits of the source frame, 0 to 1919
   * - 18:13
     - Length minus one (1 to 64 bits)
   * - 12:0
     - Output offset in the IQ bits of the output frame, 0 to 5759

The register port writes and reads only the shadow page. To program a table:

#. Clear ALARM.table_error by writing 1 to bit 8 of ALARM.
#. For each entry k from 0 up to the last one, in ascending order, write bits 33:32 of the entry to
   ENTRY_HIGH, then bits 31:0 to MAP_ENTRY k. You can leave ENTRY_HIGH alone while its value stays the
   same. Set last in the final entry.
#. Read ALARM. If table_error is set, a write was rejected and the shadow page kept its old entry.
   Clear the bit, correct the entry and write the entries from there on again.
#. Write 1 to SWAP.
#. Wait until SWAP reads 0 before you write the shadow page again.

The port rejects a MAP_ENTRY write, keeps the old shadow entry and sets ALARM.table_error when:

* the entry index k is 240 or more,
* output offset + length is above 5,760,
* the source lane is 0 to 5 and source offset + length is above the IQ bits of that lane's option at
  the time of the write (1,920 for option 7 and 7A, 960 for option 5, 480 for option 3), or
* k is 1 or more and the output offset is not above the last bit of shadow entry k − 1 as it is stored.

The last rule compares with the entry below, which is why the entries must be written in ascending order.
Set each lane's option before you write entries that read it.

While the timer is not running (before the first strobe), a swap completes within two core cycles and
sets STATUS.page_valid. While it runs, the swap takes effect at the next output hyperframe boundary,
after the last entry of the frame with X = 255 and before entry 0 of the frame with X = 0, so no sample
is lost or repeated. The request must show in STATUS.swap_pending by cycle 279 of the frame with X = 255,
or it waits 256 frames for the next boundary. The old active page then becomes the shadow page and still
holds the old table, so a new table must be written in full. A shadow write made while a swap is pending
gets no reg_ack until the swap takes effect, which can take one hyperframe (66.7 us), or two when a
realignment reloads the timer meanwhile.

The page-valid flag is cleared by core reset. While it is clear no entry issues and every IQ word is
stuffing, so a page that is random after power-up does nothing. The pages themselves are not cleared by
reset. If you change a lane's option under an active table, entries that then reach past the lane's IQ
bits are caught at issue, sent as stuffing and flagged in ALARM.table_error.

Bringing the block up
=====================

#. Tie scan_mode and scan_en low, run the clocks and release the resets.
#. Configure each lane in LANE_CONFIG (option, enable, and delay D), and set CONTROL.master_lane.
#. Program a mapping table and request a swap. Before the first strobe the swap completes at once.
#. Send the first tx_frame_strobe. It starts the frame timer, and the first tx_start follows one
   hyperframe after it.
#. Read LANE_STATUS for each lane's lead and set its delay D to it (1 to 14). Then clear ALARM.

LANE_STATUS i bits 31:24 (errors) count the output basic frames in which lane i had a lead error or a
FIFO overflow, up to 255. A lane that slipped once reads 1, and a lane that errs in every frame climbs by
one a frame, so it reaches 255 within 255 frames (66.4 us). Writing 1 to ALARM bit i clears the count
with the sticky bit, and a core reset clears every count. Lane resets and stopped lane clocks leave the counts alone, so read them before you
clear ALARM after a lane has been brought back. Releases 1.2 and 2.0 have the field, and in release 1.1
these bits read 0.

A strobe that later arrives away from the end of a radio frame sets ALARM.strobe_moved and leaves the
timer alone. The block realigns only when you set CONTROL.realign, and then to the first strobe sampled from
the second tx_clk edge after realign_pending rises (the third when the synchroniser resolves late). An
earlier strobe is checked as usual. Every write to CONTROL sets
master_lane as well, so write it with the current master_lane.

Transit delay
=============

Output frame N is assembled while the frame timer is in frame N and leaves during frame N + 1. It reads
the source frame with the same X from every lane, which must be completely written 1 to 14 basic frames
before output frame N begins. That lead is checked against the lane's delay D. The output is aligned to
the strobe as below, and the delay is the same after every restart and every realignment.

.. list-table::
   :header-rows: 1

   * - Interval
     - tx cycles
     - Core cycles
     - Time
   * - From the tx_clk edge that first samples the aligning strobe high to the edge that launches
       tx_start, beyond whole hyperframes
     - 104
     - 303.3
     - 282.1 ns
   * - Basic frame
     - 96
     - 280
     - 260.417 ns
   * - Hyperframe
     - 24,576
     - 71,680
     - 66.67 us

The first tx_start after the first strobe comes 24,680 tx cycles after the strobe's edge, one hyperframe
plus the 104 cycles, as the bench run test=workload of r15 measured.

Timing at the pins
==================

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - rx_data, rx_start
     - Centre-aligned DDR, valid 0.45 ns before and after each rx_clk edge at the pin (input delay 0.45 ns
       minimum and 1.5845 ns maximum against each edge)
   * - tx_data, tx_start
     - Output delay of 1.22 ns maximum and 0 minimum to tx_clk
   * - tx_frame_strobe
     - Input delay of 1.09 ns maximum and 0 minimum from tx_clk, high and low for at least one tx cycle
       each
   * - Register port but reg_rdata, lane_alarm, core_rst_n, tx_rst_n, rx_rst_n
     - Asynchronous, bounded inside the block by two core periods (1.86 ns), with no hold check
   * - reg_rdata
     - Bounded inside the block by one core period (1.0 ns), with no hold check
   * - scan_in, scan_out in functional mode
     - Bounded inside the block by 1.86 ns
   * - Every port in scan shift
     - 2.0 ns input and output delay (0 minimum) to scan_clk

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to see 4 fF. The tx budgets
count from the mean arrival of tx_clk at the block's registers, so the chip's tx_clk tree must reach the
block's pin with the insertion that the timing model states. In scan shift, each port counts from the mean
arrival of scan_clk at the registers of its own domain (the lane's, the tx side's or the core's), because
scan_clk reaches every register through its domain's clock mux.

Scan
====

scan_mode selects scan_clk at every clock mux and holds the resets inactive, so no reset pin needs to
change for test. scan_en selects the scan inputs of every flop and enables every clock gate. There are 16
chains, scan_in[k] to scan_out[k], and no chain crosses a clock domain. Every flop but those of the reset
synchronisers is on a chain.

.. list-table:: Scan chains (r15 and r23)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - scan_out against scan_in
   * - 0 to 5
     - Lane 0 to lane 5 (rx_clk), falling-edge capture flops first
     - 421
     - Inverted
   * - 6
     - tx_clk
     - 130
     - Same
   * - 7, 8, 10, 11, 13, 14
     - core_clk
     - 1,808
     - Same
   * - 9, 12, 15
     - core_clk
     - 1,809
     - Inverted

To shift, set scan_mode and scan_en to 1, apply a bit at each scan_in and pulse scan_clk at up to
200 MHz. A bit applied before a rising edge of scan_clk appears at the scan_out of its chain after n
rising edges, n being the chain's flop count, so 1,809 cycles load every chain at once. Set scan_en to 0
for capture. The shift-mode timing of sign-off times the paths within each domain at scan_clk, with
scan_en as an input, but it drops hold between the domains' copies of scan_clk. Mask the flops that
capture data from another domain, because their capture is not assured.

The scan shift simulation of r23 shifted all 16 chains at once on the routed netlist for 2,064 cycles,
which fills every chain and compares at least 256 bits at each scan_out. It found all 18,931 scan flops on
the chains and passed every chain (17 passed, 0 failed). It held the functional clocks low and the reset
pins asserted, which shows that scan_mode alone releases every flop for shifting.
