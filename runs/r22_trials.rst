r22: hold at its causes, cells and power
========================================

These trials started from the layout of release 1.0.1 (r21), which carried 11,454 hold buffers in
59,356 placed cells and drew 44.27 mW with the sustained workload. Each trial ran the whole flow from
the floorplan at 6 threads and then sign-off's placement, slack and power checks (clocks, electrical
and routing as well in the last), each with its own ``--out``. The release run r23 repeats the last
trial's flow from a clean checkout.

Where the hold buffers came from
--------------------------------

The cell breakdown of r21 (``scripts/cell_breakdown.py``) put 10,171 of the 11,454 hold buffers on
scan-in pins: 5,909 from repair after the tree, 1,697 on the global routes, 853 in the timing ECO and
1,712 in the hold margin ECO. The chains were ordered by place alone, so 13,128 of 18,187 hops ran from
one word clock gate's flops to another's, and at the fast corner a QN-to-SI hop cannot cover the 30 ps
between two gates' leaves.

The second cause was in the flow's own view. Repair after the tree began at −249 ps of hold on scan
enable pins, and its first trial after the chain fix at −233.7 ps on the head of a core chain, fed by
scan_in[7]. The stages read the shift SDC before they defined the shift scenes, so the port budgets,
which take their reference pin from the mode's clock arrivals, found none and were timed from the ideal
clock edge. A session with the scenes defined first read reg_wdata[3] into u_regs/wdata_q[3] at
+156.8 ps of hold where the flow's order read +20.8 ps after its padding (``input external delay`` at
178.2 against 36.2 ps). In r21 sign-off's worst scan_en path into the core still ran through nine
BUFx4 hold buffers on the scan_en trunk.

With the budgets right, scan_en into u_lane1/rx_data_fall_q[0] read −44.6 ps of shift-mode setup after
the tree, where sign-off read +49.2 ps in r21. The path runs on the capture flops' own dont-touch scan
enable branch, and the placement estimate put 139.6 ps on its 110 um trunk (scan_enable_upper) against
67.8 ps extracted. Repair resized 6,333 cells chasing it and ended worse. The path now stays out of
setup repair, beside the lane inputs' shift-mode hold, which the router's timer reads without
reconvergence credit. Sign-off times both.

Trials
------

.. list-table:: Trials against r21 (sign-off's figures; setup at SS is the worst of both modes)
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Placed cells
     - Power
     - Setup SS, hold FF
   * - r21
     - release 1.0.1
     - 11,454
     - 59,356
     - 44.27 mW
     - +49.2, +8.3 ps
   * - A
     - chains by clock gate, shift scenes before the shift SDC, the capture exceptions, ECO hold margin
       12 ps in both modes, hold margin ECO capped at 200
     - 1,544 (825 tree, 467 route, 242 ECO, 10 margin)
     - 48,391
     - 43.86 mW
     - +54.9, +12.1 ps
   * - B
     - A with threshold swaps down to 25 ps
     - as A
     - 48,391
     - 43.83 mW
     - +21.5 (flow +25.4), +12.1 ps
   * - C
     - A with LVT BUFx12f leaves, no swaps
     - not counted
     - 48,672
     - 43.59 mW
     - not timed
   * - D
     - C with 45 um clusters and threshold swaps
     - not counted
     - 47,797
     - 42.93 mW
     - not timed
   * - E
     - A with LVT leaves from BUFx6f and threshold swaps
     - not counted
     - 48,263
     - 42.61 mW
     - not timed
   * - F
     - E with sizing down to 50 ps before swaps down to 30 ps, and the hold margin ECO after them
     - see r23
     - 48,278
     - 42.47 mW
     - +30.6, +12.1 ps

The threshold swaps recover little power at the typical corner, where sign-off measures it: the
standard cells' leakage there is about 0.2 mW, most of it in the SLVT clock buffers, which stay. The
clock was the lever. Its leaves were SLVT BUFx12f and drew 1.9 mW of internal power (r21). LVT
BUFx12f leaves saved 0.26 mW for about 6 ps more core insertion, sizes down to BUFx6f about 1.0 mW
more, and the core tree of E stayed at 321.2 ps insertion and 43.8 ps skew (clock report), within
350 and 80 ps. An LVT tree throughout put the core insertion at 371.4 ps in the flow's estimate, over
the limit, so the upper levels stay SLVT. Larger clusters (D) cost 11 ps more insertion for less.

A first sizing run aimed at 30 ps of setup and ended at 20.3 ps once the resized cells' nets were
routed again, with hold at 11.2 ps. The stage stopped on its own hold guard. Sizing now aims at 50 ps,
and the hold margin ECO follows the recovery stage instead of preceding it.

What was not checked
--------------------

The trials ran only the sign-off checks named above. The trials C to E were not timed by sign-off,
and their hold buffers were not counted. The main-line trials wrote one build folder in turn, so their
databases are not kept.
