r23: release 1.1
================

Release 1.1 is commit b381c25. In a fresh clone of it, with an empty build folder and beside the locked
limits, ``make signoff SIGNOFF_ARGS=--record`` rebuilt everything from synthesis and exited with status 0
(64.6 minutes). Sign-off inside it gave SIGNOFF PASS with 28 checks, the four goals among them, and every
project check passed. ``signoff run signoff/cmux.toml --release`` then judged the same build
(39.3 minutes, exit 0): SIGNOFF PASS with 29 checks passed, the record and the four goals included.
Against r21 (1eb49f5) the RTL, the constraints, the testbench and the reference model are unchanged. The flow now reads hold as sign-off does, stitches the scan chains
gate by gate, drives the clock's sink clusters with LVT buffers and recovers size and threshold on the
routed layout. The final DEF is byte for byte that of the last r22 trial (F).

The release run
---------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  structure    6 of 6 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  crossings    14 of 14 items passed, 355 s
   PASS  placement    4 of 4 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  grid         7 of 7 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 610 s
   PASS  electrical   13 of 13 items passed, 886 s
   PASS  parasitics   3 of 3 items passed, 889 s
   PASS  corners      11 of 11 items passed, 892 s
   PASS  slack        45 of 45 items passed, 894 s
   PASS  rtl          6 of 6 items passed, 958 s
   PASS  macros       15 of 15 items passed, 1558 s
   PASS  power        10 of 10 items passed, 1577 s
   PASS  gatesim      14 of 14 items passed, 1651 s
   PASS  ir           2 of 2 items passed, 1899 s
   PASS  exceptions   3 of 3 items passed, 1900 s
   PASS  constrained  19 of 19 items passed, 1901 s
   PASS  clocks       49 of 49 items passed, 1901 s
   PASS  sdc          30 of 30 items passed, 1901 s
   PASS  routing      6 of 6 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 2320 s
   PASS  drc          3 of 3 items passed, 2351 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals: ``bench_frame_cycles`` 280 (at most 280), ``die_area_um2`` 51,574 (at most 51,575),
``power_mw`` 42.47 (at most 43.4) and ``placed_cells`` 48,278 (at most 57,000). The record check compared
every figure of ``runs/signoff.csv``, which the ``make signoff`` before it had written, with the release
run's own.

The project's checks
--------------------

.. list-table:: Project checks in the make signoff of r23
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan check
     - passed
   * - Lane and clock tree report
     - every limit met
   * - View read-backs
     - 11 passed, 0 failed. Each SDC's worst slacks within 1.0 ps of sign-off's, every port group within
       3.2 ps (lane 4 inputs' setup in shift mode at the slow corner), the timing models within 2 ps
       (largest gap 1.05 ps)
   * - Scan shift simulation on the routed netlist
     - 17 passed, 0 failed: all 16 chains and the count of 18,931 scan flops
   * - Four-state simulation
     - 10 passed, 0 failed
   * - Radio-frame carry simulation
     - 4 passed, 0 failed
   * - Cell breakdown, power breakdown
     - both add up to sign-off's figures
   * - Outline at RTL freeze (report)
     - the routed cells and taps are now 10,344 um2, which would give a 221.5 um square. The outline
       stays the one frozen at RTL freeze (227.1 um), 49.5% used.

The bench's summed run time was 34.6 s in the make signoff and 41 s in the release run, where sign-off
noted it as over the 40 s of its entry.

Cells
-----

Synthesis gives 39,743 cells in both runs. The kinds below add up to sign-off's placed count, which
leaves out tap cells, fillers and the SRAM macros.

.. list-table:: Placed cells by kind (scripts/cell_breakdown.py)
   :header-rows: 1

   * - Kind
     - r21
     - r23
   * - Logic from synthesis, after the scan swap and the removals of repair
     - 39,223
     - 39,255
   * - Clock gates
     - 259
     - 259
   * - Tie cells
     - 34
     - 34
   * - Port buffers
     - 291
     - 291
   * - Clock tree buffers and inverters
     - 2,100
     - 1,706
   * - scan_en and scan_mode buffering
     - 1,148
     - 1,082
   * - Setup and slew repair buffers
     - 4,720
     - 4,265
   * - Logic rebuilt by repair
     - 127
     - 0
   * - Hold buffers, macro inputs aside
     - 11,247
     - 1,162
   * - Hold buffers on SRAM inputs
     - 207
     - 224
   * - Placed cells
     - 59,356
     - 48,278
   * - Tap cells (not counted)
     - 8,377
     - 8,377

.. list-table:: Hold buffers by the stage that added them
   :header-rows: 1

   * - Stage
     - r21
     - r23
   * - Repair after the clock tree
     - 6,804
     - 696
   * - Repair on the global routes
     - 1,906
     - 359
   * - Timing ECO
     - 1,020
     - 317
   * - Recovery stage (new)
     - 
     - 1
   * - Hold margin ECO
     - 1,724
     - 13
   * - All
     - 11,454
     - 1,386

.. list-table:: Hold buffers by what they end on
   :header-rows: 1

   * - End
     - r21
     - r23
   * - Scan-in pins
     - 10,171
     - 467
   * - D pins
     - 341
     - 341
   * - Scan enable pins
     - 62
     - 2
   * - SRAM inputs
     - 207
     - 224
   * - Other logic
     - 673
     - 352

Each cause accounted for these buffers, counted on the final netlists (the groups overlap, as a buffer
of the timing ECO can sit on a scan hop):

* Chains ordered by place alone: the buffers on scan-in pins fell from 10,171 to 467, and the hops that
  pass from one clock gate's flops to another's from 13,128 to 124.
* The shift SDC read before its scenes: hold buffers fed from an input port fell from 718 (253 on
  reg_wdata, 144 on scan_in, 110 on reg_addr, 87 on scan_en) to 78.
* The timing ECO chasing the misread scan enable path: its 1,020 buffers became 317, each on an endpoint
  below its 12 ps margin, which now covers shift mode too.
* The hold margin ECO: 1,724 became 13.

1,386 hold buffers remain: 341 on functional D pins and 352 on the logic in front of them, 224 on SRAM
inputs (budget 250), 2 on scan enables and 467 on scan hops. Traced on the routed netlist, 412 of the
latter sit on 269 hops between two leaves behind one clock gate or on the free tree, 22 on 14 hops
between gates, and 32 at chain heads or on hops within one leaf. Chains ordered by leaf, once the tree
stands, would be the next step. Of the 341 buffers on D pins, 196 sit on 92 register-to-register paths
with no logic between two leaves of one tree, where the leaves' skew exceeds the clock-to-output, and 145
on 96 paths through logic or from ports. Those were padded, as in r21, and not moved by useful skew or
placement. The hold margin ECO's 13 buffers are all on scan-in pins.

Each breakdown was seen to fail on its bad case with the r23 figures: ``make cell-breakdown-bad`` (a
placed count one higher) ended with "FAIL cell breakdown: the kinds come to 1 cell fewer than sign-off's
placed count", and ``make power-breakdown-bad`` (the row of sram_clock_trunk removed) with "FAIL power
breakdown: 2 of 2 sums off by more than 0.01 mW".

Power
-----

Power is sign-off's, at the typical corner with the sustained workload, macros by the specification's
figures.

.. list-table:: Power by class
   :header-rows: 1

   * - Class
     - r21
     - r23
   * - SRAM macros
     - 28.55 mW
     - 28.54 mW
   * - Clock
     - 5.22 mW
     - 4.02 mW
   * - Sequential
     - 6.90 mW
     - 6.79 mW
   * - Combinational
     - 3.59 mW
     - 3.12 mW
   * - Total
     - 44.27 mW
     - 42.47 mW
   * - Leakage, in the classes above
     - 2.14 mW
     - 1.99 mW

.. list-table:: Standard-cell power by unit (scripts/power_breakdown.py)
   :header-rows: 1

   * - Unit
     - r21
     - r23
   * - Lanes 0 to 5
     - 0.191, 0.123, 0.090, 0.185, 0.121, 0.181 mW
     - 0.189, 0.122, 0.089, 0.182, 0.121, 0.183 mW
   * - Ingest
     - 2.894 mW
     - 2.789 mW
   * - Frame buffers
     - 0.487 mW
     - 0.471 mW
   * - Map pages
     - 0.089 mW
     - 0.088 mW
   * - Remapper
     - 2.192 mW
     - 2.052 mW
   * - Output-frame buffers
     - 2.498 mW
     - 2.258 mW
   * - Framer
     - 1.047 mW
     - 1.012 mW
   * - TX FIFO
     - 0.387 mW
     - 0.379 mW
   * - Registers
     - 0.244 mW
     - 0.228 mW
   * - Core reset synchroniser and clock mux
     - 0.008 mW
     - 0.008 mW
   * - Clock trees
     - 4.982 mW
     - 3.759 mW
   * - Standard cells
     - 15.717 mW
     - 13.930 mW

.. list-table:: Leakage by threshold at the typical corner
   :header-rows: 1

   * - Threshold
     - r21 cells
     - r21 leakage
     - r23 cells
     - r23 leakage
   * - RVT
     - 53,339
     - 0.009 mW
     - 44,992
     - 0.008 mW
   * - LVT
     - 2,386
     - 0.004 mW
     - 2,384
     - 0.006 mW
   * - SLVT
     - 3,631
     - 0.192 mW
     - 902
     - 0.043 mW
   * - SRAM macros
     - 15
     - 1.933 mW
     - 15
     - 1.933 mW

The clock trees account for most of the saving: their sink drivers are LVT buffers from BUFx6f up
instead of SLVT BUFx12f, and the tree has 1,706 buffers instead of 2,100, since the chains now pull
each gate's flops together in placement. The SLVT cells fell from 3,631 to 902 with them, which took
the standard cells' leakage from 0.205 to 0.058 mW. The recovery stage sized 3,099 cells (setup slack
above 50 ps) and kept 956 at a higher threshold. At the slow corner, where the flow measures, that took
the leakage from 2,406.6 to 2,393.0 uW, macros included. At the typical corner it is within the RVT and
LVT rows above.

Worst paths
-----------

.. list-table:: Worst path of each check, mode and corner
   :header-rows: 1

   * - Check
     - r21
     - r23
   * - Setup, func, SS
     - +70.9 ps, u_remapper/check_x_q[2] to u_ingest3/frame_ready_q
     - +30.6 ps, u_lane5/read_active_q to u_ingest5/slot_complete_q[13]
   * - Setup, shift, SS
     - +49.2 ps, scan_en to u_lane1/rx_data_fall_q[0]
     - +36.7 ps, scan_en to u_lane4/rx_data_fall_q[0]
   * - Setup, func, FF
     - +333.4 ps, u_map_pages/u_page0/u_macro to u_remapper/table_error_q
     - +327.7 ps, the same path
   * - Setup, shift, FF
     - +159.1 ps, scan_en to u_lane1/rx_data_fall_q[0]
     - +143.0 ps, the same path
   * - Hold, func and shift, SS
     - +36.9 ps, u_remapper/check_x_q[0] to u_remapper/bank_base_q[0]
     - +35.1 ps, u_regs/master_lane[0] to u_regs/lane_delay[3]
   * - Hold, func and shift, FF
     - +8.3 ps, u_ingest1/wr_data_q[32] to the even bank of u_frame_buffer1 (SRAM input)
     - +12.1 ps, u_lane5/frame_x_q[5] to u_lane5/u_read_pointer_sync/sync_meta_q[2] (a scan hop)

Figures that moved
------------------

* Setup at the slow corner fell from +70.9 to +30.6 ps in the functional mode, because the recovery
  stage gave slack above 30 ps to smaller cells and higher thresholds. The flow read +30.8 ps.
* Shift setup at the slow corner fell from +49.2 to +36.7 ps on the capture flops' scan enable branch.
  The branch is fixed and kept from repair, and scan_enable_lane4 took 77.4 ps against 35.9 ps for
  lane 1's buffer in r21.
* Hold at the fast corner rose from +8.3 to +12.1 ps: the SRAM data inputs came up, and every register
  input meets 10 ps.
* The core_clk tree: insertion at SS 323.5 to 321.2 ps, skew 42.4 to 43.1 ps; tx_clk 113.1 to 138.9 ps
  at SS. The lane capture insertion rose to 133.4 ps on lane 0 (was 129.5), within 150 ps. The SRAM
  pins spread 15.9 ps (SS) and 18.9 ps (FF), 224 hold buffers on macro inputs against 207.
* IR drop fell to 1.25% on VDD and 1.37% on VSS with the lower power.
* The SLVT share fell from 6.4% to 1.9% (902 of 48,278 cells).
* Cell area fell from 11,380.3 to 10,099.9 um2, and the L is 49.5% used against 52.2%.

What was not checked
--------------------

The DRC windows were not drawn again beyond the release run's own draw. The trials' sign-off runs
covered only the checks named in r22. Leakage by threshold at the slow corner is the flow's reading,
not sign-off's.
