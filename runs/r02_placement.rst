r02: first placement on the designed floorplan
==============================================

The depth-16 netlist was placed on the L floorplan (commit 0059bda): floorplan, grid, scan swap,
global placement with scan stitching by location, then repair and detailed placement, in about 50 s
on four threads.

Global placement first left core_clk at -271.7 ps (61 endpoints, TNS -2,135 ps). Repair and detailed
placement took it to +123.0 ps. The worst core path then ran from a mapping page's output through
the lookahead back to the page's address pins, which is the lookahead loop of the specification's
cycle 1.

An earlier trial fenced only the registers of each lane. Lane logic spilled east of the lane strip,
24% of the die overflowed in the route estimate and the wire length was 1.4 m. Assigning each unnamed
cell to the unit that most of its neighbours belong to keeps whole units inside their fences; the
wire length fell to 0.59 m and the estimate came out clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 35,962, plus 6,996 taps and end caps
   * - utilisation of the L
     - 54.9%
   * - lane band density, lanes 0 to 5
     - 61.2, 62.0, 61.3, 61.5, 62.1, 61.8%
   * - SLVT share
     - 3.2%
   * - core_clk, rx_clk0 to 5, tx_clk slack
     - +123.0, +325.4, +1,260 ps
   * - crossing and register port bounds
     - +467 and +370 ps
   * - route estimate
     - 22% usage, M6 fullest at 28%, 0.1% of the die over 100% (above mapping page 1)

The slacks use ideal clocks and estimated wires. The clock tree and routing were not run.
