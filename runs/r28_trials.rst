r28: release 2.1 trials
=======================

Release 2.1 adds spare cells to the base of release 2.0 and fixes release 2.0's open base items at their
causes. Five layouts were built from synthesis on the frozen outline, each to GDS with the router at 6
threads, and two of them went through the whole sign-off. Trial S has the spares alone, trial A takes
out the buffers of timing-driven global placement before placement repair, trial B adds the alarm pins'
move to A, trial C adds the register port's hold change to S, and trial D has all of them, which is the
flow of release 2.1.

Spares
------

The spare step placed 116 groups of 13 cells (1,508 cells) in every trial, with a largest distance of
19.49 um from a row site. The cover found 42,419 legal places and left none of its 96,994 samples out of
reach.

.. code-block:: text

   spare_cover: channel0 4 groups   ...   channel5 3 groups    (18 in the bank channels)
   spare_cover: lane0 3 groups      ...   lane5 3 groups       (17 in the lane bands)
   spare_cover: control 6 groups, framer 10 groups, output_frame 24 groups, remapper 5 groups
   spare_cover: open 36 groups
   spare_cover: 116 groups, largest distance 19.49 um over 1856339 sites at 11.91 133.25
   ok    spare groups   116 groups (flop 116, nand2 232, nor2 232, aoi22 116, oai22 116, xor2 116,
                        inv 232, buf 232, tie 116), largest distance 19.49 um (limit 20 um)

The first flow stopped in the recovery stage: its comparison of register clock arrivals took the spare
flops' tied clock pins, which have no arrival, and the Tcl min() of an infinite difference failed. The
stage now leaves spare_* out by name (9a65351). The scan shift simulation counted the 116 spare flops as
scan flops on no chain and failed; it now leaves them out and fails if one is on a chain (5dcd0b7).

Trial S went through the whole sign-off: 28 checks passed and only the record failed, as runs/signoff.csv
still held release 2.0's figures. Structure, design, equivalence, LVS, the clock and constraint checks
and the gate-level simulations took the tied spares without an entry. Power rose from 42.91 mW (r27) to
43.09 mW, placed cells from 49,371 to 51,155.

Overflow and wire
-----------------

Release 2.0's global route overflowed 36 gcell edges (the router's summary said 42), 13 of them at the
inner corner of the L (x 128 to 142 um, y 108 to 130 um). With the spares (trial S) it was 48, 21 at the
corner. The nets on the corner's edges were read from the congestion report and traced to their
pins on the global-routed database of trial B: of 229 nets, 106 join the control band (x over 137 um,
y under 126 um) to the upper leg, most of them between the register block and the map pages at x 105 to
135 um and y 140 to 190 um, and 62 stay in the control band. The alarm nets ran there as well, since
their pins stood on the notch's west edge, 2 to 12 um above the corner, and their drivers in the control
band.

Placement repair's rebuffering pass, which in r23 took out 1,446 buffers and cut HPWL from 666,196 to
614,851 um, was taken back in r27 and in every trial, because sizing alone already met its targets (in
trial D: -195.6 ps before, +61.6 ps after sizing, +49.6 ps with the pass). The buffers it had removed are
those of timing-driven global placement, 2,636 to 2,769 of them. Trial A takes them out before repair,
which buffers again where slew or timing asks (1,995 buffers in trial D).

.. list-table:: Placement, global route and hold buffers
   :header-rows: 1

   * - Run
     - HPWL after placement (um)
     - Routed wire, router (um)
     - Overflow edges, report / router
     - At the corner
     - Hold buffers
     - Register port
   * - r23 (release 1.1)
     - 614,851
     - 707,270
     - 23 / 23
     - 4
     - 1,386
     - 84
   * - r27 (release 2.0)
     - 694,933
     - 749,418
     - 36 / 42
     - 13
     - 1,411
     - 148
   * - S: spares
     - 700,758
     - 768,747
     - 48 / 56
     - 21
     - 1,380 (in the DEF)
     - 92
   * - A: S, placement buffers out
     - 655,547
     - 756,209
     - 44 / 51
     - 10
     - 1,365
     - 107
   * - B: A, alarm pins moved
     - 660,781
     - 757,556
     - 21 / 24
     - 9
     - not built
     - not built
   * - C: S, register port at the ECO
     - 700,758
     - 768,665
     - 48 / 56
     - 21
     - 1,346
     - 78
   * - D: all, release 2.1's flow
     - 660,781
     - 757,369
     - 21 / 24
     - 9
     - 1,437
     - 91

Hold buffers are counted by scripts/cell_breakdown.py, the register port's by tracing each D pin of
u_regs/wdata_q and addr_q back through its buffers. Taking out the placement buffers cut HPWL by 45,000
um but routed wire only by 12,500 um, and wire stays 6.9% above r23's. The alarm pins' move took their
six nets off the corner (10 edges to 9). The rest of the drop from 44 to 21 edges, like the rise of the
hold buffers from 1,365 to 1,437, came with the new placement that any change of the floorplan brings,
and is not a result of the move itself. No trial was built to tell them apart.

Register port hold
------------------

The buffers on reg_wdata and reg_addr serve shift mode at the fast corner. The port's shift budget counts
from the mean arrival of scan_clk_core (at_mean_arrival picks the register nearest it as reference pin),
and the register block's leaves stand about 26 ps after it. In r27's sign-off, reg_wdata[5] launched at
the reference's 175 ps, reached its register's clock pin at 201 ps, and met hold by +34.9 ps through three
buffers, of which two would have kept it above +10 ps. Counted stage by stage, the clock tree stage gave
the port 81 buffers in r27 (65 in r23) and the global-route stage 67 more (16 in r23). The global-route
stage's estimates read the gap wider than extraction does, and the router's timer gives no reconvergence
credit to a path that starts at a reference pin (5.8 ps at sign-off). Trial C leaves the port's
shift-mode hold out of that stage's repair, and the timing ECO on the extracted layout mends what is
left: 78 buffers against 92 on the same placement. In trial D the port took 91.

Trial D by sign-off
-------------------

Trial D, the flow of commit 5dcd0b7, went through the whole sign-off with SIGNOFF PASS (29 checks, the
four goals among them) and every project check that ``make signoff`` runs.

.. list-table:: Trial D against release 2.0
   :header-rows: 1

   * - Figure
     - r27 (release 2.0)
     - r28 trial D
   * - Setup at SS, func and shift
     - +38.6 and +44.8 ps
     - +36.1 and +42.0 ps
   * - Hold at FF, func and shift
     - +12.7 and +12.7 ps
     - +12.3 and +12.3 ps
   * - Power
     - 42.91 mW
     - 43.21 mW (spare cells 0.000 mW)
   * - Placed cells
     - 49,371
     - 50,545, 1,508 of them spares
   * - Hold buffers
     - 1,411
     - 1,437 (614 SI, 424 D, 311 other logic, 88 SRAM inputs)
   * - Wire, sign-off
     - 750,415 um
     - 757,401 um
   * - Lane capture insertion, spread and band (worst)
     - 143.0, 10.3 and 10.9 ps
     - 135.5, 10.5 and 11.5 ps
   * - core_clk insertion and skew at SS
     - 334.5 and 60.8 ps
     - 334.2 and 62.5 ps
   * - SRAM clock pins spread, SS and FF
     - 13.9 and 18.7 ps
     - 15.7 and 18.5 ps
   * - Static IR drop, worst rail
     - 1.35%
     - 1.41%

``make views-check`` passed 20 of 20 read-backs, the scan shift simulation shifted all 16 chains with the
116 spare flops outside them, and ``make timing-room`` gave:

.. code-block:: text

   region             endpoints with room   share  worst ps
   register block           681       677   99.4%      44.0
   framer                  1700      1698   99.9%      66.5
   remapper control         711       709   99.7%      51.2

Against r27, trial D's hold buffers grew on the remapper's scan hops (+38 against trial C), the lanes' D
pins (+27), the ingest units' scan hops (+14) and the register port (+13, 91 against C's 78). Trial C,
the same hold repair on trial S's placement, had 1,346. The bound of 1,400 is missed with 1,437, and the
excess follows the placement, not a stage of the flow. The wire target (within 2% of r23's) is missed by
6.9%, and the overflow target is met by the congestion report (21 edges against 23) but missed by one in
the router's own summary (24).

Error counter at a realignment
------------------------------

The interface now states how an error counts in the reload cycle of a realignment (for the cut frame,
seen by a read in cycle 0) and in cycle 0 of frame X = 0 (for that frame). The errors run gained two
realignments that place lane 1's lead error in the reload cycle (cycle 104 of frame 17) and lane 5's in
cycle 0 after a reload (after cycle 201 of frame 8), with LANE_STATUS read before and after each. The RTL
counts as the interface states: lane 1 read 0, then 1 in cycle 0 and 2 after its frame X = 0 error, and
lane 5 read 10 in cycle 0 and 11 after it. ``make bench-reload-bad`` and ``make bench-cycle0-bad`` fail on
counter copies that give the reload cycle's error to frame X = 0 and that lose cycle 0's error, each with
its own check's message. ``make counter-mutants`` still caught 12 of 12.

Lead errors come only in cycles 6 mod 7 of the write phase, which restarts at the reload, so no single
realignment can hold a lane's error in both cycles, and that case is not run. The exact cycles were
checked with the bench's seed 1 only. The errors run lengthened from 73.7 to 80.2 us of simulated time,
and the bench's eight runs took 40.4 to 46.8 s in three sign-off runs of the bench alone at loads of 1.6
to 3.3, against the 50 s of its entry.
