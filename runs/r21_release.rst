r21: release 1.0.1
==================

Release 1.0.1 is commit 1eb49f5. In a fresh clone of it, with an empty build folder and beside the locked
limits, ``make signoff SIGNOFF_ARGS=--record`` rebuilt everything from synthesis and exited with status 0
(63.0 minutes): sign-off gave SIGNOFF PASS with 28 checks, and every project check passed, the 11 view
read-backs among them. ``signoff run signoff/cmux.toml --release`` then judged the same build
(32.9 minutes, exit 0): SIGNOFF PASS with 29 checks passed, the record and both goals included. Against
r20 (6b741c1) the commit changes how the views' parasitics are extracted and read back, adds the
radio-frame carry simulation, and edits comments of two ECO stages. The final DEF is byte for
byte that of r20, the GDS holds the same layout (KLayout's comparison; only the header's date differs), and
``runs/signoff.csv`` was written again with the same 14 figures.

The release run
---------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 65 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  bench        18 of 18 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  grid         7 of 7 items passed, 369 s
   PASS  crossings    14 of 14 items passed, 385 s
   PASS  rtl          6 of 6 items passed, 416 s
   PASS  mutants      2 of 2 items passed, 454 s
   PASS  placement    4 of 4 items passed, 637 s
   PASS  gatesim      14 of 14 items passed, 770 s
   PASS  lvs          7 of 7 items passed, 778 s
   PASS  macros       15 of 15 items passed, 878 s
   PASS  electrical   13 of 13 items passed, 903 s
   PASS  parasitics   3 of 3 items passed, 908 s
   PASS  corners      11 of 11 items passed, 912 s
   PASS  slack        45 of 45 items passed, 914 s
   PASS  power        10 of 10 items passed, 1303 s
   PASS  drc          3 of 3 items passed, 1546 s
   PASS  routing      6 of 6 items passed, 1586 s
   PASS  ir           2 of 2 items passed, 1622 s
   PASS  exceptions   3 of 3 items passed, 1956 s
   PASS  clocks       49 of 49 items passed, 1958 s
   PASS  constrained  19 of 19 items passed, 1958 s
   PASS  sdc          30 of 30 items passed, 1958 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals: ``bench_frame_cycles`` 280 (at most 280) and ``die_area_um2`` 51,574 (at most 51,575). The
record check compared every figure of ``runs/signoff.csv``, which the ``make signoff`` before it had
written, with the release run's own.

The project's checks
--------------------

In the ``make signoff`` of this release: ``floorplan check: all passed``; the clock report ``every limit
met`` (207 hold buffers on macro inputs against 250), identical to r20's; ``views-check: 11 passed, 0
failed``; ``scan shift result: 17 passed, 0 failed``; ``xprop result: 10 passed, 0 failed``; ``bfn carry:
4 passed, 0 failed``; the outline measurement gave the same figures as in r20.

The SDC read-back now compares the worst setup and hold slack and those of every port group with
sign-off's own figures for the same mode and corner, read from its timing folder. Every group came within
5.7 ps. The worst slacks:

.. list-table::
   :header-rows: 1

   * - SDC, corner
     - Setup, views / sign-off
     - Hold, views / sign-off
   * - func, slow
     - +70.9 / +70.9 ps
     - +36.9 / +36.9 ps
   * - func, fast
     - +333.4 / +333.4 ps
     - +8.3 / +8.3 ps
   * - shift, slow
     - +48.9 / +49.2 ps
     - +36.9 / +36.9 ps
   * - shift, fast
     - +157.2 / +159.1 ps
     - +8.3 / +8.3 ps

The groups, from ``build/checks/views/sdc_*.log``. "Not timed" is a group whose hold the SDC drops on both
sides (a maximum delay without hold).

Functional mode, views / sign-off in ps (gap):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - lane 0 inputs
     - +405.3 / +405.3 (-0.0)
     - +312.2 / +312.2 (-0.0)
     - +399.7 / +399.7 (-0.0)
     - +361.8 / +361.8 (+0.0)
   * - lane 1 inputs
     - +388.8 / +388.8 (+0.0)
     - +330.1 / +330.1 (+0.0)
     - +390.4 / +390.4 (+0.0)
     - +371.9 / +371.9 (+0.0)
   * - lane 2 inputs
     - +391.5 / +391.5 (-0.0)
     - +329.1 / +329.1 (+0.0)
     - +392.5 / +392.5 (+0.0)
     - +372.0 / +372.0 (-0.0)
   * - lane 3 inputs
     - +394.6 / +394.6 (+0.0)
     - +321.7 / +321.7 (+0.0)
     - +394.2 / +394.2 (+0.0)
     - +366.4 / +366.4 (-0.0)
   * - lane 4 inputs
     - +405.6 / +405.6 (-0.0)
     - +310.9 / +310.9 (+0.0)
     - +400.3 / +400.3 (-0.0)
     - +360.4 / +360.4 (-0.0)
   * - lane 5 inputs
     - +389.2 / +389.2 (+0.0)
     - +331.9 / +331.9 (-0.0)
     - +391.6 / +391.6 (-0.0)
     - +372.8 / +372.8 (+0.0)
   * - tx outputs
     - +1229.4 / +1229.4 (-0.0)
     - +115.0 / +115.0 (+0.0)
     - +1329.6 / +1328.9 (+0.7)
     - +48.6 / +48.9 (-0.3)
   * - tx strobe
     - +1300.7 / +1300.7 (-0.0)
     - +129.6 / +129.6 (+0.0)
     - +1427.3 / +1428.0 (-0.7)
     - +56.2 / +55.9 (+0.3)
   * - register inputs
     - +1228.9 / +1228.9 (-0.0)
     - not timed
     - +1572.6 / +1572.6 (-0.0)
     - not timed
   * - register outputs
     - +1543.9 / +1543.9 (+0.0)
     - not timed
     - +1717.7 / +1717.7 (-0.0)
     - not timed
   * - reset inputs
     - +174.5 / +174.5 (+0.0)
     - not timed
     - +1054.6 / +1054.6 (-0.0)
     - not timed
   * - lane alarms
     - +1594.7 / +1594.7 (-0.0)
     - not timed
     - +1737.1 / +1737.1 (-0.0)
     - not timed
   * - scan inputs
     - +1204.9 / +1204.9 (+0.0)
     - not timed
     - +1560.4 / +1560.4 (+0.0)
     - not timed
   * - scan outputs
     - +1393.2 / +1393.2 (+0.0)
     - not timed
     - +1633.8 / +1633.8 (-0.0)
     - not timed

Shift mode, views / sign-off in ps (gap):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - lane 0 inputs
     - +294.4 / +295.7 (-1.3)
     - +55.7 / +54.2 (+1.5)
     - +338.4 / +344.1 (-5.7)
     - +32.2 / +27.1 (+5.1)
   * - lane 1 inputs
     - +285.2 / +287.3 (-2.1)
     - +67.2 / +65.1 (+2.0)
     - +343.7 / +345.0 (-1.4)
     - +32.5 / +31.7 (+0.8)
   * - lane 2 inputs
     - +279.2 / +281.0 (-1.8)
     - +74.4 / +73.1 (+1.3)
     - +339.9 / +340.9 (-1.0)
     - +38.3 / +37.5 (+0.8)
   * - lane 3 inputs
     - +285.5 / +286.7 (-1.2)
     - +62.2 / +59.5 (+2.7)
     - +341.7 / +343.9 (-2.1)
     - +31.4 / +28.4 (+3.0)
   * - lane 4 inputs
     - +302.9 / +304.0 (-1.0)
     - +42.3 / +41.3 (+1.0)
     - +349.8 / +350.3 (-0.5)
     - +18.4 / +17.8 (+0.6)
   * - lane 5 inputs
     - +279.0 / +279.0 (+0.0)
     - +69.4 / +69.4 (+0.0)
     - +338.3 / +339.7 (-1.4)
     - +34.9 / +34.2 (+0.6)
   * - tx outputs
     - +2737.4 / +2737.4 (+0.0)
     - +115.0 / +115.0 (+0.0)
     - +2837.6 / +2836.9 (+0.7)
     - +48.6 / +48.9 (-0.3)
   * - tx strobe
     - +2687.4 / +2687.4 (-0.0)
     - +138.3 / +138.3 (-0.0)
     - +2810.3 / +2811.1 (-0.7)
     - +61.2 / +60.9 (+0.3)
   * - register inputs
     - +2238.8 / +2239.1 (-0.3)
     - +358.8 / +359.1 (-0.3)
     - +2600.9 / +2602.8 (-1.9)
     - +190.2 / +190.0 (+0.2)
   * - register outputs
     - +2624.1 / +2623.8 (+0.3)
     - +117.3 / +117.0 (+0.3)
     - +2793.2 / +2791.3 (+1.9)
     - +46.5 / +46.7 (-0.2)
   * - reset inputs
     - +1198.7 / +1199.0 (-0.3)
     - +241.4 / +239.4 (+2.0)
     - +2042.7 / +2044.6 (-1.9)
     - +100.3 / +99.9 (+0.3)
   * - lane alarms
     - +2666.8 / +2666.5 (+0.3)
     - +159.6 / +159.3 (+0.3)
     - +2804.9 / +2803.0 (+1.9)
     - +67.8 / +68.0 (-0.2)
   * - scan inputs
     - +68.7 / +69.9 (-1.3)
     - +132.8 / +132.8 (+0.0)
     - +222.9 / +228.6 (-5.7)
     - +53.0 / +52.7 (+0.3)
   * - scan outputs
     - +2516.7 / +2515.5 (+1.3)
     - +142.6 / +142.3 (+0.3)
     - +2743.5 / +2737.8 (+5.7)
     - +59.4 / +59.6 (-0.2)
   * - scan_en to scan_clk_core
     - +1212.6 / +1212.9 (-0.3)
     - +405.5 / +405.8 (-0.3)
     - +2072.0 / +2073.9 (-1.9)
     - +187.6 / +187.4 (+0.2)
   * - scan_en to scan_clk_rx0
     - +67.9 / +68.2 (-0.3)
     - +188.5 / +188.8 (-0.3)
     - +169.4 / +171.3 (-1.9)
     - +133.9 / +133.7 (+0.2)
   * - scan_en to scan_clk_rx1
     - +48.9 / +49.2 (-0.3)
     - +200.1 / +200.4 (-0.3)
     - +157.2 / +159.1 (-1.9)
     - +141.5 / +141.3 (+0.2)
   * - scan_en to scan_clk_rx2
     - +68.2 / +68.5 (-0.3)
     - +199.4 / +199.7 (-0.3)
     - +184.3 / +186.2 (-1.9)
     - +136.9 / +136.7 (+0.2)
   * - scan_en to scan_clk_rx3
     - +56.3 / +56.6 (-0.3)
     - +203.8 / +204.1 (-0.3)
     - +174.7 / +176.6 (-1.9)
     - +141.6 / +141.5 (+0.2)
   * - scan_en to scan_clk_rx4
     - +76.0 / +76.3 (-0.3)
     - +188.5 / +188.8 (-0.3)
     - +191.0 / +192.9 (-1.9)
     - +127.5 / +127.3 (+0.2)
   * - scan_en to scan_clk_rx5
     - +81.2 / +81.5 (-0.3)
     - +189.9 / +190.2 (-0.3)
     - +204.2 / +206.1 (-1.9)
     - +124.2 / +124.0 (+0.2)
   * - scan_en to scan_clk_tx
     - +1275.3 / +1275.6 (-0.3)
     - +714.2 / +714.5 (-0.3)
     - +2073.2 / +2075.1 (-1.9)
     - +365.8 / +365.7 (+0.2)

The largest gaps, 5.7 ps in shift mode at the fast corner on lane 0's inputs and the scan inputs and
outputs timed to lane 0's clock, come from the reference pin. The views choose each clock's reference pin
once, at the slow corner (u_lane0/frame_x_q[1] for lane 0), while sign-off chooses it again at each
corner (u_lane0/g_entry[2].low_q[0] at the fast one).

The SDC read-back
-----------------

In r19 and r20 the shift-mode SDC, timed at the slow corner with the views' netlist and SPEF, read the
lane inputs' hold as +25.0 ps against sign-off's +41.6 ps on the same path (rx_data[76] to
u_lane4/rx_data_rise_q[12]), 16.6 ps apart where 10 are allowed. Laid side by side, the two reports name
different reference pins in lane 4's entry 3 (sign-off g_entry[3].high_q[0], the views
g_entry[3].high_q[2], each the register nearest the mean arrival as its own timer measures it), which
put the port's data 2.0 ps apart, and agree on the capturing clock within 0.3 ps. They part at one line:

.. code-block:: text

   sign-off (ns)                                        views in the router's timer (ps)
    0.0100    0.2130   clock uncertainty                10.0000  213.2988   clock uncertainty
   -0.0184    0.1946   clock reconvergence pessimism     0.0000  213.2988   clock reconvergence pessimism
    0.0101    0.2047   library hold time                10.0090  223.3078   library hold time
              0.0416   slack (MET)                                24.9951   slack (MET)

Sign-off credits the 18.4 ps by which the early and late arrivals differ at the lane's clock mux, the last
pin that the reference pin's clock path shares with the capturing register's. The router's timer gives no
such credit to a path that starts at a port with a reference pin. The SDC was right: OpenSTA, on the same
SDC and SPEF, gives the credit and reads +43.1 ps. With the open timer, scan_en into the core still read
33 ps off, on parasitics: the router's extractor gave up to 14% more capacitance on a net than sign-off's
(10.78 against 9.49 fF on one net of scan_en's tree, 32 ps over a 30-stage path). The views' SPEF is now
extracted from the DEF by the open extractor with the platform's cut resistances, as sign-off extracts,
and the read-back times in OpenSTA (``tools/README.rst``, ``tools/logs/views_readback.log``).

The bfn[8] mutant
-----------------

The survivor inverts bit 8 of the increment's input (``bfn + 12'd1`` in the framer), so BFN steps from
0x000 to 0x101 at the first radio-frame end, 10,752,000 core cycles (10 ms) after the timer starts. A bench
run covers about 83 us, and sign-off's bench may not reach inside the design, so sign-off's mutant check
still counts it as a survivor (control mutants 18 of 20 caught, as in r20). ``make bfn-carry-sim`` runs
the swap test four times with ``tests/bfn_carry/bfn_preload.sv`` bound into the unchanged testbench. At
cycle 270 of the first frame with X 255 after the first strobe (71.689 us with seed 1), ten cycles before
the hyperframe's end, it sets the framer's Z to 149 and BFN to 0x000, 0x0FE, 0x0FF or 0xFFF. It then moves
the bench's frame count by the same number of frames, so that the bench's own checks compare the control
words at X 128 and 192 after the carry and eight FRAME reads. In this release's ``make signoff``:

.. code-block:: text

   bfn carry result: 0x000 -> 0x001 passed, 2 control words and 8 FRAME reads after the load
   bfn carry result: 0x0fe -> 0x0ff passed, 2 control words and 8 FRAME reads after the load
   bfn carry result: 0x0ff -> 0x100 passed, 2 control words and 8 FRAME reads after the load
   bfn carry result: 0xfff -> 0x000 passed, 2 control words and 8 FRAME reads after the load
   bfn carry: 4 passed, 0 failed

On a copy of the framer with the mutation (``make bfn-carry-sim-bad``, also in CI) every run fails, the
first time on the X 192 control word after the carry:

.. code-block:: text

   [122.230 us] ERROR frame 9830592 (X 192 Z 0): control word 0xaeea39dc91b4e45a_6130d007740c2f02, expected 0xaeea39dc91b4e45a_6130d007740c2f01 (1 candidates)
   bfn carry: 0 passed, 4 failed

After the load the rest of the swap test runs compressed, because its later waits for frame numbers fall
in the past. The swap at the boundary and the held write still come out right.

The rule deck over more of the die
----------------------------------

Each run of the drc check samples 106 of the die's 529 windows (23 by 23, 9.874 um each). On the layout of
r20, which r21 repeats byte for byte, the drc check ran alone ten more times, ``signoff run
signoff/cmux.toml --only drc --seed N`` for N from 1 to 10, each with its own output folder, two at a time
at six cores each (23 to 32 minutes a seed). ``scripts/drc_windows.py`` locates each window's GDS on the
grid and adds the runs up:

.. list-table::
   :header-rows: 1

   * - Run
     - drc
     - New windows
     - Union
     - Markers in judged rules
     - Markers in stock rules
   * - r20 release run (default draw)
     - pass
     - 106
     - 106 (20.0%)
     - 0
     - 57,036
   * - seed 1
     - pass
     - 63
     - 169 (31.9%)
     - 0
     - 55,799
   * - seed 2
     - pass
     - 41
     - 210 (39.7%)
     - 0
     - 54,350
   * - seed 3
     - pass
     - 26
     - 236 (44.6%)
     - 0
     - 56,574
   * - seed 4
     - pass
     - 20
     - 256 (48.4%)
     - 0
     - 56,175
   * - seed 5
     - pass
     - 17
     - 273 (51.6%)
     - 0
     - 52,526
   * - seed 6
     - pass
     - 13
     - 286 (54.1%)
     - 0
     - 55,755
   * - seed 7
     - pass
     - 9
     - 295 (55.8%)
     - 0
     - 57,450
   * - seed 8
     - pass
     - 11
     - 306 (57.8%)
     - 0
     - 52,485
   * - seed 9
     - pass
     - 6
     - 312 (59.0%)
     - 0
     - 57,088
   * - seed 10
     - pass
     - 5
     - 317 (59.9%)
     - 0
     - 54,668

Together the eleven draws checked 317 of the 529 windows (59.9%), and 317 of the 439 that reach into the
L (72.2%). The 90 windows wholly inside the notch hold no shape of the block. That is short of the 90%
aimed at, and ten seeds have run. The draws repeat windows more and more (63 new ones in the first seed,
5 in the tenth), and the windows left out lie mostly over the SRAMs: 81 of the 122 unchecked windows in
the L are more than half covered by a macro, which sign-off takes as a black box of its LEF pins, against
41 of the 317 checked. No run found a marker in a judged rule, so there was nothing to fix. The markers
in the 15 rules that stock blocks also break (52,485 to 57,450 a run) were not judged, as in every run.
The union, north at the top (X checked, . not checked, blank in the notch):

.. code-block:: text

   X..X.....X...X         
   XX.X.....X...X         
   X..XX.X..XX..X         
   XX.XX.X..X...X         
   XX.XX.X..X...X         
   XX..XXX..XXXXX         
   XX.XX.XX.XXXXX         
   XXXXX.X..XXXXX         
   XX.X.XX..X.XXX         
   XXXXXXXXXX.XXX         
   XX..X.X..XXXXXXXXXXXXX.
   XX.....X.XXXXXXXXXXXXXX
   XX.X..XX.XXXXXXXXXXXXXX
   XX.XX.XX.XXXXXXXXXXXXXX
   XX.XX.X..XXXXXXXXXXXXXX
   XX.XX.XX.XXXXXXXXXXX.XX
   XXXXX.X..XXXXXXXXXXX.XX
   XX.XX.X..XXXXXXXXXX..XX
   XX.XX.X.XXXXXXXXXXXX.XX
   XXXX...XXXXXXXXXXXX..XX
   XX....XXXXXXXXXXXXXX.XX
   XX.......XXXXXXXXXX.XXX
   XX.......XXXXXXXXXXXXXX

Figures against r20
-------------------

Every figure of sign-off except one is equal to r20's, and so are the clock report and the outline
measurement: the layout is the same. The figures that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (6b741c1)
     - r21 (1eb49f5)
   * - Sign-off's summed bench time
     - 38.7 s
     - 41.1 s in ``make signoff``, 38.2 s in the release run
   * - Views read back
     - 10 of 11
     - 11 of 11
   * - SDC read-back, worst slacks, largest gap
     - -11.9 ps (shift hold, slow)
     - -1.9 ps (shift setup, fast)
   * - Timing models
     - from the router's extraction
     - from the open extraction; flat timing within 2 ps at every corner (516 slacks of 293 pins)
   * - Project simulations
     - scan shift, four-state
     - scan shift, four-state, radio-frame carries (4 of 4)
   * - Rule deck windows checked
     - 106 of 529
     - 317 of 529 over eleven draws on the same layout

The bench time depends on the load from sign-off's other checks, which run beside it at eight cores: the
seven runs take 26 to 35 s alone. Over 40 s sign-off notes that gatesim and mutants run slowly, and the
check passed.

The worst paths
---------------

``make path-summary`` on the release run's reports:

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
   worst of 45 paths in build/signoff/cmux/timing/shift/FF/hold.rpt: slack +8.3 ps, group scan_clk_core
     from u_ingest1/wr_data_q[32]$_DFFE_PP_
     to   u_frame_buffer1/u_bank_even/u_macro
     clock at the launching register 179.4 ps, at the capturing register 203.5 ps
     data path 86.6 ps over 3 stages; largest:
         53.0 ps  u_ingest1/wr_data_q[32]$_DFFE_PP_ (SDFHx2_ASAP7_75t_R)
         22.9 ps  rebuffer1749 (INVx2_ASAP7_75t_R)
         10.7 ps  u_frame_buffer1/u_bank_even/u_macro (fakeram_256x64)

They are r20's paths, with the same figures.

What failed or went unchecked
-----------------------------

* The rule deck checked 317 of the 529 windows over eleven draws, short of 90%. Ten seeds ran, and 81 of
  the 122 unchecked windows in the L lie more than half over an SRAM. 52,485 to 57,450 markers a run in
  15 rules that stock blocks also break were not judged.
* Sign-off's mutant check still counts the bfn[8] mutant as a survivor, and the remapper's flush on a
  timer jump survives, equivalent at the ports.
* The bench took 41.1 s in ``make signoff``, over the 40 s that its entry allows (a note, not a failure).
* The SDCs reproduce sign-off only in a timer that gives reconvergence credit to a path from a reference
  pin. The router's timer does not, and reads the lane inputs' shift-mode hold up to 18 ps worse.
* Power leaves out glitch power, and the SRAMs' power and timing rest on typical views and the
  specification's macro power.
* LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device. The SRAMs are black boxes
  taken as their LEF pins.
* The hub read-back routes each pin straight from the die's edge with nothing else in the die, and its
  rule check covers M9, V9 and Pad only.
* The flow's two-mode hold view still adds about 1,000 hold buffers for a miss that sign-off does not see.
