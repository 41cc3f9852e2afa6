r24: the lane error counter ECO on release 1.1
==============================================

These trials applied revision 3 (the LANE_STATUS errors field) to the routed database of release 1.1
(r23, final DEF md5 0aab7212). Each ran the ECO stage (``flow/eco_lane_errors.tcl``, 6 threads) on the
same base and the same cone file from the first patched netlist. Trial C was then judged by sign-off's
logic, timing and layout groups (``signoff run signoff/cmux_eco1.toml --only logic,timing,layout``, its
own ``--out``), and trial D by the project's own comparison of the lane capture arrivals. The release
run r25 repeats trial D's stage from a clean checkout.

The goals of the ECO were derived before trial A and written into ``signoff/cmux_eco1.toml``: at most 425
cells added and 270 nets rerouted (the plan, Bounds of the ECO).

Trials
------

.. list-table:: ECO trials on r23 (setup and hold as the ECO stage's own two-mode reading, after repair)
   :header-rows: 1

   * - Trial
     - Change
     - Cells added
     - Removed
     - Start cells moved
     - Setup (ps)
     - Hold (ps)
   * - A
     - Whole cones copied, new cells clamped to a 12 um box around the register block, new loads hung on
       the leaf flops' own nets
     - 563
     - 21
     - 204
     - -70.6
     - 9.7
   * - B
     - Gates equal to release 1.1's shared (24 fewer), a 40 um box, start cells held FIRM
     - 562
     - 17
     - 0
     - -23.0
     - 11.2
   * - C
     - New cells join the region groups around them, 19 isolating buffers on start nets under 120 ps
     - 390
     - 17
     - 0
     - +25.9
     - 11.2
   * - D
     - Leaves taken down their buffer trees beside the block, 14 isolating buffers
     - 403
     - 15
     - 0
     - +29.8
     - 11.2

In trial A the legalizer moved 204 start cells by one to three sites: LOCKED did not hold them, FIRM
does. Its worst path was an old one, u_regs/sel_lane_status[1] into u_regs/reg_rdata[1] at −70.6 ps,
where the new read multiplexer's loads put 245 ps of slew on the flop's QN. In trial B the worst path
was again an old one, u_framer/frame_cycle[8] into u_remapper/check_x_q[5] at −23.0 ps, and repair
added 201 setup buffers, because the legalizer had moved 348 new cells up to 46 um. The register block
stands in its own region, whose group the new cells were not in, and the legalizer keeps other cells out
of a region. With the cells in the groups (trial C) the largest move fell to 7.6 um, repair added 22
cells, and the isolating buffers kept the old paths.

Trial C under sign-off
----------------------

Sign-off passed equivalence of the ECO's netlist with the patched netlist (6 of 6), rtl, structure,
crossings, placement, grid, macros, electrical, parasitics, corners, slack (45 of 45), power, routing,
ir, clocks, sdc, constrained and exceptions. frozen failed on its two expected items, as the except list
was not yet written::

    fail placement: 17 changes: _43011_ (removed), _43012_ (removed), _43013_ (removed), ...
    fail clock_tree: 54 changes: u_regs.error_count[0]$_DFFE_PP_ (added), ...

.. list-table:: Trial C against r23 (sign-off)
   :header-rows: 1

   * - Figure
     - r23
     - Trial C
   * - Setup func / shift at SS (ps)
     - +30.6 / +36.7
     - +30.3 / +36.3
   * - Hold at FF (ps)
     - +12.1
     - +10.85 (u_regs/reg_rdata[28] into u_regs/wdata_q[28])
   * - Power (mW)
     - 42.47
     - 42.58
   * - Placed cells
     - 48,278
     - 48,651
   * - Cells added / removed / resized / moved
     -
     - 390 / 17 / 0 / 0
   * - Nets rerouted
     -
     - 688

Nets rerouted came to 688 against the bound of 270. The bound counted the start nets that must change
and an allowance for the router's rip-up, 268 nets, but sign-off counts every new net as rerouted as
well, and 390 new cells bring about 400. A compare of the two DEFs gives 282 start nets changed (107
with new or lost pins, 175 rerouted by the router alone), 390 new and 17 removed. No layout of this
change can meet the bound, which was not raised after the miss. It stands in ``signoff/pending``.

Lane capture arrivals
---------------------

The ECO must leave the lane capture flops, their falling-edge halves and their trees untouched.
``make eco-capture-check`` times the D and CLK pins of all 204 capture flops in both layouts on each
one's sign-off parasitics. On trial C every CLK pin of lanes 2 and 5 moved, by up to 0.0091 ps at SS
and 0.0047 ps at FF. Repair had put buffers on u_lane2/overflow_q and u_lane5/overflow_q, whose nets run
beside those lanes' capture clock nets (u_lane2/capture_clock_buffer_out), and their new wires changed
the coupling. Trial D takes each leaf from the net nearest the block in its buffer tree, so no net in the
lane bands changes. On the flow's own extraction trial C moved the capture clocks by up to 0.012 ps and
trial D by none (0.0000 ps).

Trial D's start cells lost their FIXED status: the stage held every start cell FIRM and then set them
all PLACED, which the floorplan check caught on the macros and capture flops. The stage now restores
each cell's own status, and the layout is otherwise unchanged.
