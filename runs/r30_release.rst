r30: release 2.2
================

Release 2.2 is commit 8526191. Its layout comes from the same RTL, constraints and flow as b8278dc,
at which it was rebuilt. It mends six faults that release 2.1 showed at its ports, makes the register
port's constraints and two crossing entries say what the RTL and the bounds hold, and lists the remapper
latency as a miss. The RTL changed in the lanes, the remapper, the register block, the tx side and the
framer, so the block was laid out again from synthesis on the frozen outline, with two changes to the
flow that the trial layouts asked for.

Faults and mends
----------------

Each fault has a directed test in the testbench (``make bench-faults``, seven runs), and each mend a bad
case that puts the fault back into a copy of the mended file (``make bench-faults-bad``, eight cases).
On release 2.1's RTL, at commit 07f1f21 where the tests were added, ``make bench-faults`` gave
``bench faults: 0 passed, 7 failed``. On release 2.2 it gives ``7 passed, 0 failed``, and every bad case
fails on its own error.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test, first error on release 2.1
   * - rx_start on the second half word of the pair being assembled (falling alignment) is not honoured
     - The word written after rising edge n takes its second half from edge n, whose rx_start is seen a
       cycle later. With both held start flags set the alignment followed the rising one.
     - A word whose second half carries rx_start is dropped, so the cut frame's last entry never
       completes. The alignment follows the later start.
     - cut_start (depths 4 and 16): ``LANE_STATUS 1 read 0x00ff0501, last_x 255, expected 254``
   * - A short disable is not seen by the rx side
     - enable and option crossed as three plain levels through two flops
     - The core side holds a disable until the rx side's enable, synchronised back, shows it, and moves
       the option only while both sides show the lane disabled, a core cycle before the enable
     - short_disable: ``LANE_STATUS 0 last_x moved from 6 to 8, with no rx_start since the lane was
       enabled again``
   * - The order check compares with a caught entry
     - previous_last_q was loaded at every issue
     - It is loaded only by an entry that writes, and nothing is compared until one has
     - caught_chain: ``IQ word 16 lane 1 data: got 0x77a479b17f690000 expected 0x752479b17f690000``
   * - A strobe 2 to 4 tx cycles after the aligning one moves the tx frame counter but not the timer
     - The mark counter restarted at every strobe edge and was copied at the arm's fall
     - The tx side claims the first strobe edge it sees while armed and counts from it alone, and the core
       aligns its timer only to a claimed strobe. The arm stays down four core cycles after a take.
     - strobe_gap: ``tx_start missing at the expected tx cycle (frame 256)``
   * - A realignment that reloads the timer in cycle 279 of X = 255 sets tx_fifo_error
     - The tx side stopped reading only when the copied count differed from its own
     - The framer says with each take whether it reloaded the timer (align_loaded), and the tx side stops
       at every such load
     - reload_wrap: ``tx_fifo_error after a reload in cycle 279 of X = 255``
   * - The register port's documented protocol is not held with margin
     - reg_ack and reg_rdata loaded at the same edge, and the bus was captured two core periods after
       reg_req reached its synchroniser
     - reg_rdata is loaded two core periods before reg_ack rises and bounded to 1.0 ns, and the bus is
       captured a cycle later, which allows it 0.8 ns after reg_req at the pins
     - reg_timing: ``reg_rdata last changed 0 ps before reg_ack rose, expected at least 1860 ps``

The register block now takes three core cycles more an access (at most 13 from reg_req to reg_ack), so
the testbench's access plan moved with it: an access takes effect two edges before reg_ack, and planning
allows 17 core cycles an access. The register run now fails when its programming overruns the planned
strobe, which it did by 158 cycles before the plan was widened.

The crossing entries: the lane configuration is named by the lane's own held levels and the enable
synchronised back, with the handshake as the reason. The core reset, each lane's rx reset state, core_up
and the tx reset state reach two-flop data synchronisers, not reset inputs, and moved from the reset scheme
to the synchroniser scheme. The claim flag and align_loaded are qualified crossings, stable while their
toggle or the arm crosses. The register port's entry and constraint reasons give the capture three core
periods after reg_req and reg_rdata's load two periods before reg_ack.

Remapper latency
----------------

``make remapper-latency`` measures 6 core cycles from an entry's page read in its issuing cycle to the
output-frame buffer write, for each of 14 entries, against the requirements' 5. It fails, and the target
is listed as missed in the README, the design review (R2R-2) and ``signoff/pending``.

The layout
----------

The trial layouts ran in the working build at the router's pinned 6 threads, each from synthesis through
GDS.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL and flow
     - Result
     - Change that followed
   * - 1
     - lane, remapper and register port mends
     - recovery stopped: 14.0 ps of setup at the slow corner after sizing, against its 30 ps margin, on
       u_lane2/read_active_q to u_ingest2/arrival_lead_q[1], where an AO32x1 sized down drove 16.3 fF
       of routed wire (152 ps)
     - recovery takes the sizing back on every path that detailed routing leaves under the margin, and
       routes those nets again: three cells, and the path came back to 58.8 ps
   * - 2
     - every mend
     - sign-off timing: setup +39.1 ps, hold +9.1 ps in shift mode at the fast corner, reg_addr[6] to
       u_regs/addr_q[6]
     - the hold margin ECO times the shift mode too, with the lane capture paths left out: 16 buffers
   * - 3
     - the release
     - setup +39.1 ps, hold +11.0 ps
     - none

The release run
---------------

In a fresh clone of b8278dc with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` rebuilt
everything from synthesis and exited with status 0 after 33 minutes (04:00 to 04:33 UTC). Its sign-off
gave SIGNOFF PASS with 27 checks (the clone stood where no locked limits lay beside it, so lock was not
compared there), and every project check passed. The final DEF is byte for byte that of trial 3 (md5
486f3e96). ``signoff run signoff/cmux.toml --release`` on the same build, moved beside the locked limits,
gave SIGNOFF PASS with 29 checks (04:34 to 04:56 UTC, exit 0).

The commits after b8278dc change the testbench, the bench list of ``design.json``, the bad cases, the
Makefile's fault targets and documents, and no RTL, constraint, flow or sign-off configuration. After
them the release run was repeated on the same build at 8526191 (05:02 to 05:24 UTC, exit 0). CI
(``.ci/run`` with an empty HOME) then passed 18 of 18 steps in 6.8 minutes on a clean clone of 043f14b,
which differs from 8526191 only in the recorded figures, the picture and the skew report.

The repeated release run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 62 s
   PASS  bench        23 of 23 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  crossings    17 of 17 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  placement    4 of 4 items passed, 153 s
   PASS  grid         7 of 7 items passed, 221 s
   PASS  rtl          6 of 6 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  slack        45 of 45 items passed, 453 s
   PASS  corners      11 of 11 items passed, 453 s
   PASS  power        10 of 10 items passed, 672 s
   PASS  macros       15 of 15 items passed, 906 s
   PASS  routing      6 of 6 items passed, 948 s
   PASS  exceptions   3 of 3 items passed, 967 s
   PASS  clocks       49 of 49 items passed, 968 s
   PASS  constrained  19 of 19 items passed, 968 s
   PASS  sdc          30 of 30 items passed, 968 s
   PASS  gatesim      24 of 24 items passed, 971 s
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  mutants      2 of 2 items passed, 1292 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths
-----------

From ``make path-summary`` on the make signoff's timing reports (5% OCV, the specification's uncertainty).

.. list-table:: Worst path of each check, mode and corner
   :header-rows: 1

   * - Check
     - r29 (release 2.1)
     - r30 (release 2.2)
   * - Setup, func, SS
     - +36.1 ps, u_lane5/read_active_q to u_ingest5/cm_low_q[38]
     - +39.1 ps, u_regs/wdata_q[0] to u_regs/table_error_sticky
   * - Setup, shift, SS
     - +42.0 ps
     - +56.9 ps, scan_en to u_lane3/rx_data_fall_q[0]
   * - Setup, func and shift, FF
     - +330.9 and +169.5 ps
     - +305.8 and +171.8 ps
   * - Hold, func and shift, SS
     - +36.3 ps
     - +30.4 ps, u_remapper/check_x_q[3] to u_remapper/odd_q[37], in both modes
   * - Hold, func, FF
     - +12.3 ps
     - +11.1 ps, u_ingest1/wr_data_q[57] to the even bank of lane 1
   * - Hold, shift, FF
     - +12.3 ps
     - +11.0 ps, reg_wdata[8] to u_regs/wdata_q[8]

Figures against release 2.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r29 (2.1)
     - r30 (2.2)
   * - Power (sign-off, sustained workload)
     - 43.21 mW
     - 42.90 mW, 28.47 mW in the macros
   * - Placed cells
     - 50,545
     - 50,108, 1,508 of them spares
   * - Hold buffers (``make cell-breakdown``)
     - 1,437
     - 1,373: 626 on SI pins, 350 on D pins, 3 on SE pins, 94 on SRAM inputs, 300 on other logic
   * - Routed wire
     - 757,401 um (+6.9% over r23)
     - 728,054 um (+2.8% over r23, target 2% missed)
   * - Global route overflow, congestion report and router's summary
     - 21 and 24 edges
     - 45 and 52 edges (target 23 missed), 15 at the inner corner and 17 over the upper odd banks
   * - Lane capture insertion, spread, band (SS)
     - 135.5, 10.5, 11.5 ps
     - 130.9, 10.8, 11.4 ps
   * - core_clk insertion and skew (SS)
     - 334.2 and 62.5 ps
     - 337.5 and 71.8 ps
   * - tx_clk insertion and skew (SS)
     - 132.9 and 3.5 ps
     - 125.0 and 4.8 ps
   * - SRAM clock pins spread (SS and FF)
     - 15.7 and 18.5 ps
     - 17.1 and 20.1 ps
   * - Static IR drop, VDD and VSS
     - 1.35% and 1.41%
     - 1.34% and 1.40%
   * - SLVT cells
     - 1,284 (2.5%)
     - 1,333 (2.7%)
   * - Timing room, register block, framer, remapper control
     - 677 of 681, 1,698 of 1,700, 709 of 711
     - 679 of 684, 1,709 of 1,709, 714 of 714
   * - View read-back, largest gap (SDC and timing models)
     - func 0.8 and 1.2 ps, shift 3.1 and 8.9 ps
     - func 1.6 and 1.6 ps, shift 4.6 and 7.6 ps

Power by unit, from ``make power-breakdown``: ingest 2.805 mW, output-frame buffers 2.233, remapper
2.080, framer 0.988, TX FIFO 0.380, registers 0.305, clock trees 4.169, spare cells 0.000.

Overflow and wire
-----------------

The congestion report's 45 edges are one track over but for six. Fifteen lie at the inner corner, where
the register port's and the alarms' pins come in, and 17 in a row over the upper odd banks (y 150 to
160 um, x 20 to 90 um), on the layers above the SRAMs. The rest are spread. Detailed routing and the
sign-off deck found nothing, and the cause was not traced further. Wire came back by 29,000 um against
r29 with the new placement, but stays 0.8 points over the target.

Rule deck windows
-----------------

Sign-off's draw judges 106 of the 529 windows, and each seed draws others. The seeds of r29 (5652,
1342, 3494, 1282, 3475 and 827) ran again on r30's build, each with its own --out, and
``make drc-coverage`` added them up:

.. code-block:: text

   build/signoff/cmux_drc_seed827: drc pass, 106 windows, 0 without shapes, 15 new, judged markers 0, stock markers 48443; union 320 of 529 (60.5%)
   drc windows: 320 of 529 judged (60.5%), 320 of the 439 that reach into the L (72.9%)
   unjudged: 209 of 529, 119 of them in the L, 76 of those more than half over an SRAM
   drc coverage: PASS, 320 of 529 windows judged (at least 317), no judged marker

The 90 other unjudged windows lie in the notch.

Mutants and coverage
--------------------

Sign-off's mutant check at b8278dc left one mutant of all and two control mutants alive: entry_first
stuck at 0 in the logic of u_remapper.written_q, claim_lost stuck at 0 in u_tx_fifo, and the remapper's
flush on a timer jump (as in r27 and r29). caught_chain now catches an entry 0 that runs past its lane's
IQ bits, and the strobe run ends with a tx reset that cuts off a claimed strobe during a realignment,
after which a later strobe must realign. The bad cases remapper_written_kept and tx_claim_kept put the
two mutants into copies, and the runs fail on them. With four fault tests in sign-off's bench, the release
run at 8526191 caught 100% of all mutants and 95% of the control mutants, with the flush as the only
survivor. Line and branch coverage were 99.17% and 98.95%, and the twelve bench runs took 25.2 s of
simulation.

What was not done or not checked
--------------------------------

* The remapper latency target is missed by one cycle and not attempted.
* The overflow and wire targets are missed, and their cause was not traced.
* strobe_gap, reload_wrap and cut_start at depth 16 run only in ``make bench-faults``, because sign-off's
  bench allows twelve runs.
* The enable crossing's bound in the interface (6 rx_clk cycles after the enabling write's reg_ack, 3
  after a disable of 4 cycles) is derived from the RTL, not simulated.
* Sign-off's mutant check keeps one control survivor, the remapper's flush on a timer jump, which no port
  shows (as in r27 and r29).
