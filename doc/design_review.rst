======================================
Vetluga-CMUX design review of the plan
======================================

The plan was reviewed twice before design work, and its revision 2 twice more before that change reached
the RTL, each time by working concrete cases through it: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Every
finding below comes with the case that fails. The plan was changed for each of them or the reason for no
change is given. No requirement was eased.

Tests are named as runs of the testbench (bench run test=NAME), checks of the reference model, or the
project's own scripts and flow runs. The status names the run in which the test passed (the run records
are in runs/), or says what is still open.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Issue slots were all cycles except the 40 write cycles. The banks are read two cycles after issue,
       so cycles with c mod 7 = 4 also clashed with a write, which left 200 slots a frame. A table of 240
       containers of 24 bits fell 17 slots behind by entry 84 and lost about 40 containers per frame.
     - High
     - Issue slots are the 240 cycles whose bank read misses the write edge (c mod 7 other than 4).
     - bench run test=strobe (240 entries of 24-bit containers over several frames, every sample
       checked, last clear in every entry so that the page is read as 240 entries)
     - passes in r17
   * - DR-2
     - Entries could issue up to 16 slots into the next frame. IQ words 84 to 89 of frame N were then
       complete only in cycles 7 to 22 of frame N + 1, after frame N + 1's control word had left at its
       start, so every frame was misframed. A late entry also took the next frame's lane base.
     - High
     - Revision 2: entry i issues in slot i, so every entry of frame N issues within frame N. Each entry
       carries its buffer select. Frame N's last fields reach its buffer by cycle 284, and frame N is
       emitted during frame N + 1, control word first, from cycle 296 of frame N.
     - bench runs test=swap and test=resets (tables whose last entries issue in slot 239, among them the
       12-bit pair at 5736 and 5748, with word order and frame boundaries checked at tx). The reference
       model checks that the first buffer read comes 12 cycles after the last field.
     - passes in r17
   * - DR-3
     - Two tables each valid alone: A ends with a dense tail that spilled 16 slots into the next frame, and
       B starts dense. After a swap from A to B the head of B was up to 32 slots late and 16 containers of
       frame 0 were lost.
     - High
     - Revision 2 keeps every entry in its own frame and assembles each frame in its own buffer from the page
       that was active at its entry 0, so a swap never meets a leftover entry.
     - bench run test=swap (a table of 240 entries in words 86 to 89 swapped for one that starts dense in
       word 0, and back, every sample across both swaps checked, none lost or repeated)
     - passes in r17
   * - DR-4
     - With 16 slots of lateness a word stayed open until 16 slots after its window, while an entry on time
       could write up to 63 bits past its own window. That made 9 live words, 10 with the control words
       waiting to be emitted, against an 8-word window, so bits were ORed into the wrong word or lost.
     - Medium
     - Revision 2 has no lateness and no merge window. A field touches at most two adjacent words, one
       even and one odd, which the two-word merge register writes whole on the even and odd buses in the
       cycle after it lands, and a word is never touched again once a field lands beyond it.
     - bench runs test=workload (sixteen 1-bit entries, then a long entry across words 88 and 89, in front
       of the next frame's entry 0) and test=resets (45 entries of 8 bits at 128k + 60 and 90 entries of
       64 bits)
     - passes in r17
   * - DR-5
     - Each reset reached only its own domain. A core reset alone sent the output FIFO's write pointer to
       0, and tx read 11 stale words. A lane reset alone let the ingest write 4 stale entries into the
       banks. A stopped rx_clk never applied the lane's reset.
     - High
     - Every crossing FIFO is reset when either side is, with both resets synchronised into both domains,
       and neither side transfers until both are out of reset. A lane in reset or with a stopped clock is
       cleared and alarmed from the core. tx_data is zero while the core or tx is in reset, and output
       restarts at the next output hyperframe at the planned FIFO level.
     - bench run test=resets (each reset alone in mid-traffic, rx_clk stopped and restarted, an access in
       the first cycle after each reset ends)
     - passes in r17
   * - DR-6
     - At option 3 the 32-bit control word and the IQ bits shared FIFO words, so a container at source
       offset 0 read control-word bits and the master's C&M entry carried IQ. A frame that began on the
       falling edge was shifted by 16 bits in the same way.
     - Medium
     - The gearbox aligns to the edge that carried rx_start. The control word leaves as its own tagged
       entry, and IQ is packed from IQ bit 0.
     - bench run test=option3 (option 3 lane with a container at offset 0, master lane on option 3,
       rx_start on the falling edge)
     - passes in r17
   * - DR-7
     - The frame-buffer slot was BFN mod 16. BFN changes once every 38,400 basic frames, so 15 of 16 reads
       were stale.
     - Medium
     - The slot is X mod 16, with X counted from rx_start. BFN only numbers the control words.
     - bench run test=swap (across several hyperframe boundaries, different data in every frame)
     - passes in r17
   * - DR-8
     - After power-up or a core reset alone the active page held random or half-written entries (all ones
       name lane 7 and output offset 8191). lane_alarm was unknown in four-state simulation, and false
       alarms ran for up to a hyperframe.
     - Medium
     - A page-valid flag, cleared by core reset and set by the first completed swap. While it is clear no
       entry issues, IQ is stuffing and table alarms are masked.
     - Four-state simulation after reset (no control output unknown). bench run test=page_valid (core
       reset during a page rewrite, no alarm or output before the first swap), also on the netlist from
       random and all-ones memories.
     - passes in r17 (bench and gate-level runs) and in make xprop-sim
   * - DR-9
     - At the depth that the cell target calls for (16) a lane held about 1,300 scan flops, about 700 um2
       with its logic, in an 18 x 33 um band. That is 115 to 120% full, while the rest of the block sat
       near 29%.
     - High
     - The west strip is 30 um wide (about 65% at depth 16), and the bank columns moved east to x 36, 62
       and 88.
     - Floorplan check. Placement run with the density of each lane band reported, and global route
       without overflow in the strip.
     - passes: lane bands at 61.2 to 62.1% (r02), no overflow (r04). At depth 4 the 16 um strip of the
       227.1 um outline reads 39.6 to 41.1% (r14).
   * - DR-10
     - An SRAM clock 50 to 80 ps early at the slow corner is only 27 to 44 ps early at the fast corner,
       where the macros' 50 ps hold stays as it is (typical-only view). Hold slack was near zero at the
       tree's mean and 25 to 35 ps short at the earliest register, about 1,800 hold buffers on 900 macro
       inputs.
     - Medium
     - The lead is set at the fast corner: at least 45 ps after derates against the registers that drive
       macro inputs (85 to 100 ps at the slow corner), carried in the setup budget of the bank address
       cycle and of the write paths.
     - Routed timing at the fast corner on macro inputs, with the count of hold buffers on them in the run
       record
     - closed by revision 2: the lead is no longer a target, because a branch over both legs cannot lead by
       45 ps at the fast corner within the 350 ps insertion limit (r12: −17.4 ps). Hold at the macro inputs
       is met by repair and checked by sign-off, and the clock report counts the hold buffers on macro
       inputs against a budget of 250 (207 in r14)
   * - DR-11
     - Two 8.93 um pages side by side at x 100 to 118 left no room for their 2 um halos. One page's pins
       faced the other's blockage or sat 2 um from the notch, and control got 78 um2 for about 270 um2 of
       cells.
     - Medium
     - The pages are stacked in the lower leg beside the remapper, pins facing it. Control sits under the
       register-port pins on the notch's south edge.
     - Floorplan check (halos, orientation, pin side), and global route without overflow at the pages
     - passes: floorplan check (r02), no overflow (r04)

Two further points were taken into the plan without a severity:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Point
     - Change
     - Covered by
   * - The kit's SRAM simulation models OR each write into the stored word.
     - The project simulates its own SRAM models behind the wrappers.
     - Every bench run, which loads the project's own models (passes in r17)
   * - The radio-frame strobe had no path to the frame timer.
     - A toggle synchroniser brings it to the core. The first strobe after core reset starts the timer,
       and a strobe that moves later raises an alarm.
     - bench run test=strobe (passes in r17)

Second review
=============

The second review worked cases through the plan as changed above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - Case
     - Failing case
     - Severity
     - Resolution
     - Covered by
     - Status
   * - 1
     - Output frame X read each lane from slot (X − D) mod 16. That delay formula could never bring a
       source into line with the output hyperframe.
     - High
     - Fixed. Output frame X reads source frame X, in slot X mod 16. D is the lead that software expects,
       and the lane's alarm is set when a frame arrives with a lead below D or above 14.
     - bench run test=swap (different data in every frame shows which source frame is read)
     - passes in r17
   * - 2
     - Issue pacing rejects tables that the requirements allow. 240 entries of 16 bits at offsets 16k: entry
       46 is 16 slots late. Two 12-bit entries at offsets 5736 and 5748: both have window 239.
     - Medium
     - Fixed by revision 2: entries issue in table order into two output-frame buffers of 90 words (about
       11,500 flops), and the outline grew with them at the second RTL freeze. No table that the
       requirements allow is dropped.
     - bench runs test=strobe (240 entries of 16 bits at offsets 16k) and test=resets (two 12-bit entries
       at offsets 5736 and 5748), every sample checked at tx
     - passes in r17
   * - 3
     - A reset of the core or of the tx domain alone made a false radio-frame strobe.
     - Medium
     - Fixed. The core's edge detector is loaded from the synchronised toggle during core reset and while
       the tx reset is seen in the core.
     - bench run test=strobe
     - passes in r17
   * - 4
     - A lane whose clock stopped and restarted came back with stale pointers and frame position.
     - High
     - Fixed. The activity monitor asserts the lane's rx-domain reset, released on rx_clk once activity
       returns, and keeps both FIFO sides in reset. Nothing is written before the next rx_start.
     - bench run test=resets (rx_clk stopped and restarted)
     - passes in r17
   * - 5
     - The transit delay changed between restarts and after a realignment.
     - Medium
     - Fixed. tx reads start at a fixed tx count after the strobe-aligned tx frame counter, which tx_rst_n
       does not clear. On every reset the FIFO is flushed and writes resume at the next hyperframe.
     - bench run test=resets (transit delay after each restart), bench run test=strobe (after a
       realignment)
     - passes in r17
   * - 6
     - A shadow write could hang the register port before the first strobe, because a swap waited for a
       hyperframe boundary that never came.
     - Medium
     - Fixed. A swap completes at once while the timer waits for its first strobe, so shadow writes are
       held only while the timer runs.
     - bench run test=page_valid (swap and shadow writes before the first strobe)
     - passes in r17

Review of revision 2
====================

Revision 2 answers case 2 of the second review and drops the SRAM branch's lead after the first full pass.
The revised plan was reviewed once by working cases through it, and it was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - An 8-bit entry at offset 60 leaves words 0 and 1 open, and the next entry, at offset 188, completes
       both while needing two merge slots itself. A buffer that takes one word a cycle loses a word, and
       45 entries at offsets 128k + 60 lose about 38 of 90 words. The same happens at the frame boundary.
     - High
     - Even-word and odd-word write buses take up to two whole words a cycle. Each entry carries its buffer
       select, because frame N's last words land in cycles 280 to 284.
     - bench run test=resets (45 entries of 8 bits at 128k + 60), bench run test=workload (a frame whose
       last entry straddles words 88 and 89, followed by a dense entry 0), every sample checked
     - passes in r17
   * - R2-2
     - At about 240 um a side, the lower leg under the notch would hold the remapper, control, about
       6,000 um2 of buffers, the framer and the output FIFO at about 95% density. Scaling the bank columns
       with the outline would put lane 0's top bank 210 um from the remapper.
     - High
     - The macros stay compact and the logic regions take the growth. Each region is placed where its area
       fits, and its density at global placement is stated and checked (at most about 65%).
     - Trial placement on the derived outline (r14): output-frame region 57.3%, farthest bank pin
       179.4 um, cycle c + 5 and the emission select met after placement, global route without overflow
     - passes in r14
   * - R2-3
     - An option 7 entry at source offset 1,900 of 32 bits reads word 0 of the next slot, and at option 3 an
       entry at source offset 600 reads a word that the lane never writes. Neither raises an alarm.
     - Medium
     - The register port rejects such an entry, and an active entry that runs past its lane's present
       option is caught at issue: no bank read, stuffing, ALARM.table_error.
     - bench run test=regs (every rejection rule at its boundary), bench run test=option3 (a lane moved
       from option 7 to option 3 under an active table)
     - passes in r17

Review of the change
====================

Before the RTL of revision 2 was written, the revised specification was reviewed again, by a reviewer who
had no part in it and read only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
     - Status
   * - R2R-1
     - The buffers' 11,520 flops (at least 4,212 um2 as SDFHx1) were in neither the area nor the outline:
       S would be at least 12,514 um2, 63.6% of the first frozen outline.
     - High
     - The RTL was frozen again (a3fa37c) and the outline derived from the measured area: 227.1 um.
     - Floorplan check on the new outline (r14)
     - passes in r14
   * - R2R-2
     - From the page read to the buffer write is six edges, against the five cycles of the requirements.
     - Medium
     - Listed as a miss. The merge register is loaded 5 cycles after the issuing cycle's page read and the
       output-frame buffer word in the sixth, so entry read to output frame is 6 cycles against the
       requirements' 5. Meeting 5 would take a stage out of the fetch that spans both legs of the L at the
       930 ps period, which this release does not attempt. The transit delay stays fixed, as the hub needs.
     - make remapper-latency (bench run test=latency, which fails above 5 cycles)
     - missed (r30): 6 core cycles
   * - R2R-3
     - After a realignment the output FIFO holds 5 to 7 words of the stopped stream, which the restarted
       reads would take first, moving tx_start by 5 to 7 tx cycles.
     - High
     - Stated: while it is not reading, the tx side discards one word a cycle outside its start window, so
       the first word read at a restart is control word 0 of a frame with X = 0.
     - bench run test=strobe (transit after a realignment), bench run test=resets (after each restart)
     - passes in r17
   * - R2R-4
     - After a tx reset alone, the core and the tx side could pick different hyperframes for the restart.
     - Medium
     - The start window (tx frame 1, counts 0 to 6) and the framer's start rule give one hyperframe. The
       transit delay after every restart is checked.
     - bench run test=resets (104 tx edges after the first strobe, the tx reset and the core reset)
     - passes in r17
   * - R2R-5
     - With table_error masked while the page is not valid, a rejected write to the first table after reset
       would go unreported.
     - Medium
     - A port rejection sets table_error whether or not the page is valid. Only the alarm of an entry
       caught at issue is masked.
     - bench run test=regs
     - passes in r17
   * - R2R-6
     - The port checks against entry k − 1 only, so an entry rewritten out of order can overlap entry k + 1,
       and both lanes are ORed into the overlapping bits with no alarm.
     - Medium
     - The remapper also catches, at issue, an entry whose output offset is not above the last bit of the
       entry issued before it. It reads no bank and writes nothing, and table_error is set.
     - bench run test=option3 (two entries rewritten out of order, so two active entries are caught:
       every sample at tx and table_error checked)
     - passes in r17
   * - R2R-7
     - A shadow read could collide with the lookahead at the swap edge.
     - Medium
     - No fault: in the swap cycle the lookahead already takes the new active page and the port the other
       one, so they never share a page. The outcome of a shadow read during a pending swap is stated in the
       interface specification.
     - bench run test=workload (shadow read while the swap is pending)
     - no change
   * - R2R-8
     - A realignment while a swap is pending can hold shadow writes for up to two hyperframes, not one.
     - Low
     - The bound is stated as two hyperframes in that case.
     - Specification text
     - changed
   * - R2R-9
     - Text faults: 240 one-bit entries cannot lie in word 0, one entry per core cycle, a misplaced "they",
       the offset-60 example, the READ_START bounds (100.11, Δmax above 2.59 up to 5.50) and the spread of
       Δ.
     - Low
     - Reworded. The bench takes 240 one-bit entries at offsets 0 to 239 (words 0 to 3).
     - Specification text
     - changed

Review of revision 3
====================

Revision 3 adds the lane error counters of LANE_STATUS bits 31:24 as an ECO on the routed database of
release 1.1. Its plan was reviewed once by working cases through it before the patches were written, and
it was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
     - Status
   * - R3-1
     - The counter counted cycles with an event, and a read of a frame that was not ready raises one event
       for each issued entry that names the lane. One late frame of a lane that 30 entries name read 30,
       as much as a lead wrong for 30 frames, and nine slips saturated it.
     - High
     - The field counts output basic frames with an error, once a frame, and counts only lead errors and
       FIFO overflows while the timer runs.
     - bench run test=errors: one late frame read by 60 entries reads 1, a lead wrong for 3 frames reads
       3, several overflows in one frame read 1, 255 holds; ``make counter-mutants``, mutants per_event and
       late_reads_counted
     - passes on release 2.0's RTL (r27); in r25 the patched bench failed on release 1.1's RTL, as it
       must
   * - R3-2
     - With not-ready reads counted, an rx reset of a lane that the table names raised an event for every
       entry in every frame until the lane synchronised again, so every routine lane reset read 255.
     - Medium
     - Not-ready reads are not counted, and the specification states that a lane's rx reset, read-side
       reset or stopped clock neither clears nor advances its counter.
     - bench run test=errors: rx resets of lanes 0 and 5, a stopped rx_clk of lane 2, a tx reset and a
       core reset, each alone in mid-traffic with an access in the first cycle after; bench run
       test=resets, every lane's errors in its first epoch after a re-plan; mutants lane_reset_clears and
       core_reset_keeps (``make counter-mutants``), and ``make bench-epoch-bad``
     - passes on release 2.0's RTL (r27)
   * - R3-3
     - reg_rdata[31:24] already carry ID, FRAME and MAP_ENTRY data, so importing their new cones leaves
       old gates dead. Removing them, or resizing a start cell in repair, fails the frozen placement keep,
       and the plan's except list named only the new clock sinks.
     - High
     - The except list names the start cells that the change removes and the new clock sinks, each group
       with its reason, and nothing else. Repair touches no start cell: it may only buffer a start net
       that gained loads.
     - the ECO's sign-off run: frozen with the except list, and cells added, removed, resized and moved
       and nets rerouted in the run record
     - passes in r25: frozen 9 of 9 with 15 removed cells and 54 new clock sinks excepted, 0 cells
       resized, 0 start cells moved. Release 2.0 is rebuilt from synthesis and freezes nothing, so this
       applies to release 1.2's ECO only
   * - R3-4
     - Bounds on cells added and nets rerouted taken from the cone alone are exceeded by the nets outside
       the cone that must change, by hold buffers on new scan hops and by the router's rip-up, and a
       missed bound cannot be relaxed.
     - Medium
     - The bounds were derived before the first ECO run from the cone, the named nets, hold buffers at
       release 1.1's rates and a stated rip-up allowance (the specification at commit e3ab090, section
       Bounds of the ECO).
     - the ECO's sign-off goals, against each bound in the run record
     - cells added 411 against at most 425, met; nets rerouted 698 against at most 270, missed (r25).
       The derivation left out the new cells' own nets; the bound stays and release 1.2 is not signed
       off. Release 2.0 is rebuilt from synthesis and has no ECO bound
   * - R3-5
     - One patch for the RTL, model and testbench lets the RTL's author write the bench that signs the
       change off, so an error in the plan (R3-1) would be written into all three and pass every check.
     - Medium
     - Two patches. The testbench and model patch was written from the revised interface document,
       separately from the RTL patch, and committed ahead of it (9909649, then 6e61521).
     - the bench patch's errors run fails on release 1.1's RTL (r25); in release 2.0 the bench and
       model took the patch in commits of their own, apart from the RTL merge, and
       ``make counter-mutants`` catches 12 of 12 mutants of the counter logic
     - passes (r25, and r27 for release 2.0)

Weaknesses found by probes
==========================

The sign-off mutant check and later probes found these, which no review had raised. They stay listed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Weakness
     - Why no run within reach catches it, or what was done
     - Status
   * - Mutant: framer bfn[8] inverted at the input of the radio-frame counter's increment
     - The mutant shows at the first radio-frame end, 10.75 million core cycles (10 ms) after the timer
       starts, and again at every later one. A bench run covers about 83 us, and the sign-off bench may
       not reach inside the design to load the timer, so the sign-off mutant check cannot catch it.
       ``make bfn-carry-sim`` binds a module into the unchanged testbench that loads the framer's Z and
       BFN ten cycles before a radio-frame end and moves the bench's frame count to match, and the
       bench's own checks then compare the BFN control words and FRAME reads across four carries. On a
       copy of the framer with the mutation it fails all four runs (``make bfn-carry-sim-bad``).
     - caught by bfn-carry-sim since 8d774e1; still counted as a survivor by the sign-off mutant check
   * - Mutant: the remapper's pipeline flush on a timer jump stuck off
     - No port can differ. A jump happens only at timer start, with an empty pipeline, or at a
       realignment that reloads the timer. The entries in flight then land in their old buffer, but every
       frame clears its buffer's flags in cycle 0 and the framer sends nothing for a whole hyperframe after
       a reload. A probe run that realigned mid-frame showed stale buffer writes and identical ports cycle
       by cycle.
     - open, survives in r17 and r20 (equivalent at the ports)
   * - Mutant: the even merge word loaded on every cycle
     - Visible only when an entry caught at issue sits between two fields of one even word.
     - caught by bench run test=option3 since ebf80bd (r17)
   * - The bench's summed run time reached 40.4 s on a loaded machine in r15 and 39.0 s in r17, against
       the 40 s of its entry
     - The check passed both times. Alone the seven runs take 26 to 35 s.
     - open
   * - The abstract of r15 to r17 blocked every layer over the L from M1 to Pad, the M9 supply straps
       included, and its M4 and M5 blockages covered the signal pins, those on the notch's edges 0.1 um
       inside it
     - Found by reading the integration notes against the abstract: a hub that reads it can put no strap
       over the block and reach no feed point, and its router must break a blockage to reach a notch pin.
       The global router, given that abstract in a larger die, stopped with congestion at the pins. The
       views stage now rebuilds the blockages (M9 straps as pins only, Pad free, a channel from each pin
       to its edge), and the hub read-back of ``make views-check`` places, feeds and routes the block as
       the hub would.
     - fixed in 90b51c1; read back in r18
   * - The router gives no marker for a wire that ends on a pin under the block's own blockage
     - Seen when an abstract with one pin covered on M4 routed without a marker. The hub read-back
       therefore reads the routed shapes back from the DEF and lays each against the blockages.
     - the read-back fails on that abstract (views-check-bad)
   * - The kit's generated V9 via has 32 nm cuts, and the kit's rule deck accepts only 40 nm
     - Seen when the hub's grid was first joined to the block with the grid generator's own vias. The
       read-back draws 40 nm cut arrays, and the integration notes tell the hub to do the same.
     - the chip's grid must follow the integration notes
   * - The SDC views read port paths worse than sign-off: the lane inputs' hold in shift mode by 16.6 ps
       at the slow corner (r19, r20)
     - The two reports of rx_data[76] part at the clock reconvergence line: sign-off credits 18.4 ps at
       the lane's clock mux, the router's timer gives no credit to a path that starts at a reference pin.
       OpenSTA, on the same SDC and SPEF, read +43.1 ps against sign-off's +41.6 ps. The router's
       extractor also read up to 14% more capacitance on a net than sign-off's, which put scan_en into
       the core 32 ps off. The read-back now times in OpenSTA on a SPEF extracted as sign-off extracts,
       and compares each port group as well as the worst paths. In r21 every group came within 5.7 ps
       at both corners.
     - fixed in e9d2867; views-check-bad moves one group's budget by 20 ps and fails
   * - The flow's timing ECO times both modes at both corners in one session, which reports about
       -24 ps of hold on the lane capture flops' scan enable that sign-off, timing each mode and corner
       alone, does not see
     - The stages read the shift SDC before the shift scenes existed, so its port budgets found no
       clock arrivals for their reference pins and were timed from the ideal clock edge. Every
       shift-mode input read about 230 ps short of hold, and repair padded scan_en, scan_in and the
       register port. The shift scenes are now defined first. scan_en's setup into the lane capture
       flops, which placement estimates read 70 ps slow on its dont-touch branch, and the lane inputs'
       shift-mode hold, which the router's timer reads without reconvergence credit, stay out of repair
       with their reasons, and sign-off times them.
     - fixed in a70c330; the timing ECO added 1,020 hold buffers in r21 and adds a few hundred only
       where hold is below its 12 ps margin, with the counts by stage in the release record
   * - Scan chains ordered by place alone cross between word clock gates on most hops
     - 13,128 of 18,187 hops ran from one gate's flops to another's, whose leaves can be 30 ps apart,
       and repair put 10,171 hold buffers on scan-in pins (r21). The chains are now stitched gate by
       gate.
     - fixed in 5e0bf5e; the scan shift simulation passes every chain on the routed netlist

Review of release 2.1
=====================

Release 2.1 adds spare cells for metal-only fixes to the base of release 2.0 and rebuilds it, with the
open base items of release 2.0 fixed at their causes. Its plan was reviewed by working cases through it
before the flow was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
     - Status
   * - SP-1
     - A spare NAND2 20 um away drives about 4.1 fF (about 42 ps at SS) and loads the tapped net by the
       same (13 to 27 ps more), so a one-gate fix costs 55 to 70 ps. On the worst path of release 2.0
       (+38.6 ps) that fails sign-off, and the fast-corner hold headroom is only 2.7 ps over the +10 ps
       target.
     - High
     - The reach of 20 um is derived from that cost in the specification (section Spare cells), and each
       record gives, for the register block, the framer and the remapper's control, how many endpoints
       keep at least 70 ps of setup at SS. No margin is raised in release 2.1, and a metal-only fix checks
       its own paths.
     - ``make timing-room`` in ``make signoff``; ``make timing-room-bad``
     - reported (r29, as in r28 trial D): 677 of 681 register block endpoints, 1,698 of 1,700 framer endpoints and
       709 of 711 remapper control endpoints keep 70 ps at SS
   * - SP-2
     - Dont-touch on the spare flops stops the tree builder (ODB-0370), so the rebuild would stop at the
       clock tree.
     - High
     - Only spare gates, tie cells and tie nets are dont-touch. The spare flops are fixed and left out of
       stitching, repair, recovery and the hold margin ECO by name. The floorplan and scan check proves
       that no spare moved, changed master or joined a chain or clock net.
     - the flow reaching GDS; the floorplan and scan check on the placed layout in CI and on the routed
       one in ``make signoff``; ``make check-spares-bad`` (a moved spare flop, a spare output on a net)
     - passes (r28, r29): the flow reaches GDS and sign-off passes; the check passes on the placed and the
       routed layout, and fails on both bad cases in CI
   * - SP-3
     - Release 2.0 already has 1,411 hold buffers against the 1,400 that the plan keeps, and a new
       placement alone moved scan-hop buffers by +52 and +62 in release 2.0.
     - Medium
     - The register port's buffers were traced first: shift mode at the fast corner asks for them, as
       its inputs count from the mean clock arrival and the register block's leaves stand about 26 ps
       after it. The global-route stage gave each bit a buffer more than extraction needs, so that
       stage now leaves the port's shift-mode hold to the timing ECO on the routed layout. The record
       sets what remains against the bound.
     - the release record: hold buffers by end against r23 and r27
     - missed (r29, as in r28 trial D): 1,437 against at most 1,400, with the port at 91 (148 in r27, 84 in r23);
       the record says where the rest grew
   * - SP-4
     - Enlarging the register block's region does not cure the overflow: the region is about 21% dense,
       and the 13 overflowing edges lie at the inner corner of the L beside the alarm pins.
     - Medium
     - The nets on the overflowing edges were read: about 100 of them join the register block to the map
       pages in the upper leg, and the six alarm nets turned there to reach their pins on the notch's
       west edge. The alarm pins move to the notch's south edge over the control unit. Placement repair's
       rebuffering pass, which release 1.1 kept and release 2.0 took back, is replaced by taking out the
       buffers of timing-driven global placement before repair.
     - the release record: overflow edges, wire length and the repair's first path against r23 and r27
     - overflow met by the report, missed by one by the router's summary (r29, as in r28 trial D): 21 edges in
       the report and 24 in the summary against 23, 9 at the corner; wire 757,400 um, 6.9% over r23's,
       missed
   * - SP-5
     - spare_<group>_<kind> gives two cells of one group the same name, and "a spare drives a net" fails
       every group's tie cell.
     - Low
     - Names carry an index (spare_g17_nand2_1), and the tie nets are the only spare nets allowed. Sign-off
       needs no entry for spares.
     - the floorplan and scan check on the routed layout
     - passes (r28, r29)
   * - SP-6
     - 60 to 80 groups do not follow from a 20 um reach: a 20 um square grid over the L's rows needs about
       105 groups and still leaves spots 26 um away by Manhattan distance, with the 86 um bank channels
       needing their own.
     - Low
     - The reach is Manhattan, to the farthest corner of the nearest group, and the groups are counted
       from the rows by a cover that lists them by area (channels, lane bands, regions).
     - the floorplan and scan check's largest distance, at most 20 um
     - 116 groups, largest distance 19.49 um (r28, r29)
