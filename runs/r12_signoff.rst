r12: sign-off after the clock leaf ECO
======================================

The only failing item of r11 was the clock slew at TT on the flops behind one lane entry's clock
gate. Commit 43c16cb added the clock leaf ECO stage (``flow/clock_eco.tcl``, stage 8_clock) between
routing and the timing ECO. On this layout it moved ten leaf buffers to the centroid of their flops
(nine behind lane entry gates, one core leaf), routed 371 nets again and extracted afresh; the flops
of those leaves went from 56 to 86 ps to 23 to 33 ps at the slow corner. The timing ECO then added 78
hold buffers for the earlier clocks.

``make finish`` ran the clock leaf stage, the timing ECO and the finishing stage at 6 threads on the
routed layout of r11 (commit 43c16cb), and ``make signoff SIGNOFF_ARGS=--record`` then wrote the views
and ran the whole sign-off in 37 minutes with 8 jobs. It wrote the figures to ``runs/signoff.csv``. The
verdict lines:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 399 s
   PASS  power        10 of 10 items passed, 1067 s
   PASS  routing      6 of 6 items passed, 1404 s
   PASS  ir           2 of 2 items passed, 1619 s
   PASS  gatesim      20 of 20 items passed, 1744 s
   PASS  clocks       49 of 49 items passed, 1917 s
   PASS  drc          3 of 3 items passed, 2073 s
   PASS  mutants      2 of 2 items passed, 2198 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not applicable: no view is frozen or rebuilt, the kit has no antenna rules, no macro is a
hardened block, no fault is listed, and the record was written rather than compared.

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
     - +15.1
     - +1.5
   * - shift
     - +46.5
     - +106.6
     - +138.0
     - +31.5
     - +15.1
     - +1.5

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized, placed (sign-off's count), routed instances
     - 33,111; 43,850; 50,846 with taps and tie cells, fill left out
   * - cell area, utilisation over the core
     - 8,098 um2, 48.3%; 57.6% of the trial L with taps
   * - power (macros, clock, leakage)
     - 42.0 mW (28.5, 4.3, 2.0 mW)
   * - IR drop
     - VDD 2.11% (14.8 mV at x 121.7, y 94.8); VSS 1.78% (12.4 mV)
   * - clock slew worst, latency, skew, port skew
     - 50.1 ps, 336 ps, 135 ps, 108 ps
   * - wire length, vias, router markers
     - 571,705 um, 541,274, 0
   * - KLayout markers
     - none judged; 41,826 of kinds that stock blocks break too
   * - SLVT share (the flow's report after routing)
     - 3.8%
   * - coverage of lines and branches; mutants caught, all and control
     - 98.7% and 98.4%; 100% and 95%

Project checks
--------------

``make signoff`` ended with status 2, because the project's clock report fails one item:

.. code-block:: text

   FAIL SRAM branch lead at fast                        -17.4 ps  (limit at least 45)
   info SRAM branch lead at slow                        -30.7 ps  (planned 85 to 100)
   info hold buffers on macro inputs                      108

The rest of that report passed at both corners: lane capture insertion at most 130.2 ps (SS) and
78.3 ps (FF), spread at most 8.1 ps, band at most 9.3 ps; core_clk 306.4 ps and 60.6 ps (SS), 223.9 ps
and 57.2 ps (FF); tx_clk 169.1 ps and 31.5 ps (SS), 114.6 ps and 30.6 ps (FF); SRAM clock pin spread
22.3 ps (SS) and 15.2 ps (FF). The SRAM lead stands in ``signoff/pending``. The floorplan check, the
scan shift simulation of the final netlist (17 passed, 0 failed) and the four-state simulation (10
passed, 0 failed) passed.

RTL freeze
----------

The RTL is frozen at commit a487d66. ``make freeze-outline`` measured 8,302 um2 of standard cells and
taps (50,846 instances) on this layout, and derived the outline that the specification fixes at the
freeze: A = (8,302 + 10,581) / 0.52 = 36,314 um2, a bounding box of 210.4 x 210.4 um, and a northeast
notch of 84.2 x 94.7 um, from x 126.3 and y 115.7 to the corner. This layout stays on the trial outline.
