r15: sign-off of revision 2 on the frozen outline
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit cb4c5b4 with an empty build
folder: synthesis, the flow at 6 threads to the merged GDS, the hand-off views, the whole sign-off with
8 jobs and the project's own checks, in 50 minutes. The layout is byte for byte the one of r14 (same
final DEF), which shows that the flow repeats at a fixed thread count. The clone had no lock folder
beside it, so its lock check was not applicable; ``signoff run --only lock`` in the project checkout
at the same commit passed (2 of 2 items).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1011 s
   PASS  power        10 of 10 items passed, 1078 s
   PASS  gatesim      14 of 14 items passed, 1361 s
   PASS  ir           2 of 2 items passed, 1581 s
   PASS  routing      6 of 6 items passed, 1829 s
   SIGNOFF PASS cmux: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed: the floorplan check on the placed layout, the lane and clock tree report
(every limit met), the scan shift simulation through all 16 chains (18,931 of 18,931 scan flops on the
chains, 17 passed, 0 failed), the four-state simulation (10 passed, 0 failed) and the outline
measurement. ``make signoff`` exited with status 0.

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
     - +70.9
     - +261.4
     - +333.4
     - +23.6
     - +12.2
     - +3.5
   * - shift
     - +51.0
     - +122.3
     - +158.9
     - +23.6
     - +12.2
     - +3.5

The worst hold paths at the fast corner, +3.5 ps in both modes, are scan-chain hops between words of
the output-frame buffers: from the Q of one word's flop to the scan input (SI) of the next flop in the
chain, which sits behind another word's clock gate. The function times these short paths in both modes,
because the SI pin is always a data pin. The worst one:

.. code-block:: text

   Startpoint: u_output_frame/g_buffer[0].g_word[69].stored_q[38]   clock at CLK 180.0 ps (FF)
   Endpoint:   u_output_frame/g_buffer[0].g_word[62].stored_q[38]/SI clock at CLK 212.1 ps (FF)
   data arrival 218.1 ps, required 214.6 ps, slack +3.5 ps (MET)

Each of the 180 word gates has its own leaf, so neighbouring words on one chain can be clocked 30 ps
apart, and the flop's 38 ps from clock to QN is all the data path there is. Hold repair pads such hops
to just over its 2 ps margin, which is why the fast corner ends a few picoseconds positive. The macros'
50 ps hold, the case of the first review, is met with 207 hold buffers on macro inputs (budget 250).

.. list-table:: Figures against r12 (trial outline, before revision 2)
   :header-rows: 1

   * - Figure
     - r12
     - r15
   * - Outline
     - 200 x 200 um trial L, 32,800 um2
     - 227.1 x 227.1 um frozen L, 42,282 um2
   * - Synthesized, placed (sign-off's count) cells
     - 33,111; 43,850 (LANE_FIFO_DEPTH 16)
     - 39,743; 57,632 (LANE_FIFO_DEPTH 4)
   * - Cell area (sign-off), utilisation of the L with taps
     - 8,098 um2, 57.6%
     - 11,255 um2, 52.2%
   * - Power, of which macros (sustained workload)
     - 42.0 mW, 28.5 mW
     - 44.3 mW, 28.6 mW
   * - IR drop VDD, VSS
     - 2.11%, 1.78%
     - 1.61% (11.3 mV), 1.75% (12.3 mV)
   * - Lane capture insertion, spread, band (worst lane, SS / FF)
     - 130.2 / 78.3, 8.1 / 6.6, 9.3 / 7.2 ps
     - 130.8 / 79.4, 11.2 / 6.0, 11.8 / 6.6 ps
   * - core_clk insertion and skew (SS / FF)
     - 306.4 / 60.6, 223.9 / 57.2 ps
     - 323.4 / 42.4, 219.6 / 32.4 ps
   * - tx_clk insertion and skew (SS / FF)
     - 169.1 / 31.5, 114.6 / 30.6 ps
     - 113.1 / 3.3, 73.4 / 4.1 ps
   * - SRAM clock pin spread (SS / FF), hold buffers on macro inputs
     - 22.3 / 15.2 ps, 108
     - 18.0 / 22.0 ps, 207
   * - Clock slew (sign-off)
     - 50.1 ps
     - 33.2 ps
   * - SLVT share after routing
     - 3.8%
     - 6.4%
   * - Coverage lines, branches
     - 98.7%, 98.4%
     - 98.9%, 98.6%
   * - Mutants all, control
     - 100%, 95%
     - 100%, 85%
   * - Router markers, DRC markers judged
     - 0, 0
     - 0, 0

What stayed open or unchecked in this run:

* Three control mutants survived: bfn[8] (the radio-frame counter, as in r12), the remapper's flush on a
  timer jump, and the even merge word loading on every cycle. The last is caught by a bench case added
  after this run (commit ebf80bd), which entries rewritten out of order reach. The flush cannot change
  any port: a jump happens only at timer start or at a realignment reload, after which the framer sends
  nothing for a whole hyperframe, while every frame clears its buffer's flags in cycle 0.
* The bench's summed run time was 40.4 s on the loaded machine (sign-off with 8 jobs), against the
  40 s that the design's bench entry allows; alone it takes 26 to 35 s. The check passed.
* Power and IR drop rest on the fakeram views (typical only) and the specification's macro power, so
  they are estimates.
* The flow's own two-mode timing view reads −23.9 ps of hold on the scan enable of lane capture flops
  in shift mode, which sign-off, timing each mode alone against the port budgets, does not see. The
  timing ECO added 1,020 hold buffers while it tried.
