r08: second full sign-off
=========================

The flow of commit adb05a5, with the constraints of commit cf97183 (shift-mode ports timed against
their own domain copy of the scan clock), was rebuilt from the floorplan to the views in 6 minutes
on eight threads and signed off in 32 minutes with eight cores. The verdict was SIGNOFF FAIL with
24 checks passed. Crossings, ir, drc, slack and record failed. Since r05 the clocks, electrical,
routing, sdc, bench, gate simulation, coverage and mutant checks came to pass.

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
     - +52
     - +262
     - +325
     - +26
     - +15
     - +5.9
   * - shift
     - -214
     - -34
     - +62
     - +26
     - +15
     - +5.9

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - placed cells, cell area
     - 43,342, 8,109 um2
     - 43,584, 8,119 um2
   * - router markers, KLayout markers
     - 14, 169
     - 0, 163
   * - clock slew at TT, clock skew, latency
     - 68.9 ps, 162 ps, 444 ps
     - 51.9 ps, 145 ps, 355 ps
   * - IR drop, VDD and VSS
     - 4.87% and 4.99%
     - 4.56% and 4.67%
   * - power
     - 77.0 mW
     - 77.0 mW

Failing items
-------------

**slack, shift mode.** 102 endpoints at SS and 29 at TT miss setup, all of them scan_en into the
falling-edge capture flops (worst -214 ps into lane 2). scan_en now arrives 2.0 ns after the mean
arrival of the core's scan clock and crosses a tree of about 1.5 ns: shift-mode hold repair put
hold buffers on its trunk, and placement left chains of INVx1 rebuffers on it. The falling-edge
capture flops take it at 2.5 ns. This flow's session, which holds both modes, reads these paths
at +44 ps; shift mode timed alone, as sign-off times it, reads -206 ps. The next fix is a scan_en
branch of its own from the port to the 204 capture flops, kept out of hold repair, and a check of
shift mode in a session of its own before detailed routing.

**ir.** 4.56% (VDD) and 4.67% (VSS) against 3%, at the 21 feed points of the specification. The
worst points are a macro clock leaf at x 121.6, y 30.0 and a clock leaf at x 58.9, y 167.4, in the
middle of the core grid's 21.6 um M8 and M9 pitch. A denser M8 and M9 pitch, or wider M5 and M6
straps, is the next trial in the power grid.

**drc.** 163 markers of M6.W.2, the M6 pads of the grid's via stacks from M5 to M8, as in r05.

**crossings.** 16,209 crossings have no [[crossing]] entry in the sign-off configuration.

**record.** This run was not recorded.

Project checks
--------------

The lane and clock tree report met every lane limit at both corners (capture insertion at most
129.4 ps, spread at most 7.9 ps, band at most 8.7 ps), the core_clk limits (321 ps and 63 ps at SS)
and the tx_clk limits (177 ps and 29 ps), and the SRAM spread (16.8 ps). The SRAM branch lags the
earliest register that drives a macro input by 3.4 ps at FF (planned lead at least 45 ps), and
hold repair put 2 buffers on macro inputs. The floorplan check passed on the placed design.

A later trial fixed an HB4xp67 delay cell on every lane input, since the flow's two-mode session
read the lane inputs 30 ps short of hold in shift mode. Timed alone, shift mode met them without
it, and the cells took 130 ps of the shift-mode setup margin of those inputs, so the trial was
dropped.
