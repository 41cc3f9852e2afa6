r11: sign-off with gated SRAM clocks and the denser supply mesh
================================================================

Three changes since r09, each with its reason in its commit:

* Each SRAM wrapper clocks its macro through a clock gate enabled by the chip enable (commit a487d66).
  The workload's power run of r09 charged each 256x64's clock pin 2.9 mW on every edge, while a
  bank's chip enable is high in about 18% of the cycles.
* Placement at a target density of 0.50 (commit b484ce9). With the new netlist, 0.60 left the logic
  between the third bank column, the pages and the remapper so packed that the route stage stopped
  at -134 ps of setup after global route. Trials at the same netlist, judged at global route:

  .. list-table::
     :header-rows: 1

     * - Target density
       - Global route excess at placement
       - Setup after global route, before and after repair
       - Setup after detailed route
     * - 0.65
       - 462 tracks
       - -225 ps and -80 ps, stopped
       - not routed
     * - 0.60
       - 435 tracks
       - -164 ps and -134 ps, stopped
       - not routed
     * - 0.55
       - 390 tracks
       - -143 ps and -16 ps
       - +21 ps
     * - 0.50
       - 361 tracks
       - -96 ps and -5 ps
       - +31 ps

  The slack does not follow the density in order (0.65 did better than 0.60), so the choice rests on
  the two layouts that routed; 0.50 had both the least excess and the best routed slack.

* The M8 and M9 straps of each net at a 10.8 um pitch instead of 21.6 um, and the grid's M5 to M8
  stacks capped at 7 rows of cuts (commit eb1dd1d). In r09, cells right under the feed points already
  read 17 to 25 mV of the worst 33.5 mV; the M6 pads of the 20-row stacks broke M6's 640 nm maximum
  width 161 times.

``make signoff SIGNOFF_ARGS=--record`` rebuilt the flow from the floorplan at 6 threads (commit
80f0dea) and ran the whole sign-off in 34 minutes with 8 jobs. The verdict lines:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 463 s
   PASS  power        10 of 10 items passed, 1087 s
   FAIL  clocks       47 of 49 items passed, 1495 s
           fail slew/func/TT: 83.606 ps (at most 60), u_lane0/g_entry[6].high_q[5]$_DFF_P_/CLK; 42 of 13370 pins over
           fail slew/shift/TT: 83.606 ps (at most 60), u_lane0/g_entry[6].high_q[5]$_DFF_P_/CLK; 42 of 13370 pins over
   PASS  ir           2 of 2 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  mutants      2 of 2 items passed, 2053 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cmux (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +43.2
     - +246.6
     - +318.8
     - +31.5
     - +17.2
     - +4.5
   * - shift
     - +49.1
     - +108.3
     - +140.0
     - +31.5
     - +17.2
     - +4.5

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, cell area, utilisation over the core
     - 43,807, 8,093 um2, 48.3%
   * - power (macros, clock, leakage)
     - 42.0 mW (28.5, 4.3, 2.0 mW), against 76.8 mW in r09
   * - IR drop
     - 2.11% (14.8 mV) worst of the two rails, against 4.79% in r09
   * - wire length, vias, router markers
     - 570,802 um, 539,975, 0
   * - KLayout markers
     - none judged; 41,745 of kinds that stock blocks break too

The failing item
----------------

**clocks.** 42 register clock pins at TT read more than 60 ps. The 32 worst sit behind the clock gate
of lane 0's FIFO entry 6: the tree builder put the buffer behind that gate at (55.3, 133.4), outside
the lane's band and 77 um from its flops at x 4 to 28, y 167 to 173. The clock tree stage's estimate
read that wire below the 55 ps at which it splits a leaf. The cure is the clock leaf ECO stage of
commit 43c16cb; run r12 signs off its result.

Project checks
--------------

The lane and clock tree report met every lane limit at both corners (capture insertion at most
129.9 ps, spread at most 8.1 ps, band at most 9.3 ps), core_clk (306.4 ps and 60.6 ps at SS) and
tx_clk (169.1 ps and 31.5 ps), and the SRAM spread (22.3 ps at SS). It failed the SRAM branch lead,
-17.4 ps at FF against 45 ps (r09: -7.2 ps); the clock gate that is each macro's leaf now is slower
than the buffer that it replaced, and hold repair put 107 buffers on macro inputs (r09: none). The
scan shift simulation of the final netlist (17 passed, 0 failed), the four-state simulation (10
passed, 0 failed) and the floorplan check passed. ``make freeze-outline`` measured 8,297 um2 of
standard cells and taps (50,803 instances) and gave the outline at RTL freeze: 210.4 x 210.4 um with
an 84.2 x 94.7 um notch.
