r04: global and detailed routing
================================

Global routing of the clock tree stage's database (r03) ended without overflow. About 500 gcell
edges exceed the capacity less the 25% layer adjustment, all with free tracks, and the fullest ones
lie at the mouth of the channel between mapping page 1 and the notch (x 118 to 120, y 106 to 110).
On global routes core_clk came out at -2.0 ps (two endpoints, the mapping page address), which
repair took to +58 ps. Hold repair on the global routes added another 1,950 buffers, on the scan
paths of the lane FIFOs.

The first detailed route left 340 markers that no iteration mended::

    [WARNING DRT-9950] 170 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: lane_alarm[0]). No wire mends them.
    Violations left: 158 Lef58SpacingEndOfLine on M5, 158 Short on M5, 12 Lef58SpacingEndOfLine
    on M4, 12 Short on M4.

Every pin on the notch's edges (the register port on M5, the lane alarms on M4) ends exactly where
the notch's routing blockage begins. The router takes the blockage as wide metal, so it needs
72 nm of space. The route stage now starts the blockage on those two layers 96 nm inside the
notch, which is too narrow for a wire with its spacing. A first gap of 60 nm left 170 spacing
markers. With 96 nm the route closed in five iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Gap of 96 nm
   * - router markers
     - 340
     - 0
   * - wire length
     - 561,558 um
     - 560,885 um
   * - setup after repair on global routes
     - +58 ps
     - +99 ps
   * - setup and hold, extracted, both corners
     - not read
     - +128 and +3.2 ps
   * - run time, eight threads
     - 44 s
     - 36 s

The extracted slacks are this flow's own, with both corners in one session. Sign-off's figures are
in r05.
