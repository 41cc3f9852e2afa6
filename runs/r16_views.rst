r16: hand-off views of the signed-off layout and their read-back
================================================================

The views were written from the layout of r15. ``make finish PNR_THREADS=4`` ran the clock leaf, ECO
and finish stages again after the change to the clock leaf stage's script, and the final DEF stayed byte
for byte that of r15. ``make views PNR_THREADS=4`` then wrote every view from the final database in under
a minute, each corner and each mode in a session of its own. ``make views-check`` read each view back in a
fresh session that holds only the views and the kit, as the chip's integrator gets them. Eight of the nine
read-backs passed at first, and the GDS failed on layers that are no part of the kit. The GDS merge
(``flow/merge_gds.py``) then left the DEF's placement blockages and regions out, and after ``make finish``
and ``make views-check`` again all nine passed (``views-check: 9 passed, 0 failed``).

Three things changed in the views against r15. The SDC is now written for both modes (``cmux_func.sdc``
and ``cmux_shift.sdc``) on the extracted parasitics of the slow corner. The port budgets are resolved
there, and the SDC names the register that serves as reference pin, so it reads without the procedure
that chose it. Next, the parasitics are extracted with the corner's Liberty loaded. Without it the
router's extractor splits the wires otherwise, and the slow setup slack read +75.5 ps instead of +68.2 ps
on the same layout. Last, the merged GDS is copied into the views folder as ``cmux.gds``.

.. code-block:: text

   views-check: abstract
   ok    notch free                 no blockage or pin in the notch
   ok    pins on edges              304 signal pins, 85 of them set back from the notch
   PASS abstract: 12 checks
   views-check: gds
   FAIL  notch free           shapes in the notch on 31/0
   FAIL  top cell layers      shapes on layers outside the kit's map: 28 on 31/0, 20 on 32/0
   views-check: sdc_shift_slow
   ok    read                 0 warnings of objects that match nothing
   ok    setup slack          +42.6 ps against sign-off's +51.0 ps (-8.4, limit 10)
   views-check: liberty_slow
   largest late gap -0.91 ps at scan_out[9]
   70 pins have no hold arc, as the constraints drop their hold check
   PASS liberty slow: 516 slacks of 293 pins within 2 ps
   views-check: 8 passed, 1 failed

.. list-table:: Views and their read-back
   :header-rows: 1

   * - View
     - Read back with
     - Figure
     - Reference
   * - ``cmux.lef``
     - the kit's LEFs and the netlist in a fresh database, against the final DEF
     - 306 pins with the DEF's names, layers, positions and directions. Blockages on 20 layers cover
       the L (42,282.2 um2) and leave the notch free. The 85 pins on the notch's edges stop 0.1 um short
       of them
     - final DEF
   * - ``cmux.v``
     - the same session
     - 304 ports as the signal pins, 57,647 instances and no fill or tap cell
     - 613,046 components of the DEF less 555,399 fill and taps
   * - ``cmux.gds``
     - KLayout, against the DEF's outline and the kit's layer map
     - top cell ``cmux``, 227.1 x 227.1 um, no shape in the notch on 42 layers. The first merge put 48
       shapes on 31/0 and 32/0 (failed), the corrected merge none. The three SRAM cells are empty, as the
       kit has no layout for its fakeram macros
     - DEF outline
   * - ``cmux_func.sdc``, slow
     - the netlist, ``cmux_slow.spef`` and the kit's slow Liberty in a fresh timer session
     - setup +68.2 ps, hold +24.0 ps
     - sign-off +70.9 ps, +23.6 ps
   * - ``cmux_func.sdc``, fast
     - the same with ``cmux_fast.spef`` and the fast Liberty
     - setup +333.7 ps, hold +3.8 ps
     - sign-off +333.4 ps, +3.5 ps
   * - ``cmux_shift.sdc``, slow
     - as for the functional SDC
     - setup +42.6 ps, hold +24.0 ps
     - sign-off +51.0 ps, +23.6 ps
   * - ``cmux_shift.sdc``, fast
     - as for the functional SDC
     - setup +157.6 ps, hold +3.8 ps
     - sign-off +158.9 ps, +3.5 ps
   * - ``cmux_<corner>.spef``
     - through the timing above. Its total capacitance was also compared with sign-off's extraction
     - 134.7 pF on 58,862 nets
     - sign-off 125.2 pF (-7.0%)
   * - ``cmux_<corner>.lib``
     - each corner's model under a top with the netlist's ports, against the flat netlist, both with
       every clocked pin timed from its clock's edge at zero delay
     - largest gap -0.91 ps (slow), -0.41 ps (typical), -0.55 ps (fast) over 516 slacks of 293 pins
     - flat timing, limit 2 ps

The SDC checks allow 10 ps against sign-off, because three differences between the views and sign-off's
own run move the worst path. The SPEF comes from the router's extractor, where sign-off extracts afresh
with its own. The SDC fixes one reference pin a clock, chosen at the slow corner, where sign-off chooses
at each corner. The router's timer also gives no reconvergence credit to a path that starts at a port
with a reference pin, which OpenSTA does. The worst shift path at the slow corner, scan_en into the
falling-edge capture flops of lane 1, shows all three:

.. list-table:: Worst shift setup at the slow corner (ps)
   :header-rows: 1

   * - Session
     - Slack
   * - Router on the views
     - +42.6
   * - Router, the views' SDC on sign-off's parasitics
     - +43.9
   * - Router, sign-off's reference pins and parasitics
     - +45.2
   * - OpenSTA on the views (4.8 ps of reconvergence credit)
     - +47.0
   * - Sign-off (r15)
     - +51.0

The functional setup at the slow corner reads +68.2 ps in both the router and OpenSTA on the views, and
+70.6 ps in the router on sign-off's parasitics, so its gap of 2.8 ps is the extraction's. The SDC
carries the constraints' derates (5% on cells and nets, 10% on the SRAMs), so every figure is derated as
sign-off's are. The SDC also read in OpenSTA without the sign-off installation.

Note that the timing models hold the derates in their setup and hold arcs but not in their
clock-to-output arcs. With the constraints' 5% derate applied to the model's instance, as the check
applies it, the model matches the flat netlist within 0.91 ps. Without it, the outputs gain 11 to 31 ps
of slack at the slow corner, for setup and hold alike. The 70 inputs whose hold check the constraints
drop (the register port's inputs, the resets and scan_in) have no hold arc.

Each read-back failed on its bad case (``make views-check-bad``):

.. code-block:: text

   FAIL abstract: 2 of 12 checks failed
   the abstract check failed on tests/cases/views_moved_pin, as it must
   FAIL  read                 139 warnings of objects that match nothing
   FAIL constraints func slow: 1 of 5 checks failed
   the constraints check failed on tests/cases/views_lost_clock, as it must
   miss: tx_start late -1356.18 ps (model 1008.32, flat 2364.50)
   FAIL liberty slow: 2 of 516 slacks off by more than 2 ps
   the timing model check failed on tests/cases/views_changed_arc, as it must

With tx_clk removed, the worst slacks did not move, as no tx_clk path is the worst. Only the check for
objects that match nothing caught it.

What failed or was not checked:

* The first GDS held the DEF's placement blockages on 31/0 and its placement regions on 32/0, which the
  kit's map does not name, one of them over the whole notch. The merge now leaves them out, and the GDS
  read-back passes.
* Only the functional mode has timing models. Shift mode at the chip is timed flat.
* The typical corner's SDC timing was not compared with sign-off's TT figures.
* No chip-level router was run on the abstract. Its blockages cover the pins' layers over the whole
  L, as in r15, and access to the pins through them is untried.
