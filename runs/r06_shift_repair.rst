r06: repair in both modes
=========================

After r05 the clock tree, route and ECO stages load the shift constraints as a second mode, at
the slow and fast corners, once the trees stand (commit 9f66bea). Three further changes came with
it:

* The scan clock gets a trunk of six SLVT buffers from its pin to the eight clock muxes. Repair at
  placement had taken scan_clk for data and left INVx1 and BUFx3 cells on it, so the lane muxes
  saw scan_clk up to 200 ps late at FF.
* Every switching port gets a buffer (sign-off's port_buffers item). The lane input buffers are
  fixed in their pins' rows just east of the capture flops. A first trial left them where the
  legaliser put them, up to 50 um away, and the band of data pin to D less clock pin to CK grew
  to 102 ps in lane 0 (limit 50 ps).
* The lane inputs' shift-mode hold is left out of repair (a false path in the flow's session
  only). Covering it took the functional setup of the same paths: a trial that repaired it ended
  at -10 ps setup and -185 ps hold on global routes, with 7,200 hold buffers.

The whole flow then ran from the floorplan to the views in 7.5 minutes on eight threads, and the
timing, routing and placement checks of sign-off ran on it in 18 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - setup, func and shift, SS
     - +137 and -1,044 ps
     - +15 ps (worst of both)
   * - hold, shift, SS and FF
     - -424 and -250 ps (1,750 and 2,727 endpoints)
     - -245 and -177 ps (102 endpoints, the lane inputs)
   * - removal, shift
     - -424 ps (37 endpoints)
     - met
   * - slew over the limit
     - 66 scan enable pins, 359 ps
     - 16 pins, 378 ps
   * - ports without a buffer
     - 169
     - 0
   * - clock pin slew at TT
     - 68.9 ps
     - 64.0 ps
   * - router markers at the notch
     - 14
     - 16
   * - SRAM branch lead at FF (project report)
     - -27.6 ps
     - -16.7 ps
   * - hold buffers on macro inputs
     - 326
     - 83

The lane inputs' shift-mode hold stays open: it needs the constraints to time each lane's ports
against its own copy of the scan clock, as r05 explains. The 16 slow edges are on a rebuffered
net in the middle of the die, which this flow's extraction reads at 320 ps or less. The route and
ECO stages now repair slew and load with a 20% margin. The notch markers and the clock slew have
their fixes in r07.
