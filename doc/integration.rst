Integration notes
=================

Vetluga-CMUX is delivered as a hard block for the radio hub, one instance for each 24.33 Gb/s uplink.
This page tells you what the block needs from the chip around it. The behaviour at the ports and the
registers is specified in the interface description, and the design itself in the specification.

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
   * - ``cmux_<corner>.lib``
     - Timing model at the slow, typical and fast corners, one file a corner
   * - ``cmux.v``
     - Routed netlist, scan chains included
   * - ``cmux_<corner>.spef``
     - Parasitics of the block's own nets
   * - ``cmux_func.sdc``, ``cmux_shift.sdc``
     - The constraints the block was closed with

The timing models are written from constraints without the port driver cells, one session a corner, so
that the chip's own drivers are not counted twice.

Outline and keep-out
====================

The block is an L: a 227.1 um by 227.1 um bounding box without its northeast corner (x 136.08 to
227.1 um, y 125.01 to 227.1 um), 42,282 um2 in all. That corner belongs to the hub's timing unit. The
block puts no cell, wire, via or supply strap there on any layer, and you can route the chip's own signals
through it on every layer. The outline was fixed at the RTL freeze of revision 2 from the measured cell
area at 52% utilisation.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
   * - West, the whole 227.1 um
     - The six lanes, lane 0 at the north, each centred in its own 37.9 um band: rx_clk, rx_data, rx_start,
       rx_rst_n
   * - East of the lower leg
     - tx_clk, tx_rst_n, tx_data, tx_start, tx_frame_strobe
   * - South edge of the notch
     - Register port
   * - West edge of the notch
     - lane_alarm
   * - South
     - core_clk, core_rst_n, scan_clk, scan_mode, scan_en, scan_in, scan_out

Signals use M1 to M7. M8 and M9 carry the supply mesh, and the M9 straps are the block's supply pins.

Supply
======

The block draws its current through the M9 straps where the hub's grid crosses them. The specification
puts those crossings on a 40 um pitch in both directions, at x and y of 20, 60, 100 and so on inside the
L (27 points for each net, listed in the specification's Power section). Connect the hub's grid at those
points. The block's own static drop is held within 3% of the supply at its workload's power.
The hub's grid adds its own drop on top of that, so the chip's drop budget must leave the block its 3%.
The SRAMs are counted at 1.2 mW for each 256x64, 0.6 mW for each 256x34 and 2.0 mW for the 256x128.
The M9 straps of each net stand 10.8 um apart, the two nets alternating every 5.4 um, so every feed
point lies within 5.4 um of a strap of its net. In the sign-off run r12 the workload drew 42.0 mW (28.5 mW
in the macros: their views' clock and leakage power plus the figures above) and the drop was 2.11% on VDD
and 1.78% on VSS. Each SRAM's clock is gated by its chip enable inside the block, so the macros' clock
power follows their accesses.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - core_clk
     - 1.0752 GHz
     - Chip PLL
   * - rx_clk[5:0]
     - 245.76, 122.88 or 61.44 MHz, DDR
     - Forwarded by each lane's PCS
   * - tx_clk
     - 368.64 MHz
     - Uplink PHY
   * - scan_clk
     - 200 MHz
     - Tester, shift only

The functional clocks have no fixed phase to each other, but they must be locked in frequency through the
hub reference, as CPRI requires. The block's FIFOs assume that, so their levels do not drift. A lane whose
rx_clk stops is detected inside the block, held in reset and alarmed, and it resynchronises at its next
rx_start.

Each clock has its own active-low reset (core_rst_n, tx_rst_n, rx_rst_n[5:0]). You can assert a reset
at any time and for any length. The block synchronises its release to the domain's own clock, so the
clock must run for two cycles after the release before the domain works. While core_rst_n is asserted the
register port does not acknowledge, and while core_rst_n or tx_rst_n is asserted tx_data is zero.

Timing at the ports
===================

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - rx_data, rx_start
     - Centre-aligned DDR, valid 0.45 ns before and after each rx_clk edge at the pin
   * - tx_data, tx_start
     - 1.22 ns output delay to tx_clk
   * - tx_frame_strobe
     - 1.09 ns input delay from tx_clk
   * - Register port, lane_alarm, resets
     - Asynchronous, bounded inside the block by two core periods (1.86 ns)
   * - Every port in scan shift
     - 2.0 ns input and output delay to scan_clk

Every input is assumed to be driven by a BUFx4 and every output to see 4 fF. The tx budgets count from
the mean arrival of tx_clk at the block's registers, so the chip's tx_clk tree must reach the block's
pin with the insertion that the timing model states.

Bringing the block up
=====================

After the resets are released, software configures each lane (LANE_CONFIG: option, enable and delay),
writes a mapping table into the shadow page and requests a swap. While the frame timer waits for its first
radio-frame strobe, the swap takes effect at once. The first tx_frame_strobe then starts the timer, and the
output stream starts at the next hyperframe. Read LANE_STATUS for each lane's arrival lead and set its
delay register to it. A strobe that later moves sets the strobe-moved alarm, and the block realigns only
when software sets CONTROL.realign.

Test
====

scan_mode selects scan_clk at every clock root and holds the resets inactive. scan_en shifts the 16 chains,
which never cross a clock domain: chains 0 to 5 belong to the lanes, chain 6 to tx and chains 7 to 15 to
the core. Tie scan_mode and scan_en low in functional mode.
