r29: release 2.1
================

Release 2.1 is commit 482e2d8. It adds 116 groups of spare cells to release 2.0's base, takes the buffers
of timing-driven global placement out before placement repair, moves the alarm pins off the inner corner
of the L, and leaves the register port's shift-mode hold to the timing ECO on the routed layout. In a
fresh clone of it, with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` rebuilt everything
from synthesis and exited with status 0 after 79 minutes (01:02 to 02:21 UTC, with rule deck draws of
r28's trial D running beside it). Sign-off inside it gave SIGNOFF PASS with 28 checks, the four goals
among them, and every project check passed. ``signoff run signoff/cmux.toml --release`` then judged the
same build (02:26 to 03:14 UTC, exit 0): SIGNOFF PASS with 29 checks passed, the record and the four goals among them.

The final DEF is byte for byte that of r28's trial D (md5 57bfb370), and its GDS has the same cells and
geometry (KLayout's layout diff), so the rule deck's seed draws on trial D's layout count for this one.
CI (``.ci/run`` with an empty HOME) passed 16 of 16 steps in 15.9 minutes on a clean clone of 0f50e0c,
which differs from 482e2d8 only in the run table and the picture script.

The release run
---------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    6 of 6 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 113 s
   PASS  bench        19 of 19 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 401 s
   PASS  crossings    14 of 14 items passed, 441 s
   PASS  rtl          6 of 6 items passed, 508 s
   PASS  placement    4 of 4 items passed, 714 s
   PASS  lvs          7 of 7 items passed, 858 s
   PASS  mutants      2 of 2 items passed, 886 s
   PASS  grid         7 of 7 items passed, 1100 s
   PASS  electrical   13 of 13 items passed, 1142 s
   PASS  parasitics   3 of 3 items passed, 1159 s
   PASS  corners      11 of 11 items passed, 1167 s
   PASS  slack        45 of 45 items passed, 1171 s
   PASS  gatesim      16 of 16 items passed, 1178 s
   PASS  macros       15 of 15 items passed, 1650 s
   PASS  power        10 of 10 items passed, 2160 s
   PASS  drc          3 of 3 items passed, 2288 s
   PASS  routing      6 of 6 items passed, 2297 s
   PASS  ir           2 of 2 items passed, 2583 s
   PASS  exceptions   3 of 3 items passed, 2860 s
   PASS  clocks       49 of 49 items passed, 2862 s
   PASS  constrained  19 of 19 items passed, 2862 s
   PASS  sdc          30 of 30 items passed, 2862 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals: ``bench_frame_cycles`` 280 (at most 280), ``die_area_um2`` 51,574 (at most 51,575),
``power_mw`` 43.21 (at most 43.4) and ``placed_cells`` 50,545 (at most 57,000). The record check compared
every figure of ``runs/signoff.csv``, which the ``make signoff`` before it had written, with the release
run's own. Static IR drop was 1.35% on VDD and 1.41% on VSS, line and branch coverage 99.14% and 98.90%,
and the mutant check caught 100% of all mutants and 90% of the control mutants, with the two survivors
of r27.

Worst paths
-----------

From ``make path-summary`` on the make signoff's timing reports (5% OCV, the specification's uncertainty).

.. list-table:: Worst path of each check, mode and corner
   :header-rows: 1

   * - Check
     - r27 (release 2.0)
     - r29 (release 2.1)
   * - Setup, func, SS
     - +38.6 ps, u_map_pages/map_rd_data_q[6] to u_regs/table_error_sticky
     - +36.1 ps, u_lane5/read_active_q to u_ingest5/cm_low_q[38]
   * - Setup, shift, SS
     - +44.8 ps, u_tx_fifo/entry9[64] to u_tx_fifo/tx_data[6] (a maximum delay)
     - +42.0 ps, u_tx_fifo/entry5[64] to u_tx_fifo/tx_data[20] (a maximum delay)
   * - Setup, func, FF
     - +340.7 ps
     - +330.9 ps, u_map_pages/u_page0/u_macro to u_remapper/table_error_q
   * - Setup, shift, FF
     - +162.0 ps
     - +169.5 ps, scan_en to u_lane1/rx_data_fall_q[0]
   * - Hold, func and shift, SS
     - +39.3 and +38.0 ps
     - +36.3 ps, u_remapper/check_x_q[0] to u_remapper/bank_base_q[0], in both modes
   * - Hold, func and shift, FF
     - +12.7 ps
     - +12.3 ps, u_regs/error_counted[1] to u_regs/error_count[15], in both modes

Cells, spares and hold buffers
------------------------------

From ``make cell-breakdown``, which adds up to sign-off's 50,545 placed cells:

.. code-block:: text

   Kind                               synthesis  place/gplace  cts    route  eco  recover hold  total
   logic from synthesis                  39779                                              39512
   spare cells                                         1508                                   1508
   tie cells                                 2           32                                     34
   port buffers                                                                                291
   clock tree buffers and inverters                                                           1848
   scan-enable and scan-mode buffers                                                          1184
   setup and slew repair buffers                                                              4373
   hold buffers                                                712    432  186    1     18    1349
   hold buffers on SRAM inputs                                  47     38    3                  88

The floorplan and scan check on the routed layout:

.. code-block:: text

   spare reach: 116 groups, 1856339 row sites, largest distance 19.49 um at 11.91 133.25 (limit 20.0 um)
   ok    spare groups   116 groups (flop 116, nand2 232, nor2 232, aoi22 116, oai22 116, xor2 116,
                        inv 232, buf 232, tie 116), largest distance 19.49 um (limit 20 um)
   ok    scan chains    18985 flops

The scan shift simulation shifted all 16 chains of the routed netlist (17 checks passed), with the 116
spare flops counted apart and on no chain.

.. list-table:: Hold buffers by end
   :header-rows: 1

   * - End
     - r23 (release 1.1)
     - r27 (release 2.0)
     - r29 (release 2.1)
   * - SI pins (scan hops)
     - 467
     - 578
     - 614
   * - D pins
     - 341
     - 415
     - 424
   * - Other logic
     - 352
     - 293
     - 311
   * - SRAM inputs
     - 224
     - 125
     - 88
   * - All
     - 1,386
     - 1,411
     - 1,437

r23's total includes 2 on scan enables. The bound of 1,400 is missed by 37. The register port took 91 buffers (148 in r27, 84 in r23, by tracing
each D pin of u_regs/wdata_q and addr_q back through its buffers). On trial S's placement the same
change took the port from 92 to 78 and the whole count to 1,346 (r28 trial C). Against trial C, release
2.1's layout has more on the remapper's scan hops (+38), the lanes' D pins (+27), the ingest units' scan
hops (+14) and the port (+13). These follow the placement that the alarm pins' move and the placement
buffers' removal brought, not a stage of the flow, and they were not traced further.

Power by unit
-------------

Sign-off's power is 43.21 mW (at most 43.4), 0.29 mW above release 2.0. From ``make power-breakdown``:

.. code-block:: text

   Class          Power (mW)      Unit                     Total (mW)
   SRAM macros        28.548      ingest                        2.845
   clock               4.498      output-frame buffers          2.303
   sequential          6.879      remapper                      2.116
   combinational       3.282      framer                        1.007
   total              43.207      clock trees                   4.249
                                  registers                     0.302
                                  spare cells (1,508 cells)     0.000

Leakage is 1.999 mW of the total. The spare cells' leakage rounds to 0.000 mW at the typical corner.

Lanes and clock trees
---------------------

From ``make clock-report``, every limit met:

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r29, slow corner
     - r29, fast corner
   * - Lane capture insertion (worst lane)
     - 143.0 ps
     - 135.5 ps
     - 81.8 ps
   * - Lane capture spread (worst)
     - 10.3 ps
     - 10.5 ps
     - 6.1 ps
   * - Lane data band (worst)
     - 10.9 ps
     - 11.5 ps
     - 6.6 ps
   * - core_clk insertion and skew
     - 334.5 and 60.8 ps
     - 334.2 and 62.5 ps
     - 212.8 and 39.2 ps
   * - tx_clk insertion and skew
     - 134.4 and 3.0 ps
     - 132.9 and 3.5 ps
     - 84.3 and 3.8 ps
   * - SRAM clock pins spread
     - 13.9 ps (SS), 18.7 ps (FF)
     - 15.7 ps
     - 18.5 ps
   * - Hold buffers on macro inputs
     - 125
     - 88
     -

SLVT cells are 1,284 of 50,545 (2.5%). doc/skew_report.rst was regenerated from this clock report.

Overflow and wire
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r27
     - r29
   * - Global route overflow, congestion report / router's summary
     - 23 / 23 edges
     - 36 / 42 edges
     - 21 / 24 edges
   * - Of them at the inner corner
     - 4
     - 13
     - 9
   * - Wire, sign-off
     - 708,476 um
     - 750,415 um
     - 757,401 um (+6.9% over r23)
   * - HPWL after placement
     - 614,851 um
     - 694,933 um
     - 660,781 um
   * - Placement repair's first path
     - -137.8 ps, u_regs/table_error_sticky
     - -333.2 ps, u_regs/map_wr_en
     - -195.6 ps, u_regs/map_wr_en

Detailed routing is clean. The overflow target (at most r23's 23) is met by the congestion report and
missed by one edge by the router's own summary. The wire target (within 2% of r23's) is missed. The
repair's own rebuffering pass is still taken back, since sizing alone meets its targets (+61.6 ps after
sizing, +49.6 ps with the pass), and the flow takes out the 2,636 placement buffers before repair
instead. Why HPWL at global placement stays 7,000 to 40,000 um above r23's was not traced.

Timing room for fixes
---------------------

From ``make timing-room`` (worst of func and shift at SS):

.. code-block:: text

   region             endpoints with room   share  worst ps
   register block           681       677   99.4%      44.0
   framer                  1700      1698   99.9%      66.5
   remapper control         711       709   99.7%      51.2

View read-back
--------------

``make views-check`` passed 20 of 20. The largest gap to sign-off per port group:

.. list-table::
   :header-rows: 1

   * - Read-back
     - func
     - shift
   * - SDC at SS and FF
     - 0.3 and 0.8 ps
     - 3.1 ps (lane 4 inputs, setup) and 2.2 ps (scan outputs, hold)
   * - Timing models at SS, TT and FF
     - 1.2, 0.8 and 0.6 ps
     - 8.9 ps (scan_en setup), 3.9 and 3.0 ps

The hub read-back passed (304 routes, 0 markers), and so did its grid check (258 rules, no finding).

Rule deck windows
-----------------

The sign-off draw of r28's trial D (the same layout) and six seed draws (5652, 1342, 3494, 1282, 3475
and 827), each with its own --out, judged 321 of the 529 windows, at least 317 needed, with no marker in
a judged rule (``make drc-coverage``):

.. code-block:: text

   build/signoff/cmux: drc pass, 106 windows, 0 without shapes, 106 new, judged markers 0, stock markers 51745; union 106 of 529 (20.0%)
   build/signoff/cmux_drc_seed5652: drc pass, 106 windows, 0 without shapes, 80 new, judged markers 0, stock markers 49515; union 186 of 529 (35.2%)
   build/signoff/cmux_drc_seed1342: drc pass, 106 windows, 0 without shapes, 56 new, judged markers 0, stock markers 50743; union 242 of 529 (45.7%)
   build/signoff/cmux_drc_seed3494: drc pass, 106 windows, 0 without shapes, 32 new, judged markers 0, stock markers 49937; union 274 of 529 (51.8%)
   build/signoff/cmux_drc_seed1282: drc pass, 106 windows, 0 without shapes, 23 new, judged markers 0, stock markers 51103; union 297 of 529 (56.1%)
   build/signoff/cmux_drc_seed3475: drc pass, 106 windows, 0 without shapes, 10 new, judged markers 0, stock markers 47799; union 307 of 529 (58.0%)
   build/signoff/cmux_drc_seed827: drc pass, 106 windows, 0 without shapes, 14 new, judged markers 0, stock markers 49500; union 321 of 529 (60.7%)
   drc windows: 321 of 529 judged (60.7%), 321 of the 439 that reach into the L (73.1%)
   unjudged: 208 of 529, 118 of them in the L, 76 of those more than half over an SRAM

208 windows stay unjudged: 90 in the notch and 118 in the L, of which 76 lie more than half over an
SRAM. The seed draws ran on trial D's layout while the release was built and judged.

Not checked
-----------

No trial separated the alarm pins' move from the new placement it brought, and the growth of hold
buffers on the remapper's scan hops and the lanes' D pins was not traced. No lane has errors in both the
reload cycle and cycle 0 of a realignment (r28, the errors run).
