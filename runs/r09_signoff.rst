r09: third full sign-off
========================

The failing item of r08 was shift-mode setup of scan_en into the falling-edge capture flops. Timed
alone, shift mode showed where the time went: three hold buffers on the scan_en port's own net
(98 ps) ahead of the shared tree, and a tree of 1.5 ns in all. The clock tree stage now gives the
204 capture flops a scan_en branch of their own, ten buffers from the port along the route of the
scan clock's trunk, which repair may not touch, and moves the rest of the tree behind one buffer
where hold repair may pad it. Shift mode timed alone then read +32 ps of setup at SS, against
-206 ps (commit 808323f).

The flow was rebuilt from the floorplan to the views in 6 minutes on eight threads and signed off
in 32 minutes with eight cores. The verdict was SIGNOFF FAIL with 26 checks passed. Only ir, drc
and record failed, and every timing check passed.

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
     - +45.4
     - +216.9
     - +307.5
     - +24.2
     - +14.8
     - +4.5
   * - shift
     - +32.6
     - +90.9
     - +118.6
     - +24.2
     - +14.8
     - +4.5

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, cell area, utilisation over the core
     - 42,661, 8,049 um2, 48.2%
   * - wire length, vias, router markers
     - 553,707 um, 526,459, 0
   * - clock latency, skew, port skew, slew at TT
     - 342 ps, 147 ps, 116 ps, 54.1 ps
   * - power (macros, clock, leakage)
     - 76.8 mW (63.3, 4.4, 2.0 mW)
   * - IR drop
     - 4.79% on VDD (33.5 mV), 4.50% on VSS
   * - KLayout markers
     - 161 of M6.W.2, 42,906 of kinds that stock blocks break too

Failing items
-------------

**ir.** 4.79% on VDD and 4.50% on VSS against 3%, with the 21 feed points of the specification.
The worst points sit between the feed points in the middle of each leg (x 85, y 66 and x 59,
y 167). The grid's M8 and M9 straps stand 21.6 um apart and reach M5 and M6 only where the via
stacks land. A denser M8 and M9 pitch, or wider M5 and M6 straps, is the next trial, in the power
grid stage.

**drc.** 161 markers of M6.W.2. Each is the M6 pad of a via array of 20 cuts by 1 at an 80 nm
pitch (VIA56 and via6_7 in the GDS) that joins an M5 strap to a 1.6 um M8 strap, 1.57 um tall
against the 640 nm that M6 allows. The next trial is in the power grid stage: give the M5 to M8
connection add_pdn_connect -max_rows 7, which keeps the pad under 640 nm, and check the drop
with the fewer cuts.

**record.** The run was not recorded.

Project checks
--------------

The lane and clock tree report met every lane limit at both corners (capture insertion at most
129.4 ps, spread at most 8.3 ps, band at most 8.8 ps), core_clk (307 ps and 47 ps at SS), tx_clk
(178 ps and 30 ps) and the SRAM spread (19.8 ps). It failed the SRAM branch lead, which is -7.2 ps
at FF against 45 ps, and hold repair put no buffer on a macro input. The scan shift simulation
of the final netlist passed (17 passed, 0 failed) and the floorplan check passed on the placed
design.
