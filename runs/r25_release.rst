r25: release 1.2, the lane error counters
=========================================

Release 1.2 is commit e3ab090. In a fresh clone of it, with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` rebuilt release 1.1 from synthesis, signed it off with
``signoff/cmux.toml``, ran the project's checks on it, then applied the ECO of revision 3 to its routed
database, signed that off with ``signoff/cmux_eco1.toml`` and ran the project's checks on the ECO's
layout. It exited with status 0 after 116.8 minutes (14:04 to 16:01 UTC).

* Release 1.1's configuration on the rebuilt base layout: **SIGNOFF PASS**, 28 checks passed. The base
  layout's final DEF is byte for byte that of r23 (md5 0aab7212), and its figures in
  ``runs/signoff.csv`` are those of r23.
* The ECO's configuration: **SIGNOFF OPEN**, 28 checks passed, frozen among them, and one goal open:
  698 nets rerouted against the bound of 270, which stands in ``signoff/pending``. Release 1.2 is
  therefore not signed off.

On the same build ``signoff run signoff/cmux.toml --release`` gave SIGNOFF PASS (29 checks passed) and
``signoff run signoff/cmux_eco1.toml --release`` gave SIGNOFF FAIL on that one goal alone (29 passed);
both runs are at the end of this record.

What changed against the trials of r24
--------------------------------------

Trial D's stage, rerun in a make signoff of commit 30e6478 (the same stage), gave the same 403 cells, but
sign-off's electrical check failed on one pin: ``eco1__43294_/B1``, on a start net that gained this
load, at 0.3211 ns of slew at the slow corner in both modes against 0.32 ns. The ECO's repair read it
under the limit with the flow's extraction. The repair now keeps the 20% slew and capacitance margin
that release 1.1's routing and timing ECO stages keep, which added 8 buffers (411 cells added) and
passed electrical. Nothing else in the stage changed.

The ECO's sign-off run (make signoff)
-------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  bench        19 of 19 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  frozen       9 of 9 items passed, 469 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 54 changes
   PASS  placement    4 of 4 items passed, 653 s
   PASS  lvs          7 of 7 items passed, 736 s
   PASS  electrical   13 of 13 items passed, 775 s
   PASS  parasitics   3 of 3 items passed, 779 s
   PASS  rtl          6 of 6 items passed, 781 s
   PASS  corners      11 of 11 items passed, 782 s
   PASS  slack        45 of 45 items passed, 784 s
   PASS  crossings    14 of 14 items passed, 842 s
   PASS  grid         7 of 7 items passed, 882 s
   PASS  power        10 of 10 items passed, 1237 s
   PASS  gatesim      16 of 16 items passed, 1716 s
   PASS  macros       15 of 15 items passed, 1821 s
   PASS  ir           2 of 2 items passed, 1853 s
   PASS  routing      6 of 6 items passed, 1940 s
   PASS  exceptions   3 of 3 items passed, 1952 s
   PASS  clocks       49 of 49 items passed, 1954 s
   PASS  constrained  19 of 19 items passed, 1955 s
   PASS  sdc          30 of 30 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 2514 s
   PASS  mutants      2 of 2 items passed, 2516 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 698 (at most 270) [open: ...]
   SIGNOFF OPEN cmux_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the ECO's layout with release 1.1's routed database and passed every kept
item: ports, pins, pin order, outline, placement and clock tree with the except list, and the layers
M8 and M9, with no except entry left unmatched. Equivalence of the ECO's final netlist with the patched
RTL's netlist passed (6 of 6), as did the rtl check of the patched RTL against that netlist. The bench
ran the eight runs of the patched bench, the errors run among them, in 39.6 s.

Frozen figures and goals
------------------------

.. list-table:: The ECO against release 1.1 (sign-off's frozen figures and goals)
   :header-rows: 1

   * - Figure
     - r23 (release 1.1)
     - r25 (release 1.2)
     - Bound
     - Result
   * - Cells added
     - 
     - 411
     - at most 425
     - met
   * - Cells removed
     - 
     - 15, each named in the except list
     - the except list
     - met
   * - Cells resized
     - 
     - 0
     - 0 (no start cell may change)
     - met
   * - Start cells moved
     - 
     - 0
     - 0
     - met
   * - Nets rerouted
     - 
     - 698
     - at most 270
     - **missed**, pending
   * - Placed cells
     - 48,278
     - 48,674
     - at most 57,000
     - met
   * - Power, sustained workload (mW)
     - 42.47
     - 42.58
     - at most 43.4
     - met
   * - Bench cycles a frame
     - 280
     - 280
     - at most 280
     - met
   * - Bounding box (um2)
     - 51,574
     - 51,574
     - at most 51,575
     - met
   * - Synthesized cells
     - 39,743
     - 40,040
     - 
     - 
   * - Cell area (um2)
     - 10,099.9
     - 10,151.3
     - 
     - 
   * - Wire length (um)
     - 708,476
     - 712,977
     - 
     - 

The nets bound was derived before the first ECO run from the start nets that must change and a
rip-up allowance, and left out the nets of the new cells, which sign-off counts as rerouted too (the
plan, Bounds of the ECO). 411 new cells bring about 420 nets, so the miss is in the derivation, not in
the ECO. The bound is not raised after the miss. The project's own count
(``scripts/eco_windows.py``, every net new or with any changed routing statement) is 685.

Routing
-------

The ECO stage routed in two rounds, 475 nets and then 523 after repair. Each incremental global route
left 11 and 13 gcell edges over their adjusted capacity (by 11 and 13 tracks in all), each with free tracks, and
detailed routing ended both rounds with 0 violations; sign-off's routing check found no marker, open or
short.

Worst paths
-----------

From ``make path-summary`` on each sign-off's timing reports (5% OCV, the specification's uncertainty).

.. list-table:: Worst path of each check, mode and corner
   :header-rows: 1

   * - Check
     - r23 (release 1.1, also this run's base)
     - r25 (release 1.2)
   * - Setup, func, SS
     - +30.6 ps, u_lane5/read_active_q to u_ingest5/slot_complete_q[13]
     - +29.8 ps, the same path
   * - Setup, shift, SS
     - +36.7 ps, scan_en to u_lane4/rx_data_fall_q[0]
     - +35.7 ps, the same path
   * - Setup, func, FF
     - +327.7 ps, u_map_pages/u_page0/u_macro to u_remapper/table_error_q
     - +326.6 ps, the same path
   * - Setup, shift, FF
     - +143.0 ps, scan_en to u_lane1/rx_data_fall_q[0]
     - +143.2 ps, the same path
   * - Hold, func and shift, SS
     - +35.1 ps, u_regs/master_lane[0] to u_regs/lane_delay[3]
     - +32.5 ps, the same path
   * - Hold, func and shift, FF
     - +12.1 ps, u_lane5/frame_x_q[5] to u_lane5/u_read_pointer_sync/sync_meta_q[2]
     - +11.1 ps, u_framer/cm_written[120] to u_framer/cm_written[73]

Every register input has at least +10 ps of hold at the fast corner in both modes, and setup at the
slow corner is above +20 ps in both. The worst fast-corner hold path is a start path between two
framer flops whose clocks arrive 165.2 and 198.1 ps: the new flops hang on the register block's clock
leaves, and this path's slack lay outside the 40 paths that the base run reports (so above +12.1 ps).
The worst slow-corner hold path in the register block lost 2.6 ps the same way (its clocks arrive 4.5
and 5.8 ps later than at r23).

The lanes and the clock trees
-----------------------------

``make eco-capture-check`` timed the lane capture flops' D and CK pins (408 pins) on both layouts with
sign-off's parasitics: the largest move is 0.0000 ps at the slow and at the fast corner (the check
allows 0.0005 ps). Its bad case, one arrival moved by 0.001 ps, failed as it must ("FAIL arrivals: 0
pins differ in name, largest move 0.0010 ps"). The lane and clock tree report of the ECO's layout is
that of r23 in every lane figure; the core_clk tree has 16,345 flops against 16,291 with the same
insertion (321.2 ps at SS, 218.8 ps at FF) and skew (43.1 and 37.3 ps), and the SRAM branch lead moved
by 0.1 ps. ``doc/skew_report.rst`` is regenerated from it.

Cells and power
---------------

.. list-table:: Placed cells by kind (scripts/cell_breakdown.py, ECO column)
   :header-rows: 1

   * - Kind
     - r23
     - Added by the ECO
     - r25
   * - Logic from synthesis
     - 39,255
     - −13 (removed as dead)
     - 39,242
   * - ECO cones, gates and flops
     - 
     - 349 (295 gates, 54 flops)
     - 349
   * - ECO isolating buffers
     - 
     - 14
     - 14
   * - Setup and slew repair buffers
     - 4,265
     - 43
     - 4,308
   * - Hold buffers (scan hops of the new flops)
     - 1,386
     - 2
     - 1,388
   * - scan_en and scan_mode buffering
     - 1,082
     - 1
     - 1,083
   * - Placed cells
     - 48,278
     - 396 net (411 added, 15 removed)
     - 48,674

The breakdown's ECO column also counts the fill cells that the ECO's fill replaced among its removed
and resized rows; the placed kinds add up to sign-off's 48,674. The power breakdown adds up to
sign-off's 42.582 mW: the register block rose from 0.228 to 0.303 mW and the clock trees from 3.759 to
3.791 mW; the other units are within 0.002 mW of r23.

The project's checks on the ECO's layout
----------------------------------------

.. list-table:: Project checks in the make signoff of r25 (ECO part)
   :header-rows: 1

   * - Check
     - Result
   * - Patched bench's errors run on release 1.1's RTL
     - fails, as it must ("ERROR lane 0 from the timer start: ... 0 errors, expected 8")
   * - Mutants of the counter logic
     - 12 of 12 caught
   * - Floorplan and scan check (the ECO's layout before fill)
     - all passed
   * - Lane and clock tree report
     - every limit met
   * - View read-backs
     - 20 passed, 0 failed (below)
   * - Scan shift simulation on the ECO's routed netlist
     - 17 passed, 0 failed: all 16 chains and the count of 18,985 scan flops; the 54 new flops lengthen
       core chain 11 from 1,808 to 1,862
   * - Four-state simulation
     - 10 passed, 0 failed
   * - Radio-frame carry simulation (patched RTL)
     - 4 passed, 0 failed
   * - Capture arrivals against release 1.1, and its bad case
     - passed (0.0000 ps at both corners); the bad case failed as it must
   * - Cell breakdown, power breakdown
     - both add up to sign-off's figures
   * - Outline at RTL freeze (report)
     - standard cells and taps 10,396 um2, which would give a 221.8 um square; the outline stays the one
       frozen at RTL freeze (227.1 um), 49.6% used

The hand-off views
------------------

The views were rebuilt from the ECO's database: GDS, LEF, netlist, SPEF at three corners, the SDC of
each mode, and Liberty timing models for func and shift at the slow, typical and fast corners, each
corner and mode in a session of its own, with the 5% derate in the clock-to-output arcs.
``make views-check`` read each back in a fresh session:

.. list-table:: View read-back on the ECO's layout, largest gap to sign-off per mode
   :header-rows: 1

   * - View
     - func
     - shift
   * - SDC with the layout, slow corner (worst slacks and every port group)
     - 0.0 ps
     - 3.2 ps (lane 4 inputs' setup)
   * - SDC with the layout, fast corner
     - 0.6 ps (tx strobe setup)
     - 3.3 ps (worst setup)
   * - Timing model, slow corner (every port group, limit 10 ps)
     - 1.4 ps (lane 2 inputs' hold)
     - 7.8 ps (scan_en setup, +43.5 against +35.7)
   * - Timing model, typical corner
     - 0.9 ps (tx strobe hold)
     - 2.7 ps (scan_en hold)
   * - Timing model, fast corner
     - 0.9 ps (tx strobe hold)
     - 3.6 ps (scan_en hold)

The abstract placed in the hub's feed and its grid read back as before (hub and hub_grid passed). The
model check leaves out the register, reset, alarm and scan port groups, each bound by an exception
without clock latency, and says so in its log.

The rule deck's windows
-----------------------

The ECO's layout has 102 of the deck's 529 windows that hold an ECO cell (24 windows) or a new or
rerouted net (``make eco-drc-windows``). The sign-off run's own draw judged 106 windows; further draws
``signoff run signoff/cmux_eco1.toml --only drc --seed N`` ran on the same layout in folders of their
own (``make eco-drc-seed``). The seeds were picked by an estimate of the deck's draw from the DEF's
wires, then located on the grid from each run's own window files. Those draws ran from the working
build of the same commit, whose ECO DEF is byte for byte that of this run (md5 467e4efd) and whose GDS
differs only in the structures' dates.

.. list-table:: Windows judged on the ECO's layout, adding up in order
   :header-rows: 1

   * - Run
     - drc
     - Judged markers
     - New windows
     - Needed windows judged (of 102)
     - Union of windows
   * - make signoff's draw
     - pass
     - 0
     - 106
     - 38
     - 106 (20.0%)
   * - seed 403
     - pass
     - 0
     - 67
     - 67
     - 173 (32.7%)
   * - seed 1533
     - pass
     - 0
     - 52
     - 84
     - 225 (42.5%)
   * - seed 1776
     - pass
     - 0
     - 28
     - 93
     - 253 (47.8%)
   * - seed 8
     - pass
     - 0
     - 24
     - 98
     - 277 (52.4%)
   * - seed 176
     - pass
     - 0
     - 15
     - 99
     - 292 (55.2%)
   * - seed 2339
     - pass
     - 0
     - 8
     - 101
     - 300 (56.7%)
   * - seed 2567
     - pass
     - 0
     - 5
     - 101
     - 305 (57.7%)

Over the eight draws, ``make eco-drc-windows`` found 101 of the 102 needed windows judged, with no
marker in a judged rule; window (8, 12), at x 79 to 89 um and y 118 to 128 um, was not drawn, so the
check fails. Stock-rule markers, which the deck does not judge, numbered 49,056 to 52,799 a draw. Its
bad case, a list of every window of the grid, failed as it must ("drc windows: FAIL, needed windows
left unjudged"). Seed 2567, which the estimate put first on that window, did not bring it
either. The locator gives each window file the grid square that holds most of its shape centres, and
the deck cuts every shape near a window whole, so a window beside the SRAM columns can be located on
a neighbour; whether the deck drew (8, 12) under another square was not examined, and the window stays
listed as not judged.

Release runs
------------

``signoff run signoff/cmux.toml --release`` on the same build (16:01 to 16:45 UTC, exit 0) gave
**SIGNOFF PASS** with 29 checks passed, the record (16 of 16) and the four goals included: release 1.1
still signs off on the layout that this commit rebuilds.

``signoff run signoff/cmux_eco1.toml --release`` on the same build (16:45 to 17:22 UTC) gave **SIGNOFF
FAIL** with exit status 1: 29 checks passed, frozen and the record (16 of 16) among them, and goals
failed on its one pending item, since a release allows nothing open::

   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 698 (at most 270) [open: 688 nets against the bound of 270 (r24 ECO trial): ...]
   SIGNOFF FAIL cmux_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is therefore not signed off. The pending row's reason quotes the figure of the r24 trial
that first missed the bound; this run's figure is 698.

CI, ``.ci/run`` with an empty HOME on a clone of commit 1c25947 (this release's build with the plan's
note on the repair margin), passed all 11 steps, the patches of release 1.2 with lock, design and
bench of its configuration among them, in about 16.5 minutes while the base release run shared the
machine.

What was not checked
--------------------

Leakage by threshold at the slow corner is the flow's reading, not sign-off's. The ECO's coverage and
mutants ran in make signoff, not in CI. The counter's frame at a realignment, which cuts a frame short,
is not tested.

Open items of release 1.2
-------------------------

These stood in the README while release 1.2 was the latest release. They belong to the ECO, which
release 2.0 retires, and are kept here with its record:

* The goal of at most 270 nets rerouted cannot be met. It was derived from the start nets that must
  change and a rip-up allowance, but sign-off also counts the nets of every new cell (688 in the trial
  r24 C, 698 here). It was not raised after the miss and stood in the pending list, so release 1.2 is
  not signed off.
* The ECO's worst hold path at the fast corner is +11.1 ps, 1.1 ps above the 10 ps target, on a start
  path between two framer flops whose clock leaves took new sinks.
* The ECO adds the errors run to the bench, and the runs together took 40 to 49 s under load against
  the 40 s of the bench's entry, which gives a note.
* The rule deck judged 101 of the 102 windows that hold an ECO cell or a rerouted net over the eight
  draws above, with no marker in a judged rule. Window (8, 12) was not drawn, so the window check of
  the ECO fails.
