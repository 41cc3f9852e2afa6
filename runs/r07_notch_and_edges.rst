r07: notch edges, slew margin and clock leaves
==============================================

The routing check of r05 and r06 found 14 to 16 markers along the notch: wires and register port
pins within 72 nm of the notch, which the router's checker takes as wide metal. Pulling only the
blockage back from the pins (r04) left the die's own notch edge, which counts as well. The route
stage now sets the 85 pins on the notch's edges 0.1 um into the L and runs a 26 nm band of
blockage along both edges inside the L on every signal layer. A first try at 0.18 um put three
register pins onto the ends of the VSS straps on M5 at y 109.74. In a check of the router's own
(drt::check_drc over the notch's surroundings) the markers at the notch went from 16 to 0, and
sign-off's routing check then passed (commit f9677b7).

The same run kept 6 slow edges of up to 338 ps (limit 320 ps) after the 20% slew margin in route
and ECO. They are on a buffered branch of scan_mode, which case analysis holds constant in both
modes, so neither repair nor this flow's own report saw it (this flow read 0 ps of slew at the
driver). The clock tree, route and ECO stages now lift the case analysis on scan_mode and scan_en
while they repair slew and load.

The clock pins behind three gates of lane 0 still saw 64 ps at TT (limit 60 ps). Giving the leaf
the largest buffer took it from 67 to 64 ps only, since the wire along the lane sets the edge.
The stage now splits such a leaf and gives the far half of its flops a second buffer of the same
cell: 78 leaves were split, and the slowest clock pin reads 51.6 ps at TT in this flow's session.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07 (sign-off's timing, routing and placement checks)
   * - router markers
     - 16
     - 0
   * - slew over the limit
     - 16 pins, 378 ps
     - 6 pins, 338 ps
   * - clock pin slew at TT
     - 64.0 ps
     - 64.3 ps (largest buffer), 51.6 ps in this flow after splitting
   * - setup, worst of both modes
     - +15 ps
     - +14 ps
   * - hold, shift SS
     - -245 ps
     - -244 ps (the lane inputs)

The exceptions check failed in this run on five exceptions of the shift constraints that have no
reason above them, which came with a change of the constraints after r05.
