r05: first full sign-off of the routed layout
=============================================

The layout of r04 (commit fe120e9) went through the whole sign-off with eight cores in 29 minutes.
The verdict was SIGNOFF FAIL: 16 checks passed, and bench, coverage, mutants, gatesim, crossings,
routing, ir, drc, slack, clocks, electrical, sdc and record failed. LVS, placement, grid, macros,
power, equivalence, the RTL and structure checks passed.

Functional mode meets setup and hold at every corner. Shift mode was never repaired by the flow,
which loads only the functional SDC, and it fails at every corner.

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
     - +137
     - +263
     - +329
     - +25
     - +15
     - +2.5
   * - shift
     - -1,044
     - -578
     - -328
     - -424
     - -312
     - -250

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, cell area
     - 43,342, 8,109 um2 (48.3% with macros and taps over the core)
   * - wire length, router markers, KLayout markers
     - 560,925 um, 14, 169 (M6.W.2) beside 44,582 of stock kinds
   * - clock latency, skew, slew at TT
     - 444 ps (scan_clk_rx0 in shift), 162 ps, 68.9 ps
   * - power, IR drop
     - 77.0 mW (63.4 mW in the macros), 4.99% on VSS and 4.87% on VDD

Failing items and their causes
------------------------------

**slack, shift mode.** The worst setup path is scan_en into the falling-edge capture flops
(-1,044 ps at SS): scan_en arrives 2.0 ns into the 5 ns cycle over a tree with 360 ps edges, and
those flops capture at 2.5 ns. The removal misses (37 endpoints) are rx_rst_n into the reset
synchronisers, and most hold misses (1,750 at SS, 2,727 at FF) are port inputs (rx_data,
rx_start, scan_in, reg_*) with a minimum delay of 0 against the scan_clk pin, and scan chains
between branches. The fix is to repair both modes: the clock tree, route and ECO stages now load
the shift SDC as a second mode after the tree is built, at both corners.

The lane inputs cannot be mended in layout alone. Shift mode times rx_data against the scan_clk
pin, while the capture flops see scan_clk 250 ps later at FF, and the buffers that cover that
take the functional setup of the same paths at SS (a trial repair left -10 ps setup and -185 ps
hold). The constraints should time each lane's ports in shift mode against the mean arrival of
its own copy of the scan clock.

**electrical.** 66 scan enable pins in lane 1 have a 359 ps edge (limit 320 ps): the scan_en tree
was built at placement and not repaired after the hold buffers moved cells. 169 ports meet logic
without a buffer. The clock tree stage now runs repair_design on both modes and puts a buffer on
every switching port.

**sdc, shift mode.** The input and output delays are 0 and 2.0 ns against the scan_clk pin, which
sign-off reads against the mean arrival of the domain copies (for example -0.44 to 1.56 ns for
lane 0). This is the same fault as the lane inputs above, in the constraints.

**clocks.** 28 clock pins behind one gate of lane 5 see a 68.9 ps edge at TT (limit 60 ps). The
tree builder found no room for leaf buffers in the lane band and reported a 99.5 ps edge at SS.
The slew target of the tree is now 45 ps.

**routing.** 14 markers, all at the notch edges: wires and seven register port pins within 72 nm
of the notch, which the checker takes as wide metal. The pins were cleared of the routing
blockage in r04, but the die's notch edge counts as well. The next fix is a 72 nm band of routing
blockage along both notch edges between the pins, and longer pins so that the router lands on
their inner part.

**drc.** 169 markers of M6.W.2 (maximum vertical width of M6, 640 nm), all over the die on a
5.4 um grid. Each is an M6 shape 54 nm wide and 1.57 um tall under a 1.6 um M8 strap, that is an
M6 pad of the grid's via stacks from M5 to M8. The fix is in the power grid: stack from the M6
straps to M8 instead, or give that connection a cut pattern whose M6 pads stay under 640 nm.

**ir.** 4.99% (VSS) and 4.87% (VDD) against 3%, at clock buffers in the middle of the die, with
the 21 feed points of the specification. The core grid's M8 and M9 straps at a 21.6 um pitch
carry the current to M5 and M6 through few vias; a denser M8 and M9 pitch or wider M5 and M6
straps would be the next trial.

**crossings.** 16,209 (func) and 16,402 (shift) crossings have no [[crossing]] entry in the
sign-off configuration. Sign-off drafted the entries in crossings/unlisted.toml.

**bench, coverage, mutants, gatesim.** Three testbench runs fail on the RTL already (resets,
option3, strobe), and the workload run fails under Yosys' reading of the RTL. None of this
depends on the layout.

**record.** runs/signoff.csv has no row yet, as this run was not recorded.

Project checks
--------------

The lane and clock tree report on this layout met every lane limit (insertion 115 to 126 ps at
SS, spread and band at most 8.9 ps) and the core and tx limits (core_clk 297 ps and 56 ps skew at
SS), and failed two: the SRAM clock pins spread over 31.5 ps at SS (limit 30) and the SRAM branch
lags the earliest register that drives a macro input by 27.6 ps at FF (planned lead 45 ps).
Hold repair then put 326 buffers on macro inputs. The floorplan check passed on the routed design.
