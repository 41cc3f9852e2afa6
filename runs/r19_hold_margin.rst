r19: sign-off with the hold margin ECO
======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 5566803 with an empty build folder,
beside the locked limits, in 50 minutes. Against r18 the commit adds the stage 9_hold: the functional
mode timed alone at the fast corner on the routed parasitics, and one BUFx2_ASAP7_75t_R in front of each
endpoint below 13 ps of hold, macro inputs left to their own budget. In the flow's own timing the stage
found 1,724 endpoints, inserted 1,724 buffers, routed 3,445 nets again with no router marker, and moved
the fast corner's worst hold from +3.79 to +12.77 ps.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 755 s
   PASS  clocks       49 of 49 items passed, 1907 s
   PASS  drc          3 of 3 items passed, 2141 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the project's checks the floorplan check, the clock report (``every limit met``, 207 hold buffers on
macro inputs), the scan shift simulation (17 passed, 0 failed) and the four-state simulation (10 passed,
0 failed) passed. ``views-check`` gave 10 passed, 1 failed: it still compared with the slacks of r15, and
the functional SDC at the slow corner read hold +37.7 ps against the +23.6 ps of r15. With the
references moved to this run's figures (commit 76027df) the same views give:

.. list-table:: Views against sign-off, r19
   :header-rows: 1

   * - Mode, corner
     - Setup on the views / sign-off (ps)
     - Hold on the views / sign-off (ps)
   * - func, slow
     - +68.1 / +70.9
     - +37.7 / +36.9
   * - func, fast
     - +333.7 / +333.4
     - +12.8 / +8.3
   * - shift, slow
     - +42.7 / +49.2
     - +25.0 / +36.9, outside the 10 ps allowed
   * - shift, fast
     - +156.3 / +159.1
     - +7.3 / +8.3

The shift-mode hold at the slow corner is a miss of the views, not of the layout. The views' worst is
rx_data[76] into u_lane4/rx_data_rise_q[12], at +25.0 ps; sign-off times that path at +41.6 ps. The SDC
names a register near the mean clock arrival as the reference pin of each port budget, and a timer
counts from that pin's early arrival for hold and its late one for setup, where sign-off counts from the
mean arrival midway between them. Up to r17 the worst paths of both were internal, which hid the gap.
Moving each budget by half its reference pin's spread, one SDC a corner, was tried on this run's views:
the lane inputs then agreed within 1.7 ps, but scan_en into the lane domains read 18 ps better than
sign-off (+67.3 against +49.2 ps), and a view must not be optimistic, so the change was dropped.

.. list-table:: Against r17
   :header-rows: 1

   * - Figure
     - r17 (ff846cd)
     - r19 (5566803)
   * - Setup, slow corner, func and shift
     - +70.9, +51.0 ps
     - +70.9, +49.2 ps
   * - Hold, fast / typical / slow corner
     - +3.5 / +12.2 / +23.6 ps
     - +8.3 / +22.3 / +36.9 ps
   * - Worst fast-corner hold at a register
     - +3.5 ps (scan hop between output-frame words)
     - at least +10.3 ps; the +8.3 ps is a macro data input
   * - Placed cells (sign-off's count), cell area
     - 57,632, 11,254.6 um2
     - 59,356, 11,380.3 um2
   * - Power, static drop
     - 44.26 mW, 12.3 mV (1.75%)
     - 44.27 mW, 12.3 mV (1.75%)
   * - Clock figures, lanes
     - as in the README
     - within 0.1 ps of r17
   * - Bench time (RTL simulation)
     - 39.0 s
     - 33.9 s

The worst paths (``make path-summary`` on this run):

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
