================================
Vetluga-CMUX ports and registers
================================

The block has six lane inputs, one option 10 output toward the uplink PHY, a radio-frame strobe, a
four-phase register port and six lane alarms. This page gives everything that can be seen at those ports
and in the registers, in enough detail to verify from. The schedule and the rules behind it are in the
specification.

Ports
=====

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 4 fF. The budgets below are for func
mode. In shift mode every port is timed to scan_clk with 2.0 ns of input or output delay. No port is on a
divided or generated clock: each lane brings its own forwarded clock to its own pins.

.. list-table:: Ports of cmux
   :header-rows: 1
   :widths: 18 6 6 18 26 26

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (func)
     - Meaning
   * - rx_clk[5:0]
     - in
     - 6
     - rx_clk0 to rx_clk5
     - 4.069 ns period
     - Forwarded lane clocks
   * - rx_data[95:0]
     - in
     - 96
     - rx_clk[i], both edges
     - Input delay 0.45 ns min, 1.5845 ns max against each edge, at the pin
     - Lane i on bits 16i+15:16i
   * - rx_start[5:0]
     - in
     - 6
     - rx_clk[i], both edges
     - As rx_data
     - Hyperframe start flag, one per edge
   * - rx_rst_n[5:0]
     - in
     - 6
     - asynchronous
     - Max delay 1.860 ns
     - Lane reset, active low
   * - tx_clk
     - in
     - 1
     - tx_clk
     - 2.712 ns period
     - Uplink PHY clock
   * - tx_rst_n
     - in
     - 1
     - asynchronous
     - Max delay 1.860 ns
     - tx reset, active low
   * - tx_data[63:0]
     - out
     - 64
     - tx_clk
     - Output delay 0 ns min, 1.22 ns max
     - Output stream, one word per cycle
   * - tx_start
     - out
     - 1
     - tx_clk
     - As tx_data
     - First word of each output hyperframe
   * - tx_frame_strobe
     - in
     - 1
     - tx_clk
     - Input delay 0 ns min, 1.09 ns max
     - Radio-frame strobe
   * - reg_req
     - in
     - 1
     - asynchronous
     - Max delay 1.860 ns
     - Request
   * - reg_write
     - in
     - 1
     - asynchronous
     - Max delay 1.860 ns
     - 1 for a write
   * - reg_addr[11:0]
     - in
     - 12
     - asynchronous
     - Max delay 1.860 ns
     - Word address
   * - reg_wdata[31:0]
     - in
     - 32
     - asynchronous
     - Max delay 1.860 ns
     - Write data
   * - reg_ack
     - out
     - 1
     - core_clk flop
     - Max delay 1.860 ns
     - Acknowledge
   * - reg_rdata[31:0]
     - out
     - 32
     - core_clk flops
     - Max delay 1.000 ns
     - Read data
   * - lane_alarm[5:0]
     - out
     - 6
     - core_clk flops
     - Max delay 1.860 ns
     - Lane alarms
   * - core_clk
     - in
     - 1
     - core_clk
     - 0.930 ns period
     - Core clock
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - Max delay 1.860 ns
     - Core reset, active low
   * - scan_clk
     - in
     - 1
     - scan_clk
     - 5.0 ns period, shift only
     - Scan clock
   * - scan_mode
     - in
     - 1
     - static
     - 0 in func, 1 in shift
     - Selects scan_clk at every clock mux and holds the resets inactive
   * - scan_en
     - in
     - 1
     - scan_clk
     - 0 in func, 2.0 ns in shift
     - Scan enable, also on every clock gate's test pin
   * - scan_in[15:0]
     - in
     - 16
     - scan_clk
     - 2.0 ns in shift
     - Chain inputs
   * - scan_out[15:0]
     - out
     - 16
     - scan_clk
     - 2.0 ns in shift
     - Chain outputs, tied low in the RTL and connected by scan insertion

The top has one parameter, LANE_FIFO_DEPTH (a power of two from 4 to 16). The block is built at 4.

The register port, lane_alarm and the reset inputs have no clock. The core synchronises reg_req through two
flops and captures reg_write, reg_addr and reg_wdata a core cycle after that, at least three core periods
after reg_req reaches the synchroniser. It loads reg_rdata two core periods before it raises reg_ack, and a
requester synchronises reg_ack before it reads reg_rdata. With these bounds reg_rdata settles at its pins
0.86 ns before reg_ack leaves its flop, and a bus that reaches its pins up to 0.8 ns after reg_req is
captured whole.

Lanes
-----

Each lane carries 32 bits per rx_clk cycle: 16 bits on the rising edge, then 16 on the falling edge. Within
a basic frame the control word comes first (32, 64 or 128 bits for options 3, 5 and 7/7A), then the IQ bits
(480, 960 or 1,920). Stream bit k of a frame is in half word k/16, at bit k mod 16 of rx_data for that lane.
rx_start is 1 on exactly the edge that carries the first half word of a frame with X = 0, and 0 on every
other edge. Either edge may carry it. The lane counts X from that edge and restarts its count at every
rx_start.

The lane writes nothing until the first rx_start after its rx side leaves reset, and nothing while it is
disabled. After an enable the lane writes from its next rx_start. An rx_start less than 6 rx_clk cycles after
the reg_ack of the enabling write may be missed (3 cycles once the lane has been disabled for 4 rx_clk
cycles). A disable, however short, reaches the rx side. LANE_CONFIG.option must match the rate of rx_clk.

Output
------

tx_data carries one 64-bit word per tx_clk cycle, 96 words per output basic frame, without gaps once reads
have started. Bit 0 of tx_data is the earliest stream bit of the word. A frame is sent as control-word
words 0 to 5 (bits 63:0 first) and then IQ words 0 to 89, where IQ word w holds output IQ bits 64w to
64w+63. tx_start is 1 with control-word word 0 of every frame with X = 0, and 0 otherwise.

Output frame N is assembled while the frame timer is in frame N and sent during frame N + 1. tx_start is
launched by the tx_clk edge 104 cycles after the edge that first samples the aligning strobe high, plus
whole hyperframes of 24,576 tx cycles (READ_START = 102 plus two tx stages), which is 282.1 ns plus whole
hyperframes. The first tx_start after the timer starts comes one hyperframe after that strobe. The delay is
the same after every restart and every realignment.

tx_frame_strobe is sampled by tx_clk. Only its rising edge counts, and it must stay high and low for at least
one tx_clk cycle each. A strobe is ignored while the core or the tx side is in reset, and one that is already
high when the tx side leaves reset is not a rising edge. A strobe first sampled high by the second tx_clk
rising edge after tx_rst_n or core_rst_n is released, or later, is taken. One sampled by the first edge is
ignored. A strobe first sampled high less than 1.7 tx cycles before tx_rst_n is asserted is ignored as well,
one sampled 1.7 to 2.4 tx cycles before can be taken or ignored, and one sampled earlier is taken. A
realignment request whose strobe is ignored stays pending. If that strobe was sampled 1 tx cycle or more
before the assertion, strobes first sampled by the second and third tx_clk edges after the release are
checked as usual, and the first one sampled from the fourth edge realigns.

Register port
-------------

The port is a four-phase handshake:

#. The requester sets reg_write, reg_addr and reg_wdata, then raises reg_req. It may set them in the same
   cycle as reg_req, so that they reach the pins up to 0.8 ns after reg_req, and it holds them while reg_req
   is high.
#. The core performs the access once and raises reg_ack two core cycles later. reg_rdata is valid when
   reg_ack rises and holds until the next access. After a write it is zero.
#. The requester drops reg_req.
#. The core drops reg_ack. The requester raises reg_req again only after reg_ack has fallen.

reg_ack rises within 16 core cycles of reg_req, except for a shadow write that is held behind a pending
swap, and except while core reset is asserted. reg_ack falls within 4 core cycles of reg_req falling.

Reset behaviour of the outputs
------------------------------

Each output takes the value below at the first edge of its domain's clock after the reset pin is
asserted, and keeps it while the reset is asserted.

.. list-table:: Outputs in reset
   :header-rows: 1

   * - Output
     - During reset
     - After reset
   * - tx_data
     - All zeros while core_rst_n or tx_rst_n is asserted
     - All zeros until reads restart at a hyperframe start of the tx frame counter
   * - tx_start
     - 0 while core_rst_n or tx_rst_n is asserted
     - 0 until reads restart, then 1 on control-word word 0 of each frame with X = 0
   * - reg_ack
     - 0 while core_rst_n is asserted
     - Rises for a request that is still high when reset ends
   * - reg_rdata
     - 0 while core_rst_n is asserted
     - Read data of the latest access
   * - lane_alarm
     - 0 while core_rst_n is asserted. A lane reset alone sets bit i only if lane i is enabled.
     - 0, because every lane is disabled and every alarm cleared after core reset
   * - scan_out
     - 0 in the RTL. After scan insertion, the last flop of each chain.
     - As before

Registers
=========

Addresses are word addresses and data is 32 bits. Bits not listed are reserved: they read 0 and ignore
writes. Unmapped addresses (0x007 to 0x00F, 0x016, 0x017, 0x01E to 0x0FF and 0x200 to 0xFFF) read 0 and
ignore writes. Every access is acknowledged, writes to read-only registers included, which are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
   * - 0x000
     - ID
     - RO
   * - 0x001
     - CONTROL
     - RW
   * - 0x002
     - STATUS
     - RO
   * - 0x003
     - SWAP
     - RW
   * - 0x004
     - ALARM
     - RW1C
   * - 0x005
     - ENTRY_HIGH
     - RW
   * - 0x006
     - FRAME
     - RO
   * - 0x010 + i (i = 0 to 5)
     - LANE_CONFIG i
     - RW
   * - 0x018 + i (i = 0 to 5)
     - LANE_STATUS i
     - RO
   * - 0x100 + k (k = 0 to 255)
     - MAP_ENTRY k
     - RW

ID (0x000)
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 31:0
     - id
     - RO
     - 0x434D0001
     - Block identifier and version

CONTROL (0x001)
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 2:0
     - master_lane
     - RW
     - 0
     - Lane whose control words fill bits 127:0 of the output control word. 6 and 7 select no lane, and
       those bits are zero.
   * - 8
     - realign
     - W1, R
     - 0
     - Writing 1 requests a realignment to the next strobe. Reads 1 while the request is pending.
       Writing 0 does not cancel it.

Every write to CONTROL sets master_lane, so write it back with the current value when you request a
realignment.

STATUS (0x002)
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - timer_running
     - RO
     - 0
     - The frame timer has started
   * - 1
     - page_valid
     - RO
     - 0
     - A swap has completed since core reset
   * - 2
     - swap_pending
     - RO
     - 0
     - A swap is waiting for the next hyperframe boundary
   * - 3
     - realign_pending
     - RO
     - 0
     - A realignment is waiting for the next strobe
   * - 4
     - tx_running
     - RO
     - 0
     - The tx side is reading the output FIFO

SWAP (0x003)
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - swap
     - W1, R
     - 0
     - Writing 1 requests a swap of the mapping pages. Reads 1 while the swap is pending.

While the timer is not running the swap completes within two core cycles of the write and sets
STATUS.page_valid. While it runs, the swap takes effect at the next output hyperframe boundary.

ALARM (0x004)
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Set by
   * - 5:0
     - lane
     - RW1C
     - 0
     - Bit i: lane i's FIFO overflowed, a frame of lane i completed with a lead below its D or above 14, or
       an entry read a frame of lane i that was not ready. Also held set while lane i is enabled and dead
       or in reset.
   * - 8
     - table_error
     - RW1C
     - 0
     - A MAP_ENTRY write was rejected, or an issued entry was caught because its source field ran past the
       IQ bits of its lane's option or its output offset was not above the last bit written by an earlier
       entry of the frame (its bits were sent as stuffing)
   * - 9
     - strobe_moved
     - RW1C
     - 0
     - A strobe came more than one core cycle away from the end of a radio frame while no realignment was
       pending
   * - 10
     - tx_fifo_error
     - RW1C
     - 0
     - The output FIFO overflowed or underflowed. A realignment does not set it.

Every bit is sticky until you write 1 to it. Writing 1 to bit i also clears LANE_STATUS i errors. lane_alarm[i] follows bit i. The lead alarm counts only while
the timer runs. The table-error alarm of an issued entry and the alarm for a frame that was not ready are
masked while STATUS.page_valid is 0. A rejected write always sets table_error. Apart from the held lane bits, a reset never sets an alarm.

ENTRY_HIGH (0x005)
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 1:0
     - entry_high
     - RW
     - 0
     - Bits 33:32 (last, and bit 2 of the source lane) of the entry that the next MAP_ENTRY write stores

FRAME (0x006)
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 7:0
     - x
     - RO
     - 0
     - Output basic frame X
   * - 15:8
     - z
     - RO
     - 0
     - Output hyperframe Z
   * - 27:16
     - bfn
     - RO
     - 0
     - Radio frame number

All three fields come from the same core cycle. They stay 0 until the first strobe starts the timer.

LANE_CONFIG i (0x010 + i)
-------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 1:0
     - option
     - RW
     - 0
     - 0 option 3, 1 option 5, 2 or 3 option 7/7A
   * - 4
     - enable
     - RW
     - 0
     - Lane enabled. A disabled lane writes nothing, its slots read as not ready, and its alarm is not held.
   * - 11:8
     - delay
     - RW
     - 2
     - D, the expected lead in basic frames (1 to 14). The lead check compares with the value as written,
       so 0 checks only the upper limit and 15 fails every frame.

Change option only while the lane is disabled. A new D applies to the next frame that completes.

LANE_STATUS i (0x018 + i)
-------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - up
     - RO
     - 0
     - Enabled, both FIFO sides out of reset and the clock running
   * - 1
     - dead
     - RO
     - 1
     - No rx_clk activity. A lane counts as dead after core reset until four toggles of its clock are seen,
       with no gap of 48 core cycles between them.
   * - 2
     - in_reset
     - RO
     - 1
     - The lane's read side is held in reset
   * - 15:8
     - lead
     - RO
     - 0
     - Lead of the last completed frame, (X_source − X_output) mod 256
   * - 23:16
     - last_x
     - RO
     - 0
     - X of the last completed source frame
   * - 31:24
     - errors
     - RO
     - 0
     - Output basic frames in which lane i had an error, saturating at 255. An error is a completed
       source frame whose lead was outside D to 14, or an overflow of the lane's FIFO.

An error belongs to the output basic frame (the core cycles in which FRAME.x holds one value) in which it
sets ALARM bit i. A frame counts once however many errors of the lane it holds, and errors count only
while the timer runs, as the lead alarm does. Reads of a frame that was not ready set the alarm bit but do
not count. They follow either from a late frame, which the lead check counts, or from a lane that is
disabled, dead, in reset or not yet synchronised, which bits 2:0 and the held alarm show.

Writing 1 to ALARM bit i clears the counter and re-arms the frame in progress, so an error in the cycle of
that write, or later in the same frame, leaves the counter at 1. Core reset clears every counter. A lane's
rx reset, the reset of its read side and a stopped rx_clk neither clear nor advance it.

A frame lasts 280 core cycles unless a realignment reloads the timer. The frame in progress then ends
with the cycle in which the timer is reloaded, and the next cycle is cycle 0 of frame X = 0. The frame
that is cut short counts as any frame does, once if it holds an error, and frame X = 0 counts its own
error, even though it starts less than 280 cycles after the cut frame did. A lane with an error in every
frame therefore adds 1 for the cut frame and 1 for frame X = 0. An error of lane i in the reload cycle
counts for the cut frame, and you see its count in a read in cycle 0. An error in cycle 0 counts for
frame X = 0, even when the lane had one in the reload cycle too, so errors in both cycles add 2.

The counters were first delivered in release 1.2 as an ECO on the layout of release 1.1 (run record r25).

MAP_ENTRY k (0x100 + k)
-----------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 31:0
     - entry
     - RW
     - none (SRAM)
     - Write: shadow entry k = {ENTRY_HIGH[1:0], reg_wdata}, held while a swap is pending. Read: bits 31:0
       of shadow entry k.

The entry format is:

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 33
     - last
   * - 32:30
     - source lane, 0 to 5
   * - 29:19
     - source bit offset, 0 to 1919
   * - 18:13
     - length minus one
   * - 12:0
     - output offset, 0 to 5759

The port checks every MAP_ENTRY write. It rejects the write, leaves shadow entry k as it was, acknowledges
the access as usual and sets ALARM.table_error when:

* k is 240 or more,
* output offset + length is above 5,760,
* the source lane is 0 to 5 and source offset + length is above the IQ bits of that lane's
  LANE_CONFIG.option at the time of the write (480 for option 3, 960 for option 5, 1,920 for option 7/7A),
  or
* k is 1 or more and the output offset is not above the last bit (output offset + length − 1) of shadow
  entry k − 1 as it is stored.

Write a table in ascending entry order, because the last check compares with the entry below. A table ends
at the first entry with last set, or after entry 239. The pages are not cleared by reset. Bits 33:32 cannot
be read back.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Shadow write while a swap is pending
     - Held without reg_ack until the swap takes effect. The write then goes into the new shadow page (the
       page that was active), and reg_ack follows.
   * - Shadow read while a swap is pending
     - Not held. It returns the entry of the page that is shadow in the cycle of the read: the page waiting
       to become active before the swap takes effect, the old active page from then on.
   * - Swap requested at the hyperframe boundary
     - The remapper restarts the lookahead at entry 0 in the cycle in which it issues the last entry of the
       frame with X = 255, and holds it there until cycle 279 of that frame (only in cycle 279 when the page
       is not valid). The swap takes effect at the end of the first
       of these cycles in which STATUS.swap_pending is 1, so entry 0 of frame X = 0 comes from the new page.
       The last chance is therefore swap_pending = 1 in cycle 279 of the frame with X = 255. A request that
       sets swap_pending later takes effect at the next boundary, 256 frames later.
   * - Realignment that reloads the timer in the frame with X = 255 while a swap is pending
     - The swap takes effect at the reload, at the end of cycle 0 of frame X = 0 (at the end of the reload
       cycle when that is cycle 279). A reload in cycle 278 of the frame with X = 254 has the same effect
       at the end of cycle 1. An earlier reload leaves the swap pending for the new alignment's boundary,
       the end of its frame with X = 255. After a reload in cycle 279 of the frame with X = 254, a table of
       one or two entries swaps at its last entry in frame X = 0, and a longer one waits for that boundary.
   * - SWAP written while a swap is pending
     - No further effect. One swap takes place.
   * - SWAP written while the timer is not running
     - Completes within two core cycles of the write, before the next access can start, and page_valid is
       set. A shadow write is therefore never held before the first strobe.
   * - Two realignment requests before a strobe
     - One realignment
   * - Strobe in the cycle of a realignment request
     - The request is registered first. This strobe is checked as usual (it can set strobe_moved), and the
       next strobe realigns. The timer and the tx frame counter always align to the same strobe.
   * - Strobe first sampled by the first tx_clk edge after realign_pending rises (by the first or second
       when the synchroniser resolves late)
     - Checked as usual (it can set strobe_moved). The request stays pending, and the next strobe realigns.
   * - Strobe while a realignment is pending
     - Clears the request without an alarm if the tx side claimed it, that is if it is the first strobe
       sampled from the second tx_clk edge after realign_pending rises (see Output for a tx reset). The
       timer is reloaded only if the strobe is not in place. Any other strobe is checked as usual.
   * - Register access while core_rst_n is asserted
     - No reg_ack. If reg_req is still high when the reset ends, the access is performed once after the
       reset, on the reset state. If reg_req fell before, nothing happens.
   * - Access whose reg_ack was cut by core reset
     - Performed again after the reset if reg_req is still high. Note that this repeats a SWAP, a realign
       request or an ALARM clear.
   * - Access in the first cycle after core reset ends
     - Performed on the reset values. A MAP_ENTRY write is not held, and a SWAP write completes at once.
   * - Access in the first cycle after tx reset ends
     - Performed normally. STATUS.tx_running is 0 until the tx side reads again.
   * - Access in the first cycle after a lane reset ends
     - Performed normally. LANE_STATUS shows in_reset until the read side is released.
   * - Lane read while its frame is being written
     - frame_ready is 0. The entry's bits are stuffing and the lane's alarm bit is set.
   * - Lane read in the cycle its frame completes
     - Free: either the frame's data without an alarm, or stuffing with the alarm
   * - Entry that names a disabled lane
     - Stuffing, and the lane's alarm bit is set as for a frame that was not ready
   * - Entry that names lane 6 or 7
     - Stuffing, with no alarm
   * - Active entry whose source field runs past the IQ bits of its lane's present option (after the
       option was changed under an active table)
     - The banks are not read. The entry's bits are stuffing and ALARM.table_error is set, in every frame in
       which it issues. If the lane's frame is not ready, its alarm bit is set as well.
   * - Active entry whose output offset is not above the last bit written by an earlier entry of the frame
       (an entry rewritten out of order). A caught entry writes none, so an entry that follows only caught
       entries is not compared.
     - The banks are not read and the entry writes nothing into the output frame. Its bits are stuffing
       (the bits of the entry before it are kept) and ALARM.table_error is set, in every frame in which it
       issues. If the lane's frame is not ready, its alarm bit is set as well.
   * - MAP_ENTRY write held behind a pending swap and then rejected
     - Checked when it is performed, against the new shadow page, and rejected as any other write
   * - Two alarms in one cycle
     - Each sets its own bit. Several events of one lane set that lane's one bit.
   * - Alarm event in the cycle of a write 1 to clear the same bit
     - The bit stays set
   * - Lane error in the cycle of the ALARM write that clears bit i
     - The bit stays set, and LANE_STATUS i errors reads 1
   * - Second error of lane i later in the frame in which bit i was cleared
     - errors stays at 1, because the clear re-armed that frame and its first error counted
   * - Further errors of lane i in a frame that has counted
     - No change. A lead error and an overflow in one frame count once.
   * - LANE_STATUS i read in the cycle in which a count is made
     - Returns the count before it. The next read shows the new count.
   * - Error of lane i in the cycle in which a realignment reloads the timer
     - Counts for the frame that the realignment cuts short, once with any earlier error of the lane in
       that frame
   * - Error of lane i in cycle 0 of frame X = 0 after a realignment
     - Counts for frame X = 0, also when the reload cycle held an error of the lane
   * - Entries of frame X = 0 after a realignment reloads the timer
     - No entry issues in frame X = 0, which is not sent, so that frame's entries set no lane or
       table-error alarm. After a reload in cycle 279 of a frame the entries of frame X = 0 issue as in
       any frame and can set those alarms, and the frame is still not sent.
   * - Error of lane i while errors is 255
     - errors stays at 255 until bit i of ALARM is cleared
   * - Access in the first cycle after core reset ends, with a count made before the reset
     - Performed on the reset values: every errors field reads 0
   * - tx reset, or a lane's rx reset, read-side reset or stopped rx_clk, in mid-traffic
     - errors keeps its count, and the reset itself counts nothing. Errors of the lane after the lane
       is up again count as usual.
   * - Write to ID, STATUS, FRAME or LANE_STATUS
     - Ignored and acknowledged, reg_rdata zero
   * - CONTROL.master_lane written while frames run
     - The C&M buffer takes the new lane's control words from its next write. The master bits are zero
       while the lane that master_lane names is not up, and for an X whose C&M entry has not been written
       since core reset or since the last time that the lane then named was not up. A change of
       master_lane clears nothing, so an entry that the new lane has not yet rewritten carries the word
       last written there.
   * - Bank write and bank read, page write and lookahead, two FIFO writes
     - Never meet. The schedule keeps bank reads off write edges, the register port and the lookahead use
       different pages, and the framer writes at most one word per cycle.
