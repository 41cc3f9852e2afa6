==========================
Vetluga-CMUX specification
==========================

The design
==========

Vetluga-CMUX packs the antenna-carrier containers of six radio-side CPRI links into one option 10 link
toward baseband. The radio hub carries four of these blocks, one for each 24.33 Gb/s uplink. Each lane
arrives already decoded by its PCS, at option 3, 5, 7 or 7A, on its own forwarded clock. The lane front
end captures it, finds the hyperframe from the PCS start flag and writes every basic frame into a buffer
that holds the last 16 frames of that lane. A remapper then builds each output basic frame from a mapping
table. It issues the table's entries in order, one in each of 240 of the frame's 280 core cycles, fetches each entry's bits from the lane
buffers, shifts them into place and merges them into one of two output-frame buffers. Positions that no
entry covers carry stuffing (zeros). In the next frame period a framer sends the control word and then the
finished buffer, and the frame leaves toward the uplink PHY at 64 bits per
tx_clk cycle. Software writes the table through a register port into a shadow page and swaps it in at an
output hyperframe boundary. The register block also counts, for each lane, the output frames in which
the lane had a lead error or a FIFO overflow.

The block is built flat in ASAP7 at a core clock of 1.0752 GHz (0.930 ns at the slow corner, 0.63 V and
100 C), with about 48,000 placed cell instances and 15 SRAM macros. What is seen at the ports and registers
is given in full in the interface specification. This document gives the schedule, the rules behind it and
the physical plan, and derives the main sizes and margins.

Rates and frames
================

A basic frame lasts 260.417 ns at every option, which is 280 core cycles. The lanes deliver 32 bits per
rx_clk cycle, 16 on each edge, so their clock follows the option. The output is one option 10 basic frame
of 6,144 bits (a 384-bit control word and 5,760 IQ bits), sent as 96 words of 64 bits at 368.64 MHz. The
rates and word lengths are those of the CPRI overview article (the magazine article on the CPRI
specification and fronthaul dimensioning, section Transmission of User Plane Data) and, for option 10, of
the post "IEEE 802.1CM: the TSN profile for mobile fronthaul", section CPRI and eCPRI in brief.

.. list-table:: Rates per basic frame
   :header-rows: 1

   * - Link
     - Clock
     - Cycles per frame
     - Control word
     - IQ bits
     - Words per frame
   * - Lane, option 3
     - rx_clk 61.44 MHz
     - 16
     - 32 bits
     - 480
     - 1 control and 8 IQ FIFO entries
   * - Lane, option 5
     - rx_clk 122.88 MHz
     - 32
     - 64 bits
     - 960
     - 1 control and 15 IQ FIFO entries
   * - Lane, option 7 or 7A
     - rx_clk 245.76 MHz
     - 64
     - 128 bits
     - 1,920
     - 2 control and 30 IQ FIFO entries
   * - Output, option 10
     - tx_clk 368.64 MHz
     - 96
     - 384 bits
     - 5,760
     - 6 control and 90 IQ words
   * - Core
     - core_clk 1.0752 GHz
     - 280
     -
     -
     -

The clocks are asynchronous in phase but locked in frequency through the hub reference, so the ratios are
exact: core to tx is 35:12 and core to a 245.76 MHz lane is 35:8. FIFO levels therefore do not drift.

Frames are numbered as in the CPRI overview article, section Transmission of User Plane Data. X is the
basic frame within a hyperframe (0 to 255), Z the hyperframe within a 10 ms radio frame (0 to 149) and BFN
the radio frame (0 to 4095). A radio frame is 38,400 basic frames, or 10,752,000 core cycles. Each lane
counts its own X from its start flag. The output X, Z and BFN come from the frame timer, which the
radio-frame strobe aligns.

Lanes
=====

A lane brings 16 data bits and one start flag per clock edge, rising edge first in time. Within a frame the
control word comes first and the IQ bits follow. Stream bit k of a frame is half word k/16, bit k mod 16,
so bit 0 of a half word is its earliest bit. rx_start is 1 on the edge that carries the first 16 bits of a
hyperframe (X = 0), which may be either edge.

The capture flops sit right behind the pins (16 data bits and the flag on each edge, 34 flops). The
gearbox aligns to the edge that carried rx_start, so a frame that begins on the falling edge is handled
like one that begins on the rising edge. The control word leaves as its own tagged FIFO entry. Option 7
sends two entries with bits 63:0 first, and options 3 and 5 send one with the upper bits zero. IQ is packed from IQ bit 0,
so IQ word w (0 to 29) holds IQ bits 64w to 64w+63, bit j of the word being IQ bit 64w+j. At option 3 the
last word is half full and its upper 32 bits are zero. Every entry carries a tag with its source X, its
word index, a control-word flag and a last-word flag.

Each rx_start restarts the lane's count at X = 0. A frame cut short by it is never complete, so it is never
read. On the master lane its control word still goes to the C&M buffer if it arrived whole (at options 3
and 5, once the frame's first IQ word has followed it).

The lane FIFO has LANE_FIFO_DEPTH entries of 79 bits (64 data bits and a 15-bit tag) with Gray
pointers. The depth is a design parameter in the top Makefile, a power of two from 4 to 16, set to come
nearest the planned 48,000 placed cells. With the output-frame buffers every depth places more than that
(56,405 cells at depth 4 on the routed trial r13, as sign-off counts them, and synthesis gives 39,743 cells
at depth 4 against 41,740 at depth 8), so the depth is 4, and the placed count of the signed-off layout
stands as the corrected size of the block.

Frame buffers
=============

Each lane has an even and an odd bank (fakeram_256x64). Source frame X goes to slot f = X mod 16, and IQ
word w is stored in bank w mod 2 at address 15f + w/2 (integer division). Addresses 240 to 255 are unused.
Because consecutive words alternate between the banks, any field of up to 64 bits at any bit offset lies in
one even and one odd word, and both are read in the same cycle.

The master lane's control words go to the C&M buffer (fakeram_256x128) at address X. The framer reads that
buffer once per frame, outside the write cycles.

Every macro's wrapper clocks it through a clock gate (cmux_clock_gate) whose enable is the macro's chip
enable, with scan_en on the gate's test pin. The kit's macro views charge the clock pin's energy on every
edge, enabled or not (1.345 pJ an edge, about 2.9 mW for each 256x64 at 1.0752 GHz), while a bank is read or
written in a small share of the cycles. A macro ignores an edge without its chip enable, so the gate changes
no data. The gate is the leaf of the SRAM clock branch, beside the macro's clock pin (see Clock trees).

Frame timer and schedule
========================

The frame timer counts the frame cycle c from 0 to 279, then X, Z and BFN. The core's work is scheduled
against c in a pattern that repeats every seven cycles:

.. list-table:: Seven-cycle pattern
   :header-rows: 1

   * - c mod 7
     - Work
   * - 4
     - Each ingest may pop its lane FIFO (write_issue). No entry issues.
   * - 5
     - The bank and C&M buffer pins carry the write registers (write_phase). The edge at the end of this
       cycle, which starts a cycle with c mod 7 = 6, is a write edge.
   * - 0, 1, 2, 3, 5, 6
     - One entry may issue.

There are 40 write slots a frame, one per seven cycles. A lane needs at most 32 of them (option 7). An
entry that issues in cycle c reads its banks at the edge that starts cycle c + 2. That edge is a write edge
when c mod 7 = 4, so those cycles cannot issue and the other 240 can. Before the timer starts, a free-running phase counter
keeps the same seven-cycle pattern from the end of core reset on, so the lanes are written and their frames
are ready when the timer starts. The start, and a realignment, can shorten or lengthen one seven-cycle
period once, and the ingest holds its write registers across that step.

The 240 cycles that can issue are the issue slots, numbered n = 0 to 239 in cycle order. Slot n is the
cycle::

    cyc(n) = 7 floor(n / 6) + (0, 1, 2, 3, 5, 6)[n mod 6]

Entry i of the table issues in slot i of every output frame, whatever its offsets. A table has at most 240
entries, so every entry of frame N issues within frame N's own 280 cycles, and no entry is ever late or
dropped for want of a slot.

After a realignment reloads the timer, the remapper issues nothing until frame X = 1, and the entries of
frame X = 0 set no lane or table-error alarm. No entry is lost, because that frame is never sent. A reload
in cycle 279 of a frame is the exception. The timer then goes to cycle 0 as it would anyway, the remapper
sees no jump, and frame X = 0 issues its entries as any frame does.

Mapping table
=============

An entry is 34 bits:

.. list-table:: Mapping entry
   :header-rows: 1

   * - Bits
     - Field
   * - 33
     - last (the last entry of the table; the next entry read is entry 0 of the next frame)
   * - 32:30
     - source lane, 0 to 5
   * - 29:19
     - source bit offset, 0 to 1919, in IQ bits of the source frame
   * - 18:13
     - length minus one (lengths 1 to 64 bits)
   * - 12:0
     - output offset, 0 to 5759, in IQ bits of the output frame

A table holds entries 0 to last, at most 240 of them, and is applied to every output frame. Output IQ bit k
of frame N is IQ bit src_offset + (k − out_offset) of lane s in source frame N (the same X), for the entry
that covers k. It is stuffing (zero) where no entry covers it, where the source frame was not ready and
where the entry reads past its lane's IQ bits.

A table is well formed when:

* the output offsets ascend and the entries do not overlap (each entry starts after the last bit of the
  entry before it),
* every entry lies inside the 5,760 output bits,
* every entry's source field lies inside the IQ bits that its lane's option carries in a basic frame
  (1,920 at option 7 and 7A, 960 at option 5, 480 at option 3), and
* one of entries 0 to 239 has last set.

Every well-formed table is carried whole. For example, 240 entries of 16 bits at offsets 16k, two 12-bit
entries at offsets 5736 and 5748, 240 one-bit entries at offsets 0 to 239 (words 0 to 3), and 90 entries
of 64 bits all issue in slots 0 to 239 of their frame and reach the output.

The register port checks each MAP_ENTRY write against these rules, as far as one entry and the entry below
it can show them. It rejects the write, so that the shadow page keeps its old entry, and sets the
table-error alarm, whether the page is valid or not, when:

* the entry index k is 240 or more,
* the output field runs past bit 5,759 (out_offset + length > 5,760),
* the source lane is 0 to 5 and the source field runs past the IQ bits of that lane's present option
  (src_offset + length > 1,920, 960 or 480), or
* k is 1 or more and the output offset is not above the last bit of shadow entry k − 1.

The last rule compares with the entry below, so you must write a table in ascending entry order. An entry
with source lane 6 or 7 is accepted and gives stuffing. Because entries 240 to 255 cannot be written, a
page whose entries 0 to 239 all have last clear is read as a table of 240 entries.

A lane's option can change while a table is active (after you disable the lane, change the option and
enable it again), and an entry rewritten out of order can overlap the entry above it. The remapper
therefore checks two rules again at issue. An entry is caught when its source field runs past the IQ bits
of its lane's present option, or when its output offset is not above the last bit written by an earlier
entry of the frame (a caught entry writes none, so an entry that follows only caught entries is not
compared). A caught entry still uses its slot, but its banks are not read and it writes nothing into the
buffer, so its bits are stuffing, and the table-error alarm is set (masked while the page is not valid).
The banks are therefore never read past a lane's IQ field, where the next slot's word or a word that the
lane never writes would leave without an alarm, and no two entries are ORed into the same bits.

Remapper pipeline
=================

The lookahead is the active page's output. Its address is held, with the macro enabled, until that entry
issues, so one entry can issue in every issue slot. After the last entry of a frame the address goes to
entry 0 and waits there for slot 0 of the next frame. From the issuing cycle c to the merge register the
latency is exactly 5 cycles, and the buffer words are written in the cycle after:

.. list-table:: Remapper pipeline (budgets against 900 ps, the period less the setup uncertainty, before derates)
   :header-rows: 1

   * - Cycle
     - Work
     - Loads at the end of the cycle
     - Budget
   * - c
     - Page clock-to-output (240 ps with derate), source-field check against the lane's option, issue,
       lane base select, two 8-bit adds
     - Bank address registers
     - 620 ps
   * - c + 1
     - Wire of up to 200 um to the banks, 55 ps setup
     - Bank address and enable pins (read edge)
     - 450 ps
   * - c + 2
     - Bank clock-to-output, wire back, 12-to-2 bank select
     - Fetch register, 128 bits
     - 750 ps
   * - c + 3
     - Funnel shift by the source offset mod 64, length mask
     - Field register, 64 bits
     - 600 ps
   * - c + 4
     - Align to the output offset mod 64, OR into the open words
     - Merge register, one even and one odd word
     - 600 ps
   * - c + 5
     - Even and odd write buses to 90 words each, word decode to the clock gates
     - Output-frame buffer words and their written flags
     - 750 ps

Each entry carries its buffer select (X mod 2 of the frame in which it issued) and a first flag (entry 0)
down the pipeline, because the last entries of frame N reach the buffer in cycles 280 to 284, after the
timer has moved on to frame N + 1. The bank address registers sit in the north-west part of the remapper,
facing the banks. The ingest uses the same pattern for writes: it pops in a cycle with c mod 7 = 4, its
write registers load at the next edge and drive the pins during the write_phase cycle, and the macro writes
at the edge after that.

Output-frame buffers
====================

Output frame N is assembled in buffer N mod 2 (cmux_output_frame) while the other buffer is emitted as
frame N − 1. A buffer has 90 words of 64 bits, word w holding output IQ bits 64w to 64w + 63, and a written
flag per word.

A field of up to 64 bits touches one word or two adjacent words, and two adjacent words are always one even
and one odd word. The merge register therefore holds one even and one odd word, each with its word index
and buffer select. When a field lands, each word that it touches is ORed into the merge register's word of
the same parity if that word has the same index, the same buffer and the entry is not the first of its
frame, and starts from zero otherwise. In the next cycle every word that the field touched is written,
whole, into its buffer: the even word on the even-word write bus and the odd word on the odd-word write bus,
so up to two words a cycle. Each buffer word is clocked through its own clock gate, enabled only when that
word is written, and the write sets its flag.

A word is written again by every later field that touches it, with the merged value, so its last write
holds all of its fields. Because offsets ascend, a word is never touched again once a field has landed
beyond it, and no word has to be flushed at the end of a frame. An entry of 8 bits at offset 60 writes
words 0 and 1 in one cycle, and the next one, at offset 188, writes words 2 and 3 in its own cycle, so the
45 entries of 8 bits at offsets 128k + 60 write all 90 words, two in every cycle that a field lands.

In cycle 0 of frame N the flags of buffer N mod 2 are cleared, so its words read as stuffing until frame
N's fields land. A word that no entry touches is emitted as stuffing, and the buffer itself is never
cleared. The first field of frame N reaches the buffer at the end of cycle 5 at the earliest, and the last
one at the end of cycle 284.

Emission schedule
=================

Frame N is emitted during frame N + 1, after its last field has reached the buffer. Its 96 words (k = 0 to 5
for the control word, k = 6 + w for IQ word w) are written to the output FIFO evenly, one every 35/12
cycles, as the tx side reads them. Word k of frame N is written in cycle::

    W(k) = floor(35k / 12)

of frame N + 1, so a word goes out in the cycles with c mod 35 in (0, 2, 5, 8, 11, 14, 17, 20, 23, 26, 29,
32). The control word takes cycles 0, 2, 5, 8, 11 and 14, and IQ words 0 to 89 take cycles 17 to 277.

The emission register selects one of the 180 buffer words in a cycle of its own: it loads word w of buffer
N mod 2 at the end of cycle W(6 + w) − 1, zero where the word's flag is clear, and hands it to the framer
(iq_valid = 1) in cycle W(6 + w). The first read is in cycle 16 of frame N + 1 (cycle 296 of frame N), after
the last field of frame N reached the buffer at the end of cycle 284. The last read, of word 89, is in cycle
276 of frame N + 1, four cycles before cycle 0 of frame N + 2 clears the buffer's flags. The stream at the
FIFO is always CW(N), IQ(N) words 0 to 89, CW(N + 1), with at most one write per cycle.

Output control word
===================

The 384-bit control word is sent as six words, word 0 (bits 63:0) first. The control word of frame N
leaves in frame N + 1, so the framer keeps frame N's X, Z and BFN from the end of frame N. It reads the C&M
buffer entry for X in cycle 2 of frame N and holds it until cycle 3 of frame N + 1, after control-word words
0 and 1 have gone.

.. list-table:: Output control word
   :header-rows: 1

   * - Bits
     - Contents
   * - 127:0
     - The master lane's control word of source frame X, from the C&M buffer (options 3 and 5
       zero-extended)
   * - 383:128
     - Zero
   * - 7:0 when X = 0
     - 0x50, the hyperframe sync byte of a 64B/66B link, in place of the master's byte
   * - 7:0 when X = 64
     - Z
   * - 7:0 when X = 128
     - BFN bits 7:0
   * - 7:0 when X = 192
     - BFN bits 11:8 in bits 3:0, bits 7:4 zero

The positions of the sync byte and of the numbers follow the CPRI overview article, section Control and
Management, and Synchronization. The master bits (127:0, apart from the byte above) are zero while the
lane that CONTROL.master_lane names is not up, when master_lane is 6 or 7, and for an X whose C&M buffer
entry has not been written since core reset or since the last time that the lane then named was not up. A
change of master_lane clears nothing, so an entry that the new lane has not yet rewritten carries the word
last written there.

Output FIFO and transit delay
=============================

The output FIFO has 16 words of 65 bits (a hyperframe-start flag and 64 data bits) with Gray pointers. The
flag is set on control-word word 0 of every frame with X = 0, and becomes tx_start.

The tx side claims the first strobe edge that it samples while the core is armed for alignment (after core
reset, or while a realignment is pending), and counts tx cycles (0 to 95) and basic frames from that edge.
The core aligns the timer only to a claimed strobe, and the tx frame counter takes the claim count when the
core takes that strobe, so the timer and the counter always align to the same strobe. Otherwise the counter
runs freely. A tx reset alone does not clear it, and a core reset clears it with the tx side. The tx side reads
one word per tx cycle. Word k of frame N is read in the tx cycle in which the counter shows READ_START + k
of frame N, where counts of 96 and above fall in the following frames. The delay from the strobe to
tx_start is therefore a fixed number of tx cycles, the same after every restart and every realignment.

READ_START comes from the margin between each write and its read:

* Word k of frame N is written by the framer in cycle 280 + W(k) of frame N (see Emission schedule).
* The timer's cycle 0 of a frame starts Δ core cycles after the tx edge at which the counter shows tx
  cycle 0 of the same frame. Δ is fixed by the strobe path (the tx capture, the toggle synchroniser and
  the timer's load offset) and spreads over about two core cycles, with the tx and core clock phases and
  because the synchroniser can catch the toggle at either of two core edges. Δmax is its largest value.
* One tx cycle is 35/12 core cycles. The margin of word k, from the start of its write cycle to the tx
  edge that reads it, is m(k) = (READ_START + k) · 35/12 − Δ − 280 − W(k) core cycles.
* 35k/12 − W(k) is at least 0, with equality for every twelfth word (k = 0, 12, 24 and so on).

A margin of 12 core cycles covers the write edge (1 cycle) and the crossing of the write pointer through
two tx flops (at most 3 tx cycles, 8.75 core cycles), with 2.25 cycles to spare. So::

    READ_START = ceil((12 + 280 + Δmax) · 12 / 35) = ceil(100.11 + 0.343 Δmax)

which is 102 for Δmax above 2.59 and up to 5.50 core cycles.

The RTL sets READ_START to 102, which the tx side reads as count 6 of the frame after the one that starts
the hyperframe. In its strobe path the counter shows cycle 0 from the tx edge after the one that samples the
strobe high, and the timer's cycle 0 begins at the third core edge after the toggle is caught. Δ is
therefore 3 to 4 core cycles, or 5 when the synchroniser resolves late, and the smallest margin is
17.5 − Δ, which is 12.5 to 14.5 core cycles. tx_start is launched by the tx edge READ_START + 2 = 104
cycles after the edge that first samples the strobe high, plus whole hyperframes of 24,576 tx cycles. The
transit delay is therefore 282.1 ns plus whole hyperframes, 238.7 ns (88 tx cycles) more than when entries
were issued by output position.

Because the writes are as even as the reads, each word stays in the FIFO for about 13 to 18 core cycles,
so the level stays at 7 words or fewer, well below the FIFO's 16. The core sees the
read pointer up to 3 core cycles late, which hides at most two reads, so the FIFO never looks full.

While the tx side is not reading, it discards one word a cycle, except in its start window (tx frame 1 of
the hyperframe, counts 0 to 6, which is READ_START − 96). Words left in the FIFO by a stream that stopped
(a realignment, an underflow or a reset of the core side) are therefore gone before the window, and the
first word read at a restart is always control word 0 of a frame with X = 0.

The framer starts a stream only with control word 0 of a frame with X = 0, after the timer has run one
complete hyperframe and after 280 cycles without a FIFO write, so the tx side always finds the FIFO drained.
After the first strobe the first tx_start therefore comes one hyperframe later. While the core or the tx
side is in reset, or before reads have started, tx_data is all zeros and tx_start is 0. After a reset of
either side the stream restarts in the same way at a later hyperframe start, with the same transit delay.
Keep tx_clk running while tx_rst_n alone is asserted. The tx frame counter, which that reset does not
clear, loses every cycle in which tx_clk stops, and the stream can then stay stopped, with
STATUS.tx_running 0 and no alarm, until a realignment. Set CONTROL.realign, and the next strobe aligns the
tx frame counter again.
An overflow or an underflow sets the tx FIFO error alarm, and the stream then restarts at a later
hyperframe. A reset alone never sets it.

Lane lead and delay register
============================

Output frame X reads source frame X of every lane, from slot X mod 16. The lane's lead is the number of
basic frames by which source frame X is completely written before output frame X begins. When a frame
completes (its last IQ word is written to the bank), the ingest measures::

    lead = (X_source − X_output) mod 256

where X_output is the timer's X in that cycle. The lead must lie in 1 to 14. A lead of 0 means the frame
is still being written while it is read. Above 14, source frame X + 16 starts to overwrite the slot while
output frame X still reads it.

Register LANE_CONFIG.delay (D, 1 to 14, reset 2) is the lead that software expects. While the timer runs,
a frame that completes with a lead below D or above 14 sets the lane's alarm. LANE_STATUS shows the last
measured lead and the last completed source X, so you can read the arrival phase of a lane and choose D. A
lane whose lead falls below 1 also reads frames that are not ready. Those bits are stuffing, and the alarm
is set again by the read.

A slot is ready for output frame X when it holds source frame X completely written and is not being
overwritten. While a lane is not up (disabled, in reset or dead) all its slots are marked empty, so a frame
written before a reset is never read after it.

Radio-frame strobe
==================

tx_frame_strobe is sampled by a tx_clk flop. Its rising edge toggles a flop that crosses to the core
through a synchroniser, and the core's edge detector turns each toggle into one strobe pulse. Only the
rising edge counts, and the strobe must stay high and low for at least one tx cycle each.

After core reset the timer is idle. The first strobe sets c = 0, X = 0, Z = 0 and BFN = 0 at a fixed
offset and starts the timer. A later strobe is in place when it comes within one core cycle of the cycle in
which it would load the same values, that is at the end of a radio frame (Z = 149, X = 255, c = 279). The
tolerance covers the synchroniser, which can catch the same tx edge in either of two core cycles. A strobe
that is not in place sets the strobe-moved alarm and leaves the timer alone.

To realign, you set CONTROL.realign. The first strobe that the tx side samples from the second tx_clk edge
after realign_pending rises (the third when the synchroniser resolves late) is claimed, and it clears the
request and raises no alarm. An earlier strobe is checked as usual. If the claimed strobe is in place the
timer runs on. If not, the timer is reloaded as by the first strobe (BFN included), and the tx
frame counter takes the same strobe. The framer then stops the stream and starts it again after one complete
hyperframe of the new alignment, as after the first strobe. The tx side stops reading at the load of its
frame counter, before the output FIFO runs empty, so a realignment sets no alarm. The transit delay
afterwards is the same as before.

A reset of one side never makes a strobe. The core's edge detector is loaded from the synchronised toggle
while core reset is asserted and while the tx side is in reset as seen in the core. A strobe first sampled
high by the second tx_clk rising edge after tx_rst_n or core_rst_n is released, or later, is taken. One
sampled by the first edge is ignored, because the tx side is still in reset at the edge that would toggle
for it. A strobe that is already high when the tx side leaves reset is not a rising edge.

A strobe that arrives while the tx side is in reset is ignored, and so is one whose toggle has not passed
the core's edge detector when tx_rst_n is asserted. The tx side toggles at the edge after the one that
first samples the strobe high, and the detector registers the toggle 2 to 3 core cycles later, or 4 when
the synchroniser resolves late. A strobe first sampled high less than 1.7 tx cycles before tx_rst_n is
asserted is therefore ignored, one sampled 1.7 to 2.4 tx cycles before can be taken or ignored, and one
sampled earlier is taken. A realignment request whose strobe is ignored stays pending. If the tx side had
claimed that strobe (sampled 1 tx cycle or more before the assertion), strobes first sampled by the second
and third tx_clk edges after the release are checked as usual, and the first one sampled from the fourth
edge realigns.

Page swap and page-valid flag
=============================

The mapping table has an active page and a shadow page (two fakeram7_256x34). The register port writes and
reads the shadow page only, and the lookahead reads the active page only. A swap request is pending until
the next output hyperframe boundary. It takes effect after the last entry of the frame with X = 255 and
before the lookahead reads entry 0 of the frame with X = 0, so no sample is lost or repeated. Every entry
of a frame issues within that frame, and each frame is assembled in its own buffer from the page that was
active when its entry 0 issued, so the frames on either side of a swap share no entry and no word. The old
active page becomes the shadow page, and it still holds the old table.

While the timer is not running no entry issues, and a swap request completes at once. Shadow writes are held
(no acknowledge) while a swap is pending, and they complete when it takes effect. Shadow writes are therefore
held only while the timer runs, and never longer than one hyperframe (66.7 us), or two hyperframes when a
realignment reloads the timer while the swap is pending.

Core reset clears the page-valid flag, and the first completed swap sets it. While it is clear no entry
issues, every IQ word is stuffing, and the table-error and lane-late alarms are masked. Words are still
emitted on schedule. A page that is random or half written after power-up or a core reset therefore does
nothing.

Resets
======

Each domain has its own reset pin, active low. A reset synchroniser in the domain asserts it at once and
releases it after two rising edges of the domain's clock, so a stopped clock still resets its flops when it
restarts. Flops use synchronous resets, because ASAP7 has no scan flop with an asynchronous reset. Each
clock-crossing FIFO is reset when either of its sides is. Both resets are synchronised into both domains,
and neither side transfers until both are out of reset. No port accepts a transfer while the logic behind it
is in reset. The register port gives no acknowledge during core reset, a lane ignores its inputs while its
rx side is in reset, and the strobe is ignored while the tx side is.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - What it does
     - What happens when it ends
   * - core_rst_n
     - Resets the whole core: the timer stops, page-valid is cleared, every register and alarm returns
       to its reset value (every lane disabled). Both sides of every lane FIFO and of the output FIFO are
       reset. The register port does not acknowledge. tx_data is zero.
     - The timer waits for the first strobe. The port serves a request that is still high. Lanes write
       again once software enables them, from their next rx_start.
   * - tx_rst_n
     - Resets the tx side of the output FIFO (tx_data zero, tx_start 0, strobe capture) and, through a
       synchroniser on core_clk, its core side, so the framer stops writing. The timer, the lanes and the
       register port run on. The tx frame counter is not cleared.
     - The core resumes with control word 0 of the next frame with X = 0, and the tx side reads from the
       next hyperframe start of its counter. The transit delay is unchanged. Keep tx_clk running while
       tx_rst_n alone is asserted. If it stops, the stream can stay stopped (STATUS.tx_running 0) until a
       realignment (see Output FIFO and transit delay).
   * - rx_rst_n[i]
     - Resets both sides of lane i's FIFO, its gearbox and frame count. The ingest pops nothing and marks
       all the lane's slots empty. Entries that read the lane give stuffing and set its alarm, and the
       lane's alarm is held set while it is enabled.
     - The rx side is released after two rx_clk edges, then the read side. Nothing is written before the
       first rx_start, and frames are read again once they are completely written. An rx_start in the
       first two rx_clk cycles after the release may be taken or ignored. From the third it is taken.
   * - rx_clk[i] stops
     - After 48 core cycles without a toggle from the lane, the activity monitor declares the lane dead.
       That asserts the lane's rx-side reset and holds both FIFO sides in reset, as above.
     - The lane is up again after four toggles, with no gap of 48 core cycles between them, then as for
       rx_rst_n[i].

The activity monitor sees a toggle flop that the lane clock inverts every cycle. The slowest lane (option 3)
changes it every 17.5 core cycles, so a running lane never goes 48 cycles without a change, even with the
synchroniser's extra cycle. A stopped lane is declared dead within about 70 core cycles.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Setup and hold uncertainty
     - Mode
   * - core_clk
     - core_clk pin
     - 0.930 ns
     - 30 and 10 ps
     - func
   * - rx_clk0 to rx_clk5
     - rx_clk[0] to rx_clk[5]
     - 4.069 ns
     - 80 and 10 ps
     - func
   * - tx_clk
     - tx_clk pin
     - 2.712 ns
     - 80 and 10 ps
     - func
   * - scan_clk
     - scan_clk pin
     - 5.000 ns
     - 80 and 10 ps
     - shift
   * - scan_clk_core, scan_clk_rx0 to scan_clk_rx5, scan_clk_tx
     - Generated from scan_clk at each clock mux output
     - 5.000 ns
     - 80 and 10 ps
     - shift

The lane clocks are declared at the option 7 period, which covers the slower options. There are no
generated or divided clocks in func mode.

In func mode scan_mode and scan_en are 0 by case analysis. In shift mode scan_mode is 1, every clock mux
selects scan_clk, the resets are held inactive, and scan_en is timed as an input. A clock mux sits at each
clock root, next to its pin (u_core_clock_mux, u_tx_fifo/u_tx_clock_mux and u_lane<i>/u_rx_clock_mux), and
its output pin u_and_or/Y carries the generated scan clock of its domain.

Crossings are asynchronous. The Gray pointers of the lane FIFOs and of the output FIFO are bounded by a max
delay of one core period (0.930 ns). The register port, lane_alarm and the reset inputs are bounded by two
core periods (1.860 ns), because the port's request is synchronised through two flops and its address and
data are captured a cycle later, while they are held. reg_rdata is bounded by one core period (1.000 ns)
and loaded two periods before reg_ack rises, so it settles before reg_ack leaves its flop. In shift mode the paths between the generated scan clocks keep these bounds and drop their
hold checks, because no scan chain crosses a domain.

Floorplan
=========

The block is an L: a square of side W with the northeast notch removed for the hub's timing unit. The notch
takes 40% of the width and 45% of the height. Its west edge is rounded to a multiple of 0.432 um (8 sites,
9 M5 tracks) and its south edge to the 0.27 um row grid, so rows and pin tracks end cleanly at it. The
notch holds no cell, wire, via or supply strap on any layer, and the LEF abstract shows the L. Every place
in the layout scripts follows from the one setting DIE_SIDE and from the data flow. The figures below are
for the frozen side of 227.1 um (see Outline at RTL freeze), with the notch from x 136.08 and y 125.01 to
the corner.

.. code-block:: text

    y=227 +-------------------------------+- - - - - - - - +
          |L0 | M0  M1  M2  |pg|          | notch (hub      |
          |L1 |             |pg| remapper |  timing unit)   |
          |L2 |             |  |          |alarms           |
    y=125 |   | M3  M4  M5  +--+----------+--reg port, regs-+
          |L3 |             | output-frame buffers | framer |
          |L4 |             | (six slabs)          | C&M    |
          |L5 |             |                      | TX FIFO|
    y=0   +---------------core_clk, scan-------------------+
         x=0 x=16          x=96      x=136      x=187   x=227

Data flows from west to east. The lanes capture at the west pins and write their banks, the remapper in the
inner corner of the L reads the banks and writes the output-frame buffers below it, and the emission select
ends at the framer, which feeds the output FIFO at the east pins.

Regions
-------

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Units
     - Box (um)
   * - Lane strip
     - u_lane0 to u_lane5
     - x 0 to 16, one band of W/6 = 37.9 um a lane, lane 0 at the north, 1.08 um between fences
   * - Remapper
     - u_remapper
     - x 107.9 to 135.0, y 113.0 to 173.0, bank address and fetch registers in its west part
   * - Output-frame buffers
     - u_output_frame
     - x 96.0 to 186.0, y 0 to 112.0, in six slabs
   * - Framer
     - u_framer, u_tx_fifo
     - x 187.1 to 227.1, y 0 to 112.0, in six slabs, C&M buffer on the south edge
   * - Control
     - u_regs
     - x 136.1 to 227.1, y 113.0 to 125.0, under the register-port pins
   * - TX stage
     - Output flops of tx_data and tx_start, the strobe's capture flop
     - Fixed 4 um inside the east edge, within 10 um of their pins

The lanes at depth 4 fill only about 40% of a 16 um strip, so the strip is narrower than the first plan's
30 um, and the width goes to the bank channels and the lower leg. The placer keeps every cell out of a
region that it does not belong to, and the buffers that repair adds belong to none. The output-frame and
framer regions are therefore cut into slabs of about 19 um with free bands of 1.62 um (6 rows) between
them, and neighbouring regions stand 1.08 um apart. The buffer trees of the write buses, the word select
and the output FIFO's read path stand in these bands next to their loads. In a trial at 232 um with one
unbroken box a region, these buffers stood in the 0.54 um gaps around the regions, cycle c + 5 kept 99 ps
of slack after placement (237 ps with the slabs), and the output FIFO's read path missed its bound by
15 ps (173 ps to spare with the slabs).

Macros
------

.. list-table:: Macro places
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
     - Orientation
   * - Banks of lanes 0 to 2, one column a lane, even bank above odd
     - 18.0, 44.0, 70.0
     - odd 139.1 to 181.1, even 183.1 to 225.1
     - MY, pins east
   * - Banks of lanes 3 to 5, in the same columns
     - 18.0, 44.0, 70.0
     - odd 43.1 to 85.1, even 87.1 to 129.1
     - MY, pins east
   * - Map pages, stacked beside the remapper
     - 96.0 to 104.9
     - page 0 115.0 to 157.0, page 1 159.0 to 201.0
     - MY, pins facing the remapper
   * - C&M buffer
     - 191.1 to 207.8
     - 2.0 to 86.0
     - MY, pins facing the framer

The columns start at the lane strip's edge plus the 2 um halo and stand 26 um apart, which leaves channels
of 9.28 um for the bank pins. The macro LEFs have their pins on the west edge (M4), so the banks are
mirrored to face east. The upper pair of each column ends 2 um under the north edge, and the lower pair
stands 10 um below it, so the lane strip's wires can cross between the pairs on the lower layers. Soft
blockages keep logic out of the channel mouths. The pages stand one channel east of the last column, with
their bottom 2 um above the control band.

Main sizes
----------

.. list-table:: Area
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - Outline
     - 227.1 x 227.1 um less the 91.02 x 102.09 um notch
     - 42,282 um2
   * - 12 fakeram_256x64
     - 16.72 x 42.00 um each
     - 8,427 um2
   * - 2 fakeram7_256x34
     - 8.93 x 42.00 um each
     - 750 um2
   * - 1 fakeram_256x128
     - 16.72 x 84.00 um
     - 1,404 um2
   * - All macros
     -
     - 10,581 um2 (25% of the outline)
   * - Standard cells and taps, S (frozen)
     - measured on the routed trial layout
     - 11,404 um2

Outline at RTL freeze
---------------------

The outline is fixed at RTL freeze from the measured area of the standard cells and taps:
A = (S + 10,581) / 0.52, with the notch at 40% of the width and 45% of the height, so that the L is 82% of
its bounding square and the square's side is the square root of A / 0.82. S is measured by ``make
freeze-outline`` (``scripts/freeze_outline.tcl``) as the standard cells, taps and tie cells of a routed
database, without fill and macros.

The RTL of revision 2 is frozen at commit a3fa37c (the output-frame buffers, the entry checks and
LANE_FIFO_DEPTH 4). S was measured on the routed trial layout of that RTL at a side of 228 um (run r13),
after its clock trees and hold repair, because the clock and hold buffers add about 10% to the placed
area.

.. list-table:: Outline at RTL freeze (r13)
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells and taps, S
     - 11,404 um2 (64,798 instances)
   * - Macros
     - 10,581 um2
   * - Outline, A = (S + 10,581) / 0.52
     - 42,279 um2
   * - Bounding box, the square root of A / 0.82
     - 227.1 x 227.1 um
   * - Notch (northeast), 40% of the width and 45% of the height
     - 90.84 x 102.20 um, from x 136.26 and y 124.91 to the corner, laid out from x 136.08 and y 125.01
       on the site and row grids

The layout that is signed off is on this outline (DIE_SIDE 227.1). On it (r15) S is 11,499 um2, so
the cells, taps and macros take 52.2% of the L. The first outline frozen at commit
a487d66 (210.4 um) was measured before the output-frame buffers and no longer holds. After this freeze an
RTL change needs a reason from a report, a review finding or a failing test.

Region densities and distances
------------------------------

Each region's density is the area of the cells whose centre lies in its boxes over the area of the rows
inside them, read at global placement. It must stay at or below 65%. The floorplan check also reports the
largest Manhattan distance from an address, enable or data pin of a fakeram_256x64 bank to the nearest
remapper register on the other end of its wire (rd_addr_even_q, rd_addr_odd_q, rd_en_q or fetch_q). It
must stay within the 200 um that cycles c + 1 and c + 2 assume. The figures of the layout that is signed
off are in its run record.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - West
     - rx_clk, rx_data, rx_start, rx_rst_n, 19 a lane at a 1.44 um pitch
     - Centred in the lane's band, lane 0 at the north
   * - East of the lower leg
     - tx_clk, tx_rst_n, tx_data, tx_start, tx_frame_strobe, 68 at a 1.2 um pitch
     - Centred at half the notch's height, y 22.3 to 102.7
   * - South edge of the notch
     - Register port, 79 at a 0.96 um pitch
     - Centred on the edge, x 144.1 to 219.0
   * - South edge of the notch
     - lane_alarm at a 0.96 um pitch
     - From 2 um east of the notch's corner, x 138.1 to 142.9
   * - South
     - core_clk, core_rst_n, scan_clk, scan_mode, scan_en
     - Around the pages' x (96 um), between the banks and the output-frame buffers
   * - South
     - scan_in and scan_out
     - Lane chains from x 3, core chains spread from the first column to the framer, the tx chain 14 um
       from the east corner

Signals route on M1 to M7. M8 and M9 carry only the supply.

Clock trees
===========

.. list-table:: Clock tree targets (slow and fast corners)
   :header-rows: 1

   * - Tree
     - Target
   * - Lane capture (34 flops per lane)
     - One driver at the lane's pins, apart from the rest of the lane's tree. Insertion within 150 ps from
       the rx_clk pin, clock mux included, and spread within 20 ps. Data pin to D minus clock pin to CK
       within a 50 ps band over the 34 flops.
   * - core_clk, tx_clk
     - Insertion within 350 ps, skew within 80 ps over their flops
   * - SRAM clock branch
     - The 15 macro clock pins within 30 ps of each other. At most 250 hold buffers on the macro inputs.

The SRAM branch leaves the core clock mux beside the core_clk pin on its own root buffer. Its trunk runs up
the channel east of the last bank column to the 10 um gap between the bank pairs, where one buffer drives
the gates of the lower banks and one those of the upper banks and the pages. Each macro's own clock gate,
its leaf, stands 3 um from its clock pin. The C&M buffer's gate is driven through a buffer placed on a
detour north of the root, so that it sees as many stages and about as much wire as the banks' gates: driven
straight from the root it came 113 ps ahead of them in the first trial at 228 um.

The lane window follows from the pins. Data is valid 0.45 ns before and after each edge, so the input delay
is 0.45 ns minimum and 2.0345 − 0.45 = 1.5845 ns maximum against the launching edge. With d the data pin to
D delay minus the clock pin to CK delay of a capture flop, the setup check leaves 0.45 − 0.08 = 0.37 ns
less the flop's setup time for d, and the hold check leaves 0.45 − 0.01 = 0.44 ns less its hold time for
−d. The 50 ps band keeps all 34 flops of a lane at the same place in that window.

The macros have only a typical timing view and need 50 ps of hold on every one of their 1,114 address,
data and enable inputs. Their 15 clock pins are on their own branch, each behind its wrapper's clock gate,
within 30 ps of each other. The branch is not planned to lead the registers that drive the macro inputs. A
branch that spans both legs of the L could not lead them by 45 ps at the fast corner within the 350 ps
insertion limit (the first full pass, r12, measured −17.4 ps), and hold repair met the 50 ps there with 108
buffers. Hold at the macro inputs is therefore met by hold repair and checked by sign-off at every corner.

The registers whose logic ends only at macro inputs, such as the ingest units' write data, are moved later
instead. Once the tree stands, each leaf's share of them is put behind one buffer of its own, as long as
they stay within 340 ps of insertion at the slow corner. The routed tree comes out below the tree stage's
estimate (321.2 ps routed against 329.1 ps estimated in r26), so the 350 ps limit still holds. In r26 the
first layout of release 2.0 took 300 hold buffers on macro inputs without these buffers and 125 with them.

Hold buffers on macro inputs are budgeted at 250. Each one adds about 15 ps at the slow corner to cycle
c + 1 or to a bank write path, and a count well above the first pass's 108 means that the SRAM branch has
become late against the registers, the case in which the first review counted about 1,800 buffers. The
project's own script reports insertion, skew, the lane windows, the SRAM branch's spread and lead, and the
hold buffers on macro inputs against that budget.

The block keeps 10 ps of hold at the fast corner on every register input, as sign-off times it, because
a chip that times it flat reads hold inside a block 4 to 6 ps worse than the block alone. Repair after the
tree and on the global routes pads hold to 5 ps in a view of both modes at both corners, and the timing
ECO pads it to 12 ps on the routed layout's extraction. The hold margin ECO is the last step. It times the
functional mode alone at the fast corner and puts one BUFx2 in front of each endpoint below 13 ps, since
the flow's extraction read the scan hops up to 2.6 ps better than sign-off (r18), and it may add at most
200 buffers. It leaves the macro inputs to their own budget.

The flow's view must read hold as sign-off does, or repair pads paths that sign-off meets:

* The shift mode's SDC is read only once the mode's scenes exist. Its port budgets take their reference
  pin from the mode's own clock arrivals, and read earlier they found none, so every shift-mode input was
  timed from the ideal clock edge and read about 230 ps short of hold.
* The lane inputs' shift-mode hold stays out of repair. The router's timer gives a path launched at an
  input delay's reference pin no clock reconvergence credit, and reads it up to 18 ps short of sign-off.
* scan_en's setup into the lane capture flops in shift mode stays out of repair. It runs on its own
  dont-touch branch, whose 110 um trunk placement estimates read 70 ps slower than extraction.

Sign-off times all of these paths. Before these fixes the flow added 11,454 hold buffers, 10,171 of them
on scan hops (r21).

Power
=====

The supply grid uses M1 and M2 rails, M5 and M6 stripes, and an M8 and M9 mesh whose M9 straps are the
block's supply pins. M7 carries signals, with supply via stacks through it. The macros' supply pins are on
M4 and connect to the M5 and M6 stripes above them.

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Straps
     - Pitch of each net
   * - M1, M2
     - Rails along the cell rows
     - 0.27 um (one row)
   * - M5 (vertical)
     - 0.12 um
     - 5.4 um
   * - M6 (horizontal)
     - 0.288 um
     - 5.4 um
   * - M8 (horizontal)
     - 1.6 um, between the M6 pairs
     - 10.8 um, the two nets alternating every 5.4 um
   * - M9 (vertical)
     - 1.6 um, the block's pins
     - 10.8 um, the two nets alternating every 5.4 um

The M5 straps reach the M8 straps through stacks of 7 rows of cuts at an 80 nm pitch, which keeps each
stack's M6 pad within M6's maximum width of 640 nm. The M9 resistance sets the mesh pitch: a feed point
must reach the nearest crossing of its net's M8 and M9 straps within a few micrometres, and at a 21.6 um
pitch the strap between a feed point and its crossing took a large share of the drop.

Static IR drop stays within 3% per rail at the workload's power (21 mV at the typical corner's 0.70 V).
This 3% is the block's share. The hub's grid above the feed points has its own share, because the drops
add. The block is fed where the hub's straps cross it, not along whole straps. This specification sets
those crossings on a 40 um pitch in both directions, at x and y of 20, 60, 100 and so on inside the L,
which gives 27 feed points per net on the 227.1 um outline, each on the net's nearest M9 strap:

.. list-table:: Feed points (x on the net's M9 strap, y at the hub's crossing)
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 20.28, 63.48, 95.88
     - 20, 60, 100, 140, 180, 220
   * - VDD
     - 139.08, 182.28, 214.68
     - 20, 60, 100
   * - VSS
     - 14.88, 58.08, 101.28
     - 20, 60, 100, 140, 180, 220
   * - VSS
     - 144.48, 176.88, 220.08
     - 20, 60, 100

The placement stage writes the list as it finds the straps (build/flow/reports/feed_NET.csv), and the
sign-off configuration takes the same points as its supply sources.

.. list-table:: Macro power for the drop
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Total
   * - fakeram_256x64
     - 1.2 mW
     - 12
     - 14.4 mW
   * - fakeram7_256x34
     - 0.6 mW
     - 2
     - 1.2 mW
   * - fakeram_256x128
     - 2.0 mW
     - 1
     - 2.0 mW
   * - All macros
     -
     -
     - 17.6 mW

The standard-cell power is measured on the routed netlist with the activity of the sustained workload,
and must stay at or below 43.4 mW for the whole block, macros included, from release 1.1. The clock
takes the largest share after the macros and the flops. Its sink clusters are therefore driven by LVT
buffers from BUFx6f up, while the levels above them stay SLVT to keep the core insertion within 350 ps.
On the routed layout a recovery stage sizes cells down where setup slack exceeds 50 ps, and then moves
cells from SLVT to LVT to RVT while the worst setup slack at the slow corner stays at 30 ps or more in
each mode. It leaves the clock networks, the registers, the lane capture flops and their port buffers as
they are, so the lane windows do not move.

Scan and cell mix
=================

Every flop but those of the reset synchronisers is a scan flop. Synthesis maps flops to DFFHQNx1 and
DFFLQNx1, which the scan step swaps for SDFHx1 and SDFLx1 with the same output polarity. There are 16
chains (scan_in[k] to scan_out[k]), and no chain crosses a clock domain:

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0 to 5
     - Lane 0 to lane 5, rx_clk side, falling-edge capture flops first
     - 421
   * - 6
     - tx_clk
     - 130
   * - 7 to 15
     - core_clk, balanced by flop count
     - 1,808 or 1,809

A lane's falling-edge flops come first in its chain, so that a bit moves exactly one flop per scan_clk cycle.
Clock gates take scan_en on their test pin. The RTL ties scan_out low, and the chains are stitched after
global placement, where the floorplan check counted 18,931 scan flops (r14).

The chains are ordered by clock gate. A scan hop runs from one flop's QN straight to the next flop's SI,
so its hold slack at the fast corner is the flop's clock-to-output less the difference between the two
clock arrivals. Flops behind one gate share its leaves, whose arrivals lie within a few ps, while two
gates' leaves can be 30 ps apart. The stitch therefore takes the flops of each gate together, orders the
groups up one 20 um strip of the die and down the next, and the flops within a group along their rows.
Free flops are grouped by 15 um tile, as the tree builder clusters them by place. The core chains are
balanced cuts of one such sequence. Of the 18,304 hops between flops, 124 pass from one gate's flops to
another's, against 13,128 when the chains were ordered by place alone (r21). The lane chains keep their
capture flops at the head.

SLVT cells stay within 35% of all cells. The flow reports the share after synthesis and after each repair
step.

Lane error counters
===================

LANE_STATUS i bits 31:24 count the output basic frames in which lane i had an error, as the ports and
registers document states. An error is a lead alarm from the lane's ingest unit (a completed source
frame whose lead lies outside D to 14) or an overflow pulse from the lane's FIFO, and it counts only
while the frame timer runs. Each counter has 8 bits and stops at 255, and a frame flag beside it records
that the lane has counted in the current output frame. The flag is cleared at cycle 0 of every frame,
so a lane counts at most once in a frame however many errors it has. Writing 1 to ALARM bit i clears the
counter and re-arms the frame in progress, so an error in the cycle of that write, or later in the same
frame, leaves the counter at 1. Core reset clears every counter, and a lane's resets and a stopped
rx_clk neither clear nor advance it.

Reads of a frame that was not ready set the lane's alarm but are not counted. One late frame read by
every entry that names the lane would otherwise count once per entry, and a routine lane reset would
count in every frame until the lane came up again. The late frame is counted once by the lead check.

The counters and their flags (54 flops) stand in the register block (u_regs), in the control band at the
notch, under the register-port pins on the notch's south edge. They take their events from signals that
are already in the core domain: each ingest unit's lead alarm, each lane's overflow pulse and the frame
timer's cycle count. No port, crossing or other unit changes. The counters need about 300 gates beside
their flops (295 in the cones that the ECO of release 1.2 added), about 0.5% of the placed area, so the
outline frozen at RTL freeze holds. The ECO's layout, with the counters, used 49.6% of the L (r25).

Release 1.2 delivered the counters as an ECO on the routed database of release 1.1, with the RTL and the
testbench of release 1.1 left as they were. It is not signed off. Its goal of at most 270 nets rerouted
was missed with 698, because the bound's derivation left out the new cells' own nets. The ECO's stage
and sign-off configuration build from commit e3ab090, and run record r25 describes them with the bounds.

Release 2.0
===========

Release 2.0 has the counters in the RTL and is rebuilt from synthesis on the frozen outline (the L of
227.1 um, 51,574 um2 of bounding box) with the flow of release 1.1 and the macro drivers' delay buffers
(see Clock trees). Nothing is carried over from a routed database. Its sign-off is signoff/cmux.toml, and its targets are these:

.. list-table:: Targets of release 2.0
   :header-rows: 1

   * - Target
     - Limit
   * - Sign-off with signoff/cmux.toml
     - SIGNOFF PASS
   * - Power with the sustained workload
     - at most 43.4 mW
   * - Placed cells, as sign-off counts them
     - at most 57,000
   * - Output basic frame period, in the bench
     - at most 280 core cycles
   * - Die area (bounding box)
     - at most 51,575 um2
   * - Setup at the slow corner
     - at least +20 ps in each mode
   * - Hold at the fast corner
     - at least +10 ps at every register input, in both modes
   * - Hold buffers, by scripts/cell_breakdown.py
     - at most 1,400

The hold buffer bound starts from release 1.1's 1,386 (r23). The ECO of release 1.2 put 2 more on the
scan hops of the 54 counter flops (r25), and the bound leaves room for a dozen more. A count well above it
means that hold is again repaired away from its causes. Release 2.0 measured 1,411 (r27), and its
record says where they grew. The setup target is the margin that the ECO of
release 1.2 kept, below the 30 ps at which the recovery stage stops (see Power). The hold target is the
10 ps that the block keeps for the chip's flat timing (see Clock trees).

Release 2.1
===========

Release 2.1 carries the spare cells of the next section and is rebuilt from synthesis with release 2.0's
RTL on the frozen outline. Every target of release 2.0 holds with the spares in, and these are added:

.. list-table:: Targets added in release 2.1
   :header-rows: 1

   * - Target
     - Limit
   * - Reach of the spare groups from every row site
     - at most 20 um, Manhattan
   * - Global route overflow
     - no more gcell edges over capacity than release 1.1's 23 (r23)
   * - Routed wire
     - within 2% of release 1.1's 708,476 um (r23)
   * - Register endpoints with at least 70 ps of setup at SS
     - reported for the register block, the framer and the remapper's control

Release 2.0 left three base items open, and 2.1 changes the flow at their causes:

* Global route overflowed at the inner corner of the L, where about 100 nets between the register block
  and the map pages turn, and the six alarm nets turned there too to reach their pins on the notch's
  west edge. The alarm pins move to the notch's south edge, over the control unit (see Pins).
* Placement repair's rebuffering pass, which in release 1.1 took out 1,446 buffers of timing-driven
  global placement, was taken back in release 2.0, and wire grew. The placement stage now takes those
  buffers out before repair, and repair buffers again where slew or timing asks.
* The register port's capture registers took 137 hold buffers. Shift mode at the fast corner asks for
  them: the port's inputs count from the mean clock arrival (at_mean_arrival), and the register block's
  leaves stand about 26 ps after it. The global-route stage gave each bit a buffer more than extraction
  needs, so the port's shift-mode hold is now left to the timing ECO on the routed layout.

Release 2.2
===========

Release 2.2 mends the faults that release 2.1 showed at its ports: a frame cut on the second half word of
a pair, a disable shorter than an rx_clk period, the order check after a caught entry, a strobe soon after
the aligning one, a reload at the natural wrap, and the register port's timing. It is rebuilt from
synthesis on the frozen outline with the targets of release 2.1. The recovery stage takes its sizing back
where routing leaves a path under 30 ps of setup, and the hold margin ECO times the shift mode too.

Spare cells
===========

Release 2.1 carries spare cells, so that a late fix can be made in the metal layers alone while the base
layers, the placement and the fill stay as released. The RTL, units, clocks, modes, ports, outline and
macro places are those of release 2.0.

Groups
------

Every group holds the cells of a small fix, in the logic's own threshold (RVT), tied low by a tie cell of
its own:

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - flop
     - SDFHx1_ASAP7_75t_R
     - 1
   * - nand2
     - NAND2x2_ASAP7_75t_R
     - 2
   * - nor2
     - NOR2x2_ASAP7_75t_R
     - 2
   * - aoi22
     - AOI22x1_ASAP7_75t_R
     - 1
   * - oai22
     - OAI22x1_ASAP7_75t_R
     - 1
   * - xor2
     - XOR2x2_ASAP7_75t_R
     - 1
   * - inv
     - INVx2_ASAP7_75t_R
     - 2
   * - buf
     - BUFx2_ASAP7_75t_R
     - 2
   * - tie
     - TIELOx1_ASAP7_75t_R
     - 1

The two-input gates and the inverters and buffers have x2 drives, which carry 20 um of wire with their
usual slew. The tie cell drives every input of the group (26 pins), the flop's CLK, D, SE and SI among
them, so no clock tree sees the flop and it is on no chain. Every output is left open, and the tie net
(spare_g<N>_tie) is the only net of a group. The 13 cells of a group stand in two rows, 3.19 um wide.

A cell is named spare_g<N>_<kind>_<index>, for example spare_g17_nand2_1, so that scripts, breakdowns and
the next release's change find each one by name.

Reach
-----

A fix can only use a spare within reach of the nets that it changes. A spare gate 20 um from the net it
mends drives about 4 fF of wire, some 40 ps at SS, and loads the net that it taps by the same, 13 to
27 ps more, so a fix through one spare costs a path 55 to 70 ps at SS. The reach is therefore 20 um,
counted as Manhattan distance from every row site outside the macros and their halos to the farthest
corner of the nearest group's box, so that every cell of that group is within it. The capture flops'
row parts, from the die's west edge to the capture column, are left aside, as a fix cannot enter the
lanes' capture window.

No margin is raised for fixes in release 2.1. Each release record gives, for the register block, the
framer and the remapper's control, how many register endpoints keep at least 70 ps of setup at SS
(``make timing-room``), so that a later change knows where a one-spare fix fits.

Count and places
----------------

The groups are counted from the rows, not from a square grid. A 20 um square grid over the rows of the
L needs about 105 groups and still leaves spots 26 um from the nearest by Manhattan distance, and the
86 um bank channels between the macro columns need groups of their own. flow/spare_cover.py takes the
rows, the placed cells, the blockages and the regions of the floorplan, lists every legal place for a
group (two rows, clear of taps, fixed cells and blockages, wholly inside one unit region or outside all
of them), seeds a diamond lattice of groups at the reach, fills the samples left out of reach with the
place that reaches most of them, and drops groups that others make redundant. It then measures the
reach at every row site and adds a group at the farthest site until the reach holds. The planning
radius is 19.5 um, 0.5 um inside the reach.

.. list-table:: Spare groups by area (run r28)
   :header-rows: 1

   * - Area
     - Groups
   * - Bank channels (five of six, the short one beside the pages is reached from its ends)
     - 18
   * - Lane bands
     - 17
   * - Unit regions: control 6, framer 10, output frame 24, remapper 5
     - 45
   * - Rows outside the regions
     - 36
   * - Total
     - 116 (1,508 cells), largest distance 19.49 um

The 1,508 cells are 3.0% of the placed cells, within the goal of 57,000. A group that lies in a unit
region joins that region's group.

The groups are placed and fixed at the start of global placement, so the logic places around them.
Spare gates, tie cells and tie nets are dont-touch. The spare flops are fixed but not dont-touch, because
the tree builder stops at a dont-touch flop. Scan stitching, repair, recovery and the hold margin ECO
leave every spare_* cell out by name, and fill only fills the gaps between them.

The floorplan and scan check (``make check-floorplan``) reports the spares by kind and the largest
distance, and fails above 20 um, on a spare that moved or changed master against the list that the
placement stage wrote (build/flow/spares.txt), on a spare flop on a chain or a clock net, and on a spare
output that drives a net. It runs in CI on the placed layout and in ``make signoff`` on the routed one.
``make check-spares-bad`` shows it failing on a moved spare flop and on a spare output on a net.

A metal-only fix
----------------

A fix picks the group nearest the nets it changes, disconnects the spare pins it needs from the tie net,
connects them to the design's nets, and routes the changed nets incrementally on the released database:
global_route -start_incremental, the connections, odb::dbWire_destroy on each changed net,
global_route -end_incremental and detailed_route. Placement, fill and every base layer stay as released,
and sign-off's [frozen] table keeps base_layers.
