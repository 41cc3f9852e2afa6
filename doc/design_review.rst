======================================
Vetluga-CMUX design review of the plan
======================================

The plan was reviewed twice before design work, each time by working concrete cases through it: area and
pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every finding below comes with the case that fails. The plan was changed for each of
them, except one that stays open as a limitation of the specification. No requirement was eased.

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
     - bench run test=dense_24 (240 entries of 24-bit containers over several frames, every sample
       checked). The reference model's schedule shows no lateness for that table.
     - passes in r12
   * - DR-2
     - Entries could issue up to 16 slots into the next frame. IQ words 84 to 89 of frame N were then
       complete only in cycles 7 to 22 of frame N + 1, after frame N + 1's control word had left at its
       start, so every frame was misframed. A late entry also took the next frame's lane base.
     - High
     - No entry issues after slot 239 of its frame, and each entry carries its output frame. Frame N + 1's
       control word follows IQ word 89 of frame N, on the emission cycles derived in the specification.
     - bench run test=late_tail (a table whose last entries are 15 slots late, with word order and frame
       boundaries checked at tx). The reference model's emission schedule.
     - passes in r12
   * - DR-3
     - Two tables each valid alone: A ends with a dense tail that spilled 16 slots into the next frame, and
       B starts dense. After a swap from A to B the head of B was up to 32 slots late and 16 containers of
       frame 0 were lost.
     - High
     - The rule of DR-2 keeps every entry in its own frame, so a swap never meets a leftover entry.
     - bench run test=swap (swap between a table that ends at slot 239 and one that starts dense at slot 0,
       every sample across the swap checked, none lost or repeated)
     - passes in r12
   * - DR-4
     - With 16 slots of lateness a word stayed open until 16 slots after its window, while an entry on time
       could write up to 63 bits past its own window. That made 9 live words, 10 with the control words
       waiting to be emitted, against an 8-word window, so bits were ORed into the wrong word or lost.
     - Medium
     - Lateness is limited to 15 slots. The merge window has 10 words, sized from the emission schedule, in
       which at most 8 words are live.
     - bench run test=late_tail (span case: 1-bit entries 15 slots late beside an on-time 64-bit entry).
       The reference model's check of the largest live span.
     - passes in r12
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
     - passes in r12
   * - DR-6
     - At option 3 the 32-bit control word and the IQ bits shared FIFO words, so a container at source
       offset 0 read control-word bits and the master's C&M entry carried IQ. A frame that began on the
       falling edge was shifted by 16 bits in the same way.
     - Medium
     - The gearbox aligns to the edge that carried rx_start. The control word leaves as its own tagged
       entry, and IQ is packed from IQ bit 0.
     - bench run test=option3 (option 3 lane with a container at offset 0, master lane on option 3,
       rx_start on the falling edge)
     - passes in r12
   * - DR-7
     - The frame-buffer slot was BFN mod 16. BFN changes once every 38,400 basic frames, so 15 of 16 reads
       were stale.
     - Medium
     - The slot is X mod 16, with X counted from rx_start. BFN only numbers the control words.
     - bench run test=hyperframe (across at least two hyperframe boundaries, different data in every
       frame)
     - passes in r12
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
     - passes in r12 (bench and gate-level runs) and in make xprop-sim
   * - DR-9
     - At the depth that the cell target calls for (16) a lane held about 1,300 scan flops, about 700 um2
       with its logic, in an 18 x 33 um band. That is 115 to 120% full, while the rest of the block sat
       near 29%.
     - High
     - The west strip is 30 um wide (about 65% at depth 16), and the bank columns moved east to x 36, 62
       and 88.
     - Floorplan check. Placement run with the density of each lane band reported, and global route
       without overflow in the strip.
     - passes: lane bands at 61.2 to 62.1% (r02), no overflow (r04)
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
     - open: hold at the macro inputs is met with 108 hold buffers (r12), but the branch, each macro behind its
       own clock gate, leads by -17.4 ps at the fast corner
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
     - Every bench run, which loads the project's own models (passes in r12)
   * - The radio-frame strobe had no path to the frame timer.
     - A toggle synchroniser brings it to the core. The first strobe after core reset starts the timer,
       and a strobe that moves later raises an alarm.
     - bench run test=strobe (passes in r12)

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
     - bench run test=hyperframe (different data in every frame shows which source frame is read)
     - passes in r12
   * - 2
     - Issue pacing rejects tables that the requirements allow. 240 entries of 16 bits at offsets 16k: entry
       46 is 16 slots late. Two 12-bit entries at offsets 5736 and 5748: both have window 239.
     - Medium
     - Open. The table rule stands. Tables of containers of 24 bits or more always pass, and shorter
       containers pass while their accumulated lateness stays within 15 slots. The hardware drops late
       entries with an alarm. A general fix, issuing in table order into two full output-frame buffers,
       needs two buffers of 5,760 bits (about 11,500 flops), beyond the block's area. It is listed as an
       open limitation in the specification.
     - The reference model's table check. bench run test=late_tail (late entries dropped with the alarm).
     - open
   * - 3
     - A reset of the core or of the tx domain alone made a false radio-frame strobe.
     - Medium
     - Fixed. The core's edge detector is loaded from the synchronised toggle during core reset and while
       the tx reset is seen in the core.
     - bench run test=strobe
     - passes in r12
   * - 4
     - A lane whose clock stopped and restarted came back with stale pointers and frame position.
     - High
     - Fixed. The activity monitor asserts the lane's rx-domain reset, released on rx_clk once activity
       returns, and keeps both FIFO sides in reset. Nothing is written before the next rx_start.
     - bench run test=resets (rx_clk stopped and restarted)
     - passes in r12
   * - 5
     - The transit delay changed between restarts and after a realignment.
     - Medium
     - Fixed. tx reads start at a fixed tx count after the strobe-aligned tx frame counter, which tx_rst_n
       does not clear. On every reset the FIFO is flushed and writes resume at the next hyperframe.
     - bench run test=resets (transit delay after each restart), bench run test=strobe (after a
       realignment)
     - passes in r12
   * - 6
     - A shadow write could hang the register port before the first strobe, because a swap waited for a
       hyperframe boundary that never came.
     - Medium
     - Fixed. A swap completes at once while the timer waits for its first strobe, so shadow writes are
       held only while the timer runs.
     - bench run test=page_valid (swap and shadow writes before the first strobe)
     - passes in r12
