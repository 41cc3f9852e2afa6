r18: the abstract opened to the hub's grid, read back as the hub takes it
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 90b51c1 with an empty build folder,
beside the locked limits, in 23.6 minutes. The commit rebuilds the abstract's blockages (layers below M9
cover the L less a 96 nm channel from each signal pin to its edge, M9 holds only the supply straps as pins,
Pad is free) and adds the hub read-back and the rule check of the hub's grid to ``make views-check``. The
layout itself is that of r17: the views' timing read-back gave the same slacks as in r16 and r17.

The sign-off command did not finish. It was stopped by hand after its placement check, when a process of
another run was stopped by its number and the number was that of this run's sign-off. Up to then it had
passed lock, size, structure, design, bench, coverage, grid, equiv, crossings, rtl, lvs and placement, and
it gave no verdict, so ``make signoff`` exited with status 1. Its figures were not recorded, and nothing of
this run stands for sign-off; r17 and the runs after this one do.

The project's checks all ran and passed:

.. code-block:: text

   floorplan check: all passed
   every limit met
   views-check: hub
   ok    supply pins                42 M9 straps, none under an obstruction
   ok    hub layer                  0 obstructions on Pad, which the hub's grid uses over the block
   ok    feed points                27 VDD and 27 VSS, each with a via from Pad within 3.0 um of its crossing
   ok    hub vias                   99 VDD and 102 VSS vias, 7 and 7 straps, none on an obstruction
   ok    signal nets                304 routed from the die's edge to the block's pins
   ok    router markers             0 markers in build/checks/views/hub/hub_route_drc.rpt
   ok    routes clear               304 routed shapes, none on or beside an obstruction
   PASS hub read-back: 7 checks
   views-check: hub_grid
   PASS hub grid: no finding in 258 rules of the deck
   views-check: 11 passed, 0 failed
   scan shift result: 17 passed, 0 failed
   xprop result: 10 passed, 0 failed

The abstract check now reads ``18 layers below M9, each covering the L of 42282.2 um2 less the pins'
channels; none from M9 up``. ``make views-check-bad``, run on the views of this layout in the working
build, failed each read-back on its bad case: the moved pin (``FAIL abstract: 3 of 12 checks failed``,
the pin now also on a blockage), the lost clock, the changed arc, a feed point covered on M9 (``FAIL hub
read-back: 2 of 7 checks failed``), a signal pin covered on M4 (``FAIL hub read-back: 1 of 7 checks
failed``, on the routed shape, since the router gave no marker) and a 32 nm V9 cut (``FAIL hub grid: 5
findings in 2 of 258 rules``).

Before the abstract was rebuilt, the same read-back on the abstract of r17 failed at once: 42 supply
straps under a blockage, two blockages on Pad, and the grid generator refused to join the hub's straps to
the block (its straps on M9 blocked by the obstruction on Pad). With only the M9 and Pad blockages taken
out, the global router stopped with congestion at the pins, which the blockages still covered.
