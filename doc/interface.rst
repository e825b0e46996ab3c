=====================================
Receive-Steering Image Interface
=====================================

1 Top-level ports
=================

The image has the top-level ports listed in the following table. An LVDS pair
is one port, named by its P pin, and the N pin is placed with it. Pin sites are
listed in the Pin and Bank Plan, section 4. Fabric and host link pairs use LVDS at 2.5 V
and the SRAM pins use LVCMOS33. The clock column names the clock that launches
an output or captures an input.

=================== ===== ======== ====== ======================== ==========================================
Port                Dir   Standard Bank   Clock                    Function
=================== ===== ======== ====== ======================== ==========================================
ref_clk             in    LVDS     2      own, 100 MHz             board reference, URC PLL input pair
board_reset_n       in    LVCMOS25 2      asynchronous             board reset, active low
fab0_rx_clk         in    LVDS     7      own, 85.714 MHz          forwarded clock, ULC PLL input pair
fab0_rx_data[5:0]   in    LVDS     7      fab0_eclk, 600 Mb/s      fabric 0 receive lanes, IDDR71B
fab0_tx_clk         out   LVDS     7      fab0_eclk                forwarded clock, pattern 1100011, ODDR71B
fab0_tx_data[1:0]   out   LVDS     7      fab0_eclk, 600 Mb/s      fabric 0 transmit lanes, ODDR71B
fab1_rx_clk         in    LVDS     6      own, 85.714 MHz          forwarded clock, LLC PLL input pair
fab1_rx_data[5:0]   in    LVDS     6      fab1_eclk, 600 Mb/s      fabric 1 receive lanes, IDDR71B
fab1_tx_clk         out   LVDS     6      fab1_eclk                forwarded clock, pattern 1100011, ODDR71B
fab1_tx_data[1:0]   out   LVDS     6      fab1_eclk, 600 Mb/s      fabric 1 transmit lanes, ODDR71B
host_tx_clk         out   LVDS     2      host_tx_eclk             forwarded clock, pattern 1100011, ODDR71B
host_tx_data[11:0]  out   LVDS     2, 3   host_tx_eclk, 600 Mb/s   host transmit lanes, ODDR71B
host_rx_clk         in    LVDS     3      own, 85.714 MHz          forwarded host clock, LRC PLL input pair
host_rx_data[2:0]   in    LVDS     3      host_rx_eclk, 600 Mb/s   host receive lanes, IDDR71B
sram_clk            out   LVCMOS33 4      sram_clk, 120 MHz        clock to both SRAM parts
sram_addr[19:0]     out   LVCMOS33 4, 8   sram_clk                 word address, IOLOGIC register
sram_we_n           out   LVCMOS33 4      sram_clk                 write enable, IOLOGIC register
sram_dq[71:0]       inout LVCMOS33 0, 1   sram_clk, capture clock  data, IOLOGIC register both ways
=================== ===== ======== ====== ======================== ==========================================

Lane ``k`` of a link carries bit 6 of its 7-bit group first. The forwarded
clock of every 7:1 link carries the pattern 1100011 in the same bit order, so
it is high for bits 6, 5, 1 and 0 and rises at the start of bit 1 of each
group, two bit periods before the next group starts. The receivers align by
the training pattern and not by the clock edge, so the position of the edge
matters only to the peer's bit timing. The data lanes of an input link may
change up to 0.200 ns before or after the forwarded clock's bit boundary, the
lane-to-clock skew of the receive sample point budget in the Clock and Reset
Plan, section 5.2, which keeps 0.617 ns of margin beyond it. The data lanes of
an output link change within 0.150 ns of its forwarded clock's bit boundary at
the pins, and host_tx_data[11:6], serialized in bank 3 on a second edge clock,
within 0.250 ns. Both are assumed figures of the transmit budget in the Clock
and Reset Plan, section 5.3. Outputs in the SRAM banks are registered in
IOLOGIC and inputs are captured in IOLOGIC by the phase-shifted capture clock,
so the external timing depends only on the I/O cell.

2 Register bus
==============

2.1 Access
----------

Registers are 32 bits wide and reached by the host through register write and
register read commands on host receive. An address is a 16-bit byte address and
bits 1:0 are ignored. A read of an address that holds no register returns zero,
and a write to it is ignored. Read data returns to the host as a register read
data transaction on host transmit. At most one register read is outstanding, and
read data enter the host queue no sooner than 448 core cycles (512 host
transmit words) after the previous read data. Two read data transactions can
leave the pins closer together, for example when back-pressure has held the
first. Every register lives in the core domain and is reset by the core reset
unless its table says otherwise.

The access types are defined in the following table.

====== ==========================================================================
Type   Behaviour
====== ==========================================================================
RO     read only, writes are ignored
RW     read and write
W1P    writing 1 to a bit starts the action named, writing 0 has no effect
W1C    a bit is set by hardware and cleared by writing 1 to it
WC     read only, any write clears the whole register to zero
====== ==========================================================================

Counters, histogram bins and trace entries are read only. Every counter and bin
is 32 bits and saturates at 0xFFFFFFFF. A read returns every event that occurred
at least 16 core cycles before the read reached the register block.

2.2 Address decode
------------------

The address space is divided among units by bits 15:12, as shown in the
following table.

======= ========================= =========
Base    Unit                      Section
======= ========================= =========
0x0000  control and reset         3.1
0x1000  steering table            3.2
0x2000  match engine              3.3
0x3000  park and replay           3.4
0x4000  links                     3.5
0x5000  event counters            3.6
0x6000  histograms                3.7
0x7000  trace buffer              3.8
======= ========================= =========

3 Registers
===========

3.1 Control and reset
---------------------

The control unit holds identification, port enables, the per-domain soft resets
and summary status, as listed in the following table.

======== ============= ====== =========== =======================================
Address  Name          Access Reset       Function
======== ============= ====== =========== =======================================
0x0000   IDENT         RO     0x4C4B0001  bits 31:16 0x4C4B, bits 15:0 revision
0x0004   CONTROL       RW     0x00000003  port enables, see below
0x0008   SOFT_RESET    W1P    0x00000000  per-domain soft reset, see below
0x000C   STATUS        RO     see below   link, clock and lock status
0x0010   ERROR_FLAGS   W1C    0x00000000  memory errors not corrected
0x0014   SCRATCH       RW     0x00000000  no function
0x0018   CYCLE_COUNT   RO     0x00000000  core cycles since core reset, bits 31:0
======== ============= ====== =========== =======================================

The CONTROL fields are given in the following table. A port whose enable is 0
is held in port reset (section 4.2), and its transmit pins behave as in
section 4.5.

===== ============= ===== ================================================
Bit   Field         Reset Function
===== ============= ===== ================================================
0     fab0_enable   1     fabric port 0 enabled
1     fab1_enable   1     fabric port 1 enabled
31:2  reserved      0     write zero
===== ============= ===== ================================================

Writing 1 to a SOFT_RESET bit asserts that domain's reset for 32 core cycles,
after which the domain is released as after a board reset (section 4). A read
returns 1 in a bit while that domain's reset is asserted, for any cause. The
SOFT_RESET bits are held by the reset controller, which only the board reset
resets, so a core soft reset ends by itself. The fields are given in the
following table.

===== ========= =========================================================
Bit   Domain    Effect of writing 1
===== ========= =========================================================
0     fab0      port 0 reset, both halves of its crossings
1     fab1      port 1 reset, both halves of its crossings
2     host_tx   host transmit reset, host queue kept (section 4.1)
3     host_rx   host receive reset, both halves of its crossing
4     core      core reset, which resets every other domain too
5     sram      SRAM controller reset after a synchronous stop
31:6  reserved  none
===== ========= =========================================================

The STATUS fields are given in the following table. A port comes up when its
clock is alive, its PLL is locked, both halves have left reset, the receive half
is aligned and its credits have been sent. Once up, it goes down for the causes
of section 4.2, whatever its clock's rate.

===== ================== ===================================================
Bit   Field              Meaning when 1
===== ================== ===================================================
0     fab0_up            fabric port 0 up
1     fab1_up            fabric port 1 up
2     host_up            host link up (section 4.3)
3     core_ready         steering, timer, bitmap and source and tag memories initialized
4     sram_ready         SRAM controller out of reset and running
5     host_xoff          host back-pressure in effect
8     fab0_clock_alive   fabric 0 forwarded clock alive
9     fab1_clock_alive   fabric 1 forwarded clock alive
10    host_clock_alive   host forwarded clock alive
12    ulc_lock           ULC PLL locked (fabric 0)
13    llc_lock           LLC PLL locked (fabric 1)
14    urc_lock           URC PLL locked (host transmit, core, SRAM)
15    lrc_lock           LRC PLL locked (host receive)
===== ================== ===================================================

The ERROR_FLAGS fields are given in the following table. Each flag is set by
the first error of its memory that is not corrected, which is also counted
(section 3.6).

===== ================= =================================================
Bit   Field             Set by
===== ================= =================================================
0     table_error       uncorrectable steering-table entry
1     bitmap_error      uncorrectable duplicate-bitmap word
2     timer_error       timer RAM word with a nonzero syndrome
3     sram_error        uncorrectable SRAM word in a replay
4     source_tag_error  source and tag RAM parity error
5     next_error        park next-table entry with bad parity
===== ================= =================================================

3.2 Steering table
------------------

The steering unit holds the timeout, its queue levels and a window onto one
table entry, as listed in the following table.

======== =============== ====== =========== ==================================================
Address  Name            Access Reset       Function
======== =============== ====== =========== ==================================================
0x1000   TIMEOUT         RW     0x0000005C  bits 13:0 timeout in epochs, 0 disables expiry
0x1004   EPOCH           RO     0x00000000  bits 15:0 current epoch
0x1008   OPEN_MESSAGES   RO     0x00000000  bits 13:0 entries in OPEN_UNMATCHED, MATCHING or OPEN_MATCHED
0x100C   HOLD_QUEUE      RO     0x00000000  bits 8:0 flits in the hold queue, bits 24:16 high-water mark
0x1010   HEADER_BUFFER   RO     0x00000000  bits 8:0 flits of headers in the match, bits 24:16 high-water mark
0x1020   ENTRY_SELECT    RW     0x00000000  bits 12:0 message ID, a write starts a capture
0x1024   ENTRY_WORD0     RO     0x00000000  captured entry, see below
0x1028   ENTRY_WORD1     RO     0x00000000  captured entry, see below
0x102C   ENTRY_WORD2     RO     0x00000000  bits 14:0 limit, bits 31:16 cookie
0x1030   ENTRY_WORD3     RO     0x00000000  buffer address bits 31:0
0x1034   ENTRY_WORD4     RO     0x00000000  bits 15:0 buffer address bits 47:32
0x1038   ENTRY_BITMAP0   RO     0x00000000  duplicate bitmap bits 31:0 (packet index 0 to 31)
0x103C   ENTRY_BITMAP1   RO     0x00000000  duplicate bitmap bits 63:32
0x1040   ENTRY_SOURCE    RO     0x00000000  bits 31:16 source, bits 15:0 tag
======== =============== ====== =========== ==================================================

HOLD_QUEUE counts the flits of the packets in the hold queue, and
HEADER_BUFFER those of the header packets from their match request to the
issue of their match result. A packet counts 1 flit for its packet header, 1
for a match header and 1 per 16 payload bytes, and both counts follow the
queues one cycle late. Neither is a limit, because the held packets and the
headers in the match take their places among steer's 32 packet buffers
(Receive-Steering Image Specification, section 8.5). A count that passes 511
flits wraps. The high-water marks are cleared by the core reset only.

A write to ENTRY_SELECT issues an inspect operation into the steering pipeline,
which reads the entry after every operation ahead of it and writes nothing. The
capture registers are loaded when it leaves the pipeline. The timer RAM is not
captured, because the sweep reads it every cycle. ENTRY_WORD0 and ENTRY_WORD1
hold the fields given in the following table. The state encoding is given in
the Receive-Steering Image Specification, section 8.1.

============ ======= =================================================
Register     Bits    Field
============ ======= =================================================
ENTRY_WORD0  2:0     state
ENTRY_WORD0  7:3     generation
ENTRY_WORD0  10:8    context
ENTRY_WORD0  13:11   flags (bit 11 expired during match, 12 unexpected, 13 truncated)
ENTRY_WORD0  20:14   packet count
ENTRY_WORD0  27:21   packets received
ENTRY_WORD0  28      chain valid
ENTRY_WORD0  29      source and tag parity error read since the entry opened
ENTRY_WORD0  30      uncorrectable error in the capture
ENTRY_WORD0  31      capture done, cleared by a write to ENTRY_SELECT
ENTRY_WORD1  13:0    chain head slot
ENTRY_WORD1  21:16   parks in flight
============ ======= =================================================

3.3 Match engine
----------------

Each context c (0 to 7) has a block of registers at 0x2000 + 0x40 c, listed in
the following table with offsets from that base.

======= ================== ====== =========== ====================================================
Offset  Name               Access Reset       Function
======= ================== ====== =========== ====================================================
0x00    POST_COUNT         RO     0x00000000  bits 9:0 live posted receives, 0 to 512
0x04    POST_QUEUE         RO     0x00000000  bits 4:0 posts waiting in the context's queue, 0 to 16
0x08    RING_POSITION      RO     0x00000000  bits 8:0 ring head, bits 24:16 ring tail
0x0C    OVERFLOW_CAPACITY  RW     0x00000000  bits 6:0 overflow ring capacity, 0 to 64 slots
0x10    OVERFLOW_COUNT     RO     0x00000000  bits 6:0 overflow slots held
0x14    OVERFLOW_POSITION  RO     0x00000000  bits 5:0 next index to be taken, bits 21:16 next index to be filled
======= ================== ====== =========== ====================================================

A write to OVERFLOW_CAPACITY discards every slot the context holds and sets
both positions to zero. A capacity of 0 disables the ring, so every unmatched
header of the context finds it empty. Values above 64, compared over the whole
32-bit word, are taken as 64 and read back as 64.

The engine-wide registers are listed in the following table.

======== ============== ====== =========== ============================================
Address  Name           Access Reset       Function
======== ============== ====== =========== ============================================
0x2200   MATCH_CONTROL  RW     0x00000001  bit 0 compactor enable
0x2204   MATCH_STATUS   RO     0x00000000  bits 3:0 headers in the engine
======== ============== ====== =========== ============================================

3.4 Park and replay
-------------------

The park unit's registers are listed in the following table.

======== ================== ====== =========== =============================================
Address  Name               Access Reset       Function
======== ================== ====== =========== =============================================
0x3000   SLOT_LIMIT         RW     0x00004000  bits 14:0 most slots in use, 0 to 16,384
0x3004   SLOTS_IN_USE       RO     0x00000000  bits 14:0 slots allocated and not released
0x3008   SLOTS_HIGH_WATER   WC     0x00000000  bits 14:0 highest SLOTS_IN_USE since cleared
0x300C   FILL_POINTER       RO     0x00000000  bits 14:0 lowest slot never allocated
0x3010   PARK_STATUS        RO     0x00000000  bits 5:0 SRAM writes in flight, bit 8 replay active, bit 9 SRAM stopped,
                                               bit 10 sweep of a broken chain active
======== ================== ====== =========== =============================================

A SLOT_LIMIT below SLOTS_IN_USE takes effect as slots are released.
SLOTS_IN_USE includes the free slots that steer takes ahead of its parks, up to
sixteen, so it reads 16 at rest with the reset SLOT_LIMIT. It also includes the
slots that a next-table error leaves in use until a core reset (section 6.2).
Steer parks into the slots it holds whatever the limit, so a limit written
while SLOTS_IN_USE is S bounds the parked packets at the larger of the limit
and S, and a limit below 16 written at rest takes effect only once steer's 16
slots are parked into. Tests use a small limit to reach the park-full outcome
and must count the slots that steer holds.

3.5 Links
---------

Each fabric port p (0 or 1) has a block of registers at 0x4000 + 0x100 p,
listed in the following table with offsets from that base.

======= ================= ====== =========== =====================================================
Offset  Name              Access Reset       Function
======= ================= ====== =========== =====================================================
0x00    LINK_STATUS       RO     0x00000000  see below
0x04    EXPECTED_SEQUENCE RO     0x00000000  bits 7:0 next expected link sequence
0x08    DATA_FIFO         RO     0x00000000  bits 9:0 flits held, bits 25:16 high-water mark
0x0C    HEADER_FIFO       RO     0x00000000  bits 6:0 flits held, bits 22:16 high-water mark
0x10    ACK_QUEUE         RO     0x00000000  bits 9:0 messages held, bits 25:16 high-water mark
0x14    CLOCK_RATE        RO     0x00000000  bits 10:0 pin-counter toggles in the last 1,024 core cycles
======= ================= ====== =========== =====================================================

The LINK_STATUS fields are given in the following table.

===== ================ ======================================================
Bit   Field            Meaning when 1
===== ================ ======================================================
5:0   lane_aligned     lane k has shown 16 training groups in a row
8     aligned          all six lanes aligned
9     clock_alive      forwarded clock alive (section 4.2)
10    pll_lock         port PLL locked
11    up               port up
12    training         the transmit link is sending training words
13    link_reset       link half in reset
14    core_reset       core half in reset
===== ================ ======================================================

The host link block at 0x4200 is listed in the following table.

======== ================= ====== =========== =====================================================
Address  Name              Access Reset       Function
======== ================= ====== =========== =====================================================
0x4200   HOST_STATUS       RO     0x00000000  bits 2:0 lanes aligned, bit 8 aligned, bit 9 clock alive,
                                              bit 10 LRC lock, bit 11 host link up, bit 12 XOFF in effect
0x4204   HOST_QUEUE        RO     0x00000000  bits 8:0 flits held, bits 24:16 high-water mark.
                                              The flits held count up to nine bytes already
                                              sent, so they can read 1 when empty
0x4208   HOST_CLOCK_RATE   RO     0x00000000  bits 10:0 pin-counter toggles in the last 1,024 core cycles
======== ================= ====== =========== =====================================================

The CLOCK_RATE value of a clock at 85.714 MHz is 146 (85.714 / 8 MHz toggles
over 13.65 us). A dead clock is marked alive again when a window reads 144 to
149, which is within 2%.

3.6 Event counters
------------------

Every event counter is a WC register. A write to COUNTERS_CLEAR clears them
all. The counter blocks are listed in the following table.

============================ ========================================= ===========
Address                      Block                                     Counters
============================ ========================================= ===========
0x5000 + 0x40 p              fabric link p (0 or 1)                    16
0x5080 + 0x40 s              steering source s (0 port 0, 1 port 1,    16
                             2 replay)
0x5140                       global                                    32
0x5200 + 0x20 c              context c (0 to 7)                        8
0x5FF0                       COUNTERS_CLEAR, W1P bit 0                 none
============================ ========================================= ===========

The fabric link counters of port p count the events given in the following
table, as offsets from 0x5000 + 0x40 p.

======= ====================== =================================================================
Offset  Name                   Event
======= ====================== =================================================================
0x00    PACKETS_COMMITTED      good CRC, expected sequence and room, written to a receive FIFO
0x04    CRC_ERRORS             end word with a bad CRC, its packet discarded
0x08    FRAMING_ERRORS         word breaking the framing: a data or end word outside a packet, a start
                               word inside one, or an end word whose body length disagrees with its
                               packet header (Receive-Steering Image Specification, section 3.3)
0x0C    SEQUENCE_DISCARDS      good CRC with an unexpected sequence, discarded
0x10    CONTROL_ERRORS         control word that is neither idle nor training
0x14    RETRANSMIT_REQUESTS    retransmit request sent
0x18    CREDIT_OVERRUNS        packet discarded because its pool had no room
0x1C    PORT_DOWN_EVENTS       port marked down
0x20    UNREAD_DROPPED         packet dropped unread from a receive FIFO at port down
0x24    ACKS_SENT              packet acknowledgment sent
0x28    ACKS_DISCARDED         acknowledgment or message done discarded because the port was down or
                               its acknowledgment queue full
0x2C    DONE_SENT              message done sent, from the acknowledgment queue or the keeper
======= ====================== =================================================================

The steering counters of source s count the outcomes of its packets, as
offsets from 0x5080 + 0x40 s. Offsets marked port-only stay zero for the replay
source.

======= ===================== =========================================================================
Offset  Name                  Event
======= ===================== =========================================================================
0x00    HEADERS               header packet steered, every header copy counted once, a copy held
                              during a match when it is reissued (port-only)
0x04    WRITTEN               packet written to host memory
0x08    PARKED                packet sent to park (port-only)
0x0C    DUPLICATES            duplicate dropped
0x10    STRAGGLERS            packet of a completed or older generation dropped
0x14    PARK_FULL             early packet dropped without acknowledgment, no free slot (port-only)
0x18    PROTOCOL_ERRORS       packet dropped as a protocol error
0x1C    HELD                  packet placed in the hold queue (port-only)
0x20    TRUNCATED             packet with fewer bytes written than its payload length, so never a
                              0-byte packet
0x24    TABLE_UNCORRECTABLE   packet dropped on an uncorrectable entry
======= ===================== =========================================================================

The global counters are listed in the following table, as offsets from 0x5140.

======= ========================= ==================================================================
Offset  Name                      Event
======= ========================= ==================================================================
0x00    MESSAGES_COMPLETE         message completed complete
0x04    TIMEOUTS_MATCHED          OPEN_MATCHED message timed out
0x08    TIMEOUTS_UNMATCHED        OPEN_UNMATCHED message timed out
0x0C    TIMEOUTS_MATCHING         MATCHING message marked expired
0x10    PARK_LOST                 park done reported lost
0x14    REPLAY_SKIPPED            chain slot skipped in a replay because it was never written
0x18    PARKED_FREED              parked packet released unreplayed with its timed-out message
0x1C    TABLE_CORRECTED           steering-table single-bit error corrected
0x20    TABLE_UNCORRECTABLE       steering-table uncorrectable error
0x24    BITMAP_CORRECTED          duplicate-bitmap single-bit error corrected
0x28    BITMAP_UNCORRECTABLE      duplicate-bitmap uncorrectable error
0x2C    SRAM_CORRECTED            SRAM single-bit error corrected in a replay
0x30    SRAM_UNCORRECTABLE        SRAM uncorrectable error in a replay
0x34    TIMER_PARITY              timer RAM word with a nonzero syndrome
0x38    HOST_XOFF_CYCLES          core cycle with host back-pressure in effect
0x3C    HOST_COMMAND_ERRORS       host receive command with a reserved opcode or a broken word sequence
0x40    REGISTER_READS            register read answered
0x44    HOST_LINK_RESTARTS        host link went down
0x48    SOURCE_TAG_PARITY         source and tag RAM word read with a parity error
0x4C    NEXT_ERRORS               park next-table entry with bad parity, found by a walk or the free-slot
                                  prefetch
0x50    NEXT_RELEASED             slot released by the sweep of a chain broken by a next-table error
======= ========================= ==================================================================

The context counters of context c are listed in the following table, as
offsets from 0x5200 + 0x20 c.

======= ========================= ==================================================================
Offset  Name                      Event
======= ========================= ==================================================================
0x00    POSTS_ACCEPTED            post entered the ring
0x04    POSTS_REFUSED             post refused with 512 receives live
0x08    POSTS_WITHOUT_CREDIT      post dropped because the context's queue was full
0x0C    HEADERS_MATCHED           header matched a posted receive
0x10    UNEXPECTED                header took an overflow slot
0x14    OVERFLOW_EMPTY            header dropped with the overflow ring empty
0x18    OVERFLOW_RETURNS_REFUSED  overflow slot return dropped, ring at capacity
======= ========================= ==================================================================

3.7 Histograms
--------------

Four histograms of 64 bins are kept. A value beyond the last bin is counted in
bin 63. The control registers are listed in the following table.

======== ================== ====== =========== ==============================================
Address  Name               Access Reset       Function
======== ================== ====== =========== ==============================================
0x6000   HISTOGRAM_SHIFT    RW     0x00000108  bits 4:0 latency shift, bits 12:8 match shift
0x6004   HISTOGRAM_CLEAR    W1P    0x00000000  bit 0 clears every bin
======== ================== ====== =========== ==============================================

Bin b of histogram h is at 0x6400 + 0x100 h + 4 b. The histograms are defined
in the following table.

=== ============================ ==============================================================
h   Histogram                    Bin of one sample
=== ============================ ==============================================================
0   message latency              core cycles from the first packet to the completion in steps of 256, shifted right by the latency shift
1   packets parked per message   packets parked since the entry opened, recorded at completion
2   match latency                core cycles from header steered to match result written, shifted right by the match shift
3   message size                 packet count minus 1, recorded at completion
=== ============================ ==============================================================

Histograms 0, 1 and 3 take one sample at every completion, complete or
incomplete. The message latency is measured on a 17-bit core-cycle counter
that starts at the core reset. The steering operation that opens the entry
stores the counter's bits 16:8, and the sample is 256 times the difference
between those bits at the completion and the stored ones, modulo 512. The
sample therefore lies within 256 cycles of the time between the two
operations, and it wraps after 131,072 core cycles (1.75 ms, 16 epochs). A
message that completes later than that without expiring is counted modulo
131,072 cycles. A message completed by its timer (outcomes 15 and 18) while
TIMEOUT is 15 or more gives the sample 0xFFFFFF, which falls in bin 63 at
every latency shift up to 18. Packets parked include those whose park was
lost or which were released unreplayed.

3.8 Trace buffer
----------------

The trace buffer records the steering-pipeline operations in 512 entries of 64
bits. The registers are listed in the following table.

======== =================== ====== =========== ==================================================
Address  Name                Access Reset       Function
======== =================== ====== =========== ==================================================
0x7000   TRACE_CONTROL       RW     0x0000FF00  bit 0 enable, bit 1 stop when full, bit 2 message ID filter,
                                                bits 15:8 operation-kind mask
0x7004   TRACE_FILTER        RW     0x00000000  bits 12:0 message ID recorded when the filter is on
0x7008   TRACE_STATUS        RO     0x00000000  bits 8:0 next entry written, bit 16 wrapped, bit 17 stopped.
                                                With stop when full, the buffer stops after entry 511
                                                with bits 16 and 17 set and the next entry 0
0x700C   TRACE_CLEAR         W1P    0x00000000  bit 0 empties the buffer
0x7010   TRACE_READ_INDEX    RW     0x00000000  bits 8:0 entry read by the next two registers
0x7014   TRACE_READ_LOW      RO     0x00000000  bits 31:0 of the selected entry
0x7018   TRACE_READ_HIGH     RO     0x00000000  bits 63:32 of the selected entry
======== =================== ====== =========== ==================================================

An operation is recorded when its kind's mask bit is set and, with the filter
on, its message ID equals TRACE_FILTER. The entry format is given in the
following table. The operation kinds and outcome codes are those of the
Receive-Steering Image Specification, section 8.2.

======= ====================================================
Bits    Field
======= ====================================================
63:40   core cycle count, bits 23:0
39:37   operation kind
36:32   outcome code
31:30   source (0 port 0, 1 port 1, 2 replay, 3 internal)
29:17   message ID
16:12   generation
11:6    packet index
5:3     state before
2:0     state after
======= ====================================================

4 Resets
========

4.1 Domain resets
-----------------

Every clock domain has its own reset, asserted asynchronously and released
synchronously on its own clock through two flip-flops. Each is asserted by the
board reset, by its SOFT_RESET bit, and by the causes given in the table below.
A reset of one domain also holds the other half of each of its clock-domain
crossings in reset, so the pointers of both halves always agree. The host queue
and the three counts that host_tx carries between its halves, the bytes sent,
the link state and the stale position of section 4.3, are the exception. A
host_tx reset leaves their core halves running and restarts the read side of
the host queue from its last released entry (section 4.3). A core reset resets
both halves of them too, including a core reset from the board reset or a URC
lock loss, which stops host_tx_clk until after the core reset has ended.
host_tx's link half takes both the host_tx reset and the core reset through
two flip-flops of host_tx_clk, asserted and released at a rising edge, and the
host transmit gearing reset sets the core reset's flip-flops while the clock
is stopped (Clock and Reset Plan, section 8).

The effect of a reset of each domain alone is given in the following table.

========= ================================= =====================================================================================
Domain    Also asserted by                  Effect on traffic
========= ================================= =====================================================================================
fab0      clock monitor down, ULC lock      Port 0 goes down (section 4.2). Its unread packets are dropped unacknowledged
          loss, fab0_enable = 0             and its queued acknowledgments, credits and retransmit requests are discarded.
                                            The message-done keeper frees the message dones that port 0 had not sent
                                            through port 1, or through the first port able to send. Port 1, the host link and open
                                            messages continue. Messages that lose packets time out incomplete unless the
                                            sender resends them after the port rejoins.
fab1      clock monitor down, LLC lock      As fab0, for port 1.
          loss, fab1_enable = 0
host_tx   core reset, so URC lock loss      The transaction on the wire is cut and training words follow it. The host link
                                            goes down (section 4.3). No admitted transaction is lost. After the link is up
                                            again, every transaction that had not left whole is sent again, whole and in
                                            queue order, except post credits and register read data, which are dropped.
                                            The core stalls at the host queue, the fabric receive FIFOs fill and credits
                                            stop both ports. No packet is dropped. URC lock loss asserts this reset only
                                            as part of the core reset, which loses every transaction in the host queue
                                            (core row).
host_rx   host clock monitor down, LRC      The command being received and the commands in the host receive crossing are
          lock loss                         lost. Back-pressure is released. The host link goes down (section 4.3), so
                                            host_tx finishes its transaction and sends training, and the core stalls at the
                                            host queue until the link is up again.
core      URC lock loss                     Every domain is reset, the SRAM after its synchronous stop, because the core holds
                                            one half of every crossing. The PLLs keep running. Every
                                            message, posted receive, overflow slot, parked packet, counter and histogram is
                                            lost. The steering table, duplicate bitmap, timer RAM and source and tag RAM are
                                            then initialized in 8,192 core cycles (109.2 us) before either port is given
                                            credits, the source and tag RAM with zero source and tag and good parity.
sram      URC lock loss                     The SRAM pins stop synchronously (section 4.4). No free slot is offered while the
                                            domain is in reset, and steer parks into none of the slots it holds, so early
                                            packets take the park-full outcome. Parks whose
                                            write had not finished are reported lost. A replay in progress waits and reads
                                            its slot again after the reset, because the SRAM parts keep their contents.
========= ================================= =====================================================================================

The clock-monitor pin counters are reset only by the board reset. The reset
controller, which holds the SOFT_RESET bits and stretches each soft reset to 32
core cycles, runs on core_clk and is reset only by the board reset.

4.2 Port reset handshake
------------------------

A fabric port goes down when its clock monitor finds no toggle of the pin
counter for 64 core cycles, when its PLL drops LOCK, when its enable is cleared
or when its reset is written. The core half then acts in this order:

1. The packet being read by the ingress is finished, because it is wholly in the
   FIFO RAM.
2. Every other packet of the port's receive FIFOs is dropped without
   acknowledgment, and pushes to the port's acknowledgment queue are
   discarded. The message-done keeper has handed every message done that it
   still holds to the other port as well, if that port can send, and
   otherwise waits for a port able to send (Receive-Steering Image
   Specification, section 4).
3. The core halves of the port's crossings are held in reset, and the port's PLL
   is reset.

The port comes up again in this order:

1. The clock monitor marks the clock alive when a 1,024-cycle window counts 144
   to 149 toggles, and the PLL reset is released.
2. The link half leaves reset when the PLL locks.
3. The core half leaves reset when both pointers of every crossing of the port
   read zero.
4. The receive half aligns its lanes while the transmit half sends training
   words. The transmit half then sends idle words, and the peer stops training.
5. The transmit half sends header credits for 64 flits and data credits for 512
   flits, and the receive half then accepts packets with link sequence 0.

The peer restarts its link sequence at 0 when it sees training words, and it
resends every packet not acknowledged end to end. The other port, the host link
and every other domain continue throughout.

4.3 Host link restart
---------------------

The host link is up when host_tx is out of reset, host receive is aligned and,
since the link last went down, host receive has seen at least 16 training words.
While the link is down, host_tx finishes the transaction on the wire, unless
host_tx itself is in reset, and then sends training words. The host, on seeing
training words, discards a partial transaction, abandons an outstanding
register read, sets its post credits of every context to zero and sends training
words until it sees other words. Because host receive is in order, every
command that the host sent before its training words has arrived or been lost
before the link comes up. A command that host receive has begun when the link
goes down is dropped without a count. No word of it is taken from the training
words that follow, so a cut post returns no credit and a cut register write
changes nothing.

While the link is down, host_tx takes post credits and register read data
and drops them. A transaction from steer waits, except the rest of a write
already started. Transactions already in the host queue are sent after the
link comes up, except post credits and register read data (below).
Back-pressure ends when the link goes down, so an XOFF in effect then needs no
XON. Once the skid of an XOFF has passed, no transaction starts until an XON
or the training words of a link down, also when a host_rx reset releases the
XOFF, because host receive keeps host_tx stopped while its link is down.

A host_tx reset loses no transaction. host_tx takes its reset through two
flip-flops on host_tx_clk. The word that enters its output register at the
edge where the reset is seen still leaves the pins whole, and training words
follow from the next word on. A transaction leaves the host queue only
when the word that carries its last byte has entered that register, because
the retiming register and gearboxes behind it are reset only with the host
transmit gearing (core reset). The transaction that the reset cuts, and every
later one, is therefore sent again after the link comes up, whole and in queue
order. The host has discarded the cut copy on seeing the training words, so it
receives each transaction whole exactly once, and every write of a message
before its completion.

Host receive synchronizes the link state into core_clk once, and the match
engine and host_tx take that one signal, so both see the link come up in the
same core cycle, called U here. host_tx's core half records the host queue's
write position in every core cycle in which the link is down, so the last
recorded position splits the entries queued before the last link down from
those queued after it. Post credits and register read data are queued only
while the link is up, so a post credit or register read data transaction below
that position belongs to an earlier link session however many restarts have
passed, and the packer drops it. The position crosses into host_tx_clk as a
count that steps one entry per core cycle. The core half shows the packer the
link state through a count of its changes that crosses in Gray code. It shows
a link-down at once and a link-up only when the position count has stood
still for 4 core cycles, so the packer's copy of the position is current
whenever it sees the link up. The count catches up one entry per cycle, so a
link-up is shown late only when it follows the link-down within 4 core cycles
plus one per entry to catch up, at most 69 core cycles. Each change reaches
the packer 2 to 3 host_tx_clk cycles after the core half shows it, and the
packer sends training words while its view shows the link down. The post
credits are accounted by the following rules.

1. In cycle U the match engine replaces the credits pending for each context
   with a grant of 16 minus the posts waiting in that context's queue at the
   end of cycle U.
2. From cycle U + 1 on, each post that leaves a queue, accepted or refused,
   adds one credit to its context's pending credits.
3. A post credit transaction carries the credits pending when the match engine
   loads it into its event register, which it does in a cycle in which that
   register is empty or taken by host_tx.
4. host_tx sends a post credit transaction only if the match engine loaded it
   after cycle U, it starts on the wire before host_tx's link half sees the
   link go down, and no host_tx reset cuts it. Every other one is dropped: one
   loaded in cycle U or earlier, one that host_tx takes while the link is down,
   one waiting at host_tx's event input or in the host queue when the link goes
   down, and one that a host_tx reset cuts.

A dropped transaction carries only credits that the grant replaces or that the
host has already set to zero, so after the link comes up the host holds the
grant plus one credit for each post that has left a queue since cycle U. That
is 16 credits per context once no post waits in a queue or is in flight.
Register read data still in the host queue when the link goes down are dropped
too, because the host has abandoned the read.

4.4 SRAM synchronous stop
-------------------------

Because the SRAM parts execute a command on every clock edge, the SRAM pins are
stopped on sram_clk before the domain enters reset. On a reset request, the
controller issues no new command except the turnaround cycles that follow a
write (Receive-Steering Image Specification, section 10.1), completes the data
phases of writes already issued (two cycles), drives sram_we_n high and holds
sram_addr, then releases sram_dq. Only then is the sram reset asserted. The
reset value of sram_we_n is high, so the parts only read during the reset and
drive sram_dq while the controller's drivers are off. After the reset the controller drives sram_dq
only in write data phases. Slots whose write was not complete keep their
written bit at 0.

4.5 Interfaces in reset
-----------------------

No interface accepts a transfer while the logic behind it is in reset. The
behaviour of each interface is given in the following table.

======================== ===================================================================
Interface                Behaviour while the logic behind it is in reset
======================== ===================================================================
Fabric receive pins      words are ignored, no credit is granted, so the peer sends nothing
Fabric transmit pins     training words from the port-down until the port's PLL is reset, at
                         least 16 core cycles later (about 14 words at the pins), then the
                         forwarded clock and both data lanes held low while the PLL is in
                         reset. When the PLL locks the clock restarts, and its first period
                         can be shorter than one word and carries no word. Training words
                         follow (section 4.2). A message whose first word left before the
                         training words is never completed, so the peer discards a first
                         word that a training word follows
Host receive pins        commands are ignored until the host link is up
Host transmit pins       training words
SRAM pins                stopped as in section 4.4
Register bus             no access can arrive, because commands come through host receive
Core streams             every ready of a unit in reset is low
Host queue               while the host link is down, the rest of a write already begun is taken
                         and a post credit is taken and dropped. Any other transaction waits in
                         host_tx's front register, and ready stays high until that register and
                         the skid register behind it are full, so at most two beats are taken
                         beyond the rest of a begun write. They enter the queue in order after
                         the link is up. A host_tx reset leaves the front and skid registers
                         running, so the same holds during it
Match engine events      while the host link is down, a post credit is taken and dropped once
                         host_tx is between transactions. Other events wait in host_tx's notice
                         register and its skid register, and ready falls when both are full
Acknowledgment queue     pushes towards a port that is down are discarded
Kept message-done queue  nothing is pushed towards a port that is down. The keeper holds its
                         messages until a port able to send has sent them
Free-slot offer          not valid while the SRAM domain is in reset
======================== ===================================================================

The first transfer after a reset ends is accepted in the first cycle in which
the receiving unit's ready is high, and the testbench checks it in the first
cycle after each reset is released.

5 Requests that meet
====================

5.1 Rule
--------

Every operation on a steering entry passes through the steering pipeline one
per cycle, and operations on one message ID are forwarded between stages, so
each sees the result of every operation ahead of it. Where two requests meet
on one entry, slot, ring or register, the outcome therefore depends only on
their order in the pipeline or unit that serializes them. The following
sections give that order, or state that it is free, and the outcome of each
order. Outcome codes are those of the Receive-Steering Image Specification,
section 8.2.

Steer issues operations into the pipeline in the following order: match
results, park dones, reissues from the hold queue, timer expiries and
inspections first, then header packets from their own queue, then data and
replay packets from theirs in ingress grant order. Each operation waits until
every queue it may push into has room, and data and replay packets go only
when no operation of another kind waits. Data and replay packets therefore
keep the grant order among themselves, but a header goes ahead of data and
replay packets granted before it that still wait in steer for room in the
host or park queues, and the pipeline order of packets is not their arrival
order.

5.2 Steering entries
--------------------

The requests that meet on one steering entry are given in the following table.

============================================ ====================================================================
Requests                                     Order and outcome
============================================ ====================================================================
packets of one message from both ports and   Data and replay packets keep the ingress grant order, which is free
the replay stream                            between ports and classes. Distinct packets are each written once,
                                             in any order, and the completion follows the last write. Of two
                                             copies of one packet, the first issued is accepted and the second
                                             is a duplicate (7), or a straggler (9) when the message has
                                             completed in between, which the order of its other packets and of
                                             its replays decides, so only the sum of the two counters is fixed.
                                             A packet parked before the match sets its bit, so a later direct
                                             copy is a duplicate and the replay writes it.
a header and a data packet of its message    The header can be issued first when the data packet still waits in
granted before it                            steer, so the data packet finds MATCHING and is held (2) or finds
                                             OPEN_MATCHED and is written (6), where the grant order would park
                                             it (3 or 4) and replay it. Whether PARKED or HELD counts it, and
                                             whether it is acknowledged when it is parked or when it is written,
                                             are therefore not fixed by arrival order. Its write and the
                                             completion are the same either way. The message done goes to the
                                             message-done keeper when the replay completes the message, and to
                                             the data packet's port when its own write does.
two copies of a header                       The first is matched (0 or 1). The second finds MATCHING, waits in
                                             the hold queue and is then a duplicate (7), or, after an overflow
                                             empty result (14), becomes the next match attempt (1).
packets held during a match and new          Held packets are reissued in arrival order after the result. A new
packets of the same message                  packet may pass a held one, which changes only which copy of a
                                             duplicated packet is accepted.
timer expiry and a packet                    The pipeline order decides. Expiry first: the packet finds
                                             TIMED_OUT (9). Packet first: it is written or parked, and if it
                                             completes the message the expiry finds DONE and is ignored (22).
timer expiry and a match result              Expiry first: the entry is marked expired (19) and the result
                                             completes it incomplete (15), with its message done to the keeper.
                                             Result first: the expiry finds OPEN_MATCHED and times it out (18),
                                             or DONE and is ignored.
park done and a match result                 Either order. The replay starts on whichever of them leaves
                                             OPEN_MATCHED with chain_valid set and parks_in_flight 0.
park done and a timer expiry                 Either order. The chain is released, and the message done sent, by
                                             whichever leaves TIMED_OUT with parks_in_flight 0.
replay of an old generation and a reused ID  The replay's packets find another generation and are dropped (11).
inspect and any operation                    The capture shows every operation ahead of the inspect.
message done and completion of one message   The order at the pins is free. The message done leaves towards the
                                             fabric and the completion through the host queue, so under host
                                             back-pressure the message done arrives first. The completion
                                             follows every write of its message.
message done in the keeper and its port      While both ports can send, the keeper hands the message done to
going down                                   both, so it normally reaches the sender once on each. Otherwise the
                                             first port able to send is handed it, unless a sent count passed it
                                             at least 128 core cycles before the port went down. A copy sent just
                                             before can reach the sender too, so the sender may receive the
                                             message done twice on one port.
============================================ ====================================================================

5.3 Match engine
----------------

The requests that meet in the match engine are given in the following table.

============================================ ====================================================================
Requests                                     Order and outcome
============================================ ====================================================================
a post and a header of the same context      The order between host receive and the fabric is free. A header is
                                             matched against the receives that entered the ring before its
                                             scan, so a post entering in the scan cycle or later is not seen.
                                             The header then takes an older matching receive, an overflow slot
                                             or the overflow empty outcome, and the post stays posted.
two headers of one context                   The engine scans in the order of the match requests, which is the
                                             pipeline order. A pick in flight masks later scans, so two headers
                                             never take one receive, and the earlier header takes the older one.
a compactor move and a pick in flight        The select stage translates a pick of the moved position to the
                                             new one, and the descriptor is read after the copy is complete.
a compactor move and a scan                  A scan sees the receive at its old position, its new one, or both,
                                             and both are the same receive, so the outcome is unchanged.
a post and the overflow ring                 A header that finds no matching receive takes an overflow slot even
                                             when a matching post waits in the context's queue. The post is not
                                             matched against messages already delivered to overflow slots.
an overflow slot return and a header         The order is free. A return that enters the ring before the header's
                                             result is formed gives an unexpected result (13), otherwise the
                                             header's result is dropped (14).
OVERFLOW_CAPACITY write and a header         The write takes effect between two engine operations. A slot taken
                                             before it is kept by its message, and one after it finds the empty
                                             ring.
a post and a full queue                      A post that finds its context's queue holding 16 posts is dropped
                                             and counted as a post without credit, whatever else is pending.
============================================ ====================================================================

5.4 Park and replay
-------------------

The requests that meet in the park unit are given in the following table.

============================================ ====================================================================
Requests                                     Order and outcome
============================================ ====================================================================
a park and a replay of one message           They never overlap. A replay starts only after the match result with
                                             parks_in_flight at 0, and after the result no packet of the message
                                             is parked.
parks and replays of different messages      The SRAM controller serializes their words, in a free order. A slot
                                             is read only after its written bit is set.
a release and a park done                    A release is issued only when parks_in_flight is 0, after the last
                                             park done of its chain, so they never meet on one chain. Park
                                             serializes its next-table accesses for different chains.
a released slot and a new park               A released slot is offered from the cycle after its release enters
                                             the next table's write registers, and its table write lands one
                                             cycle later, before any read or link of the slot.
a walk request and the sweep of a broken     The request waits until every slot of the broken walk is free and
chain                                        the sweep has started, then walks ahead of the sweep's reads. A
                                             replay waits for at most one of the sweep's SRAM header reads.
a park and the sweep of a broken chain       A park of another message is admitted as usual. A park of the
                                             broken chain's message and generation stops the sweep (section
                                             6.2).
SLOT_LIMIT write and a slot offer            The limit applies to the next offer. A slot already offered stays
                                             valid.
a park and an SRAM reset                     A park whose write had not completed is reported lost (17). A park
                                             that steer decided before it saw the SRAM side down, two core cycles
                                             after the domain's up flag falls, is accepted and reported lost.
============================================ ====================================================================

5.5 Registers
-------------

A register write takes effect in the core cycle in which the register block
receives it. Operations before that cycle use the old value and later ones the
new value. The effects on traffic are given in the following table.

============================================ ====================================================================
Register                                     Effect on traffic in flight
============================================ ====================================================================
TIMEOUT                                      applies at each entry's next sweep visit, and an entry already
                                             expired or marked expired is not changed
CONTROL port enable cleared                  the port goes down as in section 4.2, and packets already granted
                                             finish
SOFT_RESET                                   as section 4
MATCH_CONTROL compactor enable cleared       moves already started finish, and posts wait until it is set again
                                             or a matched receive frees the tail
COUNTERS_CLEAR, WC counter, HISTOGRAM_CLEAR  an event within 16 core cycles of the clear may or may not be
                                             counted, and every later event is counted
TRACE_CLEAR                                  an entry written in the clear cycle is discarded
TRACE_CONTROL                                applies to operations leaving the pipeline from the next cycle
============================================ ====================================================================

A register read returns the value in the cycle in which the register block
receives it. Reads of status registers that describe another domain (link,
lock and clock status) show that domain's state delayed by its two-flip-flop
synchronizer.

6 Errors
========

6.1 Protocol errors
-------------------

A packet that breaks the rules of the Receive-Steering Image Specification,
section 5.1, takes outcome 10. What the host, the sender and the registers see
is the same for every such packet and is given in the following table.

============================================ ====================================================================
Packet                                       Outcome at the pins and in the registers
============================================ ====================================================================
header of a single-packet message whose      dropped before any table change: no acknowledgment, no write, no
payload_len differs from its msg_length      completion, PROTOCOL_ERRORS of its port + 1. A FREE entry stays
                                             FREE and an open one unchanged, so a correct copy that follows is
                                             matched and written as usual
packet count, context or source that         as above
disagrees with the packet itself or with
the open entry, message length above 16,384
payload_len above 256, or below 256 in a     as above. The link commits such a packet when its body agrees with
packet other than the last                   its payload_len (Receive-Steering Image Specification, section 3.3)
newer generation on an open entry, or on     as above, and the open message continues
a TIMED_OUT entry with parks in flight
============================================ ====================================================================

The sender gets no acknowledgment for the packet and resends it after its
end-to-end time, so a packet that stays broken is counted once per copy.

6.2 Memory errors
-----------------

The steering table and the duplicate bitmap carry SECDED check bits, the timer
RAM five check bits of a distance-3 code per word, the source and tag RAM one
parity bit per byte, each SRAM word SECDED over its 64 data bits and each
entry of park's next table (next slot, written bit) one parity bit. An error
is found when the word is read: a table, bitmap and source and tag word by
every steering operation on its message ID, a timer word by the sweep once
per epoch, an SRAM word by the replay, and a next-table entry by the replay or
release that walks its chain, or in a released slot by the prefetch of the
next free slot. The outcome of each error is given in the following table, for
an error in a word that no operation reads between the error and the next
packet of its message.

================== ================ ========================================================================
Memory             Error            Outcome
================== ================ ========================================================================
steering table     one bit          corrected, and the operation proceeds and writes the entry back.
                                    TABLE_CORRECTED + 1 for every read until then (an inspect reads without
                                    writing back)
steering table     two bits         outcome 21: the operation is dropped, a packet without acknowledgment,
                                    the entry is rewritten as FREE and its timer stopped.
                                    TABLE_UNCORRECTABLE + 1, TABLE_UNCORRECTABLE of the packet's source + 1,
                                    ERROR_FLAGS bit 0. The sender's resend of the packet opens the entry
                                    again with the same generation, so the message completes incomplete at
                                    its timeout (OPEN_UNMATCHED expired) after the writes made before the
                                    error
duplicate bitmap   one bit          corrected as the table, BITMAP_CORRECTED + 1
duplicate bitmap   two bits         outcome 21 as the table, BITMAP_UNCORRECTABLE + 1, TABLE_UNCORRECTABLE
                                    of the packet's source + 1, ERROR_FLAGS bit 1
timer RAM          one or two bits  nonzero syndrome at the next sweep visit, taken as an expiry: an open
                                    entry completes incomplete then (outcome 18, or 19 while MATCHING) and
                                    its timer word is rewritten. TIMER_PARITY + 1, ERROR_FLAGS bit 2. On a
                                    FREE or completed entry the expiry is ignored (outcome 22) and the
                                    error is counted again at every visit. The word is {check bits 19:15,
                                    active 14, start epoch 13:0}, bits 17:0 in the timer bank and bits
                                    19:18 in a separate block (Receive-Steering Image Specification,
                                    section 8.4)
source and tag RAM odd number of    parity error, read by every operation on the message ID until one
                   bits in a byte   writes the word back with new parity and the data as read (an inspect
                                    or a cancelled expiry writes nothing back). SOURCE_TAG_PARITY + 1 for
                                    every such read, ERROR_FLAGS bit 4. The operation proceeds as without
                                    the error. Unless it opens the entry, it sets the entry's
                                    source_tag_error flag (ENTRY_WORD0 bit 29), which stays until the entry
                                    opens again, and the message's completion carries the source and tag
                                    as read with b1 bit 2 set. An error in the tag bytes read before the
                                    match result sets the flag too, and the result then writes the tag
source and tag RAM even number of   not detected. The completion carries the changed source or tag with
                   bits in a byte   b1 bit 2 clear
SRAM word          one bit          corrected in the replay and written, SRAM_CORRECTED + 1
SRAM word          two bits         the replayed packet is dropped and never written, SRAM_UNCORRECTABLE
                                    + 1, ERROR_FLAGS bit 3. It was acknowledged when parked, so the message
                                    completes incomplete at its timeout
park next table    one bit (next    the walk ends at that slot, which is released unread. Its packet is
                   slot, written    not replayed, and neither REPLAY_SKIPPED nor PARKED_FREED counts it.
                   or parity bit)   The slots walked before it are replayed or released as usual. The
                   of a chain slot  sweep then releases every slot behind it whose park completed,
                                    NEXT_RELEASED + 1 for each. A slot behind it whose park was lost, or
                                    whose header flit holds an uncorrectable word, stays in SLOTS_IN_USE
                                    until a core reset. NEXT_ERRORS + 1, ERROR_FLAGS bit 5. No packet of
                                    another chain is replayed. A replayed message
                                    misses the packets of that slot and the slots behind it, acknowledged
                                    when parked, so it completes incomplete at its timeout (OPEN_MATCHED
                                    expired) and its message done is timed out. A released message has
                                    already timed out. PARK_STATUS bit 10 is set from the error until the
                                    sweep ends, and replay and release requests wait until the walk's
                                    slots are free and the sweep has started
park next table    one bit of a     the slot is offered as usual. The released slots behind it are never
                   released slot    offered again and stay in SLOTS_IN_USE until a core reset, so no slot
                                    in use is offered twice. NEXT_ERRORS + 1, ERROR_FLAGS bit 5
park next table    two bits         not detected. A next slot changed to name its own slot ends the chain
                                    there, so the slots behind it are neither replayed nor released,
                                    SLOTS_IN_USE keeps them until a core reset, and the message completes
                                    incomplete at its timeout. Any other change of the next slot sends the
                                    walk into the slot it names, another chain's or a free one, and
                                    replays or frees it, which this release does not bound. A written bit
                                    cleared with another bit makes the replay skip and release the slot
                                    as never written (REPLAY_SKIPPED + 1), and the message completes
                                    incomplete at its timeout. A written bit set with another bit on a
                                    slot whose park was lost makes the replay read what the slot holds,
                                    which this release does not bound
================== ================ ========================================================================

A next-table error has two further outcomes. A bad entry found while a sweep
runs ends its walk as in the table, but the slots behind it are not swept and
stay in SLOTS_IN_USE until a core reset. A park with the broken chain's message
ID and generation, admitted while the sweep runs, stops the sweep, and the
slots it has not reached stay in SLOTS_IN_USE until a core reset. Such a park
follows only an uncorrectable steering entry of that message rewritten as
FREE.

