r20: release 1.0
================

Release 1.0 is commit 6b741c1. In a fresh clone of it, with an empty build folder and beside the locked
limits, ``make signoff SIGNOFF_ARGS=--record`` rebuilt everything from synthesis (50.7 minutes), and
``signoff run signoff/cmux.toml --release`` then judged the same build (31.4 minutes, exit 0). Against r19
(5566803) the commit changes documents, records, the view read-back's references and the path summary
only: the final DEF is byte for byte that of r19 and the recorded figures are equal.

The release run
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  bench        18 of 18 items passed, 115 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  crossings    14 of 14 items passed, 384 s
   PASS  rtl          6 of 6 items passed, 423 s
   PASS  placement    4 of 4 items passed, 631 s
   PASS  grid         7 of 7 items passed, 659 s
   PASS  lvs          7 of 7 items passed, 735 s
   PASS  electrical   13 of 13 items passed, 797 s
   PASS  parasitics   3 of 3 items passed, 803 s
   PASS  corners      11 of 11 items passed, 809 s
   PASS  slack        45 of 45 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  gatesim      14 of 14 items passed, 856 s
   PASS  macros       15 of 15 items passed, 1059 s
   PASS  power        10 of 10 items passed, 1255 s
   PASS  routing      6 of 6 items passed, 1495 s
   PASS  drc          3 of 3 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1561 s
   PASS  exceptions   3 of 3 items passed, 1870 s
   PASS  clocks       49 of 49 items passed, 1870 s
   PASS  constrained  19 of 19 items passed, 1871 s
   PASS  sdc          30 of 30 items passed, 1871 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals: ``bench_frame_cycles`` 280 (at most 280) and ``die_area_um2`` 51,574 (at most 51,575). The
record check compared every figure of ``runs/signoff.csv``, which the ``make signoff`` before it had
written, with the release run's own.

The project's checks
--------------------

In the ``make signoff`` of this release: ``floorplan check: all passed``; the clock report ``every limit
met`` (207 hold buffers on macro inputs against 250); ``scan shift result: 17 passed, 0 failed``;
``xprop result: 10 passed, 0 failed``; the outline measurement ran. ``views-check`` gave 10 passed, 1
failed, and ``make signoff`` therefore exited with status 2:

.. code-block:: text

   FAIL  hold slack           +25.0 ps against sign-off's +36.9 ps (-11.9, limit 10)
   FAIL constraints shift slow: 1 of 5 checks failed

That is the miss described in r19: on the SDC view the lane inputs' hold in shift mode reads 16.6 ps
under sign-off's, because a reference pin counts a port budget from its early arrival for hold. The
layout meets it (+41.6 ps in sign-off); the view is pessimistic there. The other ten read-backs passed,
the hub read-back among them (27 feed points of each net with their vias, 304 pins routed with no marker
and no routed shape on a blockage, no finding of the kit's deck on M9, V9 and Pad).

Figures against r17
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (ff846cd)
     - r20 (6b741c1)
   * - Checks passed
     - 28 (without --release)
     - 29 with --release (record compared)
   * - Setup, slow corner, func / shift
     - +70.9 / +51.0 ps
     - +70.9 / +49.2 ps
   * - Setup, fast corner, func / shift
     - +333.4 / +158.9 ps
     - +333.4 / +159.1 ps
   * - Hold, fast / typical / slow corner
     - +3.5 / +12.2 / +23.6 ps
     - +8.3 / +22.3 / +36.9 ps
   * - Placed cells (sign-off's count), cell area
     - 57,632, 11,254.6 um2
     - 59,356, 11,380.3 um2
   * - Wire length
     - 781,453 um
     - 782,635 um
   * - Power
     - 44.26 mW
     - 44.27 mW (28.55 mW in the macros)
   * - Static drop, VDD / VSS
     - 1.61% / 1.75%
     - 1.61% (11.3 mV) / 1.75% (12.3 mV)
   * - core_clk insertion and skew, slow / fast
     - 323.4, 42.4 / 219.6, 32.4 ps
     - 323.5, 42.4 / 219.7, 32.5 ps
   * - Lane band, lane 2, slow / fast
     - 7.1 / 3.8 ps
     - 7.2 / 3.9 ps
   * - Bench time (RTL simulation)
     - 39.0 s
     - 33.9 s (r19)
   * - Views read back
     - 9 of 9
     - 10 of 11, the hub read-back and its rule check added

Every other figure of the clock report, the lanes' insertion, spread and band, tx_clk and the SRAM
branch, is as in r17 (``doc/skew_report.rst`` is generated from this run). Coverage (98.9% of lines, 98.6%
of branches) and the mutants (100%, 90% of control) are unchanged.

The worst paths
---------------

``make path-summary`` on this run's reports:

.. code-block:: text

   worst of 45 paths in build/signoff/cmux/timing/func/SS/setup.rpt: slack +70.9 ps, group core_clk
     from u_remapper/check_x_q[2]$_DFF_P_
     to   u_ingest3/frame_ready_q$_DFF_P_
     clock at the launching register 290.0 ps, at the capturing register 253.6 ps
     data path 761.9 ps over 16 stages; largest:
        116.8 ps  _58836_ (AND5x1_ASAP7_75t_SL)
         88.7 ps  _56518_ (OA332x1_ASAP7_75t_R)
         79.5 ps  _56516_ (OR2x2_ASAP7_75t_SL)
   worst of 50 paths in build/signoff/cmux/timing/shift/SS/setup.rpt: slack +49.2 ps, group scan_clk_rx1
     from scan_en (input port clocked by scan_clk_core)
     to   u_lane1/rx_data_fall_q[0]$_DFF_N_
     input at the pin at 2316.0 ps (reference clock point 66.1 ps plus the input budget), clock at the capturing register 224.2 ps
     data path 225.0 ps over 6 stages; largest:
         67.8 ps  scan_enable_upper (BUFx12f_ASAP7_75t_SL)
         43.6 ps  u_lane1/rx_data_fall_q[0]$_DFF_N_ (SDFLx1_ASAP7_75t_R)
         35.9 ps  scan_enable_lane1 (BUFx8_ASAP7_75t_SL)
   worst of 40 paths in build/signoff/cmux/timing/func/FF/hold.rpt: slack +8.3 ps, group core_clk
     from u_ingest1/wr_data_q[32]$_DFFE_PP_
     to   u_frame_buffer1/u_bank_even/u_macro
     clock at the launching register 172.8 ps, at the capturing register 196.8 ps
     data path 86.6 ps over 3 stages; largest:
         53.0 ps  u_ingest1/wr_data_q[32]$_DFFE_PP_ (SDFHx2_ASAP7_75t_R)
         22.9 ps  rebuffer1749 (INVx2_ASAP7_75t_R)
         10.7 ps  u_frame_buffer1/u_bank_even/u_macro (fakeram_256x64)

Functional setup, slow corner: the check of the next frame slot in the remapper decides whether ingest 3
has a whole frame ready. Most of the 761.9 ps sits in the compare and its AND5 and OA332 gates, and the
capturing register's clock arrives 36.4 ps before the launching one's, which the path pays for.

Shift setup, slow corner: scan_en, with the 2 ns input budget counted from the core's clock, reaches the
lane 1 capture flops through the scan-enable tree (225.0 ps in the block, 67.8 ps in one BUFx12f); the
lane's capture clock arrives 224.2 ps after the edge.

Hold, fast corner (the same path in both modes): an ingest register's data output into an SRAM data
input, whose clock arrives 24.0 ps after the register's. The flop's own clock-to-output (53.0 ps) is most
of the path. The macro inputs were left out of the hold margin ECO, as they have their own budget; every
register input holds at least +10.3 ps.

What failed or went unchecked
-----------------------------

* ``views-check``: the shift-mode SDC at the slow corner, hold -11.9 ps against the 10 ps allowed, as
  above. It stays in and fails.
* The sign-off's rule deck ran on 106 of the die's 529 windows (its note: "--seed draws others"), and
  57,036 markers in 15 rules that stock blocks also break were not judged.
* Power leaves out glitch power (activity from a run without cell delays), and the SRAMs' power and
  timing rest on typical views and the specification's macro power: power, drop and the paths that touch
  a macro are estimates.
* LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device; the SRAMs are black boxes
  taken as their LEF pins.
* Equivalence and the gate-level simulation compare with scan_en and scan_mode at 0, so the scan outputs
  are not compared there; the scan shift simulation covers the chains.
* Nets with a non-default rule were held to the LEF's spacing, not to their rule's.
* The hub read-back routes each pin straight from the die's edge with nothing else in the die, and its
  rule check covers M9, V9 and Pad only.
