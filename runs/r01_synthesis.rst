r01: first synthesis and the lane FIFO depth
============================================

The whole RTL was first synthesized at LANE_FIFO_DEPTH 8 (commit fcf1751) at the slow corner with
RVT, LVT and SLVT cells. Scan, the clock trees, hold and repair buffers were expected to add about a
third, so the depth was chosen from the placed estimate.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells (macros included)
     - Flops
     - Area (um2)
     - Placed estimate
   * - 4
     - 22,387
     - 7,514
     - 14,124
     - about 29,800
   * - 8 (first count, before the framer and output FIFO landed: 25,497)
     - 26,331
     - 9,482
     - 14,875
     - about 35,100
   * - 16
     - 32,995
     - 13,370
     - 16,337
     - about 44,000

Depth 16 comes nearest the planned 48,000 placed instances, and the specification allows 4 to 16,
so the top's default was set to 16. At depth 16 the cells are 98.3% RVT, 0.9% LVT and 0.8% SLVT.

The synthesis estimate missed core_clk by 57.9 ps with ideal clocks. The worst paths are in the
remapper, on the funnel shift's select registers (field_place_q, emit_lead_q), whose nets fan out to
about 100 loads and are left to layout for buffering. The rx clocks missed by 3 to 4 ps on
rx_data into the falling-edge capture flops, where the 5% derate on the clock path between the
two edges costs a tenth of the tree's delay.

Not run here: timing with wires, and any check of the netlist beyond the equivalence proof, which
passed in 12 s.
