Runs
====

Each row is one run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the specification's uncertainty. Before the clock tree they use ideal clocks and estimated
wires. Overflow is the global router's, DRC the router's marker count. Area is standard-cell area
including taps unless the row says otherwise. Runs r01 to r12 are on the 200 um trial L (32,800 um2),
r13 on a 228 um trial and r14 onwards on the frozen L of 227.1 um (42,282 um2). The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``r01_synthesis``
     - fcf1751
     - synthesis, LANE_FIFO_DEPTH 8 and 16
     - -57.9 (ideal, depth 16)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,337 (depth 16, macros included)
   * - ``r02_placement``
     - 0059bda
     - detailed placement
     - +123.0
     - 0
     - not timed
     - 0.1% of the die over 100% in the estimate
     - not routed
     - 7,424
   * - ``r03_clock_tree``
     - fe120e9
     - clock trees and repair
     - +25.0 (propagated, estimated wires)
     - 0
     - +6.0 (both corners, func)
     - n/a
     - not routed
     - 8,136
   * - ``r04_route``
     - fe120e9
     - detailed route
     - +128.2 (extracted)
     - 0
     - +3.2 (both corners, func)
     - 0
     - 0 (router)
     - 8,313
   * - ``r05_signoff``
     - fe120e9
     - full sign-off, SIGNOFF FAIL
     - +137 (func SS); -1,044 (shift SS)
     - -35.5 ns (shift SS setup)
     - +2.5 (func FF); -424 (shift SS)
     - 0
     - 14 (router), 169 (KLayout)
     - 8,109 (without taps)
   * - ``r06_shift_repair``
     - 9f66bea
     - sign-off's timing, routing and placement checks
     - +15 (worst of func and shift)
     - 0
     - -245 (shift SS, 102 lane inputs)
     - 0
     - 16 (router)
     - 8,153 (without taps)
   * - ``r07_notch_and_edges``
     - f9677b7
     - sign-off's timing, routing and placement checks
     - +14 (worst of func and shift)
     - 0
     - -244 (shift SS, 102 lane inputs)
     - 0
     - 0 (router)
     - 8,243 (without taps)
   * - ``r08_signoff``
     - adb05a5
     - full sign-off, SIGNOFF FAIL (24 checks passed)
     - +52 (func SS); -214 (shift SS)
     - -15.3 ns (shift SS setup)
     - +5.9 (func and shift FF)
     - 0
     - 0 (router), 163 (KLayout)
     - 8,119 (without taps)
   * - ``r09_signoff``
     - 808323f
     - full sign-off, SIGNOFF FAIL (26 checks passed; ir, drc, record failed)
     - +45.4 (func SS); +32.6 (shift SS)
     - 0
     - +4.5 (func and shift FF)
     - 0
     - 0 (router), 161 (KLayout)
     - 8,049 (without taps)
   * - ``r10_record``
     - 98e8373
     - full sign-off with the figures recorded, SIGNOFF FAIL (26 checks passed; ir and drc open)
     - +45.4 (func SS); +32.6 (shift SS)
     - 0
     - +4.5 (func and shift FF)
     - 0
     - 0 (router), 161 (KLayout)
     - 8,049 (without taps)
   * - ``r11_signoff``
     - 80f0dea
     - full sign-off with gated SRAM clocks, the 10.8 um supply mesh and density 0.50, SIGNOFF FAIL
       (27 checks passed; clock slew failed)
     - +43.2 (func SS); +49.1 (shift SS)
     - 0
     - +4.5 (func and shift FF)
     - 0
     - 0 (router), 0 (KLayout)
     - 8,093 (without taps)
   * - ``r12_signoff``
     - 43c16cb
     - full sign-off after the clock leaf ECO, figures recorded, SIGNOFF PASS (28 checks passed)
     - +43.2 (func SS); +46.5 (shift SS)
     - 0
     - +1.5 (func and shift FF)
     - 0
     - 0 (router), 0 (KLayout)
     - 8,098 (without taps)
   * - ``r13_trial_228``
     - bffe0a6
     - revision 2 routed on a 228 um trial outline; outline measured (S = 11,404 um2, 227.1 um)
     - +29.3 (flow, SS)
     - 0
     - sign-off timing family passed
     - 0 (42 edges over adjusted capacity, free tracks)
     - 0 (router)
     - 11,404 (with taps)
   * - ``r14_frozen_outline``
     - 098bdb0
     - revision 2 on the frozen 227.1 um outline, floorplan check and clock report passed
     - +68.1 (flow, SS)
     - 0
     - −23.9 (flow's two-mode view, not seen by sign-off)
     - 0 (35 edges over adjusted capacity, free tracks)
     - 0 (router)
     - 11,499 (with taps)
   * - ``r15_signoff``
     - cb4c5b4
     - make signoff from a clean clone, figures recorded, SIGNOFF PASS (27 checks passed)
     - +70.9 (func SS); +51.0 (shift SS)
     - 0
     - +3.5 (func and shift FF)
     - 0
     - 0 (router), 0 (KLayout)
     - 11,255 (without taps)
   * - ``r16_views``
     - see the record
     - hand-off views of r15's layout read back in fresh sessions; 9 of 9 checks passed after the GDS
       merge left out the placement blockages and regions
     - +68.2 (func SS); +42.6 (shift SS), both on the views
     - 0
     - +3.8 (func and shift FF, on the views)
     - n/a
     - n/a
     - 11,255 (without taps, layout of r15)
   * - ``r17_signoff``
     - ff846cd
     - make signoff from a clean clone beside the locked limits, views read back, figures recorded,
       SIGNOFF PASS (28 checks passed)
     - +70.9 (func SS); +51.0 (shift SS)
     - 0
     - +3.5 (func and shift FF)
     - 0
     - 0 (router), 0 (KLayout)
     - 11,255 (without taps)
   * - ``r18_abstract``
     - 90b51c1
     - make signoff from a clean clone with the rebuilt abstract and the hub read-back; the layout of
       r17; project checks all passed (views-check 11 of 11), the sign-off command stopped by hand after
       its placement check, no verdict
     - +68.2 (func SS); +42.6 (shift SS), both on the views
     - n/a
     - +3.8 (func and shift FF, on the views)
     - n/a
     - 0 (hub read-back's router)
     - 11,255 (without taps, layout of r17)
   * - ``r19_hold_margin``
     - 5566803
     - make signoff from a clean clone with the hold margin ECO, figures recorded, SIGNOFF PASS (28
       checks passed); views-check 10 of 11, the shift-mode hold of the lane inputs on the views 16.6 ps
       under sign-off's
     - +70.9 (func SS); +49.2 (shift SS)
     - 0
     - +8.3 (func and shift FF, a macro data input; registers at least +10.3)
     - 0
     - 0 (router), 0 (KLayout)
     - 11,380 (without taps)
   * - ``r20_release``
     - 6b741c1
     - release 1.0: make signoff from a clean clone, figures recorded, then signoff --release on the same
       build, SIGNOFF PASS (29 checks passed, record included); views-check 10 of 11 as in r19
     - +70.9 (func SS); +49.2 (shift SS)
     - 0
     - +8.3 (func and shift FF, a macro data input; registers at least +10.3)
     - 0
     - 0 (router), 0 (KLayout)
     - 11,380 (without taps)
   * - ``r21_release``
     - 1eb49f5
     - release 1.0.1: make signoff from a clean clone (exit 0, views-check 11 of 11 with every port group
       within 5.7 ps of sign-off, carry simulation 4 of 4), figures recorded, then signoff --release on
       the same build, SIGNOFF PASS (29 checks passed, record included); final DEF equal to r20's; drc
       with ten further seeds on the r20 layout, 317 of 529 windows in all
     - +70.9 (func SS); +49.2 (shift SS)
     - 0
     - +8.3 (func and shift FF, a macro data input; registers at least +10.3)
     - 0
     - 0 (router), 0 (KLayout, judged rules)
     - 11,380 (without taps)
   * - ``r22_trials``
     - working tree, landed as a70c330 to 5c8fea8
     - six flow trials from the floorplan to GDS with sign-off's placement, slack and power checks: scan
       chains by clock gate, the shift scenes before the shift SDC, the lane capture exceptions, ECO hold
       margin 12 ps, LVT sink drivers and the size and threshold recovery; the last trial (F) is the
       layout of r23
     - +30.6 (func SS, F); +36.7 (shift SS, F)
     - 0
     - +12.1 (func and shift FF, F)
     - 0
     - 0 (router)
     - 10,100 (without taps, F)
   * - ``r23_release``
     - b381c25
     - release 1.1: make signoff from a clean clone (exit 0, views-check 11 of 11, scan shift 17 of 17,
       cell and power breakdowns), figures recorded, then signoff --release on the same build,
       SIGNOFF PASS (29 checks passed, record and four goals included); 42.47 mW and 48,278 placed cells (goals at most 43.4 mW and 57,000)
     - +30.6 (func SS); +36.7 (shift SS)
     - 0
     - +12.1 (func and shift FF, every input)
     - 0
     - 0 (router), 0 (KLayout, judged rules)
     - 10,100 (without taps)
   * - ``r24_eco_trials``
     - 899d78f
     - release 1.2's ECO stage on r23's routed database, four trials (A to C on drafts of the stage, D
       on this commit's); trial C judged by sign-off's logic, timing and layout groups: 390 cells added,
       17 removed, 0 start cells moved, 688 nets rerouted against the bound of 270
     - +30.3 (func SS); +36.3 (shift SS), trial C under sign-off
     - 0
     - +10.85 (func and shift FF, trial C)
     - 0
     - n/a
     - n/a
   * - ``r25_release``
     - e3ab090
     - release 1.2: make signoff from a clean clone (exit 0), release 1.1 rebuilt byte for byte and
       SIGNOFF PASS, the ECO SIGNOFF OPEN (28 passed, frozen included; nets rerouted 698 against 270
       open); 411 cells added (at most 425), 42.58 mW, 48,674 placed cells; then on the same build --release: release 1.1 SIGNOFF PASS (29 passed), release 1.2
       SIGNOFF FAIL on the nets goal alone (29 passed); 101 of the 102 windows that the ECO touched
       judged by the rule deck over eight draws
     - +29.8 (func SS); +35.7 (shift SS)
     - 0
     - +11.1 (func and shift FF, every register input)
     - 13 gcell edges over the adjusted capacity, all with free tracks (the ECO's incremental route)
     - 0 (router), 0 (KLayout, judged rules)
     - 10,151 (without taps)
   * - ``r26_trials``
     - e78cdb0, e723610
     - release 2.0 from synthesis, four trials: release 1.1's flow met timing but took 300 hold buffers
       on macro inputs (budget 250); chains restitched by leaf took more hold buffers and were not kept;
       the macro drivers delayed within 340 ps of insertion took 125 and 1,411 in all, 42.91 mW
     - +38.6 (func SS); +44.8 (shift SS), trial D
     - 0
     - +12.7 (func and shift FF, trial D)
     - n/a
     - n/a
     - n/a
   * - ``r27_release``
     - c746867
     - release 2.0: make signoff from a clean clone (exit 0, SIGNOFF PASS), then --release on the same
       build: SIGNOFF PASS, 29 checks; 42.91 mW, 49,371 placed cells, 1,411 hold buffers (125 on macro
       inputs); the rule deck judged 336 of 529 windows over eight draws
     - +38.6 (func SS); +44.8 (shift SS)
     - 0
     - +12.7 (func and shift FF, every register input)
     - 36 gcell edges over capacity by 43 tracks in all, at the global route (r23: 23 edges); detailed routing clean
     - 0 (router), 0 (KLayout, judged rules)
     - 10,204 (cell area, sign-off)
   * - ``r28_trials``
     - 53c0cc4, 940a9cb, 6d67b86, b6e37f3
     - release 2.1, five trials: 116 spare groups of 13 cells within 19.49 um of every row site; the
       placement buffers taken out before repair, the alarm pins moved off the inner corner, the register
       port's shift-mode hold left to the timing ECO; trial D signed off, 43.21 mW, 1,437 hold buffers
     - +36.1 (func SS); +42.0 (shift SS), trial D
     - 0
     - +12.3 (func and shift FF, trial D)
     - 21 gcell edges in the congestion report (24 in the router's summary), 9 at the corner (r23: 23)
     - 0 (router)
     - 10,396 (cell area, sign-off)
   * - ``r29_release``
     - 482e2d8
     - release 2.1: make signoff from a clean clone (exit 0, SIGNOFF PASS), then --release on the same
       build: SIGNOFF PASS, 29 checks; 43.21 mW, 50,545 placed cells with 1,508 spares within 19.49 um
       of every row site, 1,437 hold buffers (88 on macro inputs); the rule deck judged 321 of 529
       windows over seven draws
     - +36.1 (func SS); +42.0 (shift SS)
     - 0
     - +12.3 (func and shift FF, every register input)
     - 21 gcell edges in the congestion report, 24 in the router's summary (r23: 23); detailed routing clean
     - 0 (router), 0 (KLayout, judged rules)
     - 10,396 (cell area, sign-off)
   * - ``r30_release``
     - 8526191
     - release 2.2: six faults of release 2.1 mended, laid out again from synthesis (three trials); make
       signoff from a clean clone of b8278dc (exit 0, SIGNOFF PASS), then --release at 8526191 on the same
       build: SIGNOFF PASS, 29 checks; 42.90 mW, 50,108 placed cells, 1,373 hold buffers; remapper
       latency 6 cycles against 5, listed as missed
     - +39.1 (func SS); +56.9 (shift SS)
     - 0
     - +11.1 (func FF), +11.0 (shift FF)
     - 45 gcell edges in the congestion report, 52 in the router's summary (target 23, missed); detailed
       routing clean
     - 0 (router), 0 (KLayout, judged rules)
     - 10,349 (cell area, sign-off)
