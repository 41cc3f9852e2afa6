r27: release 2.0
================

Release 2.0 is commit c746867. It has the LANE_STATUS error counters in the RTL, the bench and model that
check them, and the clock tree step of r26 that delays the registers feeding only macro inputs. In a fresh
clone of it, with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` rebuilt everything from
synthesis and exited with status 0 after 59 minutes (19:38 to 20:44 UTC). Sign-off inside it gave SIGNOFF
PASS with 28 checks, the four goals among them, and every project check passed.
``signoff run signoff/cmux.toml --release`` then judged the same build (20:44 to
21:23 UTC, exit 0): SIGNOFF PASS with 29 checks passed, the record and the four goals included.

The final DEF is byte for byte that of r26's trial D (md5 8d356f12), and its GDS has the same cells and
geometry (KLayout's layout diff), so the rule deck's seed draws on trial D's layout count for this one.

The release run
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    6 of 6 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        19 of 19 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  crossings    14 of 14 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 562 s
   PASS  lvs          7 of 7 items passed, 600 s
   PASS  grid         7 of 7 items passed, 607 s
   PASS  rtl          6 of 6 items passed, 682 s
   PASS  placement    4 of 4 items passed, 762 s
   PASS  electrical   13 of 13 items passed, 1253 s
   PASS  parasitics   3 of 3 items passed, 1258 s
   PASS  corners      11 of 11 items passed, 1262 s
   PASS  slack        45 of 45 items passed, 1264 s
   PASS  power        10 of 10 items passed, 1435 s
   PASS  gatesim      16 of 16 items passed, 1525 s
   PASS  macros       15 of 15 items passed, 1538 s
   PASS  routing      6 of 6 items passed, 1623 s
   PASS  ir           2 of 2 items passed, 1912 s
   PASS  exceptions   3 of 3 items passed, 2205 s
   PASS  clocks       49 of 49 items passed, 2207 s
   PASS  constrained  19 of 19 items passed, 2207 s
   PASS  sdc          30 of 30 items passed, 2208 s
   PASS  drc          3 of 3 items passed, 2307 s
   PASS  mutants      2 of 2 items passed, 2386 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals: ``bench_frame_cycles`` 280 (at most 280), ``die_area_um2`` 51,574 (at most 51,575),
``power_mw`` 42.91 (at most 43.4) and ``placed_cells`` 49,371 (at most 57,000). The record check compared
every figure of ``runs/signoff.csv``, which the ``make signoff`` before it had written, with the release
run's own. The bench ran its eight runs in 39.7 s in the make signoff, against its entry of 50 s.

Worst paths
-----------

From ``make path-summary`` on the make signoff's timing reports (5% OCV, the specification's uncertainty).

.. list-table:: Worst path of each check, mode and corner
   :header-rows: 1

   * - Check
     - r23 (release 1.1)
     - r25 (release 1.2)
     - r27 (release 2.0)
   * - Setup, func, SS
     - +30.6 ps, u_lane5/read_active_q to u_ingest5/slot_complete_q[13]
     - +29.8 ps, the same path
     - +38.6 ps, u_map_pages/map_rd_data_q[6] to u_regs/table_error_sticky
   * - Setup, shift, SS
     - +36.7 ps, scan_en to u_lane4/rx_data_fall_q[0]
     - +35.7 ps, the same path
     - +44.8 ps, u_tx_fifo/entry9[64] to u_tx_fifo/tx_data[6] (a maximum delay)
   * - Setup, func, FF
     - +327.7 ps, u_map_pages/u_page0/u_macro to u_remapper/table_error_q
     - +326.6 ps, the same path
     - +340.7 ps, the same path
   * - Setup, shift, FF
     - +143.0 ps, scan_en to u_lane1/rx_data_fall_q[0]
     - +143.2 ps, the same path
     - +162.0 ps, scan_en to u_lane1/rx_data_fall_q[4]
   * - Hold, func, SS
     - +35.1 ps, u_regs/master_lane[0] to u_regs/lane_delay[3]
     - +32.5 ps, the same path
     - +39.3 ps, u_remapper/check_x_q[2] to u_remapper/check_x_q[3]
   * - Hold, shift, SS
     - +35.1 ps, the same path as in func
     - +32.5 ps, the same path as in func
     - +38.0 ps, rx_data[36] to u_lane2/rx_data_rise_q[4]
   * - Hold, func and shift, FF
     - +12.1 ps, u_lane5/frame_x_q[5] to u_lane5/u_read_pointer_sync/sync_meta_q[2]
     - +11.1 ps, u_framer/cm_written[120] to u_framer/cm_written[73]
     - +12.7 ps, u_regs/reg_rdata[23] to u_regs/map_rd_addr_q[2]

Setup at the slow corner is above +20 ps in both modes, and every register input has at least +10 ps of
hold at the fast corner in both modes. The worst fast-corner hold path runs between two registers of the
register block whose clocks arrive 46.0 ps apart (173.3 and 219.3 ps).

The lanes and the clock trees
-----------------------------

.. list-table:: Lane and clock tree report (scripts/clock_report.tcl), slow corner unless named
   :header-rows: 1

   * - Figure
     - Limit
     - r23
     - r27
   * - Lane capture insertion, worst lane (lane 0)
     - 150 ps
     - 133.4 ps
     - 143.0 ps
   * - Lane capture spread, worst lane
     - 20 ps
     - 10.4 ps
     - 10.3 ps
   * - Lane data band, worst lane
     - 50 ps
     - 10.9 ps
     - 10.9 ps
   * - core_clk insertion, slow and fast
     - 350 ps
     - 321.2 and 218.8 ps
     - 334.5 and 220.8 ps
   * - core_clk skew, slow and fast
     - 80 ps
     - 43.1 and 37.3 ps
     - 60.8 and 39.3 ps
   * - tx_clk insertion and skew, slow
     - 350 and 80 ps
     - 138.9 and 2.1 ps
     - 134.4 and 3.0 ps
   * - SRAM clock pins spread, slow and fast
     - 30 ps
     - 15.9 and 18.9 ps
     - 13.9 and 18.7 ps
   * - SRAM branch lead, slow and fast
     - none
     - -37.0 and -30.6 ps
     - -38.4 and -32.4 ps
   * - Hold buffers on macro inputs
     - 250
     - 224
     - 125

The core_clk insertion and skew grew with the delay buffers, whose registers the tree stage allows up to
340 ps at the slow corner. ``doc/skew_report.rst`` is regenerated from this run's clock
report.

Cells and hold buffers
----------------------

.. list-table:: Placed cells by kind (scripts/cell_breakdown.py; r25's rows that its ECO left alone are r23's)
   :header-rows: 1

   * - Kind
     - r23
     - r25
     - r27
   * - Logic from synthesis, after the scan swap and the removals of repair
     - 39,255
     - 39,242
     - 39,262
   * - ECO cones and isolating buffers
     - none
     - 363
     - none
   * - Clock gates
     - 259
     - 259
     - 259
   * - Tie cells
     - 34
     - 34
     - 32
   * - Port buffers
     - 291
     - 291
     - 291
   * - Clock tree buffers and inverters
     - 1,706
     - 1,706
     - 1,774
   * - scan_en and scan_mode buffering
     - 1,082
     - 1,083
     - 1,120
   * - Setup and slew repair buffers
     - 4,265
     - 4,308
     - 4,791
   * - Logic rebuilt by repair
     - 0
     - 0
     - 431 (the placement repair's rebuilt logic)
   * - Hold buffers, macro inputs aside
     - 1,162
     - 1,164
     - 1,286
   * - Hold buffers on SRAM inputs
     - 224
     - 224
     - 125
   * - Placed cells
     - 48,278
     - 48,674
     - 49,371

.. list-table:: Hold buffers by what they end on (scripts/cell_breakdown.py)
   :header-rows: 1

   * - End
     - r23
     - r27
   * - Scan-in pins
     - 467
     - 578
   * - D pins
     - 341
     - 415
   * - Scan enable pins
     - 2
     - 0
   * - SRAM inputs
     - 224
     - 125
   * - Other logic
     - 352
     - 293
   * - All
     - 1,386
     - 1,411

The 1,411 hold buffers are 11 over the release's target of 1,400. Walking each final netlist from every
hold buffer to the register that it ends on, and comparing with r23's, the growth lies here:

* The register port's capture registers in the register block: u_regs/wdata_q took 95 against 52 and
  u_regs/addr_q 42 against 25, on paths from the reg_wdata and reg_addr ports. The counters fill the
  register block's region at the notch (1,259 cells at the floorplan against 871). Why these input
  paths need more padding was not traced further.
* Scan hops into the ingest units: 116 against 64. The registers that wait behind the macro drivers'
  delay buffers capture the hop from a neighbour on the free tree up to that delay later.
* Scan hops in the output-frame buffers: 190 against 128, with the new placement.

The SRAM inputs took 99 fewer. The release keeps the 1,411: the clock tree step that spared the macro
inputs costs part of them, and restitching the chains by leaf added more (r26, trials B and C).

Power
-----

.. list-table:: Power by class (sign-off, typical corner, sustained workload)
   :header-rows: 1

   * - Class
     - r23
     - r25
     - r27
   * - SRAM macros
     - 28.54 mW
     - 28.54 mW
     - 28.54 mW
   * - Clock
     - 4.02 mW
     - not recorded
     - 4.30 mW
   * - Sequential
     - 6.79 mW
     - not recorded
     - 6.86 mW
   * - Combinational
     - 3.12 mW
     - not recorded
     - 3.21 mW
   * - Total
     - 42.47 mW
     - 42.58 mW
     - 42.91 mW

.. list-table:: Standard-cell power by unit (scripts/power_breakdown.py)
   :header-rows: 1

   * - Unit
     - r23
     - r25
     - r27
   * - Lanes 0 to 5
     - 0.189, 0.122, 0.089, 0.182, 0.121, 0.183 mW
     - within 0.002 mW of r23
     - 0.186, 0.121, 0.092, 0.190, 0.120, 0.191 mW
   * - Ingest
     - 2.789 mW
     - within 0.002 mW of r23
     - 2.834 mW
   * - Frame buffers
     - 0.471 mW
     - within 0.002 mW of r23
     - 0.445 mW
   * - Map pages
     - 0.088 mW
     - within 0.002 mW of r23
     - 0.085 mW
   * - Remapper
     - 2.052 mW
     - within 0.002 mW of r23
     - 2.034 mW
   * - Output-frame buffers
     - 2.258 mW
     - within 0.002 mW of r23
     - 2.324 mW
   * - Framer
     - 1.012 mW
     - within 0.002 mW of r23
     - 1.004 mW
   * - TX FIFO
     - 0.379 mW
     - within 0.002 mW of r23
     - 0.382 mW
   * - Registers
     - 0.228 mW
     - 0.303 mW
     - 0.300 mW
   * - Core reset synchroniser and clock mux
     - 0.008 mW
     - within 0.002 mW of r23
     - 0.008 mW
   * - Clock trees
     - 3.759 mW
     - 3.791 mW
     - 4.059 mW
   * - Standard cells
     - 13.930 mW
     - not recorded
     - 14.374 mW

The global route left 36 gcell edges over their capacity, by 43 tracks in all (23 edges in r23), 13 of
them at the west edge of the register block's region at the notch, and detailed routing ended with 0
violations.

Power rose 0.44 mW over r23, 0.30 mW of it in the clock trees, which have 68 more buffers (62 of them
the macro drivers' delay buffers), and 0.07 mW in the register block. Wire grew from 708,476 to 750,415 um.
Static IR drop was 1.27% on VDD and 1.35% on VSS (limit 3%). SLVT cells are 1,044 of 49,371 (2.1%,
limit 35%).

The project's checks
--------------------

.. list-table:: Project checks in the make signoff of r27
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan check
     - all passed
   * - Lane and clock tree report
     - every limit met
   * - View read-backs
     - 20 passed, 0 failed (below)
   * - Scan shift simulation on the routed netlist
     - 17 passed, 0 failed: all 16 chains and the count of 18,985 scan flops
   * - Four-state simulation
     - 10 passed, 0 failed
   * - Radio-frame carry simulation
     - 4 passed, 0 failed
   * - Cell breakdown, power breakdown
     - both add up to sign-off's figures (49,371 cells, 42.914 mW)
   * - Outline at RTL freeze (report)
     - the outline stays the one frozen at RTL freeze (227.1 um); the routed cells and taps use 49.7% of
       the L

The hand-off views
------------------

GDS, LEF, netlist, SPEF at three corners, the SDC of each mode, and Liberty timing models for func and
shift at the slow, typical and fast corners came from the routed database, each mode and corner in a
session of its own and with the 5% derate. ``make views-check`` read each back:

.. list-table:: View read-back, largest gap to sign-off per port group (limit 10 ps)
   :header-rows: 1

   * - View
     - func
     - shift
   * - SDC with the layout, slow corner
     - 0.0 ps
     - 2.9 ps (lane 4 inputs, setup)
   * - SDC with the layout, fast corner
     - 0.3 ps (tx strobe, hold)
     - 1.9 ps (lane 4 inputs, setup)
   * - Timing model, slow corner
     - 1.3 ps (tx strobe, hold)
     - 6.9 ps (scan_en, setup)
   * - Timing model, typical corner
     - 0.6 ps
     - 3.9 ps (scan_en, setup)
   * - Timing model, fast corner
     - 0.5 ps
     - 2.2 ps (scan_en, setup)

Every model's arcs came within 2 ps of flat timing (largest 0.87 ps, scan_out[7] at the slow corner in
func). The abstract, the GDS against the database, the hub read-back (304 signal routes, 0 router
markers) and the rule deck on the hub grid's supply shapes passed.

Rule deck windows
-----------------

Beside the make signoff's own draw (the release run drew the same 106 windows), seven further draws of
the same layout ran on r26's trial D (``signoff run signoff/cmux.toml --only drc --seed N``, each with its
own ``--out``). The seeds were chosen by an estimate of the deck's draw from each window's wiring, which
matched the first two draws in 103 and 106 of their 106 windows. ``make drc-coverage`` counted them:

.. code-block:: text

   cmux: drc pass, 106 windows, 0 without shapes, 106 new, judged markers 0, stock markers 51980; union 106 of 529 (20.0%)
   cmux_drc_seed5652: drc pass, 106 windows, 0 without shapes, 81 new, judged markers 0, stock markers 49838; union 187 of 529 (35.3%)
   cmux_drc_seed1342: drc pass, 106 windows, 0 without shapes, 52 new, judged markers 0, stock markers 51127; union 239 of 529 (45.2%)
   cmux_drc_seed3494: drc pass, 106 windows, 0 without shapes, 35 new, judged markers 0, stock markers 49839; union 274 of 529 (51.8%)
   cmux_drc_seed1282: drc pass, 106 windows, 0 without shapes, 24 new, judged markers 0, stock markers 50609; union 298 of 529 (56.3%)
   cmux_drc_seed1496: drc pass, 106 windows, 0 without shapes, 15 new, judged markers 0, stock markers 49818; union 313 of 529 (59.2%)
   cmux_drc_seed3475: drc pass, 106 windows, 0 without shapes, 10 new, judged markers 0, stock markers 48372; union 323 of 529 (61.1%)
   cmux_drc_seed827: drc pass, 106 windows, 0 without shapes, 13 new, judged markers 0, stock markers 49280; union 336 of 529 (63.5%)
   drc windows: 336 of 529 judged (63.5%), 336 of the 439 that reach into the L (76.5%)
   unjudged: 193 of 529, 103 of them in the L, 69 of those more than half over an SRAM
   drc coverage: PASS, 336 of 529 windows judged (at least 317), no judged marker

No draw found a marker in a judged rule. 193 windows stay unjudged: 90 lie in the notch, outside the
block, and of the 103 in the L, 69 lie more than half over an SRAM.

What was not checked
--------------------

The rule deck judges a draw of its windows in each run, so the windows listed above as unjudged were not
checked. The SRAMs' timing and power rest on typical views. The counter at an error in the reload cycle
of a realignment, or in cycle 0 of the frame after it, is not tested.
