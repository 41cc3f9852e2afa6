r26: release 2.0 trials
=======================

Release 2.0 has the LANE_STATUS error counters in the RTL (e78cdb0). These trials rebuilt the block from
synthesis on the frozen L with release 1.1's flow, 6 threads, and judged each layout by the project's
clock report and hold buffer counts. The first layout (trial A) was judged by a whole sign-off run, and
trial D by sign-off's slack, electrical and power checks (``--only``, own ``--out``).

Synthesis gave 40,055 cells (19,027 registers), 388 more than release 1.1 in the register block's
region at the notch, where the counters are placed beside the register port.

Trials
------

.. list-table:: Trials on the same netlist (hold buffers counted on each final netlist by a walk of their loads, not by scripts/cell_breakdown.py; macro inputs by the clock report)
   :header-rows: 1

   * - Trial
     - Flow
     - Hold buffers
     - On macro inputs (limit 250)
     - core_clk insertion, slow
   * - A
     - release 1.1's flow (e78cdb0)
     - 1,687
     - 300
     - 321.2 ps
   * - B
     - scan chains restitched leaf by leaf after the tree, and macro drivers delayed within 320 ps
       (6 of 69 leaves delayed)
     - 1,853
     - 286
     - 319.2 ps
   * - C
     - scan chains restitched leaf by leaf only
     - 1,794
     - 286
     - 315.1 ps
   * - D
     - macro drivers delayed within 340 ps (62 of 69 leaves), no restitch (e723610)
     - 1,411
     - 125
     - 334.5 ps

Trial A met every timing target but missed the macro input budget. Sign-off gave 28 checks passed; the
record check failed only because ``runs/signoff.csv`` still held release 1.1's figures. Setup was
+32.6 ps (func SS) and +47.4 ps (shift SS), hold at FF +8.8 ps at a macro input and +12.4 ps at the
worst register input, and power 43.01 mW. Against r23, frame buffer 1's write data took 112 hold buffers
instead of 43. Its ingest registers hang on the free tree and were clocked 24 ps before the macros at
the fast corner:

.. code-block:: text

   worst of 40 paths in func/FF/hold.rpt: slack +8.8 ps, group core_clk
     from u_ingest4/wr_data_q[60]$_DFFE_PP_
     to   u_frame_buffer4/u_bank_even/u_macro
     clock at the launching register 162.4 ps, at the capturing register 186.2 ps

Trial A also routed 805,609 um of wire against r23's 707,270 um. After placement repair the worst path
started at -333 ps (u_regs/map_wr_en) instead of -138 ps, and the repair's rebuffering pass was taken
back, where in r23 it had removed 1,446 buffers. That left 13% more wire after detailed placement
(688,109 um against 608,459 um of HPWL). This was read from the logs and not changed.

Restitching the chains by leaf (trials B and C) cut the hops between leaves from 4,141 to about 1,550
and removed 344 buffers that had served only the old hops, yet the scan-in pins took 595 hold buffers
against 452. It was not kept. Delaying the registers that feed only macro inputs, such as the ingest
units' write data, needed more room than the 320 ps budget of the tree's own delays (trial B). With
340 ps (trial D), 62 of the 69 leaves that hold such registers ahead of the SRAM branch got a buffer.
The routed insertion was 334.5 ps against the limit of 350 ps, and the skew 60.8 ps against 80 ps.

Trial D by sign-off
-------------------

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        10 of 10 items passed
   figures: power_mw=42.914 period_ns=0.93 setup_slack_ns=0.038624 hold_slack_ns=0.012674

.. list-table:: Worst paths, trial A against trial D
   :header-rows: 1

   * - Check
     - A
     - D
   * - Setup, func SS
     - +32.6 ps
     - +38.6 ps
   * - Setup, shift SS
     - +47.4 ps
     - +44.8 ps
   * - Hold, func FF
     - +8.8 ps (macro input)
     - +12.7 ps (u_regs/map_rd_addr_q[2])
   * - Hold, shift FF
     - +8.8 ps (macro input)
     - +12.7 ps
   * - Power
     - 43.01 mW
     - 42.91 mW

Trial D's flow is release 2.0's. Its hold buffers are 11 over the 1,400 of the release's target, 500
of them on scan-in pins and 415 on functional D pins. The rule deck draws for release 2.0's coverage
started on trial D's layout, and the release run must rebuild it byte for byte.
