=========================================
Receive-Steering Image Specification
=========================================

1 Design
========

The image steers the packets of multi-packet messages from two fabric ports
into host memory on the LFE5U-85F (CABGA554, speed grade 7) of an HPC NIC
adapter. Each fabric port delivers packets in any order and sometimes twice.
The header packet of a message (packet index 0) is matched against the posted
receives of one of eight host endpoint contexts, and the result is written into
the steering table, an 8,192-entry table indexed by message ID. Every other
packet of the message finds its buffer there and is written at its own offset
by a host write. A packet that arrives before its header has been matched is
parked in external SRAM and replayed afterwards. When every packet has been
written, a completion is sent to the host. A timer started by the first packet
completes the message as incomplete when it expires, and later packets of it
are discarded.

The steering work is done in the 75 MHz core domain on a 128-bit path, one
16-byte flit per cycle. The fabric links, the host link and the SRAM run in
their own clock domains and meet the core through asynchronous FIFOs with gray
pointers. The units are listed in the following table.

============== ================================================================ =========================
Unit           Function                                                         Clocks
============== ================================================================ =========================
fabric_rx      deserializer, alignment, CRC, link sequence, receive FIFOs       fab0/fab1, core
fabric_tx      acknowledgments, credits, retransmit requests                    fab0/fab1, core
ingress        packet arbitration of headers, data and replays                  core
steer          steering table, duplicate bitmap, timer, completions             core
match_engine   eight contexts' posted receives, overflow rings                  core
park           slot allocation, chains, replay, SRAM controller                 core, sram
host_tx        host queue, byte packing                                         core, host_tx
host_rx        command decode, register bus                                     host_rx, core
stats          counters, histograms, trace                                      core
============== ================================================================ =========================

The top-level ports, registers and resets are specified in the Receive-Steering
Image Interface. This document fixes the formats, the protocol and the budgets.

2 Clocks
========

2.1 Clock plan
--------------

The board supplies a 100 MHz reference on the URC PLL input pair. Each fabric
port and the host receive link forward an 85.714 MHz clock, 600 Mb/s divided by
7. All four PLLs are used, with the settings in the following table. The output
frequency is the input frequency times CLKFB_DIV / CLKI_DIV, with feedback from
CLKOP, and the VCO runs at CLKOP times CLKOP_DIV.

======== ============================ ======== ========= ========= ======= ============================================
PLL      Input                        CLKI_DIV CLKFB_DIV CLKOP_DIV VCO     Outputs
======== ============================ ======== ========= ========= ======= ============================================
ULC      fab0_rx_clk, 85.714 MHz      2        7         2         600 MHz CLKOP 300 MHz fab0_eclk
LLC      fab1_rx_clk, 85.714 MHz      2        7         2         600 MHz CLKOP 300 MHz fab1_eclk
URC      ref_clk, 100 MHz             1        3         2         600 MHz CLKOP 300 MHz host_tx_eclk, CLKOS 75 MHz
                                                                           core_clk (DIV 8), CLKOS2 120 MHz sram_clk
                                                                           (DIV 5), CLKOS3 120 MHz capture clock (DIV 5)
LRC      host_rx_clk, 85.714 MHz      2        7         2         600 MHz CLKOP 300 MHz host_rx_eclk
======== ============================ ======== ========= ========= ======= ============================================

The phase-detector inputs are 42.857 MHz for the forwarded clocks and 100 MHz
for the reference, and every VCO runs at 600 MHz. Each 300 MHz edge clock
drives its ECLKSYNCB and a CLKDIVF dividing by 3.5, which gives the 85.714 MHz
word clocks fab0_clk, fab1_clk, host_tx_link_clk and host_rx_link_clk. The
SRAM domain clock is named sram_bus_clk in the RTL. The phase of the
capture clock is fixed in the Clock and Reset Plan. The fabric clocks drift
against each other and against the host clocks, so every crossing is
asynchronous.

2.2 Clock monitor
-----------------

Each forwarded clock pin also clocks a 3-bit counter in its own small domain,
ahead of the PLL. The counter's most significant bit toggles every 8 edges and
is sampled by the core through two flip-flops. A port is marked down when the
bit has not toggled for 64 core cycles (0.85 us, about 9 toggle periods) or
when its PLL drops LOCK. It is marked alive again when a 1,024-cycle window
counts 144 to 149 toggles, against 146.3 expected (85.714 / 8 MHz over
13.65 us). The windows run back to back and are not restarted when a clock
returns, so the window in which a stopped clock returns counts only the part
after its return. The check therefore holds only for a returning clock within
2% of its rate. A faster clock, whatever its rate, can count 144 to 149 in
that part and bring the port up (a clock 3% fast counts 150 or 151 in a full
window), and a clock more than 2.3% slow never reaches 144. Once the port is
up its rate is not checked again. The clock_alive bit then shows the result
of each later window, and the port goes down only when its clock stops for 64
core cycles, its PLL drops LOCK, or its enable or reset is written. The
monitor looks at the pin because a PLL whose input stops keeps running off
frequency, so a monitor on its output would see neither the loss nor the
return. The port reset sequence that follows is given in the Receive-Steering
Image Interface, section 4.

3 Fabric receive link
=====================

3.1 Word format
---------------

Each fabric port receives a forwarded clock and six data lanes at 600 Mb/s,
7 bits per lane per fab_clk cycle, which is 3.6 Gb/s raw. The 42-bit word is
{lane5[6:0], lane4[6:0], ..., lane0[6:0]}, and bit 6 of each lane is first in
time. Bits 41:40 are the framing and bits 39:0 the payload, whose bytes b0 to b4
are payload[39:32] to payload[7:0]. The framing codes are given in the
following table.

======= =============== ==============================================================
Framing Word            Payload
======= =============== ==============================================================
00      control         0 is idle, the training pattern is training, any other value
                        is a control error, counted and ignored
01      start of packet zero
10      data            five body bytes b0 to b4
11      end of packet   {seq[7:0], crc[31:0]}
======= =============== ==============================================================

The training word is {6{7'b0001111}}. Its framing bits are 00, so it is a
control word.

3.2 Training and word alignment
-------------------------------

After its reset the receive half pulses ALIGNWD of a lane's IDDR71B, waits 4
cycles and looks again, until the lane shows 7'b0001111 for 16 words in a row.
The lane is then aligned, and the port is aligned when all six are. A lane
needs at most 6 slips, so alignment takes at most 6 x 4 + 7 x 16 = 136 cycles
(1.6 us). The peer sends training words until it receives non-training words on
our transmit link, and our transmit link sends training words until the
receive half is aligned. Lane skew on the board must stay below one bit
period, because every lane is aligned to the same pattern.

3.3 Packets
-----------

A packet is a start word, the body in data words, and an end word. The body is
the 16-byte packet header, then for a header packet the 16-byte match header,
then 0 to 256 payload bytes, sent 5 bytes per data word with the last word
padded with zero bytes. A packet with a body of B bytes takes
ceil(B / 5) + 2 link words. Idle words may appear between packets but not
inside one.

The CRC is the IEEE 802.3 CRC-32 (reflected, initial value 0xFFFFFFFF, final
exclusive-or 0xFFFFFFFF) over every data-word byte in order, b0 first,
including the pad. The link sequence is 8 bits per port and is incremented by
the sender for each new packet.

The receiver holds the expected sequence E, which is 0 after the port reset.
The outcome of each end word is given in the following table.

=================================================== ============================================================
Packet                                              Outcome
=================================================== ============================================================
good CRC, seq = E, room in its pool                 committed, E := E + 1
good CRC, seq = E, no room                          discarded, counted as a credit overrun, E unchanged
good CRC, (seq - E) mod 256 in 1 to 127             discarded, retransmit request for E
good CRC, (seq - E) mod 256 in 128 to 255           discarded as an old copy, no request
bad CRC or malformed framing                        discarded, retransmit request for E
=================================================== ============================================================

Malformed framing is a start word inside a packet, a data or end word outside
one, or a body whose length disagrees with its packet header (16, plus 16 for
a header packet, plus the payload length, in ceil(B / 5) data words). Each
such word is one framing error: a start word inside a packet discards the
packet it cuts, every data word and the end word of a packet that lost its
start word count one each, and an end word whose body length disagrees counts
one. A packet without its start word and with D data words therefore counts
D + 1 framing errors. A bad CRC counts one CRC error at the end word.

The link takes the payload length that the packet header gives, 0 to 511, and
does not apply the limit of section 5.1. A packet with a payload_len above 256
whose body agrees with it is therefore committed and E advances. Steering then
drops it as a protocol error (outcome 10 of section 8.2), so it gets no
acknowledgment.

After a retransmit request the receiver sends no further request until a
packet with sequence E commits or 4,096 fab cycles (47.8 us) pass, after which
it asks again. The sender goes back to E and resends from there.

3.4 Receive FIFOs and credits
-----------------------------

A committed packet is stored as flits of 16 bytes: flit 0 the packet header,
flit 1 the match header of a header packet, then the payload 16 bytes per flit
with the last flit padded with zero. A packet of P payload bytes takes
1 + (1 for a header packet) + ceil(P / 16) flits, so at most 18 for a packet
within the limits of section 5.1 and 34 for a payload_len of 511. Steering
stores at most 16 payload flits of a packet, and only a protocol error carries
more. Header packets go to the header FIFO of 64 flits (LUT RAM) and other
packets to the data FIFO of 512 flits (EBR). Each FIFO carries a last flag per flit and crosses from
fab_clk to core_clk with gray pointers. The write pointer moves only when the
end word is good, so the core never sees a bad or partial packet.

Credits count flits, in two pools of 64 header flits and 512 data flits. The
sender sends a packet only while it holds credits for all its flits in that
packet's pool. When the port comes up, the transmit link grants 64 header
flits and 512 data flits (two messages of 256, since one message grants 1 to
511). As the core reads packets, the freed flits are returned in credit
messages, which carry the count freed since the last message of that pool and
the last committed sequence, E - 1 modulo 256. Before the first packet commits
after the port reset the last committed sequence is therefore 255.

A discarded packet is rewound out of its FIFO and never read, so the receiver
returns no credit for it, and the sender takes the credits of a discarded
packet back itself. When it goes back to E for a retransmit request, every
packet that it sent from E onwards before the go-back has been or will be
discarded, because the receiver stays at E until E commits, so the sender takes
back the credits of all of them before it resends. A copy whose sequence is at
or before the last committed sequence of a later credit message was discarded
as an old copy, and its credits are taken back then. This relies on the sender
going back within the receiver's request hold-off of 47.8 us, so that a
request never names a sequence that has already committed (assumed for the
fabric's senders). A sender that keeps this rule holds the whole pools, 64
header and 512 data flits, once no packet is in flight and the receiver has
returned the flits it freed.

4 Fabric transmit link
======================

Each port sends a forwarded clock and two data lanes, a 14-bit word
{lane1[6:0], lane0[6:0]} per fab_clk cycle, bit 6 first. The transmit link
runs on its own port's recovered clock, so a port whose clock stops loses only
its own two directions. It sends {2{7'b0001111}} while its receive half is not
aligned or the port is in reset. Otherwise every message is two words. Bit 13
is 1 in the first word and 0 in the second, and the message is
msg[25:0] = {first[12:0], second[12:0]}. The messages are given in the
following table.

============ ======================== ====================================================================
msg[25:24]   Message                  Fields
============ ======================== ====================================================================
00           idle                     zero
01           packet acknowledgment    [23:11] message ID, [10:6] generation, [5:0] packet index
10           message done             [23:11] message ID, [10:6] generation, [5:1] zero, [0] timed out
11           link control             [23:22] 00 data credit or 01 header credit with [21:13] flits
                                      granted (1 to 511) and [7:0] last committed sequence, 10
                                      retransmit request with [7:0] expected sequence, 11 reserved
============ ======================== ====================================================================

A retransmit request is sent before credits, credits before message-done
messages from the keeper (below), and those before the acknowledgment queue.
Acknowledgments and the other message-done messages wait in an EBR queue of
512 per port. A push towards a port that is down is discarded, so the core
never stalls on a dead port. A push that finds the queue full is discarded
too, and the queue then discards every push until 32 places are free again.

Steer keeps acknowledgments and message-done messages in two queues, because
one operation can push both, and a waiting message done leaves ahead of every
waiting acknowledgment. Steer records whether the port is up as an operation
pushes its messages, and a message towards a port that was down then is
discarded as it leaves. A discard for a full acknowledgment queue lasts until
32 places are free, longer than steer's 16 waiting messages take to leave. A
message done and the acknowledgment pushed with it are therefore either both
discarded or both queued in that order. A port that goes down
between the two can therefore discard the acknowledgment of a completing packet
whose message done has left. The sender then resends that packet, which finds
DONE and brings the acknowledgment and the message done again (outcome 9 of
section 8.2). The reverse order could discard a message done whose
acknowledgment had left, and the sender, holding every acknowledgment, would
never resend a packet of the message and never learn that its ID is free.

An acknowledgment is sent on the port that delivered the packet, for every
accepted, duplicate and straggler packet. A message done is sent when the entry
reaches DONE, or reaches TIMED_OUT with no park in flight, and is repeated for
every later packet of that generation. It goes to the port that delivered the
completing packet or the header, behind which that packet's acknowledgment
leaves. A message done that a replay or the timer brings has no
acknowledgment behind it, so it goes to the keeper. An expired match result
(outcome 15 of section 8.2) is a timer completion, so its message done goes to
the keeper too, with the result or, with parks in flight, with the last park
done. The sender reuses a message ID only after its message done.

The keeper holds each such message done on core_clk until a port has sent
it. A port can send while it is up and its transmit link is past training,
a state that a two-flop synchronizer carries to core_clk. Being up is not
enough, because port_control marks a port up before its receive half is
aligned, and the transmit link sends training words only until it is. The
keeper hands every message it holds, oldest first, to each port that can
send. That port's transmit link queues them in a kept queue of 16 places in
LUT RAM and sends them ahead of its acknowledgment queue. The two ports take
the keeper's read port on alternate core cycles. The transmit link counts
the kept messages whose second word it has sent, and a Gray synchronizer
carries the count to core_clk. For each port the keeper counts the messages
handed over in the scale of that sent count, and it frees a message once
either port's count has passed it for at least 128 core cycles (1.7 us).
The wait covers the 64 core cycles in which the clock monitor finds a
stopped clock (section 2.2), so a message sent in the last words before a
port's clock stops is not taken as delivered. At most 14 messages are handed
to a port and not yet counted as sent, so the kept queue never fills.

A port that stops sending while it stays up keeps the messages it was handed
in its kept queue and sends them once it can send again. Its count then
passes only positions that are already free, so it frees nothing. Meanwhile
the other port, if it can send, has been handed the same messages and frees
each of them on its own count within the lifetime given below, so a stalled
port holds back no message and no time-out is needed to leave it. A port that
goes down loses its kept queue, and its count restarts at zero before it is
up again. When no port can send, the first port that can is handed every
held message.

A message done can therefore reach the sender more than once. While both
ports can send, each kept message done normally leaves on both, and a port
that goes down shortly after sending one leaves it to be handed again. A
repeat is harmless, because the sender already receives a repeated message
done for every later packet of a completed generation (outcome 9 of section
8.2), and every message done carries its generation. Assumed: a sender acts
on a message done only when its generation is the current one of its ID, so
a repeat never frees a newer use of the ID.

The keeper holds 64 messages in LUT RAM. With a port able to send, a message
stays in it from its push until it is freed for at most 14 fab_clk cycles on
the port (5 for the crossing into the kept queue, 1 for a message already on
the wire, 4 for a retransmit request and a credit message ahead of it, 2 for
its own words and 2 for the count and Gray registers) and 264 core cycles (3
for the handover with the wait for the port's turn, 3 for the count's
synchronizer and register, up to 255 for the wait, 1 for the sent position
and 2 for the free, which is found in one cycle and applied in the next),
3.68 us in all. Replay and timer completions arrive at most 1.3 M times/s per
port (below), 2.6 M/s from both ports, which keeps 9.6 messages in the
keeper. Its 64 places carry 64 / 3.68 us = 17.4 M/s, 6.7 times that rate and
91% of the peak message rate of section 11.1, 19.05 M/s.

With both ports able to send, the slower one must be handed a message before
the faster one frees it, or the message leaves on one port only. Apart from
retransmit requests, a port sends a kept message at least every 4 fab_clk
cycles (21.4 M/s) and at most every 2 (42.86 M/s). Over the 64 messages that
the keeper holds, the slower port therefore falls behind by at most
64 / 21.4 M/s - 64 / 42.86 M/s = 1.49 us, which is less than the 1.7 us wait.

Replayed packets, match results, park dones and timer expiries, the operations
that can bring such a message done, enter the pipeline only with a keeper
place reserved, as for every other queue (section 8.5), so when the keeper is
full they wait. The keeper frees places only through a port's transmit link,
which depends on no core unit, so the wait cannot deadlock. While no port can
send, the keeper fills and those operations wait, and the timer sweep stops
behind its waiting expiry. No packet arrives then, and headers, which need no
keeper place, still pass. Once a port can send it frees at least 64 messages
every 3.68 us.

The epoch counter runs on while the sweep stands (section 8.4), so the
entries not yet visited keep ageing. When the sweep moves on, an entry whose
age has reached 16,384 epochs reads as its age modulo 16,384. It expires at
that visit if the reduced age is at least TIMEOUT, and otherwise TIMEOUT
minus the reduced age epochs later. Every entry therefore expires within
TIMEOUT + 1 epochs of the sweep moving on, and one whose age wrapped expires
16,384 epochs (1.79 s) later than its age alone would give. For example, with
TIMEOUT at 9,155 epochs (1.0 s), more open messages than the keeper holds and
both ports down for 2.0 s (18,310 epochs), the entries not yet visited read
1,926 epochs when a port returns. They expire 7,229 epochs (0.79 s) later,
2.79 s after their first packets. No completion is lost.

Transmit messages carry no check code, so a bit error in the words of a
message done reaches the sender unchecked and the message done is lost. A
flipped ID or generation bit can also give the sender a message done for
another of its open messages. The loss is a limit of the link. It holds for
every message done from the acknowledgment queue, which leaves once on one
port, and for a kept message done while only one port can send. With message
dones taking 9.52 M x 28 bits/s of a port's link and an assumed bit error
rate of 10^-12, one is hit about every 1.0 h per port. A port whose transmit
pairs fail while its receive pairs work also loses every kept message done
while it is the only port that can send, because its link counts each of them
as sent.

The message done and the message's completion leave through different
queues, the first towards the fabric and the second through the host queue
of section 6.4, so their order at the pins is free. A message done can reach
the sender while the completion still waits in the host queue, for example
under host back-pressure. The completion always follows the last write of its
message.

The link carries 42.86 M messages/s. A port sends one acknowledgment per
packet and one message done per message. It sends a credit message once 2
header flits or 16 data flits are owed, or once flits have been owed for 63
fab cycles without one, and at most one in every 4 fab cycles. A credit
message carries every header flit owed, or else up to 256 data flits, so one
that 16 data flits trigger can carry a single header flit. A packet can take
several credit messages while the core reads it (a 2,048-byte message of
eight packets takes about 13). At full rate a port therefore sends at most one
credit message per 2 header flits and two per 16 data flits. The worst case is
single-packet messages of 1 to 4 bytes, 9.52 M/s per port of 3-flit header
packets with up to 1.5 credit messages each, which gives 9.52 M x 3.5 =
33.3 M messages/s (77.8%). Packets shorter than 256 bytes can only end a
message, so replay and timer completions arrive through the keeper at most
1.3 M times/s per port. Each port that can send carries the kept message
dones of both ports, so no mix exceeds (33.3 + 2.6) / 42.86 = 83.8%.

5 Packet formats
================

5.1 Packet header and match header
----------------------------------

Flits are 128 bits with byte 0 in bits 127:120. The packet header, flit 0 of
every packet, has the fields given in the following table.

========== =========== ======================================================
Bits       Field       Meaning
========== =========== ======================================================
127:115    msg_id      message ID (13 bits)
114:110    gen         generation (5 bits)
109:104    pkt_index   packet index, 0 for the header packet
103:97     pkt_count   packets in the message, 1 to 64
96:94      context     host endpoint context
93:85      payload_len payload bytes, 0 to 256, 256 except in the last packet
84:69      source      sending endpoint
68:0       reserved    zero
========== =========== ======================================================

The match header, flit 1 of a header packet, has the fields given in the
following table.

========== =========== ======================================================
Bits       Field       Meaning
========== =========== ======================================================
127:112    source      sending endpoint, equal to the packet header's
111:96     tag         message tag
95:81      msg_length  message bytes, 0 to 16,384
80:0       reserved    zero
========== =========== ======================================================

Packet i carries message bytes 256 i to 256 i + 255, so pkt_count is
ceil(msg_length / 256), or 1 for an empty message, and a message is at most 64
packets. The header packet of a single-packet message carries the whole
message, so its payload_len must equal msg_length. A packet whose fields break
these rules, or disagree with the open entry's context and packet count, is a
protocol error (outcome 10 of section 8.2).

5.2 Message ID and generation
-----------------------------

The 13-bit message ID indexes the 8,192 steering entries. The 5-bit generation
tells a new use of an ID from an old one. It is compared modulo 32. The
difference (packet generation minus entry generation) mod 32 is 0 for the same
message, 1 to 15 for a newer message and 16 to 31 for an older one, whose
packets are stale stragglers.

The width is derived from figures of the fabric that are assumed here and
marked so. Assumed: a packet lives at most 1 ms in the fabric. Assumed: a
sender reuses an ID only after its message done and allocates IDs round-robin,
so an ID comes back at the earliest after 8,192 messages, which is 430 us at
the peak rate of 19.05 M messages/s. A straggler is then at most
ceil(1 ms / 430 us) = 3 generations old, and 5 bits classify it correctly up to
15 generations, 15 x 430 us = 6.4 ms.

6 Host transmit link
====================

6.1 Word format
---------------

The host transmit link has a forwarded clock and twelve data lanes. The 84-bit
word {lane11, ..., lane0}, bit 6 first, is 4 framing bits f = word[83:80] and
ten payload bytes b0 to b9, b0 = word[79:72]. Transactions are packed as a
byte stream with no gaps. The framing codes are given in the following table.

========= ======================================================================
f         Meaning
========= ======================================================================
0         no transaction starts in this word
1 to 10   a transaction starts at byte f - 1, bytes before it end the previous one
15        idle word, payload zero
11 to 14  reserved, never sent
========= ======================================================================

Every transaction is at least 10 bytes, so at most one starts in a word.
Filler bytes of 0x00 are sent between transactions only when no transaction is
ready. While the host link is down the raw pattern {12{7'b0001111}} is sent.
It decodes as f = 1 with b0 = 0xE3, opcode 14, which no transaction uses, so
the host cannot take it for a transaction. The link rate is 857.1 MB/s.

6.2 Transactions
----------------

Fields are big-endian, b0 first. The transactions are given in the following
table.

====== ==================== ======== ==================================================================
Opcode Transaction          Bytes    Fields
====== ==================== ======== ==================================================================
1      host write           10 + len b0[3:1] context, {b0[0], b1} length (1 to 256), b2 to b7 address,
                                     {b8, b9} {msg_id, 3'b000}, then len data bytes
2      completion           20       section 6.3
3      register read data   10       {b1, b2} register address, b3 to b6 data, rest zero
4      post refused         10       b0[3:1] context, {b1, b2} cookie, rest zero
5      post credit          10       b0[3:1] context, b1 count (1 to 255), rest zero
6      overflow ring empty  10       b0[3:1] context, {b1, b2} {msg_id, 3'b000}, rest zero
====== ==================== ======== ==================================================================

The opcode is b0[7:4]. Bits of b0 not named are zero.

6.3 Completion
--------------

A completion is 20 bytes with the fields given in the following table.

========== =============================================================================
Bytes      Field
========== =============================================================================
b0         {4'h2, context[2:0], 1'b0}
b1         {complete, timed_out, unmatched, unexpected, truncated, source_tag_error, 2'b00}
b2, b3     {msg_id[12:0], 3'b000}
b4         {gen[4:0], 3'b000}
b5, b6     cookie, or the overflow slot index for an unexpected message
b7, b8     length, 15 bits in b7[6:0] and b8, b7[7] zero
b9         packets written, 7 bits in b9[6:0]
b10, b11   source
b12, b13   tag
b14, b15   reserved, zero
b16 to b19 payload checksum, reserved and zero in this release
========== =============================================================================

The contents of each kind of completion are given in section 8.3.

6.4 Host queue and back-pressure
--------------------------------

Every host transaction leaves through one in-order host queue. The queue
admits a transaction when the transaction and the bytes already held, counted
from the byte on the wire, fit in 420 bytes. A transaction from steer is
admitted as host_tx takes its first beat, and host_tx is ready for a first
beat only while a 266-byte write, the largest transaction, fits. host_tx's
front register therefore holds only admitted transactions. Match engine
events and register read data are admitted as they enter the queue, ahead of
the front register's transaction. An event that meets an open input needs
room for itself and a 266-byte write, because both can be admitted in the
same cycle, and register read data always need that room.

Steer holds two requests, the current one, whose transactions are sent, and
the next one in an ahead register. Steer commits a normal write of two beats
or more to the queue order when host_tx takes its first beat, and any other
request when its first beat enters steer's host queue register. A matched
header's write that arrives before then goes ahead of it, from the current
register or the ahead register, and the normal request is taken from the
normal queue again afterwards. A first beat that waits untaken in steer's host
queue register is withdrawn for this. A beat accepted into that register in
the cycle the matched write arrives is withdrawn in the next cycle unless
host_tx takes it then. The last beat of a write is never withdrawn, because
its packet buffer is released as the beat is accepted. A matched header's
write in the ahead register is never displaced, so matched writes keep their
own order, and the ahead register takes no matched write while the current
request is not committed. A matched header's write can therefore wait in
steer behind the completion of an admitted write (20 bytes) or behind one
committed request of one write beat, a 16-byte write and its completion
(46 bytes, 54 ns of link). A completion enters after the last write of its
message, so it never overtakes its data.

The steering unit reads a write's payload at one 16-byte flit per core cycle,
1,200 MB/s against the link's 857.1 MB/s, and park reads of the payload store
wait while a write is read. Once a write's first beat is offered, every later
beat is offered in the cycle after the one before is accepted. The ahead
request's payload is read into the same four-beat queue as soon as the
current write's last flit has been read, and a displaced ahead request gives
up only its own beats. The ahead request's first beat is therefore offered in
the cycle after the current request's last transaction is accepted, except
that a request needs 4 cycles from entering the ahead register to its first
beat. With host_tx ready in every cycle, the host engine takes the core
cycles per request given in the following table, measured by the unit
testbench output_tb.

================================================ ============ ====================
Request                                          Write beats  Core cycles each
================================================ ============ ====================
write and completion, 1 to 16 bytes              1            2.5 (2 and 3 in turn)
write and completion, 17 to 256 bytes            B = 2 to 16  B + 1
write alone, 1 to 16 bytes                       1            2
write alone, 17 to 256 bytes                     B = 2 to 16  B + 1
completion or overflow empty alone               0            1
================================================ ============ ====================

A single-packet message of 1 to 16 bytes thus leaves steer at 30.0 M/s, and
the host engine is never the limit of the rates of section 11.1. host_tx starts
a transaction on the wire when all of it is held, when its second 20-byte entry
is in the packer's chunk queue, or when that entry waits at the queue output
and the third has crossed. The entries then arrive 16 bytes per 13.3 ns while
the link sends 20 bytes per 23.3 ns, so the packer never runs out of bytes
inside a transaction, whatever the phase of the two clocks.

The admission limit covers the loop from admission to the wire and back. A
transaction admitted into an empty queue reaches the packer's output register
within 10.1 words (118.2 ns in tb_host_tx at ce7e545), 1.1 of them in the
front register, and the bytes sent reach the count 4 to 6 words after they
leave. A 266-byte write is therefore admitted with 86 to 114 bytes still to be
sent, and back-to-back maximum writes keep every word of the link busy. The following table gives the share
of words carrying data and the bytes still to be sent at each admission with
back-to-back 266-byte writes, over six phases of the two clocks, measured by
make link-admission-table at ce7e545.

============== ====================== ==========================
Admission      Words with data        Bytes left at admission
============== ====================== ==========================
320 bytes      75.0%                  0 to 6
400 bytes      96.4% to 96.5%         66 to 86
420 bytes      100%                   86 to 112
============== ====================== ==========================

The host stops the link with XOFF on host receive. After XOFF is decoded,
host_tx finishes the transaction in progress, sends filler to the end of that
word, and then sends idle words until XON. The host must accept 40 words after
it sends XOFF. The skid is 3 host_rx cycles to deserialize, 1 to decode, 3
host_tx cycles to cross and 4 more in the packer and serializer, during which a
new transaction may start, then the rest of that transaction, at most 27 words
for 266 bytes. That is 11 + 27 = 38 words, 2 within the limit.

Host receive passes host_tx a stop level that is XOFF, or the host link down at
host receive, from one register on host_rx_clk. A host_rx reset ends XOFF and
the link together, and host_tx sees the link go down only after its crossing
through the core, so the stop keeps the packer from starting a transaction in
between. While the link is up the stop follows XOFF in the same cycle, so the
skid above is unchanged.

The register block answers a read 4 core cycles after it receives it.
Register read data transactions enter the queue at least 448 core cycles apart,
which is 512 host transmit words, and only while the queue holds at most 144
bytes.
They use at most 10 bytes in 5,120, or 0.2% of the link. Post credits and
register read data still queued when the host link goes down are dropped
(Receive-Steering Image Interface, section 4.3).

6.5 Release and host_tx reset
-----------------------------

An entry stays in the host queue until its transaction is released. A
transaction is released when the word that carries its last byte is loaded
into host_tx's output register, and the entries of one transaction are
released together, in queue order. A post credit or register read data
transaction that the packer drops is released as it is dropped. The falling-edge
retiming register and the ODDR71B gearboxes behind the output register are reset
only with the host transmit gearing, at power-up and on URC lock loss, and both
are core resets. A released transaction therefore always leaves the pins whole,
and a transaction whose last word has not entered the output register can still
be cut.

host_tx keeps the released pointer of the host queue in host_tx_clk beside the
read pointer. The core side counts the entries up to the released pointer as
held. host_tx takes its reset through two flip-flops on host_tx_clk, so the
reset acts on a clock edge. The word loaded at that edge is the last one sent,
and the output register holds training words from the next edge on. The core
reset reaches the link half through two flip-flops too, with no asynchronous
path, and the output register takes both resets as synchronous resets. It
therefore changes only at a rising edge of host_tx_clk, and the retiming
register never samples a word in change, which the host could otherwise take
as real because the link carries no check code. A power reset (board reset or
URC lock loss) stops host_tx_clk until after the core reset has ended, so the
core reset's two flip-flops are also set asynchronously by the host transmit
gearing reset, taken two core cycles late so that the divider has already
stopped the clock. They are released while the edge clock is still stopped,
and they start set at power-up. The link half is then reset while its clock
is stopped and stays reset for the first edges after the clock returns. The
packer,
the chunk queue and the read side of the host queue are then reset, and the read
pointer restarts from the released pointer. The released pointer, the write side
of the queue, the front and skid registers and the admission's count are reset
only by a core reset, so the core side keeps its transactions through a host_tx
reset. The host link goes down with the reset (Receive-Steering Image Interface,
section 4.3), so while host_tx is in reset the core side takes post credits and
register read data and drops them, and a transaction from steer waits.

After the reset every transaction that was not released is sent again, whole and
in queue order, starting with the one that the reset cut. The host discards the
cut copy when it sees the training words, so it receives each transaction whole
exactly once. Post credits and register read data of the earlier link session
are dropped as in section 6.4. A core reset clears both halves, and every
transaction in the host queue is then lost with the messages.

The bytes sent return to the core side as each word is loaded into the output
register, as in section 6.4, so the admission loop is unchanged. The link half
also counts the bytes loaded since the last release. After a reset, the
transactions sent again repeat those bytes first, and the repeated bytes are not
counted again, so each admitted byte is counted exactly once. At most one
transaction is loaded and not released at a time, so fewer than 266 bytes are
ever skipped.

The released pointer can advance by up to 14 entries at once, so the pointer
that crosses to the core side steps towards it one entry per host_tx_clk
cycle, and its Gray code changes one bit at a time. The core side counts an
entry from its write until that pointer passes it, one host_tx_clk register
and four core_clk registers later (6.7 words with the phase of the two
clocks). A released 266-byte write takes 14 cycles to step out, one per word
of the transaction after it, and each of those words returns 10 bytes to the
admission count. With a 266-byte write on the wire for w words, the count is
therefore at most 14 - w entries of the write before it, the write's own 14,
and (420 - 266 + 10w) / 10 entries of 10-byte transactions, 43 whatever w,
plus 3 for the 2.7 words by which the crossing lags the 4 words of the bytes
sent. The 46
entries stay below the 62 at which the core side stops writing entries, which
would stall a write that the packer has already started.

7 Host receive link
===================

7.1 Word format
---------------

The host receive link has a forwarded clock and three data lanes. The 21-bit
word is {lane2, lane1, lane0}, bit 6 first. Bit 20 is 1 in the first word of a
command, which carries the opcode in bits 19:16 and data in bits 15:0.
Continuation words carry data in bits 19:0. Fields are packed big-endian into
the data bits in order. The training word is {3{7'b0001111}}, and alignment
follows section 3.2 with three lanes. The commands are given in the following
table.

====== ======================= ===== ===========================================================================
Opcode Command                 Words Fields
====== ======================= ===== ===========================================================================
0      idle                    1     none
1      XOFF                    1     none
2      XON                     1     none
3      post receive            6     context 3, source 16, tag 16, source wildcard 1, tag wildcard 1,
                                     buffer address 48, buffer length 15, cookie 16 (116 bits)
4      register write          3     address 16, data 32, zero 8
5      register read           1     address 16
6      overflow slot return    3     context 3, slot address 48 (low 14 bits ignored), zero 5
====== ======================= ===== ===========================================================================

Opcodes 7 to 15, a continuation word outside a command and a first word
inside one are command errors. The broken command is dropped and counted, and
a first word starts a new command. Training words outside a command are
ignored without being counted, because the host's last training words arrive
after the link has come up. A command in progress when the host link goes
down is dropped without a count, and host receive takes no word of it from
the training words that follow, so a training word never completes a command
cut by a link restart.

7.2 Posts and credits
---------------------

A post waits in its context's queue of 16 until the match engine takes it.
Posts are flow controlled by post credits, 16 per context. When the host link
comes up, the match engine grants each context 16 minus the posts waiting in
its queue by post credit transactions, and each post that leaves its queue,
accepted or refused, returns one credit. The count field lets credits be
combined, and the engine combines those that accrue while an earlier credit of
the context waits in the host queue. A post that finds its context's queue
full was sent without credit and is dropped and counted. A post cut by the
host link going down is dropped and returns no credit, so the grant at link
up leaves the host holding exactly 16 credits per context.

7.3 Register access
-------------------

A register write takes effect in the core cycle in which the register block
receives it and sends no response. A register read is answered by a register
read data transaction. At most one read may be outstanding. A read received
while one is outstanding is dropped and counted as a command error.

7.4 Post rate
-------------

A post takes 6 words, so the link carries at most 85.714 / 6 = 14.3 M posts/s.
Single-packet messages of 0 to 3 bytes arrive at 19.05 M/s on both ports, so
sustained matching of the shortest messages is bounded by the post rate, and
bursts are absorbed by the 512 receives that each context can hold. A context's
own rate is also bounded by its credits per credit loop. The loop is at most
800 ns in the loaded host queue, 35 ns to the pins, 70 ns for the post and
about 80 ns to cross and enqueue, 0.99 us in all, so the whole link rate needs
14.3 M/s x 0.99 us = 14.2 credits. The 16 credits of a context carry
16 / 0.99 us = 16.2 M posts/s plus the host's own turnaround, so one context
alone can use the whole post rate of the link. The four host receive pairs of
the requirements are the external figure and are kept. The bound is a
property of the link, not of the image.

8 Steering
==========

8.1 Table entry
---------------

The steering table holds 8,192 entries of 144 bits, 135 data bits and 9 SECDED
check bits, in 64 EBRs as a pseudo dual-port RAM. The fields are given in the
following table.

========== ================== =====================================================================
Bits       Field              Meaning
========== ================== =====================================================================
2:0        state              section 8.2
7:3        gen                generation of the message
10:8       context            context of the message
13:11      flags              bit 11 expired during match, 12 unexpected, 13 truncated
61:14      address            buffer address
76:62      limit              min(message length, buffer length)
92:77      cookie             receive cookie, or overflow slot index
99:93      pkt_count          packets in the message
106:100    received           packets written
120:107    chain_head         first slot of the parked chain
121        chain_valid        a parked chain exists and has not been handed to a replay
127:122    parks_in_flight    parks admitted and not yet reported done, 0 to 63
128        source_tag_error   a source and tag parity error was read since the entry opened
134:129    parked             packets parked since the entry opened, 0 to 63
143:135    check              SECDED over bits 134:0
========== ================== =====================================================================

The duplicate bitmap holds 64 bits and 8 SECDED bits per message, in 32 EBRs.
Bit i is set when packet i is written or parked. The timer RAM holds per
message a 14-bit start epoch, an active bit and five check bits, 8,192 x 20 in
9 EBRs (section 8.4). The source and tag RAM holds the message's source (bits
31:16) and tag (bits 15:0) with one parity bit per byte, 8,192 x 36 in 16
EBRs. The source is written when the entry opens and the tag when the header
is matched, because a completion must carry both and the entry has no room for
them. Every operation checks the parity of the word it reads, because any
operation that writes the entry back also rewrites the word with new parity,
and an error checked only by the completion would have been overwritten by
then. An error read by an operation sets source_tag_error, unless the
operation opens the entry and so writes a new source.

The start RAM holds per message bits 16:8 of a 17-bit core-cycle counter,
taken when the entry opens, in 8,192 x 9 bits in 4 EBRs. It is read and
stored together with the entry and serves only the message latency
histogram (Receive-Steering Image Interface, section 3.7). It has no
check bits, because an upset changes one histogram sample and nothing else.

After a core reset the steering table, duplicate bitmap, timer RAM and source
and tag RAM are initialized together, one message ID per core cycle, in 8,192
cycles (109.2 us). Every entry is written FREE with a zero bitmap and timer
word and a zero source and tag with good parity, so the first opening of an
entry reads no parity error.

The state encoding is given in the following table.

===== =============== =============================================================
Code  State           Meaning
===== =============== =============================================================
0     FREE            not used since the core reset
1     OPEN_UNMATCHED  packets have arrived, the header has not been matched
2     MATCHING        the header is in the match engine
3     OPEN_MATCHED    buffer known, packets are written
4     DONE            completed complete, generation kept
5     TIMED_OUT       completed incomplete, generation kept
6, 7  none            read as an uncorrectable entry
===== =============== =============================================================

8.2 Operations and outcomes
---------------------------

Each packet, match result, park done, timer expiry and register inspection is
one operation on the table. The pipeline accepts one operation per cycle, and
operations on one message ID in flight are forwarded between stages, so every
operation sees the result of the one before it. The operation kinds are given
in the following table.

===== ================= ====================================================
Kind  Operation         Issued by
===== ================= ====================================================
0     header packet     ingress, or the hold queue on reissue
1     data packet       ingress, or the hold queue on reissue
2     replayed packet   ingress, from the replay stream
3     match result      match engine
4     park done         park
5     timer expiry      timer sweep
6     inspect           ENTRY_SELECT register write
===== ================= ====================================================

A packet first passes the checks of section 5.1 against itself and, when the
generation is equal, against the entry. A packet that fails them takes outcome
10. The outcome of every operation in every state is given in the following
table as outcome codes. FREE holds no generation, so every packet opens it.
Note (a) applies when parks_in_flight is not zero, and note (b) when the
expired flag is set. An x marks a case that cannot occur, which takes outcome 22.

======================== ==== ============== ========== ============ ==== =========
Operation                FREE OPEN_UNMATCHED MATCHING   OPEN_MATCHED DONE TIMED_OUT
======================== ==== ============== ========== ============ ==== =========
header, equal generation 0    1              2          7            9    9
header, newer generation 0    10             10         10           0    0, (a) 10
header, older generation 0    8              8          8            8    8
data, equal, bit clear   3    4              2          6            9    9
data, equal, bit set     3    7              2          7            9    9
data, newer generation   3    10             10         10           3    3, (a) 10
data, older generation   3    8              8          8            8    8
replayed, equal          x    x              x          6            x    11
replayed, other          x    11             11         11           11   11
result matched           x    x              12, (b) 15 x            x    x
result unexpected        x    x              13, (b) 15 x            x    x
result dropped           x    x              14, (b) 15 x            x    x
park done ok             x    16             16         16           x    16
park done lost           x    17             17         17           x    17
timer expiry             x    18             19         18           22   22
inspect                  20   20             20         20           20   20
======================== ==== ============== ========== ============ ==== =========

The outcomes are defined in the following table. An acknowledgment (ack) goes
to the port that delivered the packet. An entry that opens takes the packet's
generation, context and packet count, clears its bitmap, flags, received count
and chain, starts its timer and records the source.

==== ================ ===================== ===== =====================================================================
Code Outcome          Entry after           Ack   Actions
==== ================ ===================== ===== =====================================================================
0    open and match   MATCHING              later opens, sets bit 0, sends the match request, holds the payload in its
                                                  packet buffer
1    match            MATCHING              later sets bit 0, sends the match request, holds the payload
2    hold             unchanged             none  the packet waits in the hold queue and is reissued after the result
3    open and park    OPEN_UNMATCHED        yes   opens, sets bit i, links the slot as chain head, parks_in_flight 1.
                                                  Without a free slot, outcome 5 and the entry is unchanged
4    park             unchanged             yes   sets bit i, links the slot as chain head, parks_in_flight + 1.
                                                  Without a free slot, outcome 5
5    park full        unchanged             none  dropped, bit i stays clear so that the retransmission is accepted
6    write            OPEN_MATCHED or DONE  yes   sets bit i, received + 1, writes min(P, limit - 256 i) bytes at
                                                  address + 256 i when positive, otherwise none. A packet with fewer
                                                  bytes written than its P is counted truncated, so a 0-byte packet
                                                  never is. A replayed packet is not acked and its bit is not tested.
                                                  When received reaches pkt_count, completes (DONE) and sends message
                                                  done
7    duplicate        unchanged             yes   dropped
8    straggler        unchanged             yes   dropped
9    straggler, done  unchanged             yes   dropped, message done repeated unless parks_in_flight is not zero
10   protocol error   unchanged             none  dropped
11   replay dropped   unchanged             none  replayed packet of a timed-out message, or of an older generation
                                                  after the ID was reused, dropped and never written
12   matched          OPEN_MATCHED or DONE  yes   records address, limit, cookie, truncated flag and tag, writes the
                                                  header payload as outcome 6 with received 1. Completes when
                                                  pkt_count is 1, otherwise starts the replay when chain_valid is set
                                                  and parks_in_flight is 0
13   unexpected       OPEN_MATCHED or DONE  yes   as 12 with the overflow slot as buffer (limit min(length, 16,384)),
                                                  the slot index as cookie and the unexpected flag
14   overflow empty   OPEN_UNMATCHED        none  clears bit 0, discards the header payload, sends the overflow ring
                                                  empty transaction
15   expired result   TIMED_OUT             yes   completes incomplete as section 8.3 without writing the header.
                                                  With parks_in_flight 0 it releases a valid chain and sends message
                                                  done to both ports, otherwise the last park done does both. The
                                                  header is acked unless the result was dropped
16   park done        unchanged             none  parks_in_flight - 1. At 0, OPEN_MATCHED with chain_valid starts the
                                                  replay, and TIMED_OUT releases the chain and sends message done
17   park lost        unchanged             none  as 16, and counted. The slot keeps its written bit at 0
18   timeout          TIMED_OUT             none  completes incomplete, stops the timer. With parks_in_flight 0 it
                                                  releases a valid chain and sends message done, otherwise the last
                                                  park done does both
19   mark expired     MATCHING              none  sets the expired flag, stops the timer
20   inspect          unchanged             none  loads the capture registers
21   uncorrectable    FREE                  none  any operation on an uncorrectable entry is dropped, the entry is
                                                  rewritten as FREE, its timer stopped, and it is counted and flagged
22   ignored          unchanged             none  dropped. A packet or result is counted as a protocol error, an
                                                  expiry is not counted
==== ================ ===================== ===== =====================================================================

The header of outcomes 0 and 1 is acknowledged by outcome 12, 13 or 15, so a
header whose result is dropped (outcome 14) is retransmitted by its sender and
finds OPEN_UNMATCHED with bit 0 clear. A parked packet is acknowledged when it
is admitted, so a park that is later lost leaves the message to time out
incomplete. A replay starts by handing chain_head to park and clearing
chain_valid, and the chain is final by then because OPEN_MATCHED packets are
written directly and parks_in_flight is 0.

A newer generation on a TIMED_OUT entry with parks in flight is a protocol
error, because its sender cannot have had the message done yet. An entry
rewritten as FREE after an uncorrectable error loses its parked chain until the
next core reset, and both the count and the flag report it.

8.3 Completions
---------------

A completion goes to the host on the entry's context, after the last write of
the message. Its fields for each case are given in the following table. The
status bit truncated is set when the message was longer than the buffer, and
unexpected when the buffer was an overflow slot.

=========================== ======== ========= ========= ============ ============ ========= ========
Case                        complete timed_out unmatched cookie       length       packets   tag
=========================== ======== ========= ========= ============ ============ ========= ========
every packet written        1        0         0         receive's    limit        pkt_count header's
OPEN_MATCHED expired        0        1         0         receive's    limit        received  header's
OPEN_UNMATCHED expired      0        1         1         0            0            0         0
expired match, matched      0        1         0         receive's    limit        0         header's
expired match, unexpected   0        1         0         slot index   limit        0         header's
expired match, dropped      0        1         1         0            0            0         0
=========================== ======== ========= ========= ============ ============ ========= ========

The source is the one recorded when the entry opened, the message ID and
generation are the entry's, and the length of a complete message is the number
of bytes written. The status bit source_tag_error is the entry's flag of
section 8.1, and the completion then carries the source and tag as read.
The flag is also set by a tag error read before the match result, which then
writes the tag. Parked packets of a timed-out message are never written. An
expired match still consumes its posted receive or overflow slot and reports
it, so no receive is lost.

8.4 Timer
---------

The sweep reads one timer RAM entry per core cycle, so each entry once per
8,192 cycles. That period is the epoch, 109.2 us, and a 16-bit epoch counter
advances every 8,192 core cycles, whether the sweep moves or not. A timer word holds bits 13:0 of the start
epoch, the active bit (bit 14) and five check bits (bits 19:15). An entry
expires when it is active and (epoch - start) mod 16,384 is at least TIMEOUT
at its visit. A message therefore expires between TIMEOUT - 1 and TIMEOUT + 1
epochs after its first packet. TIMEOUT ranges from 1 to 16,383 epochs
(109 us to 1.79 s), its reset value 92 gives 10.05 ms, and 0 disables expiry.

The check bits must show every one- and two-bit error of the word, which
needs a code of distance 3. Over a 16-bit start and the active bit, 17 data
bits, that takes five check bits, 22 bits in all, and 22 bits for 8,192
entries take 10 EBRs (eight as 2,048 x 9 and two as 4,096 x 4). One EBR more
than the 8 of a parity word is available, which gives 20 bits (one more block
as 8,192 x 2). A distance-3 code of 20 bits holds at most 15 data bits, since
2^20 / 21 is below 2^16, so the start epoch keeps 14 bits and TIMEOUT loses
its two top bits. Column i of the check matrix, for data bit i, is a distinct
5-bit value of two or more ones, so every one- and two-bit error gives a
nonzero syndrome. A word with a nonzero syndrome is taken as an expiry, as
the Receive-Steering Image Interface, section 6.2, gives. An expiry is issued as an
operation of kind 5. An operation ahead of it in the pipeline may complete the
message, and the expiry then finds DONE or TIMED_OUT and is ignored (outcome
22). The entry cannot be reopened in the few cycles between the sweep's read
and the expiry, because a newer generation needs the message done to have
reached its sender.

8.5 Ingress arbitration
-----------------------

The ingress grants whole packets to steer from three classes: H (the two
header FIFOs), D (the two data FIFOs) and R (the replay stream). The ports
alternate within H and within D. At each grant, a waiting header is granted
unless D or R waits and the last 2 grants were both H. Otherwise D or R is
granted, and when both wait the one not granted last of the two is taken, so
they alternate. The source that has just sent its last flit does not compete in
that cycle, because its valid flag still shows that flit and not its next
packet. When another packet waits, its first flit is taken in the cycle after
the last flit of the previous packet, with no idle cycle. A source granted
again with nothing else waiting has one idle cycle between its packets, so
one-flit packets of a lone source pass at 37.5 M/s at most, against the
14.3 M/s at which one port can deliver them. A grant whose packet is withdrawn
before its first flit, as fabric_rx withdraws a waiting packet when its port
goes down, is given up and the next grant is made. A header waits at most for
the packet in progress, one forced D or R packet and the other port's header.
Waiting D and R packets together get at least one grant in three. Each of D and
R gets at least one in three while the other does not wait, and one in six
while both wait. One in four for each while both wait would leave headers at
most half the grants, which the header bound does not allow, because it gives
each header port one grant in three when both ports wait.

Steer stores each granted packet in one of 32 packet buffers. The payload
store holds 16 payload flits per buffer, 512 flits in 4 EBRs, and the packet
header and match header of each buffer are kept in registers. A buffer stays
taken until the packet's host write or park has read it, or the packet is
dropped, so while the host link is the bottleneck the buffers fill with data
packets waiting for room in the host queue. D and R count as
waiting only while at least 8 buffers are free. That flag is registered from
the buffer mask and trails the allocations by three cycles, and the ingress
starts at most one packet per cycle, so data and replays never take the last
4 buffers and a header always finds one free. Headers take their steering
operations from their own queue, ahead of data and replays. A header's
operation needs room only in the acknowledgment, message-done and match
request queues, so a header never waits for the host queue.

The hold queue and the headers waiting for their match results have no limit
of their own, because they keep their packets in the same 32 buffers. A held
packet keeps its buffer while it waits for its reissue, and a header keeps
its buffer from its steering operation until its result has written or
discarded its payload. A result answers one header buffer, the
lowest-numbered one that waits with its message ID and generation. Two wait
when a header is resent after its entry was freed as uncorrectable, and the
second result then finds the entry past MATCHING, is ignored (outcome 22)
and frees the other buffer. The hold queue has one place per buffer, so it cannot
overflow. While every buffer is taken, steer takes no first flit, and a
granted header waits at the ingress, with nothing else granted, until a
buffer is freed. Under host back-pressure, matched headers whose writes wait
for the link can take every buffer in this way. HOLD_QUEUE and HEADER_BUFFER
(Receive-Steering Image Interface, section 3.2) count the flits of the
packets in each.

Steer issues one operation per cycle into the pipeline, and an operation is
issued only when every queue it may push into has room for it beside the
operations in flight. A data packet also needs a free park slot held for it
while park has one to offer (section 10.2). The issue order is match results, park dones, reissues
from the hold queue, timer expiries and inspections, then headers from their
own queue, then data and replay packets from theirs in grant order. A result
or park done that waits for room lets the later kinds pass, and data and
replay packets go only when no other kind waits. A header therefore passes
data and replay packets granted before it that still wait in steer,
including packets of its own message, and the pipeline order of packets is
not the ingress grant order. A held packet is reissued from the hold queue in
arrival order and takes no ingress grant.

9 Match engine
==============

9.1 Posted receives
-------------------

One match engine serves all eight contexts. Each context's posted receives form
a ring of 512 positions in posting order. A post at the head of its context's
queue enters the ring at the tail when the tail position is free, and is
refused, with a post refused transaction and its credit, when 512 receives are
live. While fewer are live but the tail position is taken, it waits in its
queue for the compactor, and other contexts' posts and all other host commands
pass it.

The keys (16-bit source, 16-bit tag, two wildcard bits and a valid bit) are
held in LUT RAM as 256 banks of 16 rows, two rows per context, so one row read
compares 256 receives and a context is scanned in two cycles. The full key and
the descriptor (48-bit address, 15-bit length, 16-bit cookie) of each receive
sit in EBR at the same ring position. A post takes one engine cycle in which
no scan is issued.

9.2 Matching
------------

A receive matches a header of its context when its source equals the header's
source or its source wildcard is set, and its tag equals the header's tag or its
tag wildcard is set. The header takes the oldest matching receive, found by an
ordered priority select over the context's 512-bit match vector starting at the
ring head. A header is matched against the receives live at its scan. Picks in
flight mask later scans of the same context, and a matched receive is removed
by clearing its valid bit. The head advances over holes to the oldest live
receive. The result carries address, limit and cookie, and the engine accepts a
header every two cycles from any mix of contexts.

9.3 Compactor
-------------

The compactor runs in any engine cycle in which no scan is issued, and no header
is held back for it. It finds the first hole after the head and moves the live
receive just before that hole into the last hole of the run, copying key and
descriptor. When the first hole follows the head, that is the head receive
moving forward to the last hole before the next live receive. Repeated moves
bring every hole to the head, where it is freed. A move writes the new copy
before clearing the old, so a scan sees the receive at least once, and a scan
that sees both picks the old position, which is the same receive. A pick in
flight of a moved position is translated to the new position by the select
stage.

A move takes a hole probe from the head and a live probe from the first hole.
A probe is issued in an odd cycle in which no scan is issued and is decided 5
cycles later, and the next probe follows 5 cycles after the decision, so with
no scan issued a move takes 20 core cycles. A hole n positions after the head
(1 to 511) reaches the head after n moves, so a post that waits for the tail
position enters about 20 n core cycles after the compactor starts on its
context, about 10,220 cycles (136 us) for n = 511. Each scan issued in a
slot that a probe would take delays the move by 2 cycles, and a scan of the
same context that matches the receive being moved makes the move start again
from its hole probe. Contexts with a post waiting for room are served in
turn, one move each, so with k of them the wait is up to k times as long.

9.4 Overflow rings
------------------

A header that matches nothing takes a slot of its context's overflow ring. The
ring is a FIFO of up to 64 host slots of 16 KB, filled by overflow slot return
commands and set up by OVERFLOW_CAPACITY. The slot index, its position in the
ring (0 to capacity - 1), is the completion's cookie. Positions count from 0
after the capacity was written, so the k-th slot returned since then has index
k mod capacity, and the host maps an index to its slot address by the order of
its returns. A return
to a full ring is dropped and counted. With the ring empty, the header's result
is dropped (outcome 14), the host is sent an overflow ring empty transaction,
and the header's packet buffer is freed, so it never blocks.

10 Park and replay
==================

10.1 Slots
----------

The SRAM is two 1M x 36 pipelined no-bus-latency parts on one 72-bit bus at
120 MHz, with the address at edge n and the data at edge n + 2 for both reads
and writes. CE_N, ADV/LD_N, OE_N, CKE_N, ZZ and the byte writes are tied on the
board, so every cycle is one read or write. The SRAM holds 16,384 slots of 64
words. Word w of slot s is at address 64 s + w. Each word is
{check[7:0], data[63:0]} on sram_dq[71:0], with SECDED over the data. Words 0
and 1 hold the packet header flit (bits 127:64, then 63:0), and words 2 to 33
hold the payload 8 bytes each, byte 0 in bits 63:56, the last padded with zero.
Words 34 to 63 are unused. A packet of P bytes takes 2 + ceil(P / 8) words to
park. A replay reads on until the length from word 0 has come back, 10 SRAM
cycles after the read of word 0, so with its reads back to back it takes
max(11, 2 + ceil(P / 8)) words (a 3-word park is read as words 0 to 10).

Because OE_N is tied, the parts drive sram_dq in the data phase of every read,
and a write placed next to a read would overlap the two drivers at the
turnaround. The controller therefore never issues a write next to a read. It
places one turnaround cycle between them, a write of word 63 of the slot last
addressed with sram_dq undriven, which stores an undefined value in a word that
is never read. One cycle separates the drivers by at least 7.25 ns, as derived
in the Clock and Reset Plan, section 6.4. To keep turnarounds few, a packet's
words are written back to back and read back to back, and the direction
changes between packets, alternating when parks and replays both wait. A read
whose packet length is not yet known yields the bus to a waiting write. A
parked packet whose flits arrive back to back therefore costs at most two
turnaround cycles, where its writes start and where they end.

10.2 Chains and free slots
--------------------------

The next table holds 16,384 entries in 16 EBRs (16K x 1 each), one EBR for
each bit of an entry. An entry is a 14-bit next slot, a written bit and a
parity bit that makes the 16 bits even. Because every bit of an entry has an
EBR of its own, one upset changes at most one bit of an entry, and the parity
finds it (section 10.4). Every write stores the whole entry.

Park offers a free slot to steer before each park. The park request carries
with its first flit the message's previous chain head (park_next_slot[13:0]),
or its own slot when the chain is empty, and park writes it as the new slot's
next entry with the written bit cleared. The chain is therefore linked on chip
at admission, and a slot that points to itself ends the chain. The written bit
is set when the slot's park done is loaded into park's output register, after
its last SRAM write has completed, and the entry is written again with the
next slot kept with the park since admission. The park done reaches steer one
cycle later. An SRAM reset therefore loses only slots whose write was in
flight, and a replay skips them.

Free slots are the released slots, chained through the same next table, and
every slot at or above a fill pointer that the reset sets to 0. No
initialization pass is needed. A released slot's entry is written with the
written bit cleared, so the bit is set only in the slots of parked packets
that have been neither replayed nor released. A slot is allocated from the
released chain first. No free slot is offered while SLOTS_IN_USE has reached
SLOT_LIMIT, while no slot is free, or while the SRAM domain is in reset, and an
early packet then takes outcome 5. A released slot is offered from the cycle
after its release enters the next table's write registers, and its table write
lands one cycle later, before any read or link of the slot. The write port
takes a chain link first, then a released slot, then a park done, which waits
in park's queue of pending parks while the others write.

Steer takes the offered slots ahead into a queue of sixteen, and they count in
SLOTS_IN_USE from the take. The fill pointer offers a slot every cycle while
the released chain is empty. A released slot is offered only while the next
slot down the released chain is known, so after each take of one the next
offer waits for the prefetch of the new head's entry, and while two or more
released slots wait, offers come one in five cycles however far the fill
pointer has gone. Park therefore also gives steer a registered flag,
slots_free, that is high while a slot is free to be offered: the SRAM domain
is out of reset, SLOTS_IN_USE is below SLOT_LIMIT, and the released chain is
not empty or the fill pointer is below 16,384. While it is high, steer issues
a data packet (kind 1, fresh or reissued) only when its queue holds more slots
than there are data packets in stages A to W, plus one kept for the packet
that the choice register may hold. The count is kept as a margin, the slots
held less the data packets in stages A to W, and a registered flag, slot_ok,
beside the fit flags of section 8.5 says whether the margin is above one. A
data packet leaves the count at its write stage, where a park takes its slot.
Headers, replays and the other kinds never park and need no slot. Data and
replay packets leave steer's queue of granted packets in grant order (section
8.5), so a replay granted behind a data packet that waits for a slot waits
with it, and a reissued data packet that waits for a slot keeps timer
expiries, inspections and granted packets waiting behind it, as any reissue
that waits for room does. Headers, match results and park dones pass it.

Stage O then finds a slot for every park of such a packet. Let data packet X be
chosen while the queue holds H slots and at most C < H data packets are ahead
of it in the choice register and stages A to W. Until X reaches stage O, the
queue gains slots by takes and loses one only when a park among those C takes
its slot in the write stage. If k of them have done so, the queue holds at
least H - k slots, and the parks ahead of X that have not yet taken theirs, in
stages P and W, number at most C - k < H - k, which is the slot_available
condition of stage O. While slots_free is low, data packets go without the
check, and an early one that finds no slot at stage O takes outcome 5. Stage O
sees no slot at all while park's SRAM side is down, so an early packet then
takes outcome 5 even though steer holds slots, and only parks decided before
are admitted and reported lost (Receive-Steering Image Interface, section
5.4). Outcome 5 therefore happens only under the three conditions above, as
park saw them eight cycles before the outcome (slots_free, slot_ok, the choice
register and stages A to O), or two cycles before it for the SRAM side.

While the released chain is empty, one data packet a cycle from the fill
pointer leaves the queue at 15 or 16 with at most 8 data packets in stages A
to W, so the check holds nothing back. Otherwise data packets wait only when
parks have drawn the queue down faster than one slot in five cycles, which is
when stage O would otherwise find no slot. A data packet that will not park
waits then too, since steer cannot tell it before stage O. At line rate the
parks of section 11.1 need at most 7.1 M slots per second against 15 M
released offers, so the queue stays full and the check costs only in bursts
above line rate, after a stall, where it trades the drops for the wait.

10.3 Replay
-----------

A replay request carries a chain head with the message ID and generation.
Park walks the chain, reads each written slot, checks its SECDED and sends the
packet on the replay stream with its slot, then releases the slot. A slot never
written is skipped and released, and a packet with an uncorrectable word is
dropped and counted. A release request from steer, with the same fields,
returns a whole unreplayed chain to the free slots, one slot per 3 cycles. A
replay interrupted by an SRAM reset waits and reads its slot again, since the
SRAM keeps its contents.

10.4 Next-table errors
----------------------

Every read of an entry checks its parity: the walker's read of each slot of a
chain and the prefetch of the next free slot. A bad entry found by a walk ends
the walk at its slot. That slot is released unread, since neither its next
slot nor its written bit can be trusted, and NEXT_ERRORS counts the error. No
pointer leads to the slots behind it, so a sweep finds them by their SRAM
headers. Word 0 of a parked packet holds its packet header, whose bits 63:46
are the message ID and generation, and the walk request gives the chain's own.

The sweep starts once the broken walk has ended and every slot that the walk
released or read is back in the next table, and new walks wait until then. It
reads the entry of every slot below the highest slot linked since the core
reset, in the read cycles that the walker and the prefetch leave. For an entry
that is good and written, it reads the slot's header flit (words 0 and 1) into
a replay frame, one slot at a time, and releases the slot when the header
names the broken chain's message and generation. NEXT_RELEASED counts each slot so released. A slot whose park
was lost holds no header of its own and stays in use until a core reset, as
does a slot whose header words are uncorrectable. No slot of another chain is
released or replayed, for the following reasons.

- A released slot's written bit is cleared, so only the slots of parked
  packets not yet replayed or released are read. The broken walk's own slots
  are back in the table before the sweep reads an entry.
- A slot that steer has taken from the fill pointer but not yet linked keeps
  its entry from before the last core reset. Steer links its slots in the
  order it takes them, so every slot below the highest one linked since the
  reset holds an entry written since, and the sweep reads no slot above it.
- A read of an entry written in the same cycle returns undefined data from the
  EBR, so the sweep drops that read and reads the slot again.
- A new park of the broken chain's message and generation can only follow an
  uncorrectable steering entry rewritten as FREE (section 8.2). Its admission
  stops the sweep, and the slots not yet reached stay in use until a core
  reset.

One sweep runs at a time. A bad entry found while a sweep runs ends its own
walk as above, and the slots behind it stay in use until a core reset.

A bad entry met by the prefetch is in a released slot. That slot is offered as
usual, and the released chain is cut behind it. The released slots further
down stay counted in SLOTS_IN_USE until a core reset and are never offered,
so no slot in use is handed out twice.

Two changed bits in one entry keep the parity and are not detected. They need
two upsets in the same entry between its write and its read, because its bits
are in different EBRs. The 16 EBRs could instead be used as 2K x 9, which
gives 18 bits per entry and room for three check bits, but that places nine
bits of an entry side by side in one EBR, where one upset can change two of
them, and puts an 8-way multiplexer on the read path to the walker. One EBR
per bit was kept.

The sweep's cost is given in the following table, with the round trips that
park-unit-test measured at b79074d. A probe's round trip runs from the frame it
takes to its result.

============================================ ==============================================
Figure                                       Value
============================================ ==============================================
SRAM cycles per probe                        5 at most, for words 0 and 1, the idle cycle
                                             in which the read starts and two turnarounds
probes in flight                             1, so a replay keeps 3 of the 4 frames
probe round trip                             19 to 162 core cycles, 31 to 40 on average in
                                             the three runs
SRAM cycles taken while probing              5 in 19 core cycles (30.4 SRAM cycles), 16.4%
SRAM load with a sweep, worst case           44.5% + 16.4% = 60.9%
entry read without a probe                   4 core cycles while the read port is free
sweep with every slot holding a packet       16,384 x (4 + 40) core cycles, about 9.6 ms
============================================ ==============================================

The worst case of section 11.4 therefore stays within the SRAM's cycles while a
sweep runs, and no replay waits for more than one probe.

11 Budgets
==========

11.1 Throughput
---------------

Both fabric ports at full rate may use the whole host link, 857.1 MB/s. A
fabric packet of P payload bytes takes ceil((16 + P) / 5) + 2 link words, or
ceil((32 + P) / 5) + 2 for a header packet. A data packet needs a host write of
10 + P bytes and 1 + ceil(P / 16) core flits. A single-packet message needs
30 + P host bytes (write and completion) and 2 + ceil(P / 16) flits, and one post
credit of 10 bytes while posts last (14.3 M/s). A quarter of the data packets
are parked, which adds their flits again as replays and 2 + ceil(P / 8) SRAM
words each way. Loads are relative to 857.1 MB/s, 75 M flits/s and
120 M words/s.

The maxima over every payload size are given in the following table, from the
generated table below.

============================================ =========== ==============================
Figure                                       Maximum     At
============================================ =========== ==============================
host link, data packets                      94.3%       254 B
host link, single-packet messages            95.9%       253 B
host link, single-packet with post credits   99.3%       228 to 253 B
core, data packets with 25% parked           95.2%       1 to 4, 17 to 19, 33, 34, 49 B
core, single-packet messages                 76.2%       1 to 3, 17, 18, 33 B
SRAM, data packets with 25% parked           44.2%       249 B
============================================ =========== ==============================

The steering unit reads a write's payload at one flit per core cycle, 1,200
MB/s against the link's 857.1 MB/s, and park reads take the remaining cycles
of the payload store. Steer's host engine sends a single-packet message of 1
to 16 bytes in 2.5 core cycles on average, 30.0 M/s against the 19.05 M/s of
the table, and one of B write beats in B + 1 cycles (section 6.4). At 256 bytes both ports bring 48.1 M payload flits/s to
the host and a quarter of them, 12.0 M/s, to park, 80% of the store's 75 M read
cycles. Section 6.4 gives how the supply keeps the link busy.

The host link stays within 95.9% for writes and completions. Post credits add
up to 3.4% and register read data 0.2%, so the link peaks at 99.5% and both
ports are sustained with 0.5% to spare, which covers the clock drift between
the fabric and the board reference. The core stays within 95.2% on average,
so a quarter parked fits at every size, but whether arrivals keep up during a
replay burst depends on the ingress shares (below). At 256 bytes the core
saturates at 46.7% parked and the SRAM at 58.7%. The match engine is busy at most
(2 x 19.05 + 14.3) / 75 = 70% with headers and posts, which leaves the
compactor 30%. The steering pipeline takes at most 57% of its operation slots
(1-byte data, 28.6 M packets, 7.1 M replays and 7.1 M park dones per second).

At 256 bytes both ports bring 51 flits per microsecond, 68% of the core
cycles. A message whose header comes last replays its 15 to 63 data packets in
one burst, and bursts of several messages overlap. While replays wait, the
ingress rule of section 8.5 alternates D and R, so each port's data packets
get a quarter of the D and R grants, about 15 flits per microsecond in the
full-rate long case against the 25.5 that arrive. The port's data FIFO of 512
flits then fills in about 50 us, and its senders wait on credit. The rule therefore does not sustain full rate
with a quarter parked. Arrivals need at most 76% of the core cycles (1 to 4
bytes) and 94.3% of the host link (254 bytes). A rule that grants D ahead of R
leaves them enough only while the share kept for R when both wait stays
below 5.7%, one grant in 18, and replays then use the slack.

The full-rate long case of the Receive-Steering Image Verification sends
messages of 4,096 to 16,384 bytes, drawn uniformly, as packets of 256 payload
bytes with a shorter last packet. A 256-byte data packet takes 57 link words
and a 256-byte header packet 60, so a message averages 10,240 bytes in 2,285.7
words, 4.480 payload bytes per word. At 85.714 M words/s a port therefore
carries 3.072 Gb/s of payload at line rate. The case measures over 1 ms, in
which a port carries about 37 messages. The line rate script in the scripts
directory filled 20,000 windows of 85,714 words with drawn messages, which
gave 3.0697 to 3.0742 Gb/s. The port at -100 ppm carries 0.0003 Gb/s less,
and a 256-byte packet committed at either edge of the window moves the
measured rate by 0.002 Gb/s. The case therefore requires at least 3.067 Gb/s
on each port and no sender waiting on credit inside the window. The host link
carries the case's load in 800.6 MB/s (93.4%), which is 768.0 MB/s of
payload, 10 bytes for each of 3.04 M writes/s, and a 20-byte completion and
at most a 10-byte post credit for each of 75,000 messages/s.

The following per-size table is generated by the throughput table script in
the scripts directory and is committed as it printed it. Data words and single
words are fabric link words per packet, and single M/s is the message rate of
both ports.

.. The table below is generated by scripts/throughput_table.py.

========= ========== ========= ========= ========= ============ ========== =========== =========== ===========
Payload B Data words Data host Data core Data SRAM Single words Single M/s Single host With credit Single core
========= ========== ========= ========= ========= ============ ========== =========== =========== ===========
0         6          33.3%     47.6%     23.8%     9            19.05      66.7%       83.3%       50.8%      
1         6          36.7%     95.2%     35.7%     9            19.05      68.9%       85.6%       76.2%      
2         6          40.0%     95.2%     35.7%     9            19.05      71.1%       87.8%       76.2%      
3         6          43.3%     95.2%     35.7%     9            19.05      73.3%       90.0%       76.2%      
4         6          46.7%     95.2%     35.7%     10           17.14      68.0%       84.7%       68.6%      
5         7          42.9%     81.6%     30.6%     10           17.14      70.0%       86.7%       68.6%      
6         7          45.7%     81.6%     30.6%     10           17.14      72.0%       88.7%       68.6%      
7         7          48.6%     81.6%     30.6%     10           17.14      74.0%       90.7%       68.6%      
8         7          51.4%     81.6%     30.6%     10           17.14      76.0%       92.7%       68.6%      
9         7          54.3%     81.6%     40.8%     11           15.58      70.9%       87.6%       62.3%      
10        8          50.0%     71.4%     35.7%     11           15.58      72.7%       89.4%       62.3%      
11        8          52.5%     71.4%     35.7%     11           15.58      74.5%       91.2%       62.3%      
12        8          55.0%     71.4%     35.7%     11           15.58      76.4%       93.0%       62.3%      
13        8          57.5%     71.4%     35.7%     11           15.58      78.2%       94.8%       62.3%      
14        8          60.0%     71.4%     35.7%     12           14.29      73.3%       90.0%       57.1%      
15        9          55.6%     63.5%     31.7%     12           14.29      75.0%       91.7%       57.1%      
16        9          57.8%     63.5%     31.7%     12           14.29      76.7%       93.3%       57.1%      
17        9          60.0%     95.2%     39.7%     12           14.29      78.3%       95.0%       76.2%      
18        9          62.2%     95.2%     39.7%     12           14.29      80.0%       96.7%       76.2%      
19        9          64.4%     95.2%     39.7%     13           13.19      75.4%       90.8%       70.3%      
20        10         60.0%     85.7%     35.7%     13           13.19      76.9%       92.3%       70.3%      
21        10         62.0%     85.7%     35.7%     13           13.19      78.5%       93.8%       70.3%      
22        10         64.0%     85.7%     35.7%     13           13.19      80.0%       95.4%       70.3%      
23        10         66.0%     85.7%     35.7%     13           13.19      81.5%       96.9%       70.3%      
24        10         68.0%     85.7%     35.7%     14           12.24      77.1%       91.4%       65.3%      
25        11         63.6%     77.9%     39.0%     14           12.24      78.6%       92.9%       65.3%      
26        11         65.5%     77.9%     39.0%     14           12.24      80.0%       94.3%       65.3%      
27        11         67.3%     77.9%     39.0%     14           12.24      81.4%       95.7%       65.3%      
28        11         69.1%     77.9%     39.0%     14           12.24      82.9%       97.1%       65.3%      
29        11         70.9%     77.9%     39.0%     15           11.43      78.7%       92.0%       61.0%      
30        12         66.7%     71.4%     35.7%     15           11.43      80.0%       93.3%       61.0%      
31        12         68.3%     71.4%     35.7%     15           11.43      81.3%       94.7%       61.0%      
32        12         70.0%     71.4%     35.7%     15           11.43      82.7%       96.0%       61.0%      
33        12         71.7%     95.2%     41.7%     15           11.43      84.0%       97.3%       76.2%      
34        12         73.3%     95.2%     41.7%     16           10.71      80.0%       92.5%       71.4%      
35        13         69.2%     87.9%     38.5%     16           10.71      81.2%       93.8%       71.4%      
36        13         70.8%     87.9%     38.5%     16           10.71      82.5%       95.0%       71.4%      
37        13         72.3%     87.9%     38.5%     16           10.71      83.8%       96.2%       71.4%      
38        13         73.8%     87.9%     38.5%     16           10.71      85.0%       97.5%       71.4%      
39        13         75.4%     87.9%     38.5%     17           10.08      81.2%       92.9%       67.2%      
40        14         71.4%     81.6%     35.7%     17           10.08      82.4%       94.1%       67.2%      
41        14         72.9%     81.6%     40.8%     17           10.08      83.5%       95.3%       67.2%      
42        14         74.3%     81.6%     40.8%     17           10.08      84.7%       96.5%       67.2%      
43        14         75.7%     81.6%     40.8%     17           10.08      85.9%       97.6%       67.2%      
44        14         77.1%     81.6%     40.8%     18           9.52       82.2%       93.3%       63.5%      
45        15         73.3%     76.2%     38.1%     18           9.52       83.3%       94.4%       63.5%      
46        15         74.7%     76.2%     38.1%     18           9.52       84.4%       95.6%       63.5%      
47        15         76.0%     76.2%     38.1%     18           9.52       85.6%       96.7%       63.5%      
48        15         77.3%     76.2%     38.1%     18           9.52       86.7%       97.8%       63.5%      
49        15         78.7%     95.2%     42.9%     19           9.02       83.2%       93.7%       72.2%      
50        16         75.0%     89.3%     40.2%     19           9.02       84.2%       94.7%       72.2%      
51        16         76.2%     89.3%     40.2%     19           9.02       85.3%       95.8%       72.2%      
52        16         77.5%     89.3%     40.2%     19           9.02       86.3%       96.8%       72.2%      
53        16         78.8%     89.3%     40.2%     19           9.02       87.4%       97.9%       72.2%      
54        16         80.0%     89.3%     40.2%     20           8.57       84.0%       94.0%       68.6%      
55        17         76.5%     84.0%     37.8%     20           8.57       85.0%       95.0%       68.6%      
56        17         77.6%     84.0%     37.8%     20           8.57       86.0%       96.0%       68.6%      
57        17         78.8%     84.0%     42.0%     20           8.57       87.0%       97.0%       68.6%      
58        17         80.0%     84.0%     42.0%     20           8.57       88.0%       98.0%       68.6%      
59        17         81.2%     84.0%     42.0%     21           8.16       84.8%       94.3%       65.3%      
60        18         77.8%     79.4%     39.7%     21           8.16       85.7%       95.2%       65.3%      
61        18         78.9%     79.4%     39.7%     21           8.16       86.7%       96.2%       65.3%      
62        18         80.0%     79.4%     39.7%     21           8.16       87.6%       97.1%       65.3%      
63        18         81.1%     79.4%     39.7%     21           8.16       88.6%       98.1%       65.3%      
64        18         82.2%     79.4%     39.7%     22           7.79       85.5%       94.5%       62.3%      
65        19         78.9%     90.2%     41.4%     22           7.79       86.4%       95.5%       72.7%      
66        19         80.0%     90.2%     41.4%     22           7.79       87.3%       96.4%       72.7%      
67        19         81.1%     90.2%     41.4%     22           7.79       88.2%       97.3%       72.7%      
68        19         82.1%     90.2%     41.4%     22           7.79       89.1%       98.2%       72.7%      
69        19         83.2%     90.2%     41.4%     23           7.45       86.1%       94.8%       69.6%      
70        20         80.0%     85.7%     39.3%     23           7.45       87.0%       95.7%       69.6%      
71        20         81.0%     85.7%     39.3%     23           7.45       87.8%       96.5%       69.6%      
72        20         82.0%     85.7%     39.3%     23           7.45       88.7%       97.4%       69.6%      
73        20         83.0%     85.7%     42.9%     23           7.45       89.6%       98.3%       69.6%      
74        20         84.0%     85.7%     42.9%     24           7.14       86.7%       95.0%       66.7%      
75        21         81.0%     81.6%     40.8%     24           7.14       87.5%       95.8%       66.7%      
76        21         81.9%     81.6%     40.8%     24           7.14       88.3%       96.7%       66.7%      
77        21         82.9%     81.6%     40.8%     24           7.14       89.2%       97.5%       66.7%      
78        21         83.8%     81.6%     40.8%     24           7.14       90.0%       98.3%       66.7%      
79        21         84.8%     81.6%     40.8%     25           6.86       87.2%       95.2%       64.0%      
80        22         81.8%     77.9%     39.0%     25           6.86       88.0%       96.0%       64.0%      
81        22         82.7%     90.9%     42.2%     25           6.86       88.8%       96.8%       73.1%      
82        22         83.6%     90.9%     42.2%     25           6.86       89.6%       97.6%       73.1%      
83        22         84.5%     90.9%     42.2%     25           6.86       90.4%       98.4%       73.1%      
84        22         85.5%     90.9%     42.2%     26           6.59       87.7%       95.4%       70.3%      
85        23         82.6%     87.0%     40.4%     26           6.59       88.5%       96.2%       70.3%      
86        23         83.5%     87.0%     40.4%     26           6.59       89.2%       96.9%       70.3%      
87        23         84.3%     87.0%     40.4%     26           6.59       90.0%       97.7%       70.3%      
88        23         85.2%     87.0%     40.4%     26           6.59       90.8%       98.5%       70.3%      
89        23         86.1%     87.0%     43.5%     27           6.35       88.1%       95.6%       67.7%      
90        24         83.3%     83.3%     41.7%     27           6.35       88.9%       96.3%       67.7%      
91        24         84.2%     83.3%     41.7%     27           6.35       89.6%       97.0%       67.7%      
92        24         85.0%     83.3%     41.7%     27           6.35       90.4%       97.8%       67.7%      
93        24         85.8%     83.3%     41.7%     27           6.35       91.1%       98.5%       67.7%      
94        24         86.7%     83.3%     41.7%     28           6.12       88.6%       95.7%       65.3%      
95        25         84.0%     80.0%     40.0%     28           6.12       89.3%       96.4%       65.3%      
96        25         84.8%     80.0%     40.0%     28           6.12       90.0%       97.1%       65.3%      
97        25         85.6%     91.4%     42.9%     28           6.12       90.7%       97.9%       73.5%      
98        25         86.4%     91.4%     42.9%     28           6.12       91.4%       98.6%       73.5%      
99        25         87.2%     91.4%     42.9%     29           5.91       89.0%       95.9%       70.9%      
100       26         84.6%     87.9%     41.2%     29           5.91       89.7%       96.6%       70.9%      
101       26         85.4%     87.9%     41.2%     29           5.91       90.3%       97.2%       70.9%      
102       26         86.2%     87.9%     41.2%     29           5.91       91.0%       97.9%       70.9%      
103       26         86.9%     87.9%     41.2%     29           5.91       91.7%       98.6%       70.9%      
104       26         87.7%     87.9%     41.2%     30           5.71       89.3%       96.0%       68.6%      
105       27         85.2%     84.7%     42.3%     30           5.71       90.0%       96.7%       68.6%      
106       27         85.9%     84.7%     42.3%     30           5.71       90.7%       97.3%       68.6%      
107       27         86.7%     84.7%     42.3%     30           5.71       91.3%       98.0%       68.6%      
108       27         87.4%     84.7%     42.3%     30           5.71       92.0%       98.7%       68.6%      
109       27         88.1%     84.7%     42.3%     31           5.53       89.7%       96.1%       66.4%      
110       28         85.7%     81.6%     40.8%     31           5.53       90.3%       96.8%       66.4%      
111       28         86.4%     81.6%     40.8%     31           5.53       91.0%       97.4%       66.4%      
112       28         87.1%     81.6%     40.8%     31           5.53       91.6%       98.1%       66.4%      
113       28         87.9%     91.8%     43.4%     31           5.53       92.3%       98.7%       73.7%      
114       28         88.6%     91.8%     43.4%     32           5.36       90.0%       96.2%       71.4%      
115       29         86.2%     88.7%     41.9%     32           5.36       90.6%       96.9%       71.4%      
116       29         86.9%     88.7%     41.9%     32           5.36       91.2%       97.5%       71.4%      
117       29         87.6%     88.7%     41.9%     32           5.36       91.9%       98.1%       71.4%      
118       29         88.3%     88.7%     41.9%     32           5.36       92.5%       98.8%       71.4%      
119       29         89.0%     88.7%     41.9%     33           5.19       90.3%       96.4%       69.3%      
120       30         86.7%     85.7%     40.5%     33           5.19       90.9%       97.0%       69.3%      
121       30         87.3%     85.7%     42.9%     33           5.19       91.5%       97.6%       69.3%      
122       30         88.0%     85.7%     42.9%     33           5.19       92.1%       98.2%       69.3%      
123       30         88.7%     85.7%     42.9%     33           5.19       92.7%       98.8%       69.3%      
124       30         89.3%     85.7%     42.9%     34           5.04       90.6%       96.5%       67.2%      
125       31         87.1%     82.9%     41.5%     34           5.04       91.2%       97.1%       67.2%      
126       31         87.7%     82.9%     41.5%     34           5.04       91.8%       97.6%       67.2%      
127       31         88.4%     82.9%     41.5%     34           5.04       92.4%       98.2%       67.2%      
128       31         89.0%     82.9%     41.5%     34           5.04       92.9%       98.8%       67.2%      
129       31         89.7%     92.2%     43.8%     35           4.90       90.9%       96.6%       71.8%      
130       32         87.5%     89.3%     42.4%     35           4.90       91.4%       97.1%       71.8%      
131       32         88.1%     89.3%     42.4%     35           4.90       92.0%       97.7%       71.8%      
132       32         88.8%     89.3%     42.4%     35           4.90       92.6%       98.3%       71.8%      
133       32         89.4%     89.3%     42.4%     35           4.90       93.1%       98.9%       71.8%      
134       32         90.0%     89.3%     42.4%     36           4.76       91.1%       96.7%       69.8%      
135       33         87.9%     86.6%     41.1%     36           4.76       91.7%       97.2%       69.8%      
136       33         88.5%     86.6%     41.1%     36           4.76       92.2%       97.8%       69.8%      
137       33         89.1%     86.6%     43.3%     36           4.76       92.8%       98.3%       69.8%      
138       33         89.7%     86.6%     43.3%     36           4.76       93.3%       98.9%       69.8%      
139       33         90.3%     86.6%     43.3%     37           4.63       91.4%       96.8%       68.0%      
140       34         88.2%     84.0%     42.0%     37           4.63       91.9%       97.3%       68.0%      
141       34         88.8%     84.0%     42.0%     37           4.63       92.4%       97.8%       68.0%      
142       34         89.4%     84.0%     42.0%     37           4.63       93.0%       98.4%       68.0%      
143       34         90.0%     84.0%     42.0%     37           4.63       93.5%       98.9%       68.0%      
144       34         90.6%     84.0%     42.0%     38           4.51       91.6%       96.8%       66.2%      
145       35         88.6%     89.8%     42.9%     38           4.51       92.1%       97.4%       72.2%      
146       35         89.1%     89.8%     42.9%     38           4.51       92.6%       97.9%       72.2%      
147       35         89.7%     89.8%     42.9%     38           4.51       93.2%       98.4%       72.2%      
148       35         90.3%     89.8%     42.9%     38           4.51       93.7%       98.9%       72.2%      
149       35         90.9%     89.8%     42.9%     39           4.40       91.8%       96.9%       70.3%      
150       36         88.9%     87.3%     41.7%     39           4.40       92.3%       97.4%       70.3%      
151       36         89.4%     87.3%     41.7%     39           4.40       92.8%       97.9%       70.3%      
152       36         90.0%     87.3%     41.7%     39           4.40       93.3%       98.5%       70.3%      
153       36         90.6%     87.3%     43.7%     39           4.40       93.8%       99.0%       70.3%      
154       36         91.1%     87.3%     43.7%     40           4.29       92.0%       97.0%       68.6%      
155       37         89.2%     84.9%     42.5%     40           4.29       92.5%       97.5%       68.6%      
156       37         89.7%     84.9%     42.5%     40           4.29       93.0%       98.0%       68.6%      
157       37         90.3%     84.9%     42.5%     40           4.29       93.5%       98.5%       68.6%      
158       37         90.8%     84.9%     42.5%     40           4.29       94.0%       99.0%       68.6%      
159       37         91.4%     84.9%     42.5%     41           4.18       92.2%       97.1%       66.9%      
160       38         89.5%     82.7%     41.4%     41           4.18       92.7%       97.6%       66.9%      
161       38         90.0%     90.2%     43.2%     41           4.18       93.2%       98.0%       72.5%      
162       38         90.5%     90.2%     43.2%     41           4.18       93.7%       98.5%       72.5%      
163       38         91.1%     90.2%     43.2%     41           4.18       94.1%       99.0%       72.5%      
164       38         91.6%     90.2%     43.2%     42           4.08       92.4%       97.1%       70.7%      
165       39         89.7%     87.9%     42.1%     42           4.08       92.9%       97.6%       70.7%      
166       39         90.3%     87.9%     42.1%     42           4.08       93.3%       98.1%       70.7%      
167       39         90.8%     87.9%     42.1%     42           4.08       93.8%       98.6%       70.7%      
168       39         91.3%     87.9%     42.1%     42           4.08       94.3%       99.0%       70.7%      
169       39         91.8%     87.9%     44.0%     43           3.99       92.6%       97.2%       69.1%      
170       40         90.0%     85.7%     42.9%     43           3.99       93.0%       97.7%       69.1%      
171       40         90.5%     85.7%     42.9%     43           3.99       93.5%       98.1%       69.1%      
172       40         91.0%     85.7%     42.9%     43           3.99       94.0%       98.6%       69.1%      
173       40         91.5%     85.7%     42.9%     43           3.99       94.4%       99.1%       69.1%      
174       40         92.0%     85.7%     42.9%     44           3.90       92.7%       97.3%       67.5%      
175       41         90.2%     83.6%     41.8%     44           3.90       93.2%       97.7%       67.5%      
176       41         90.7%     83.6%     41.8%     44           3.90       93.6%       98.2%       67.5%      
177       41         91.2%     90.6%     43.6%     44           3.90       94.1%       98.6%       72.7%      
178       41         91.7%     90.6%     43.6%     44           3.90       94.5%       99.1%       72.7%      
179       41         92.2%     90.6%     43.6%     45           3.81       92.9%       97.3%       71.1%      
180       42         90.5%     88.4%     42.5%     45           3.81       93.3%       97.8%       71.1%      
181       42         91.0%     88.4%     42.5%     45           3.81       93.8%       98.2%       71.1%      
182       42         91.4%     88.4%     42.5%     45           3.81       94.2%       98.7%       71.1%      
183       42         91.9%     88.4%     42.5%     45           3.81       94.7%       99.1%       71.1%      
184       42         92.4%     88.4%     42.5%     46           3.73       93.0%       97.4%       69.6%      
185       43         90.7%     86.4%     43.2%     46           3.73       93.5%       97.8%       69.6%      
186       43         91.2%     86.4%     43.2%     46           3.73       93.9%       98.3%       69.6%      
187       43         91.6%     86.4%     43.2%     46           3.73       94.3%       98.7%       69.6%      
188       43         92.1%     86.4%     43.2%     46           3.73       94.8%       99.1%       69.6%      
189       43         92.6%     86.4%     43.2%     47           3.65       93.2%       97.4%       68.1%      
190       44         90.9%     84.4%     42.2%     47           3.65       93.6%       97.9%       68.1%      
191       44         91.4%     84.4%     42.2%     47           3.65       94.0%       98.3%       68.1%      
192       44         91.8%     84.4%     42.2%     47           3.65       94.5%       98.7%       68.1%      
193       44         92.3%     90.9%     43.8%     47           3.65       94.9%       99.1%       72.9%      
194       44         92.7%     90.9%     43.8%     48           3.57       93.3%       97.5%       71.4%      
195       45         91.1%     88.9%     42.9%     48           3.57       93.8%       97.9%       71.4%      
196       45         91.6%     88.9%     42.9%     48           3.57       94.2%       98.3%       71.4%      
197       45         92.0%     88.9%     42.9%     48           3.57       94.6%       98.7%       71.4%      
198       45         92.4%     88.9%     42.9%     48           3.57       95.0%       99.2%       71.4%      
199       45         92.9%     88.9%     42.9%     49           3.50       93.5%       97.6%       70.0%      
200       46         91.3%     87.0%     41.9%     49           3.50       93.9%       98.0%       70.0%      
201       46         91.7%     87.0%     43.5%     49           3.50       94.3%       98.4%       70.0%      
202       46         92.2%     87.0%     43.5%     49           3.50       94.7%       98.8%       70.0%      
203       46         92.6%     87.0%     43.5%     49           3.50       95.1%       99.2%       70.0%      
204       46         93.0%     87.0%     43.5%     50           3.43       93.6%       97.6%       68.6%      
205       47         91.5%     85.1%     42.6%     50           3.43       94.0%       98.0%       68.6%      
206       47         91.9%     85.1%     42.6%     50           3.43       94.4%       98.4%       68.6%      
207       47         92.3%     85.1%     42.6%     50           3.43       94.8%       98.8%       68.6%      
208       47         92.8%     85.1%     42.6%     50           3.43       95.2%       99.2%       68.6%      
209       47         93.2%     91.2%     44.1%     51           3.36       93.7%       97.6%       71.7%      
210       48         91.7%     89.3%     43.2%     51           3.36       94.1%       98.0%       71.7%      
211       48         92.1%     89.3%     43.2%     51           3.36       94.5%       98.4%       71.7%      
212       48         92.5%     89.3%     43.2%     51           3.36       94.9%       98.8%       71.7%      
213       48         92.9%     89.3%     43.2%     51           3.36       95.3%       99.2%       71.7%      
214       48         93.3%     89.3%     43.2%     52           3.30       93.8%       97.7%       70.3%      
215       49         91.8%     87.5%     42.3%     52           3.30       94.2%       98.1%       70.3%      
216       49         92.2%     87.5%     42.3%     52           3.30       94.6%       98.5%       70.3%      
217       49         92.7%     87.5%     43.7%     52           3.30       95.0%       98.8%       70.3%      
218       49         93.1%     87.5%     43.7%     52           3.30       95.4%       99.2%       70.3%      
219       49         93.5%     87.5%     43.7%     53           3.23       94.0%       97.7%       69.0%      
220       50         92.0%     85.7%     42.9%     53           3.23       94.3%       98.1%       69.0%      
221       50         92.4%     85.7%     42.9%     53           3.23       94.7%       98.5%       69.0%      
222       50         92.8%     85.7%     42.9%     53           3.23       95.1%       98.9%       69.0%      
223       50         93.2%     85.7%     42.9%     53           3.23       95.5%       99.2%       69.0%      
224       50         93.6%     85.7%     42.9%     54           3.17       94.1%       97.8%       67.7%      
225       51         92.2%     89.6%     43.4%     54           3.17       94.4%       98.1%       72.0%      
226       51         92.5%     89.6%     43.4%     54           3.17       94.8%       98.5%       72.0%      
227       51         92.9%     89.6%     43.4%     54           3.17       95.2%       98.9%       72.0%      
228       51         93.3%     89.6%     43.4%     54           3.17       95.6%       99.3%       72.0%      
229       51         93.7%     89.6%     43.4%     55           3.12       94.2%       97.8%       70.6%      
230       52         92.3%     87.9%     42.6%     55           3.12       94.5%       98.2%       70.6%      
231       52         92.7%     87.9%     42.6%     55           3.12       94.9%       98.5%       70.6%      
232       52         93.1%     87.9%     42.6%     55           3.12       95.3%       98.9%       70.6%      
233       52         93.5%     87.9%     44.0%     55           3.12       95.6%       99.3%       70.6%      
234       52         93.8%     87.9%     44.0%     56           3.06       94.3%       97.9%       69.4%      
235       53         92.5%     86.3%     43.1%     56           3.06       94.6%       98.2%       69.4%      
236       53         92.8%     86.3%     43.1%     56           3.06       95.0%       98.6%       69.4%      
237       53         93.2%     86.3%     43.1%     56           3.06       95.4%       98.9%       69.4%      
238       53         93.6%     86.3%     43.1%     56           3.06       95.7%       99.3%       69.4%      
239       53         94.0%     86.3%     43.1%     57           3.01       94.4%       97.9%       68.2%      
240       54         92.6%     84.7%     42.3%     57           3.01       94.7%       98.2%       68.2%      
241       54         93.0%     89.9%     43.7%     57           3.01       95.1%       98.6%       72.2%      
242       54         93.3%     89.9%     43.7%     57           3.01       95.4%       98.9%       72.2%      
243       54         93.7%     89.9%     43.7%     57           3.01       95.8%       99.3%       72.2%      
244       54         94.1%     89.9%     43.7%     58           2.96       94.5%       97.9%       70.9%      
245       55         92.7%     88.3%     42.9%     58           2.96       94.8%       98.3%       70.9%      
246       55         93.1%     88.3%     42.9%     58           2.96       95.2%       98.6%       70.9%      
247       55         93.5%     88.3%     42.9%     58           2.96       95.5%       99.0%       70.9%      
248       55         93.8%     88.3%     42.9%     58           2.96       95.9%       99.3%       70.9%      
249       55         94.2%     88.3%     44.2%     59           2.91       94.6%       98.0%       69.7%      
250       56         92.9%     86.7%     43.4%     59           2.91       94.9%       98.3%       69.7%      
251       56         93.2%     86.7%     43.4%     59           2.91       95.3%       98.6%       69.7%      
252       56         93.6%     86.7%     43.4%     59           2.91       95.6%       99.0%       69.7%      
253       56         93.9%     86.7%     43.4%     59           2.91       95.9%       99.3%       69.7%      
254       56         94.3%     86.7%     43.4%     60           2.86       94.7%       98.0%       68.6%      
255       57         93.0%     85.2%     42.6%     60           2.86       95.0%       98.3%       68.6%      
256       57         93.3%     85.2%     42.6%     60           2.86       95.3%       98.7%       68.6%      
========= ========== ========= ========= ========= ============ ========== =========== =========== ===========

Maxima: data host 94.3%, data core 95.2%, data SRAM 44.2%, single host 95.9%, single host with credit 99.3%, single core 76.2%.

.. End of the generated table.

11.2 Latency
------------

The latency runs from the last bit of a matched header at the pins to the first
word of its first host write at the pins, at full line rate on both ports with
the host not back-pressuring and the host queue full. The budget is given in
the following table.

============================================================================ ========== =========
Step                                                                         Cycles     Time
============================================================================ ========== =========
Deserializer, word alignment, CRC check and FIFO commit                      5 fab      58 ns
Crossing into core_clk and fabric_rx's output register                       4 core     53 ns
Ingress wait for a 17-flit data packet in progress, a forced 17-flit         52 core    693 ns
replay and the other port's 18-flit header
Ingress output register                                                      1 core     13 ns
Header into steer and steering-table operation                               8 core     107 ns
Match wait for one earlier header and one post                               5 core     67 ns
Scan, ordered select, descriptor read and result register                    9 core     120 ns
Steering-table update by the result and steer's host queue register          7 core     93 ns
Host queue, 380 bytes still to be sent, a committed one-beat write of 16     71.2 host  831 ns
bytes and its completion in steer's host queue register, and the other
port's 266-byte matched write with its completion
Serializer, from the packer's output register to the pins                    3 host     35 ns
Total                                                                                   2,071 ns
============================================================================ ========== =========

The total is 2,071 ns against the requirements' 2,000 ns, 71 ns (3.5%) over,
so the budget does not hold. Before the unit boundaries were registered it
was 1,987 ns, 13 ns within. The registers added on the header path account
for 4 core cycles (53 ns): the output registers of fabric_rx and of the
ingress, the result register of the match engine and steer's host queue
register. The one-beat request committed ahead of admission in steer's host
queue register (section 6.4) puts 46 bytes in place of the admitted write's
20-byte completion, 26 bytes (30 ns) more in the host queue line. The
arithmetic is 1,987.0 + 53.3 + 30.3 = 2,070.6 ns. Either cause alone breaks
the budget.

Other operations are issued ahead of headers (section 8.5), and the wait for
them is not in the line for the header into steer. Results, park dones,
reissues, expiries and inspections come at most one per packet or header, and
the pipeline is busy at most 57% of its cycles, so such a wait is short
but not bounded here. A reissue takes no ingress grant. The per-port
header FIFO keeps a header from waiting behind its own port's data packets.
With one FIFO per port, a replay and data packets ahead of the header gave an
ingress wait of 802 ns and a total of 2,051 ns.

The host queue line is the bytes that leave the link ahead of the matched
write. While the link is busy the count of bytes held trails the wire by 40
to 59 bytes, so a 266-byte write admitted at a count of 154 bytes has at most
114 bytes still to be sent (section 6.4), and at most 380 bytes are on their
way when the matched write reaches the queue input. They include whatever
host_tx's front register holds, because it holds only admitted transactions.
A matched header's write takes the place of the first beat of a longer write
that host_tx has not taken, so steer's host queue register then holds at most
the 20-byte completion of the admitted write or one committed request of one
write beat with its completion (46 bytes), and the other port's matched write
goes first with its completion (286 bytes). That is 712 bytes, 71.2 words.
Were the one-beat request's first beat withdrawn too, the line would be 686
bytes and the total 2,040 ns, still 40 ns over. The link stays
busy throughout, so the matched write's own admission, crossing and packing,
10.1 words, overlap the bytes ahead of it, and only the serializer adds to
the total (estimated from the gearing, one cycle into the gearbox and two in
ODDR71B).
With the earlier 320-byte admission and a 100-byte start threshold the link
idled for 13 words before each maximum write, which would have added 26 words
(303 ns) to this line.

If the completions and one-beat requests not yet taken were also set aside
behind the matched writes, only the other port's matched write would go ahead,
380 + 266 = 646 bytes (753.7 ns), and the total would be 1,993.6 ns, 6.4 ns
within. That form of the budget does not hold either. host_tx admits a 10-byte
post credit while a matched write's first beat waits for room for 266 bytes
(Receive-Steering Image Design Review, row Q2), and a single credit adds
11.7 ns, which makes 2,005.3 ns. The budget can close only if host_tx also
keeps events from passing a waiting first beat, so steer sets nothing aside
and the line stays at 712 bytes. The events of row Q2 are not in the table
above either.

The line for the header into steer assumes that a header reaches its steering
operation 8 cycles after its last flit leaves the ingress. That assumption
failed at full rate with parked packets while steer issued every packet from
one capture queue in arrival order. A parked message's replay of up to 63
packets (16 KB) adds to the 763 MB/s of payload that both ports bring, and the
host link has only 94 MB/s to spare, so the backlog takes up to 170 us to
clear. During it the data packets wait for room in the host request queue of
16 requests, which admits a packet only while 3 places are free and frees one
place per 266-byte write, 310 ns of link. A header then waited behind up to
32 - 13 - 1 = 18 captured packets, 18 x 310 = 5.6 us, and when it found every
buffer taken, for two more buffer releases (0.6 us). That is up to 6.2 us over
the line's 107 ns, and with the 898 ns of the lines up to it, 7.1 us from the
pins to the steering operation. The device's trace gave the same 7.1 us for
the worst header of tb_long_full_rate, and a probe on a shorter run showed a
header captured with 13 packets ahead of it and 15 requests in the host
request queue that reached its operation 2.6 us later.

With the header queue and the buffers kept for headers of section 8.5, the
line holds again. The header latency before and after the change is given in
the following table.

=========================== ================== ==================
Case                        Before, max (mean) After, max (mean)
=========================== ================== ==================
tb_short_latency_parked     6,306 ns (3,100)   1,222 ns (975)
tb_long_full_rate           8,001 ns (2,420)   1,277 ns (924)
=========================== ================== ==================

tb_long_single_packet has no data packets for its headers to pass and stays
within the budget at 1,172 ns (mean 867 ns).

The registered unit boundaries lengthened the path of a header that meets no
other traffic. The one header of tb_short_header_passes_data reached the host
pins 760.0 ns after its last bit at 76dfba8 and 818.3 ns after it at c951047,
58 ns later, which agrees with the 4 registers of the budget and host_tx's
front register (5 core cycles, 67 ns), since the write leaves on a host word
boundary (11.7 ns). Since entries go straight into the host queue from
host_tx's front register, the path is one core cycle shorter, which moves
this header's write two host words earlier (23.3 ns). The measured
header latency of three short cases before and after that change is given in
the following table, from make tb-short.

=============================== ====================== ======================
Case                            559eda8, max (mean)    ce7e545, max (mean)
=============================== ====================== ======================
tb_short_header_passes_data     818.3 ns               795.0 ns
tb_short_latency_parked         1,268 ns (1,021 ns)    1,207 ns (1,019 ns)
tb_short_rate                   1,113 ns (830 ns)      1,090 ns (817 ns)
=============================== ====================== ======================

The three maxima stay within 2 us. No case builds the budget's worst
case, a full host queue with a one-beat request committed in steer's host
queue register and the other port's matched write ahead. The long cases were
not run after either change.

With steer's ahead register (section 6.4), single-packet messages of 1, 4 and
16 bytes sent back to back on both ports over eight contexts, 160 of each
size, reach the host within 857.4 ns (mean 818 to 821 ns), because the host
engine sends them faster than they arrive. The header latency of four cases
with the ahead register and the commitment at host_tx's take is given in the
following table.

=============================== ======================
Case                            Max (mean)
=============================== ======================
tb_short_rate                   1,125.8 ns (816.6 ns)
tb_short_latency_worst          1,557.4 ns (1,122.4 ns)
tb_long_single_packet           1,242.1 ns (932.7 ns)
tb_long_full_rate               1,342.9 ns (943.6 ns)
=============================== ======================

11.3 Logic and memory
---------------------

The device has 83,640 LUTs and 208 EBRs. The estimate per unit, against the
requirements' table, is given in the following table. A DPR16X4 cell of LUT
RAM takes 6 LUT sites.

============== =========== ======= ============== ======== ==================================================
Unit           Required    EBRs    Estimated      EBRs     Basis
               LUTs        req.    LUTs           used
============== =========== ======= ============== ======== ==================================================
fabric_rx x2   5,000       8       4,200          8        data FIFO 512 x 144 (4 EBRs), header FIFO 64 x 129
                                                           in 132 DPR16X4 (790 LUTs), CRC-32 on 40 bits per
                                                           port
fabric_tx x2   2,000       2       900            2        acknowledgment queue 512 x 26 per port
match_engine   24,000      24      24,000         33       key RAM 13,800, comparators 6,100, select 1,500,
                                                           compactor and queues 2,600. Keys and descriptors
                                                           4,096 x 144 (32 EBRs), overflow rings (1)
steer          5,000       80      4,000          129      table 64, bitmap 32, timer 9, source and tag 16,
                                                           start 4, payload store of 32 packet buffers 4
park           4,000       12      1,800          20       next table 16 (next slot, written and parity bits),
                                                           SRAM write and read crossings 2 + 2
host_tx        3,000       8       2,200          5        host queue and crossing 64 x 167
host_rx        2,500       4       2,000          1        command crossing 512 x 36, register read mux
stats          2,000       6       1,800          5        counters 1, histograms 2, trace 2
ingress, top   none        none    600            0        arbiter, resets, clock monitors
Total          47,500      144     41,500         202
============== =========== ======= ============== ======== ==================================================

The estimate uses 50% of the LUTs and 97% of the EBRs, so 6 EBRs remain. The
steering unit exceeds the requirements' 80 EBRs because the table, bitmap,
timer and source and tag RAM are sized by 8,192 messages. The later release
adds a 32-bit payload checksum per message, which needs 8,192 x 32 bits (16
EBRs), 10 more than remain. It must take them from the park crossings or the
trace buffer, and this is recorded as an open risk.

11.4 SRAM bandwidth
-------------------

The SRAM moves 120 M words/s of 8 data bytes. A parked packet of P bytes costs
2 + ceil(P / 8) words to write and max(11, 2 + ceil(P / 8)) to read, because
a replay reads on until the length from word 0 has come back (section 10.1).
It also costs at most two turnaround cycles (section 10.1) and the idle cycle
in which its read command starts, 3 cycles in all. Only data packets of
multi-packet messages are parked, since a header packet is never parked, and
every packet but the last of a message carries 256 bytes. At 256 bytes both
ports deliver 3.0 M packets/s, so a quarter parked takes
3.0 M x 0.25 x (34 + 34 + 3) = 53.4 M cycles/s (44.5%), the largest load. A
shorter packet ends its message and comes with a 256-byte header packet of 60
link words, so two-packet messages with 1 to 4 bytes in the second take 66
words and bring at most 2.6 M short packets/s on both ports. A quarter of them
parked take 2.6 M x 0.25 x (3 + 11 + 3) = 11.0 M cycles/s (9.2%). The
generated table of section 11.1 takes every packet at one size and reaches
44.2% in words alone at 249 bytes. The synchronous stop of the
Receive-Steering Image Interface, section 4.4, takes at most 2 cycles of
pending write data and the turnaround cycles that follow them.

11.5 Pins
---------

The image uses 37 LVDS pairs (74 pins), the reference clock pair (2) and the
board reset (1), which is 77 pins on the left and right banks. The SRAM uses 72
DQ, 20 address, WE_N and one clock, 94 pins in banks 0, 1, 4 and 8. That is 171
user pins, and the configuration flash adds 3 configuration pins in bank 8
(CSSPIN, D0 and D1, MCLK being a dedicated pin), 174 of the 259 I/O. The flash
is read in dual SPI mode with its IO2 and IO3 pulled up on the board, because
quad mode would take D2 and D3, and one of the remaining bank 8 sites (AD3)
cannot hold an IOLOGIC register for an SRAM address bit. The requirements
estimate about 190. The difference of 16 is the two flash data pins that dual
SPI leaves out and 14 SRAM control pins, which the 3.3 V banks cannot hold and
which are tied on the board: CE_N, ADV/LD_N, OE_N, CKE_N, ZZ, eight byte writes
BW_N and a second clock. The bank use is given in the following table.

===== ====== ====== ======= ===================================================
Bank  Side   Pins   Used    Use
===== ====== ====== ======= ===================================================
7     left   32     20      fabric port 0
6     left   48     20      fabric port 1
2     right  32     17      reference clock, board reset, 7 host transmit pairs
3     right  48     20      6 host transmit pairs, host receive
0, 1  top    72     72      SRAM DQ
4     bottom 14     14      SRAM address (12), WE_N, clock
8     bottom 13     11      configuration flash (3), SRAM address (8)
===== ====== ====== ======= ===================================================

Every pin site is given in the Pin and Bank Plan, section 4. WE_N is not
placed on a configuration pin, because those pins toggle during configuration.

12 Protocol model results
=========================

The steering protocol and the steering-table pipeline are model-checked in
Murphi under make model. The steer and park RTL was written while the models
were still being built, so the models check the rules of this specification
rather than guide the first RTL. Both models pass: the protocol model of one
message ID in two configurations (6.3 M and 3.1 M states) and the pipeline
model (8.2 M states), in 2 min 23 s together. The Receive-Steering Image
Protocol Models, sections 5 to 7, give the figures, what each model leaves out
and the cases.

No check found a violation of the outcome table of section 8.2. Removing a
rule in a copy of a model gave a counterexample for each of the seven rules
listed in the following table, which this specification therefore keeps.

=== ================================================================================
#   Rule kept
=== ================================================================================
1   A replay starts only when no park of the message is in flight.
2   The modify stage sees every operation on the same ID up to W - R + D ahead.
3   A header is acknowledged only by its match result.
4   A park-full drop leaves the duplicate bit clear.
5   A replayed packet is checked against its slot, never against its bit.
6   A timed-out message's message done waits for its last park done.
7   An operation enters the pipeline only when every queue it may push into has
    room, including the replay and release requests to park.
=== ================================================================================

Rule 7 replaced the plan's reservation of room in the hold queue and the
header buffer alone, and steer's issue of section 8.5 keeps it. The models
also fixed nine decisions that this specification left open, listed in the
protocol models document, section 7, and the steer and park RTL follow
them.

13 Changes from the plan
========================

The following table records where this specification differs from the
architecture plan and why.

==================================================== ===============================================================
Change                                               Reason
==================================================== ===============================================================
header FIFO per port, ingress rule with replay and   strict priority starved replays at 93.3% host load, and a
data shares                                          header waited behind its own port's data (2,051 ns)
headers issued from their own queue in steer, 32     a header waited behind data packets that waited for the
shared packet buffers of which data and replays      host queue (7.1 us). The plan's header buffer and hold
leave 4 to headers                                   queue of 256 flits each were not built
compactor moves the receive before the first hole,   a long-lived head receive with a header always in flight
in any cycle without a scan, posts queued per        stopped compaction, and a waiting post blocked slot returns.
context                                              Moving only the head receive cannot free holes that follow a
                                                     second live receive
clock monitor at the pin, plus PLL LOCK              a PLL runs off frequency without input, so its output cannot
                                                     show a stopped or returned clock
message done acknowledgment                          a sender holding every acknowledgment could reuse an ID still
                                                     open during a long replay (63 packets, 19.6 us)
next table on chip                                   an SRAM reset during a park lost the chain held in the slots,
                                                     and a stale pointer with good ECC could free another's slot
source and tag RAM, 16 EBRs                          the completion carries source and tag, and the 144-bit entry
                                                     has 6 spare bits, which hold the packets parked
host link restart with a credit grant at link up     posts or credits lost in a host link reset must not leak credits
message done deferred while parks are in flight      the chain of a timed-out message must be released before the
                                                     sender may reuse the ID
message-done keeper for replay and timer             a message done pushed to both ports while both were down, or
completions                                          queued towards a port that then went down, was lost with every
                                                     acknowledgment already sent, and the ID was never freed
host queue admission at 420 bytes as host_tx takes   320 bytes left a quarter of the words idle with maximum
a transaction's first beat, commitment at steer's    writes. Steer's host queue register commits a one-beat
host queue register, payload read ahead of parks     request ahead of admission, 26 bytes more ahead of a
                                                     matched header's write (section 11.2)
next host request held in an ahead register with     one request register sent a single-packet message of 1 to
its payload read ahead, a longer normal write        16 bytes in 5 core cycles (15 M/s against 19.05 M/s), and
committed as host_tx takes its first beat            a request committed as soon as its first beat entered
                                                     steer's host queue register put a 266-byte write and its
                                                     completion ahead of a matched header's write
fill pointer for never-used slots                    avoids a 16,384-cycle initialization pass
turnaround cycle between SRAM writes and reads,      CE_N and OE_N are tied, so the device's and the parts' DQ
packets written and read whole                       drivers overlapped by up to 1.1 ns at every change of direction
host transmit framing code 14 not sent               the raw training pattern sent while the link is down already
                                                     decodes as opcode 14, which no transaction uses
==================================================== ===============================================================
