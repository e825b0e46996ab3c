=========================================
Receive-Steering Image Verification
=========================================

1 Testbench
===========

The top-level testbench drives lockyer_top at its pins and checks everything
it sends against a transaction-level reference model of the steering rules.
It is written from the Receive-Steering Image Specification and the
Receive-Steering Image Interface, and it uses no knowledge of the RTL beyond
the top-level port names.

A Verilog harness (tb/top/tb_harness.v) places the device on a board with two
pipelined no-bus-latency 1M x 36 SRAM parts. Verilator (5.x, with timing)
builds the harness together with the project's primitive models in sim/ecp5,
and a C++ bench (tb/bench) owns every other pin. The bench serializes the
input links bit by bit, deserializes the output links from their forwarded
clocks, and runs one agent per link. The parts are listed in the following
table.

================== ================================ =========================================================
Part               Source                           Function
================== ================================ =========================================================
reference model    tb/model/ref_model.cpp           steering table, generations, parking, receive rings,
                                                    overflow rings, timer windows, expected outputs
serializer         tb/agents/serdes.cpp             forwarded clock 1100011 and data lanes, bit 6 first,
                                                    600 Mb/s with a drift in ppm, clock stop
deserializer       tb/agents/serdes.cpp             bit timing from the forwarded clock, word alignment on
                                                    the training symbol 0001111
fabric sender      tb/agents/fabric_sender.cpp      training, credits, link sequence, go-back-N, error
                                                    injection, decoding of the transmit link
host agent         tb/agents/host_agent.cpp         posts with credits, register accesses, slot returns,
                                                    XOFF and XON, host transmit decoding and skid check
SRAM model         tb/top/sram_nobl.v               two parts at the pins, address at edge n, data at n + 2,
                                                    read data timed by the board budget of the Clock and
                                                    Reset Plan, section 6.2
bench              tb/bench/bench.cpp               scenario interpreter, traffic, scoreboard, figures
stand-in device    tb/selftest/loopback_device.cpp  the model and the agents' codecs at the pins, for the
                                                    testbench self-test
================== ================================ =========================================================

Time is kept in picoseconds as real numbers. Every edge of a source falls at
its start time plus a whole number of periods, so rounding never accumulates.
The fabric ports, the host receive link and the board reference each run at
their own frequency offset, given per test case in ppm (for example +100 ppm
on fabric 0 and -100 ppm on fabric 1). The data lanes of an input link change
a given skew after the forwarded clock's bit boundary, per link or for all
three. The default is 0, data edge aligned with the clock. Against the device,
the receivers aligned with skews of 0, 400 and 1,250 ps and failed at exactly
half a bit (833 ps), where the data edges meet the capture edges. The
deserializers find the rising edge of each forwarded transmit clock within
the word found from the training symbol. A forwarded transmit clock that
stops for two words or more unlocks its deserializer, which delivers words
again only after 16 training symbols, and the fabric sender then treats its
port as down and trains again, as it does on seeing training words. A clock
period shorter than 6 or longer than 8.5 bit periods carries no word, so the
short first period of a transmit clock restarting after a port reset is
skipped, and the fabric sender drops the first word of a message that a
training word follows, because a port reset can cut a message there
(interface, section 4.5).

The harness also exports the six domain resets of the device (domain_reset
inside lockyer_top, in SOFT_RESET bit order), so that the bench can check that
a soft reset reaches its own domain alone. make TB_RESET_MONITOR= builds
without them. The harness also checks the internal ports around each domain
reset (section 5.7), and make TB_RESET_PORTS= builds without those checks.

Memory errors are injected from the bench without a change to the RTL. The
configuration file tb/top/public.vlt makes the steering block RAMs, park's
next table and written bits, the timer's check block and the SRAM model's
injection registers public, and the bench flips bits in them through VPI by
hierarchical name. A name that the RTL no longer has fails the injection and
the case. The SRAM model flips a given mask into the next write of a given word
of a slot once armed.

The host agent keeps a host transaction only when every byte of it has
arrived. A transaction that training words cut is dropped at the first
training word, as the interface, section 4.3, gives for the host, and the
report counts it. A write that the device sends again whole after a host_tx
reset is then taken once, and a second whole copy is a duplicate write.

The host agent also watches back-pressure at the pins. The specification,
section 6.4, lets a transaction start within the XOFF's skid of 3 host_rx
cycles to deserialize and 1 to decode, then 3 host_tx cycles to cross and 4
in the packer and serializer. With the bench's word periods, 4 host receive
words and 7 host transmit words come to 11 host transmit words, counted from
the first word that begins after the XOFF word has left the pins. A
transaction that starts in a later word, before training words or an XON, is
reported at once as started under XOFF, because the training words that end
an XOFF would otherwise drop the report with the transaction they cut. The
check of at most 40 busy words after XOFF stays beside it.

The command board_reset holds board_reset_n low for a given time with every
input clock running, once the host has no command queued or unanswered. The
image must then behave as after power-up, and the bench treats the reset as
one. The model loses every message, receive, overflow slot and count, as in
a core reset, and the open messages are given up, so acknowledgments are
then checked relaxed. The fabric senders drop their queues, train again and
count from zero, and the host agent drops its credits and sends training
words until the device's training ends. After the release the command waits
until the host agent has seen training words and then the link up, and both
senders hold credits, and fails when that takes longer than the given time.

A host_rx reset that lands within a core cycle of the 16th training word
clears host_rx's link-up flag (host_up) less than a core cycle after it was
set. The pulse cannot be aimed from the pins, so public.vlt also makes that
flag public, and the command up_pulse sets it through VPI during the training
that follows a host_rx reset. The flag then stays set until the next edge of
host_rx's link clock, which is the same short pulse at every synchronizer
that samples it. The case depends on the names receive_host and host_up, and
fails with a message naming them when either is gone.

Two memories have a second layout with check bits (Receive-Steering Image
Interface, section 6.2). Park's written bits are either a RAM of their own or
bit 14 of a next-table entry with a parity bit 15, and a timer word either
{parity, active, start epoch[15:0]} or {check[19:15], active, start
epoch[13:0]} with check bits 19:18 in a block of their own. The bench finds the
layout from the names present, flips the bits that mean the same in it (a
cleared written bit, two start-epoch bits), and gives the model the outcome of
that layout. An injection that needs a check bit fails where there is none.

2 Reference model
=================

2.1 Operation
-------------

The model is fed in time order with the packets that the link commits, the
posts and slot returns as they leave the host's pins, and the register writes
that change its rules (TIMEOUT, OVERFLOW_CAPACITY, SLOT_LIMIT, a core
SOFT_RESET). A fabric sender mirrors the receiver's commit rule of the
specification, section 3.3, so the model sees exactly the packets that the
device commits, in commit order per port.

For each packet the model applies the outcome table of the specification,
section 8.2: opening an entry, matching the header against the context's ring
in posting order with wildcards, taking an overflow slot or dropping the
header, parking, writing at offset 256 i clipped to the limit, duplicates,
stragglers of the same and of older generations, protocol errors (newer
generation on an open entry, packet count or context disagreeing, broken
self-consistency), and completion. A match is resolved at once, because a
packet that finds MATCHING is held on chip and reissued after the result,
which gives the same outcome as processing it after the result.

The model produces, per message generation, the set of host writes (address
and data), the completion with every field of section 8.3, the number of
message-done messages and whether the message-done keeper sends them. Per port it produces
the acknowledgments. It also gives post refusals, overflow-ring-empty
transactions and counter figures.

2.2 Timer
---------

An entry expires at its sweep visit in the epoch in which (epoch - start) mod
65,536 first reaches TIMEOUT. The testbench does not know the sweep phase, so
expiry falls between TIMEOUT - 1 and TIMEOUT + 1 epochs after the first
packet. The model expires a message at the nominal TIMEOUT epochs and checks
the completion time against the window widened by 10 us. When the device's
timed-out message done or completion of an open message reaches the pins
inside that window, the model expires the message at that time instead, so
that an ID reused after it opens the next generation in the model as well.

2.3 Orders the device may choose
--------------------------------

Some outcomes depend on an order that the specification leaves to the device,
or that the testbench cannot observe at the pins. The model marks a message
for loose checking in the following cases:

* A packet of it reaches the device within the expiry window above.
* Its header matched a receive posted less than 3 us earlier.
* Its header took an overflow slot or was dropped less than 3 us before a
  post or slot return of its context.
* It was open when a domain reset was written, or within 20 us of it.
* Its header matched a receive posted within 10 us before a host link
  restart, which may have lost the post.

A data packet that the model parks because its header has not yet arrived
may wait in steer while its header, which steer issues first, passes it, and
is then held or written instead of parked (interface, sections 5.1 and 5.2).
The model counts a parked packet as free in order when its header arrives
within 20 us of it, about the time a packet waits behind the host writes of
steer's other 31 packet buffers, or when host back-pressure was in effect at
any time from 20 us before the packet to its header. A check of PARKED
against the model then accepts any value from the model's figure less that
count up to the figure. The message itself is still checked strictly, since
its writes, completion and message done do not depend on that order.

A loosely checked message must still have every write's data equal to the
payload of the packet at that offset in the message, no duplicate write, no
write after its completion, and a complete completion only with all its
writes. Its acknowledgments need a committed packet behind each of them.
Test cases keep these cases rare, and every report states how many messages
were checked loosely.

3 Checks
========

The checks made during and at the end of each run are given in the following
table.

=============================== ==========================================================================
Check                           Failure when
=============================== ==========================================================================
write data                      a write's address or data differs from the model, a write repeats, or a
                                write arrives for no open message
write order                     a write of a message arrives after that message's completion
late writes                     a write carries a packet of a timed-out message after that message's
                                completion, or after one of its stragglers reached the device
stragglers                      (soak) a straggler sent on purpose is never committed, is not discarded
                                by the model as outcome 8 or 9, or is not acknowledged on its port
generation laps                 (laps) an ID of the pool opened one of the 32 generations fewer times
                                than the case's figure
completion                      any field differs from section 8.3, a completion is missing or extra,
                                or a timeout completion falls outside its window
completion after writes         a completion arrives before every write of its message
acknowledgments                 the multiset per port differs from the model (strict), or an
                                acknowledgment has no committed packet behind it (relaxed)
message done                    missing for a completed message, or timed-out flag wrong. A message
                                done from the keeper may come on either port or on both
post credits                    a context holds more than 16, or other than 16 at the end, or
                                (post_credits) the grant at link up differs from the case's figure
post stall                      (post_stall=0) a post waited for its credit in the measured window
forwarded clocks                a transmit clock's rising edge is not at the start of bit 1
link credits at the end         a sender whose port is up and idle holds other than 64 header and 512
                                data credits
parked share                    (parked_share) fewer packets parked in the measured window than the
                                case's fraction
memory errors                   an injection whose memory cannot be reached; outcomes through the
                                messages, completions and counters against the model
post refusals, ring empty       the multiset differs from the model
host framing                    idle word inside a transaction, reserved framing value, nonzero filler,
                                undecodable transaction, reserved bits set
back-pressure                   more than 40 non-idle host words after XOFF leaves the pins, or a
                                transaction that starts after the XOFF's skid of 11 words (section 1)
                                and before training words or an XON
link credits                    a credit grant of zero, credits above the pool size, a last committed
                                sequence ahead of the mirror
retransmit requests             a request for a sequence ahead of the mirror's expected sequence
registers                       a read differs from the value the case gives, falls below its lower
                                bound, or differs from the model's figure (PARKED by more than the
                                packets free in order, section 2.3)
register aliases                (alias) a read of the address differs from the named register read
                                just before it
histograms                      (histogram) the bins read hold more or fewer samples than there are
                                completed messages, a bin differs from the case's count, or
                                (latency) histogram 0's samples cannot be matched one to one with
                                the messages, each within the bins its times at the pins allow
                                (section 5.8)
latency                         the maximum exceeds the case's budget
completion time                 a complete message completes later than the case's bound after its
                                last packet reached the pins
domain resets                   a soft reset asserts another domain's reset (a core reset excepted), or
                                never reaches its own domain, or a host word other than training
                                leaves the pins more than 8 words after host_tx entered reset
receives                        after an aimed expiry, POST_COUNT differs from the receives posted minus
                                those consumed by completions
reset ports                     an internal port takes a transfer while its receiving side is in reset,
                                or its ready or its first transfer after the release is late (section
                                5.7)
credit stall                    (credit_stall=0) a sender waited for credits in the measured window
payload rate                    (min_payload_gbps) a port carried less payload in the measured window
                                than the case's figure, or the case has no measured window
time limit                      the case did not finish within its simulated time
kept transactions               (kept=1) a completion that reads complete lacks a byte of its message in
                                the writes that the host kept whole, a message whose sender holds its
                                message done has no completion, or a message has two completions
message done after ports down   (done_within) a message's sender holds no message done the given time
                                after both ports were last up together, or its message done came with
                                both ports never down together since its first packet, so that the
                                case missed its window
host link session               (link_check) the given time after the host link comes up, a read of
                                IDENT is not answered or a context holds other than 16 post credits
board reset                     (board_reset) the given time after the release, the host link is not
                                up again after training words, or a port holds no credits
bounded reads                   (within) a register read is not answered the given time after its
                                command
=============================== ==========================================================================

Every run ends with a report: traffic per port, host transactions, model
figures, latency and rates, the registers read, each failure with its time,
the number of checks passed and failed, and a last line PASS or FAIL with the
case name. The case runner prints one PASS or FAIL line per case and the line
"N passed, M failed".

4 Test case format
==================

4.1 Lines
---------

A test case is a plain text file in tests/cases. A # starts a comment. Each
line is a command with words and key=value pairs. A command line may start
with "at TIME" (absolute, from the moment the host link is up and both ports
have received their first credits) or
"after TIME" (from the previous command). Without either it runs together
with the previous command. A command that must wait (a send whose post has
not left the host, a message whose ID is still in use, a sync) restarts the
time base when it runs. Times take the units ps, ns, us and ms. Numbers may be
decimal or 0x hexadecimal.

4.2 Settings
------------

The settings apply to the whole case and are given in the following table.

============ ================================ ==================================================
Setting      Example                          Meaning
============ ================================ ==================================================
name         name short_random                case name in the report
seed         seed 21                          random seed of traffic and payloads
ppm          ppm fab0=+100 fab1=-100 host=+50 frequency offsets of the fabric, host receive and
             ref=-50                          reference clocks
skew         skew 0ps, skew fab0=+200ps       data lanes after the forwarded clock bit boundary,
             fab1=-200ps host=-200ps          all links or per link
limit        limit 1200us                     simulated time after which the case fails
drain        drain 5us                        quiet time before the final register reads
e2e          e2e 60us                         end-to-end resend time of an unacknowledged packet
acks         acks relaxed                     acknowledgment check of section 3 (strict default)
check        check all.DUPLICATES             registers read at the end and compared with the
             check ctx3.OVERFLOW_EMPTY>=1     model (bare name), a value or a lower bound;
             check latency=2us credit_stall=0 latency budget, credit-stall check and bound on
             check complete_within=150us      the completion time of complete messages; post
             check post_stall=0               stall, post credits granted at link up, the
             post_credits=16                  parked share of the measured window and the
             check parked_share=0.25          least payload rate of each port in it, in Gb/s;
             min_payload_gbps=3.067           the checks of kept transactions (section 3)
             check kept=1
============ ================================ ==================================================

Register names are those of the interface, with the unit as a prefix where
the register is per unit: fab0., fab1., replay. and ctx0. to ctx7.. The prefix
all. sums the three steering sources.

4.3 Commands
------------

The commands are given in the following table.

=============== ============================================================= ===================================
Command         Keys                                                          Action
=============== ============================================================= ===================================
message NAME    ctx, length, source, tag, id                                  defines a message; with id, waits
                                                                              until that ID is free and takes
                                                                              its next generation
post NAME       cookie, address, length, ctx, source, tag, swild, twild,      posts a receive matching the
                count                                                         message (or - for count free posts,
                                                                              tags counting up)
send NAME       packets (list, all, data), port (0, 1, both), corrupt,        sends packets; gen, count,
                malformed, gen, count, context, msg_length, delay             context and msg_length send
                                                                              altered copies, delay holds the
                                                                              packets back below the command
                                                                              step of 100 ns
traffic         count, contexts, length (A..B), ports, park, duplicate,       random messages with their posts;
                corrupt, malformed, truncate, wild, unexpected, prepost,      park is the fraction of packets
                window, rate, gap, pool, first, laps, expire                  sent ahead of a delayed header;
                                                                              pool IDs from first (section 5.3)
timeout N       none                                                          writes TIMEOUT
overflow        ctx, capacity                                                 writes OVERFLOW_CAPACITY
returns         ctx, count, base                                              overflow slot returns
register        read NAME [expect= or expect>= mask= within=], write NAME     register access, a read compared
                VALUE                                                         with a value or a lower bound and,
                                                                              with within, failed and given up
                                                                              when not answered that long after
                                                                              the command
send_oversized  NAME, packet, payload (257 to 511), port                      sends one packet of the message
                                                                              with payload_len and payload both
                                                                              of the given size, so that only
                                                                              the payload rule is broken
host_command    opcode (7 to 15), count                                       sends one-word host receive
                                                                              commands with a reserved opcode
alias ADDRESS   of, mask                                                      reads the named register, then the
                                                                              address, and compares the two
histogram H     bins (list), expect (one count per bin), latency, resolution  reads HISTOGRAM_SHIFT and the bins
                (cycles, default 1)                                           of histogram H, checked at the end
xoff, xon       none                                                          back-pressure commands
backpressure    on, off, for                                                  periodic XOFF and XON
reset DOMAIN    fab0, fab1, host_tx, host_rx, core, sram                      writes the SOFT_RESET bit
clock_stop PORT length                                                        stops the forwarded clock of fab0,
                                                                              fab1 or the host
inject MEMORY   table, bitmap, timer, source, written or next with a          flips one or two bits of the
                message name, or sram; bits (1, 2); timer: active; next:      message's word, the chain head's
                into=NAME or check                                            written bit or next slot (made
                                                                              to name itself), or arms the
                                                                              SRAM model for the next word 2
                                                                              written; timer active clears the
                                                                              active bit with the top start-
                                                                              epoch bit; next into changes one
                                                                              bit of a link of the chain to
                                                                              name a slot of NAME's chain, next
                                                                              check flips the head entry's
                                                                              check bit
measure         start, stop                                                   window for rates and stalls
sync            timeout                                                       waits until traffic is finished
                                                                              and every message has its
                                                                              message done
expire_match    ctx, count, from, step                                        aims headers at their entries'
                                                                              expiry visits (section 5.2)
trace           on [id=, kinds=], count                                       enables the device's trace buffer,
                                                                              filtered on an ID and operation
                                                                              kinds; count decodes the last
                                                                              entries into the report
soft_reset      domains joined by commas (fab0, fab1, host_tx, host_rx,       writes SOFT_RESET with the bit of
DOMAINS         sram); commit (first or a message NAME), delay                every domain given, at once or the
                                                                              delay after the next packet
                                                                              committed or after NAME's header
                                                                              is committed
done_within     time (40 us)                                                  waits for NAME's message done and
NAME                                                                          fails when it has not come the
                                                                              time after both ports were last
                                                                              up together
up_pulse        delay (100 ns), offset                                        after the next release of the
                                                                              host_rx domain reset, sets
                                                                              host_rx's host_up at the delay
                                                                              plus the offset, for the rest of
                                                                              its link clock cycle (section 1)
link_check      within (20 us)                                                once the host link is up, reads
                                                                              IDENT and waits for it and for 16
                                                                              post credits in every context,
                                                                              failing after the given time
board_reset     length (300 ns), within (400 us)                              once no host command waits, holds
                                                                              board_reset_n low for the length
                                                                              and restarts the model and the
                                                                              agents as at power-up, then waits
                                                                              for training words and link up on
                                                                              host transmit and credits on both
                                                                              ports, failing after within
=============== ============================================================= ===================================

Each case runs until its last command, then until every message has its
message done, then for the drain time, then reads the registers of its
checks.

5 Tests
=======

5.1 Self-test
-------------

The self-test runs the bench against the stand-in device, which is built from
the reference model and the testbench's own encoders and decoders. It checks
the codecs at the pins with drifting clocks, the scenario interpreter and the
scoreboard before the RTL exists, and it shows that the checks fail on bad
input. The self-test cases and planted faults are given in the following
table.

======================== ======================================================= ==========================
Case or fault            Content                                                 Result
======================== ======================================================= ==========================
format checks            CRC-32 check value, round trips of every header, word,  pass
                         message and transaction format
tb_loop_random           300 random messages, 0 to 3,000 bytes, both ports,      pass
                         errors, duplicates, parking, truncation, wildcards,
                         back-pressure
tb_loop_directed         parking, overflow slots, empty ring, timeouts,          pass
                         stragglers
tb_loop_expire_match     the aimed expiry against a stand-in whose model sweeps  pass, 8 of 40 expired
                         exactly and holds a header 15 cycles in the match       in the match
corrupt write            one observed write's data altered                       fails as required
corrupt completion       one observed completion's cookie altered                fails as required
dropped write            the stand-in drops one write                            fails as required
ignored XOFF             the stand-in keeps sending after XOFF                   fails as required, both
                                                                                 the 40-word and the start
                                                                                 check
withheld credit          the stand-in withholds one flit of its first data grant fails as required
timer message done       the stand-in drops a timer completion's message done    fails as required
                         on both ports (tb_loop_directed)
forwarded clock edge     the stand-in's transmit clocks rise at bit 6            fails as required
cell models              probe design, RTL against its synth_ecp5 netlist        pass, 20,000 comparisons
CCU2C fault              carry taken from the wrong input                        fails as required
DP16KD fault             row written inverted                                    fails as required
tb-x on a stub           unreset SRAM address register                           fails as required
tb-x on the RTL at       sram_addr without a reset on its output registers       fails as required, 156,000
b8ef608                                                                          unknown address samples
======================== ======================================================= ==========================

5.2 Top-level short cases
-------------------------

The short cases run in CI through tb-short. Each is listed in the following
table with what it checks and the review finding it covers. A case that
fails stays in the suite and is listed as a miss in section 7.

================================ ========================================================================= ===========
Case                             Content                                                                   Covers
================================ ========================================================================= ===========
tb_short_expire_match            the sweep phase and rate are learned from two unmatched timeouts 3,000    F6
                                 IDs apart and the header latency from one matched message; sixty headers
                                 are then aimed at offsets of +100 to +1,575 ns from their entries'
                                 predicted expiry visits, at least one must expire in the match, and no
                                 receive may be lost (POST_COUNT against the receives consumed)
tb_short_random                  random-order multi-packet messages on both ports, duplicates, parked      plan
                                 and replayed packets, CRC errors and malformed framing with retransmit
                                 requests, truncation, wildcards, drift of 100 ppm
tb_short_backpressure            periodic XOFF landing inside transactions, parked messages beside         2nd 1, F10
                                 sustained arrivals so that replays must share the core while the host
                                 stalls (each message complete within 150 us), every completion after
                                 its writes
tb_short_timeout                 TIMEOUT of 1 epoch, matched and unmatched expiry, stragglers of both      F6, 2nd 5
                                 with message-done repeated, reuse of both IDs only after message-done
tb_short_overflow                unmatched headers take overflow slots, returns to a full ring, headers    F12
                                 dropped on an empty ring while other contexts keep delivering
tb_short_rate                    0-byte and 64-byte single-packet messages to one context and 1, 4 and     F1, F7, F2,
                                 16-byte ones over eight contexts at full rate on both ports without       Q1
                                 credit stall or drop, two-packet messages with the data behind the
                                 header and none parked, latency within 2 us
tb_short_latency_parked          12 messages of 12 to 16 KB at full rate on both ports, park fraction      plan
                                 0.4, so that replays keep the host link behind and steer's buffers
                                 fill with data packets; every header's first host write within 2 us
tb_short_park_race               data packets 0 to 600 ns ahead of their header on the other port, so a    F8
                                 park lands just before the match result
tb_short_long_head               a receive that never matches heads context 6 while 560 posts pass         2nd 2
                                 through the ring; every post must enter, none refused
tb_short_protocol                newer generation on an open entry, disagreeing packet count, straggler    plan
                                 of an older generation after the ID's reuse
tb_short_reset_fab0              fab0 domain reset alone in mid-traffic, register access and traffic       F4
                                 right after
tb_short_reset_fab1              as above for fab1                                                         F4
tb_short_reset_host_tx           host_tx reset alone in mid-traffic                                        interface
tb_short_reset_host_rx           host_rx reset alone in mid-traffic                                        interface
tb_short_reset_core              core reset alone in mid-traffic, traffic after the 109 us initialization  interface
tb_short_reset_sram              SRAM reset while packets are being parked, no corrupt word reaches the    F11, 2nd 6
                                 host, lost parks time out
tb_short_clock_stop              fab0 clock stopped for 30 us and returned, seen at the pin while the PLL  F4, F5,
                                 model runs on, port 1 delivering throughout, rejoin without reset         2nd 4
tb_short_first_access            a register read of the unit behind each domain and a post reach the host  interface
                                 receive pins at the release of every domain reset, swept from two words
                                 before to two after it for fab0, fab1 and sram, first after the link
                                 comes up for host_tx, host_rx and core, with packets waiting on both
                                 ports; every read answered, every post accepted. The internal ports'
                                 first cycles are checked by the reset port checks (section 5.7)
tb_short_forwarding              every data packet of three messages sent on both ports at once, under     plan
                                 host back-pressure, so that operations on one ID issue one to eight
                                 cycles apart; run on the coverage build, the harness counts each
                                 forwarding path taken (section 7.3)
tb_short_length                  single-packet headers whose payload length differs from the message       interface
                                 length, above and below, and for an empty message: no acknowledgment,
                                 counted as protocol errors, the correct copy then matched
tb_short_payload_above_256       a data packet of an 800-byte message with payload_len 257 and a 257-byte  interface
                                 payload (body 273 bytes in 55 data words, as its header says), good CRC
                                 and the expected sequence. No framing error, retransmit request or
                                 sequence discard, PROTOCOL_ERRORS 1, no acknowledgment, EXPECTED_SEQUENCE
                                 and PACKETS_COMMITTED 7, and the message and a later one on the port
                                 complete
tb_short_host_command_errors     five host receive commands with the reserved opcode 7, and                interface
                                 HOST_COMMAND_ERRORS 5 before and after a host_rx reset that restarts the
                                 host link
tb_short_register_decode         SCRATCH and IDENT read and SCRATCH written at addresses with bits 1:0      interface
                                 set, MATCH_CONTROL, MATCH_STATUS and HOST_QUEUE read at their address
                                 plus 1 to 3 and MATCH_CONTROL written there, zero from addresses that
                                 differ from a control register in bits 11:8 and from unmapped words of
                                 every block, and writes to 0x0F14 and 0x0114 ignored. Writes go only to
                                 addresses that a wrong decode would take to SCRATCH or MATCH_CONTROL,
                                 never to one that could reach SOFT_RESET or CONTROL
tb_short_counters_clear          COUNTERS_CLEAR, then 20 single-packet 8-byte messages on port 0 from      interface
                                 0.5 us after the write leaves the host, one every 0.5 us.
                                 PACKETS_COMMITTED, HEADERS, WRITTEN, ACKS_SENT, HEADERS_MATCHED and
                                 MESSAGES_COMPLETE all 20
tb_short_histograms              five messages sent header last, of 100, 0 and 256 bytes and of 900 and    interface
                                 700 bytes with 3 and 2 packets parked, the default HISTOGRAM_SHIFT.
                                 Histogram 1 holds 3 samples in bin 0 and one each in bins 2 and 3, and
                                 histogram 0 one per message within the bins of section 5.8 at a
                                 resolution of 256 cycles. Bins 0 to 15 and 63 of each are read
tb_short_memory_errors           one and two bits flipped in a steering-table entry, a bitmap word and a   interface
                                 timer word, a chain head's written bit cleared (a slot never written
                                 without a check bit, a broken entry with one), two bits of a chain
                                 head's next slot making it name itself, and one and two bits flipped
                                 in a parked packet's SRAM word, each outcome of the interface, section
                                 6.2, against the model, with every error counter, ERROR_FLAGS and the
                                 two slots left in use (SLOTS_IN_USE 18 with the sixteen steer holds)
tb_short_post_rate               480 posts to one context at one per 6 host words, 16 credits granted at   interface
                                 link up and no post waiting for its credit (14.29 M posts/s)
tb_short_skew                    data lanes 0.2 ns late on fab0 and 0.2 ns early on fab1 and host          interface
                                 receive, random traffic with parking and duplicates
tb_short_ingress_port_down       port 0's clock stops while the ingress holds a grant to a port 0 header   H1
                                 that waits for a packet buffer under host back-pressure, and port 1's 20
                                 messages must be matched within 120 us
tb_short_header_passes_data      a data packet granted 5 us before its header under host back-pressure,    H2
                                 with PARKED within the model's figure less the packets free in order
tb_short_header_buffer_limit     data packets of a 16 KB message fill the packet buffers under host        H3
                                 back-pressure (port 0's data FIFO high-water at least 256 flits), and at
                                 least four of eight headers of context 1 must be matched meanwhile
tb_short_port_disable_done_lost  port 0 disabled thirty times for 2 us during single-packet messages at    H5
                                 full rate. Every message must get its message done, and port 1's 20
                                 messages must be matched within 120 us. With the fix of row H5 undone
                                 in a copy of f80206f (steer's acknowledgment and message-done queues
                                 taking turns again) the case fails with seed 14, one message without
                                 message done (ID 1352). With its earlier seed 66 it passed on that copy,
                                 as it had at efdf7d9, and seeds 11 to 13 passed, 14 to 16 failed
tb_short_host_cut_command        a host_tx reset cuts a post after its first word, and context 2 must      P1
                                 hold exactly 16 post credits at the end
tb_short_latency_worst           the header latency budget's worst case (specification, section 11.2). A   plan
                                 backlog of 70 maximum writes built under XOFF and a replay of 63 packets
                                 keep the host queue at its admission limit after XON, while twelve pairs
                                 of 256-byte headers arrive 0 to 330 ns apart on the two idle ports with
                                 packets waiting in both data FIFOs, each pair with a post to the same
                                 context and, in odd rounds, an empty message's header ahead, so that two
                                 header grants in a row can force a waiting data or replay packet ahead of
                                 the last header. Every header within 2 us, HOST_QUEUE's high-water mark
                                 at least 25 flits
tb_short_host_link_bounce        the host link taken down eight times in mid-traffic (a host_tx reset,     interface
                                 four host_rx resets and three stops of the host clock for 3 to 10 us),
                                 each while 240 posts to the eight contexts and their credits are in
                                 flight and multi-packet messages are written. No context may hold more
                                 than 16 post credits, every context must end with exactly 16, and
                                 POSTS_WITHOUT_CREDIT must stay 0
tb_short_memory_errors_2         one bit of a link in park's next table changed to name a slot of another  interface
                                 parked chain, the check bit of a chain head's entry, one and two bits of
                                 a matched message's source and tag word before its last packet and two
                                 bits of one tag byte, and a timer word's active bit cleared with the top
                                 start-epoch bit, each outcome of the interface, section 6.2, against the
                                 model. The broken walk ends at its slot and the slots behind it are
                                 released, the other chain then replays whole, the two completions with a
                                 byte changed in one bit carry source_tag_error and the third does not,
                                 and the timer entry still expires
tb_short_host_tx_reset_kept      receives for eight messages of 1,200 to 4,000 bytes, their packets in     spec 8.3
                                 random order on both ports at line rate with half of the headers last,
                                 and a host_tx reset 1.5 to 5 us after the first packet is committed, in
                                 six rounds. Every completion that reads complete must have every byte of
                                 its message in writes that the host kept whole, every message whose
                                 sender holds its message done must have a completion, and none may come
                                 twice (kept=1)
tb_short_host_tx_reset_admitted  as above with messages of 1,200 to 1,400 bytes sent header first in       spec 8.3
                                 eight rounds, so that completions wait in the host queue when the reset
                                 comes
tb_short_done_ports_down         a 1,200-byte message whose four data packets are parked and acknowledged  spec 4
                                 before its header, and SOFT_RESET = 0x03 written 700 ns after the header
                                 is committed, between the match result and the end of the replay. Then a
                                 700-byte message without its last packet times out while both ports are
                                 disabled. Each sender must receive its message done within 40 us after
                                 both ports are up again
tb_short_host_up_pulse           twelve host_rx resets, each followed by a host_up pulse of 11.2 ns down   interface
                                 to 0.2 ns in the training (section 1). After each, once the link is up, a
                                 read of IDENT must be answered and every context must hold 16 post
                                 credits within 20 us
tb_short_latency_single_packet   receives for 160 single-packet messages of 4 bytes over the eight         Q1
                                 contexts posted ahead, then the messages back to back on both ports at
                                 line rate (10 link words each, 17.14 M/s together), no XOFF. Every header
                                 within 2 us
tb_short_board_reset             board_reset_n held low for 300 ns in operation with every input clock     interface
                                 running, after register accesses and with no packet sent. Training words
                                 and then link up on host transmit, credits on both ports after the
                                 initialization, PACKETS_COMMITTED of port 0 (0), IDENT and SCRATCH (0)
                                 each read and answered within 200 us, and every context with 16 post
                                 credits at the end
tb_short_xoff_host_rx_reset      messages of 1,024 to 4,096 bytes on both ports with their receives        spec 6.4
                                 posted, and four XOFFs each held until SOFT_RESET = 0x08 is written 6.5
                                 to 8 us after it, with transactions waiting in the host queue. No
                                 transaction may start after the XOFF's skid and before the training
                                 words (section 1), and HOST_LINK_RESTARTS reads 4
tb_short_park_burst              the 47 data packets of a 12,288-byte message parked ahead of its header   spec 10.2
                                 and released by its replay, so that free slots come from the released
                                 chain. Under XOFF a 15-packet message is sent header first on port 0 and
                                 the ten data packets of a third message on port 1 without their header.
                                 They wait in steer behind the held writes (ACKS_SENT of port 1 reads 0
                                 just before XON) and reach the pipeline back to back at XON. Every one
                                 must be parked and acknowledged on its first copy (strict
                                 acknowledgments, PARKED of port 1 at 10), PARK_FULL of both ports must
                                 read 0, and the three messages must complete
tb_short_park_burst_long         the 63 data packets of a 16 KB message parked ahead of its header and     spec 10.2
                                 released by its replay, so that free slots come from a released chain.
                                 Under XOFF a 256-byte write fills the host queue and the completions of
                                 twelve empty messages fill steer's priority queue, so that a match result
                                 waits and holds back every data packet. The 8-byte last packets of 60
                                 messages then arrive on both ports without their headers (ACKS_SENT of
                                 port 1 reads 0 just before XON) and are parked from XON faster than
                                 released slots are offered, so steer's sixteen slots run out unless
                                 data packets wait for them. Every one must be acknowledged on its first
                                 copy, PARKED must read 63 + 30 on port 0 and 30 on port 1, PARK_FULL 0
                                 on both, SLOTS_IN_USE must go from 16 to 76 with FILL_POINTER staying at
                                 79, and the 74 messages must complete. The case file is generated by
                                 scripts/park_burst_long_case.py
tb_short_park_sram_reset         the 1-byte last packets of 32 two-packet messages wait on both ports      spec 10.2
                                 without their headers while, under XOFF, a 256-byte write fills the host
                                 queue and the completions of twelve empty messages fill steer's priority
                                 queue. XON releases them and an SRAM domain reset is written 100 ns
                                 later, so that they reach steer from shortly after the domain enters
                                 reset (SOFT_RESET bit 5 reads 1 in a read sampled during the reset).
                                 Those that reach steer while park's SRAM side is down must be dropped as
                                 park full and sent again, never parked and lost (interface, sections 4.1
                                 and 5.4). PARK_LOST, REPLAY_SKIPPED and DUPLICATES must read 0, PARK_FULL
                                 at least 1 on each port and PARKED plus PARK_FULL 16 on each port, no
                                 message may time out, the 45 messages must complete, and SLOTS_IN_USE
                                 must read 16 before and after. The case file is generated by
                                 scripts/park_sram_reset_case.py
================================ ========================================================================= ===========

In the Covers column, F n is finding n of the first design review, 2nd n
is case n of the second review, and H n and P n are the rows of the review of
the header queue, as numbered in the design review record. Q1 is the design
review row of the single-packet message rate, and spec n is a section of the
specification.

The protocol models' counterexamples are replayed by tb-short as well. They
are written in this format by the model's author, and the protocol models
document gives what each expects. They are model_header_copies,
model_header_dropped_held, model_replay_park_in_flight, model_replay_written,
model_expire_with_parks and model_walk_queue_full.

5.3 Long cases
--------------

The long cases run through tb-long and the soak cases through tb-soak, both
outside CI and one case at a time. Their reports are kept in runs/tb_long and
runs/tb_soak. They are given in the following table.

=========================== =================================================================================
Case                        Content and figures
=========================== =================================================================================
tb_long_full_rate           both ports at full line rate, messages of 4 to 16 KB, 30% of the messages sent
                            with their header last so that at least a quarter of the packets in the measured
                            window are parked (checked); the window opens 5 us after the traffic starts, and
                            no sender may wait on credit in it and each port must carry at least 3.067 Gb/s
                            of payload (specification, section 11.1); core and host-link use, maximum latency
                            from the last bit of a header at the pins to its first host write against 2 us
tb_long_single_packet       single-packet messages of 253 bytes at full rate on both ports over eight
                            contexts, the host link's worst case
tb_soak_id_reuse            both ports at full rate with IDs reused from a pool of 96, so that every ID opens
                            each of the 32 generations at least twice (checked); messages of 257 to 1,024
                            bytes, 30% with the header last, 3% of packets duplicated, TIMEOUT 2 epochs, one
                            message in 25 left to time out matched or unmatched, and its stragglers 0 to 16
                            generations behind its ID; every straggler discarded and acknowledged, none
                            written, and PARKED, STRAGGLERS with DUPLICATES, PROTOCOL_ERRORS, the timeout
                            counters and PARKED_FREED against the model
tb_soak_timer_done          the message done of a timer completion, matched and unmatched, after its ID's
                            first reuse, with park records of another generation waiting
=========================== =================================================================================

In the soak the generator takes IDs from a pool (traffic keys pool and first).
A message takes the least-used free ID, but none that is more than 8 messages
ahead of the pool's least-used ID, and frees it at its message done. A message
chosen to time out (key expire) withholds its header, so that it expires
unmatched without a post, or one data packet. At its message done the withheld
packet and a copy of another of its packets are held, each with the next lag
from 0 to 16 in turn. A straggler is sent ahead of its port's queue once its
ID's newest generation has opened in the model and is lag generations past its
own. The ID is not taken again until the straggler has been committed, so a
straggler lagging 16 meets the entry at difference 16, the oldest that reads
as older (specification, section 5.2). The model classifies each straggler at
its commit, pairs it with the acknowledgment on its port and reports the
counts by lag and by the entry state found. A run fails when an ID of the pool
opens a generation fewer times than the case's laps.

make tb-soak at commit 3b4ebaa, on the RTL of release 1.0, fails both soak
cases. The message done of a timer completion carries the generation of the
park record waiting at the head of steer's queue, not the entry's, so most
timed-out IDs are never freed and the pool stopped after 847 messages. On a
scratch copy that takes the entry's generation, tb_soak_id_reuse passed with
7,104 messages (69 to 76 per ID), both links 100% busy at 2.96 Gb/s, 30.4% of
the packets in the window parked, 302 timeouts and 604 stragglers, every one
discarded and acknowledged and none written, in 369 s of wall time. The run
record in runs/tb_soak gives the figures and the two planted faults that the
soak caught.

5.4 Gate level and four-state
-----------------------------

tb-gate runs tb_gate_smoke on the netlist that is placed and routed, with the
cell models of sim/ecp5_cells and the primitive models of sim/ecp5. The
whole-design synthesis (``flow/synth.sh``) writes that netlist twice in one
Yosys run, as JSON for nextpnr-ecp5 and as Verilog for the testbench, with the
units' hierarchy kept and without wide LUTs. With ``PNR_STYLE=flat`` both
place and route and tb-gate take the flat netlist.

tb-x runs the RTL in Icarus with training on every link and samples every
output for unknown values from 20 us to 150 us after the board reset, past
the core's memory initialization and the first credits: the clocks, the link
lanes, sram_we_n, sram_addr and every bit of sram_dq that is not floating.
Any unknown sample fails the run. sram_addr must have a value from the first
cycle after the power-up reset (a reset on its output registers), and an
unknown address also makes the SRAM model drive unknown read data.

5.5 Match engine across the ring wrap
-------------------------------------

match-wrap-test runs tests/unit/match/match_wrap_tb.v, a directed case beside
the match engine's own bench. It fills context 2's ring so that its head
stands near position 511, posts past the wrap, opens holes on both sides of it
and issues headers 0 to 6 cycles apart while the compactor closes them. Every
result is compared with the oldest live receive of its tag in posting order.
After 60,000 idle cycles, twice, POST_COUNT and RING_POSITION must show the
ring from head to tail holding exactly the live receives, because repeated
moves bring every hole to the head (specification, section 9.3).

The case then matches the newest receive of a ring four times, so that the
first hole lies just before the tail when the compactor moves a receive into
it: at position 511 with the tail at 0, at 0 with the tail at 1, inside the
ring, and in a full ring of 512. At every move probe the bench compares the
first hole with the tail sampled for the move. It fails if fewer than four
probes found the hole just before the tail or none at 511, or if any probe
found it at the tail itself.

The ring move sets its wrap flag (move_wraps in match_engine.v) from
first hole >= tail. With > in its place the flag differs only when the first
hole equals the tail, and that state cannot be reached. The hole probe finds
the first hole strictly between the head and the tail of its own sample.
Until the move is decided only posts change the ring, and a post moves the
tail away from the head, because the compactor's own commit is the only one
that moves the head and it lands after the move's decision. The tail of the
move's sample is therefore at least one position past the first hole, and a
full ring puts the tail on the head, never on a hole. The fault is recorded
as equivalent. No formal check was run, because a bounded proof would need
the whole engine, with its 4,096 receive keys, over the hundred or so cycles
from reset to a first move, and none was set up. At 871b2b5 the probes
found the first hole just before the tail 4 times (once at 511) and never at
the tail, with 2,130 results checked and 3,031 moves, 1,170 of them while the
range wrapped.

The planted-fault script swaps the operands of a comparison but never turns
>= into >, so no row can be drawn on that line. M35 was drawn from
match_engine.v instead, with match-wrap-test as its check. The faults planted
by hand in copies of match_engine.v and the bench, and M35, are given in the
following table. M35 was run at 57de6c8 and the others at 871b2b5.

============================================== ==================================================
Fault                                          Result
============================================== ==================================================
or of the wrapped range compare made an and    caught: holes left between head and tail
ring move's wrap compare of the first hole,    passes, equivalent as shown above, no probe found
>= made > (move_wraps)                         the first hole at the tail
hole probe's wrap compare, >= made >           caught by the full ring: holes left between head
(choice_wraps_hole)                            and tail after compaction
the bench's check tests the position after     caught: 4 probes flagged, one per case
the first hole in place of the hole
M35, the result register loads only when       caught by match-wrap-test: results for another
empty (drawn, seed 14)                         header
============================================== ==================================================

With 6,000 idle cycles in place of 60,000 the unchanged engine also left
holes (12 over 65 live receives), so compaction of a range of this size takes
more than 6,000 cycles.

5.6 Ingress between back-to-back packets
----------------------------------------

tests/unit/steer/ingress_back_to_back_tb.v checks the idle cycles of the
ingress rule (specification, section 8.5) beside the ingress unit bench.
Three two-flit packets of one data stream alone must take 8 cycles, one idle
cycle between packets, and three packets on each port's data stream waiting
together must take 12 cycles with none. It passes on the ingress at
efdf7d9. It failed on a copy in which the source that sends its last flit
competes in the same cycle (6 flits in 6 cycles) and on a copy that grants
only from an idle cycle (12 flits in 13 cycles). steer-unit-test runs it.

5.7 Internal ports around a reset
---------------------------------

The pins show the first transfer after a reset only to within a few host
words (section 7.4), so the harness also watches every internal port that a
domain reset stops. With TB_RESET_PORTS, which make sets for the RTL builds of
the harness but not for the netlist, whose names are flattened, a check
(tb/top/reset_port_check.v) is bound to each port by hierarchical name and
samples it on the receiving clock. Cycle 1 is the first edge at which the
receiving side's reset is low. A check ends the run with $finish, which the
bench reports as a failure, on any of the following:

* a transfer (valid and ready) at an edge at which the receiving side is in
  reset;
* a ready that is still low in the port's ready cycle after the release;
* a first offer after the release that is not taken within the port's take
  latency.

The ready cycles and take latencies come from the RTL. A FIFO write side
leaves reset with its ready high, an event crossing settles its synchronizer
for three cycles before it can deliver, host_tx registers its readies once
behind its reset, and the match engine initializes its key flags for 21 cycles
behind its registered reset. Where ready is the consumer's pop and waits for
arbitration, a word slot or a need of steer, the port has no take latency and
is checked for transfers in reset only, and the longest wait of a first offer
is printed. Level and count crossings (sync_bit, sync_gray and park_sync)
carry no transfer and are not checked. The ports are given in the following
table, with the figures of make tb-short at f599fb2 summed over the
34 cases (releases, first cycle in which ready was high, longest wait of a
first offer in cycles).

============================== ====================== ======= ======= ==============================
Port                           Receiving clock and    Ready   Take    Releases, ready, longest wait
                               reset                  cycle   latency
============================== ====================== ======= ======= ==============================
fabric header FIFO write       fab_clk, link half     1       1       118, 1, 1
fabric data FIFO write         fab_clk, link half     1       1       118, 1, 1
fabric header FIFO read        core_clk, core half    -       1       116, 42 to 990, 1
fabric data FIFO read          core_clk, core half    -       1       116, 60 to 793, 1
fabric header stream           core_clk, ingress      -       -       72, -, 20
fabric data stream             core_clk, ingress      -       -       72, -, 22
acknowledgment queue write     core_clk, core half    1       1       116, 1, 1
acknowledgment queue read      fab_clk, link half     -       -       118, 54 to 192, 8
kept message-done queue write  core_clk, core half    1       1       122, 1, 1 (*)
kept message-done queue read   fab_clk, link half     -       -       124, 352, 4 (*)
link events (7 per port)       core_clk, core         4       1       504, 4, 1
acknowledgment and done sent   core_clk, core         4       1       144, 4, 1
host_rx command FIFO write     host_rx_clk, link half 1       1       38, 1, 1
host_rx command FIFO read      core_clk, core half    -       1       38, 45 to 63, 1
host_rx command error event    core_clk, core half    4       1       36, 4, none offered
posts                          core_clk, match engine 23      1       36, 23, 1
overflow slot returns          core_clk, match engine 23      1       36, 23, 1
register read data             core_clk, host_tx core 2       2       39, 2, 2
register bus (no ready)        core_clk, core or      1       1       38, 1, 1
                               host_rx core half
host queue                     core_clk, host_tx core 2       2       39, 2, 2
match events                   core_clk, host_tx core 2       2       39, 2, 2
host_tx queue write            core_clk, core half    1       1       39, 1, 1
host_tx queue read             host_tx_clk, host half -       1       39, 25 to 28, 1
park write FIFO write          core_clk, core half    1       1       43, 1, 1
park write FIFO read           sram_clk, SRAM half    -       -       43, 56 to 804, 3
park command FIFO write        core_clk, core half    1       1       43, 1, 1
park command FIFO read         sram_clk, SRAM half    -       1       43, 11 to 248, 1
park status FIFO write         sram_clk, SRAM half    1       1       43, 1, 1
park status FIFO read          core_clk, core half    -       1       43, 38 to 187, 1
free-slot offer, steer's take  core_clk, SRAM domain  -       -       43, -, 1,234
replay stream                  core_clk, ingress      -       -       36, -, 19
============================== ====================== ======= ======= ==============================

The rows marked (*) give the figures of make tb-short-listed TB_JOBS=3 over
its 37 cases with the RTL of 0efc214, in which 33 kept message dones were the
first offer after a release. No transfer was seen
in cycle 1 at any port, because nothing aims traffic at an internal cycle. Ports that a fabric reset stops count every port-down
handshake, so they have more releases than the core-side ports.

Each kind of check was seen to fail on a fault planted in a scratch copy of
the RTL, each fault enabled by a plusarg in one build, as given in the
following table.

=============================================== ====================== ===============================================
Planted fault                                   Case                   Message
=============================================== ====================== ===============================================
park offers a free slot whatever the SRAM side  tb_short_reset_sram    free-slot offer accepted a transfer in reset,
(offer_next without sram_up_next)                                      in cycle 18 of the power-up SRAM reset
async_fifo write ready reset low                tb_short_reset_fab0    host_tx queue write ready still low in cycle 1
match engine initializes one row longer         tb_short_reset_core    post stream and overflow return stream ready
                                                                       still low in cycle 23
host_tx takes a queue entry one cycle after it  tb_short_reset_host_tx host_tx queue read first offer not taken
is first offered                                                       within 1 cycle
=============================================== ====================== ===============================================

The kept message-done queue's write check was seen to fail on a scratch copy
whose kept queue took a push during its reset, without a plusarg. In
tb_short_reset_fab0 it reported "fab0 kept queue write accepted a transfer in
cycle 1 of its reset".

The free-slot check first compared the offer's valid alone with the SRAM
domain reset, and in a first run failed in tb_short_reset_sram and
tb_short_first_access. The offer stays valid for some core cycles after the
SRAM domain's reset rises, until the core half sees the SRAM side down
through its synchronizer, so the interface's rule that the offer is not valid
while the SRAM domain is in reset does not hold cycle by cycle. The check now compares steer's take, and no
slot was taken in reset in any case.

5.8 Histogram bins from times at the pins
-----------------------------------------

Histogram 0 counts core cycles from a message's first packet to its
completion inside the device, and the testbench sees both only at the pins.
The first packet is taken at the last bit of its end word and the completion
at the start of its transaction on host transmit. The core's count can
therefore not exceed the time between them, and it falls short of it by the
fabric receive path of the first packet and the host transmit path of the
completion. A header and its first host write cross the same two paths
within the specification's 2 us header latency budget, and a completion
also waits behind the writes of its own message in the host queue. For a
message of L bytes in P packets, written as P transactions of 10 header bytes
and their payload, 10 bytes a host word of 11.67 ns, the core's count C
therefore lies within the following bounds, where T is the time at the pins
and f the core clock of 75 MHz with the case's reference offset and 10 ppm
either way.

* C is at most T f + R.
* C is at least (T - 2 us - ceil((10 P + L) / 10) x 11.67 ns) f - R, and at
  least 0.

R is the resolution of the count, 1 cycle unless the case gives a coarser
one. The bins allowed are C shifted right by the latency shift of
HISTOGRAM_SHIFT, read in the same case, at both bounds, and bin 63 holds
every count beyond it. With the default shift of 8 a bin is 256 cycles
(3.41 us), so a message allows one or two bins at a resolution of 1 cycle.
tb_short_histograms gives a resolution of 256 cycles, because the count may
be kept in steps of 256 cycles, and that adds at most one bin on either
side. In tb_short_histograms at af99a14 the 900-byte message took 22.568 us
at the pins and allowed bins 4 to 7, the 700-byte one 12.285 us and bins 1
to 4, and the single-packet messages 0.75 to 1.11 us and bins 0 and 1. At a
resolution of 1 cycle they would allow bins 5 and 6, 2 and 3, and 0.

The samples are matched to the messages bin by bin from the lowest, each
sample taken by the open message whose last allowed bin comes first. A
message whose last allowed bin passes without a sample, or a sample that no
open message allows, fails the case. On tb_short_histograms at af99a14, at
resolutions of 1 and 256 cycles, histogram 0's checks passed with one sample
placed in the first bin each message allows and failed with one placed a
bin past the last (--inject histogram-fit and histogram-late).
5.9 host_tx resets in mid-traffic
---------------------------------

tests/unit/link/tb_host_tx_reset.v drives host_tx alone with 3,000 host queue
transactions (writes of 1 to 256 bytes, completions, post refused and overflow
ring empty) and post credits on the event input, and asserts the host_tx reset
for 32 core cycles at a random phase every 200 to 1,400 host words. The link
state drops 3 core cycles into each reset and comes up again 30 to 285 words
after it, and a quarter of the resets come while the link is already down. Its
host model drops a partial transaction at a training word. The bench fails
unless every host queue transaction reaches the host whole exactly once and in
order, every credit arrives at most once, in rising order and in the link
session in which it was offered, credits still arrive after a link-up of one
core cycle, and at the end the queue holds no entry and at most 9 bytes
(Receive-Steering Image Specification, section 6.5).

Three further checks follow the traffic. A 64-byte write is held by XOFF with
a post credit queued behind it while the link goes down and up four times, and
the bench fails if the credit reaches the host after XOFF ends. While the link
is down, at most two host queue beats may be taken beyond a write that the
packer has begun (Receive-Steering Image Interface, section 4.5). Last, the
host model stops and 24 core resets are asserted at random phases of host_tx_clk
during 300 more writes. The bench fails on any change of tx_word or of a
register that feeds it (the plan registers, the carry, both chunk copies and
the two reset terms) at a time other than a rising edge of host_tx_clk, and
on a word other than the training word late in a core reset. A change between
edges is the mixed word that the falling-edge retiming register could sample.

tests/unit/link/tb_host_tx_power_reset.v puts host_tx behind the host
transmit start-up sequence, the edge clock stop and the divider with the
project's models of section 9 of the Clock and Reset Plan. After 154
transactions it cuts the traffic with a board reset, which stops the URC PLL
and with it core_clk and host_tx_clk, or, run as tb_host_tx_lock_loss, with
a URC lock loss, which leaves the PLL running. It then sends 200 more
transactions. The bench fails unless every transaction after the reset
reaches the host whole, the queue ends empty with at most 9 bytes held, and
no change of the output path is followed by a host_tx_clk edge within
100 ns. The link half's pointers read zero before the clock returns.

link-unit-test runs the benches with the other link benches, and
link-unit-plant plants the faults given in the following table.

================================================ =====================================================
Planted fault                                    Result
================================================ =====================================================
release from the packer's decision, two words    caught: time-out
before the word enters tx_word (33)
bytes sent again counted twice (34)              caught: time-out, because the admission count drifts
                                                 until no transaction fits
read side not rewound to the released pointer    caught: wrong bytes at the host after a reset
on a restart (35)
core reset into the link half asynchronous       caught: output path changed between host_tx_clk
again (36)                                       edges, 72 times
queue position at a link down never recorded     caught: credits sent in a later session, the one
(37)                                             held over four restarts among them
host queue ready without the skid term (38)      caught: a third beat taken while the link is down,
                                                 then a time-out
gearing reset kept from the core reset's         caught by tb_host_tx_power_reset: stale bytes at the
flip-flops (43)                                  host after the board reset
gearing reset never taken into core_clk (44)     caught by tb_host_tx_lock_loss: stale bytes at the
                                                 host after the lock loss
================================================ =====================================================

At 8f04a1f, before the position rule and the synchronous core reset, the XOFF
case failed with credit 209, offered in session 33, sent in session 37, and the
core resets changed the output path 83 times between edges, the first 6.55 ns
after an edge. The down-period bound held there, at 2 beats.

The one-cycle link-up was also run on the host_tx of release 1.0, in a copy of
the bench with that host_tx's own host_up input. A 1.67 ns pulse on host_up
across a host_tx_clk edge, between two core_clk edges, left 2 of 250 offered
credits received and the bench failed with no credit after the link-up,
because host_tx's count of link downs moved and the core's did not. The same
copy without the pulse passed.

Fault 34 first failed with credit 54, offered in session 4, sent in session 5.
That came from two faults of the RTL itself, which the fuller queue exposed and
which are fixed: a stale credit was started behind carried bytes instead of
being dropped, and a credit held at the event input by a write stalled at a
full queue kept its fresh flag across the link restart. After the fixes the
bench passed on seeds 1 to 4 at three phases of the two clocks, each run with
26 to 36 resets and 14 to 26 cut transactions sent again, at most 37 entries
held and at most 4 transaction ends waiting for release. The bench does not
cover register read data, and it checks a core reset in mid-traffic only at
the output path, because a core reset loses the queue.

5.10 Host engine of the steering unit
-------------------------------------

tests/unit/steer/output_tb.v drives steer_output alone. The bench writes each
packet's payload into the payload store and raises the packet's stored flag
after its last flit. It first sends runs of one kind of request with host_tx
ready in every cycle and measures the core cycles between the last
transactions of the first and the last request of the run. The bounds and
the cycles measured at each size are given in the following table.

============================================== ======= ======= ========
Requests of a run                              Count   Bound   Measured
============================================== ======= ======= ========
matched write and completion, 1, 4 and 16 B    200     3       2.5
matched write and completion, 17 and 32 B      200     3       3
matched write and completion, 64 B             200     5       5
matched write and completion, 256 B            100     17      17
normal write and completion, 4 B               200     3       2.5
normal write alone, 16 B                       200     2       2
normal write alone, 32 B                       200     3       3
normal write alone, 64 B                       200     5       5
normal write alone, 256 B                      100     17      17
normal completion alone                        200     1       1
============================================== ======= ======= ========

Two random runs of 3,000 requests follow, with 30% and 60% of them matched
headers' requests. The normal requests mix writes, completions and
overflow-empty transactions, a sixth of the draws are parks, a quarter of
the payloads are stored up to 12 cycles after their request, the park stream
is ready 3 cycles in 4, and the host queue stalls for up to 29 cycles and is
otherwise ready 7 cycles in 8, then 1 in 2. The bench checks the following:

* every transaction of a request leaves exactly once, the requests of each
  queue in the order they were pushed, with no transaction of another
  request between the first and the last of one;
* the fields, data and last flags of every write, the completion record as
  section 6.3 of the specification lays it out, and every park's header flit
  and payload flits in order;
* every buffer is released once, after its write's last beat has entered
  the output register or its park's last flit has been read;
* no normal request is committed while a matched header's request has
  waited for two whole cycles, and the first beat of a normal write of two
  beats or more is not in the output register then (the one cycle allowed
  is that of a beat accepted as the matched write arrives and taken by
  host_tx in the next);
* both runs together displace at least one current and one ahead request
  and withdraw at least one first beat.

The bench passed with 8,155 writes, 4,690 completions, 784 overflow-empty
transactions, 7,182 parks, 22 current and 183 ahead displacements and 5
withdrawn first beats, and with seeds 2 to 4 as well. The faults planted in
scratch copies of steer_output and the bench's result on each are given in
the following table.

================================================ =================================================
Fault                                            Result
================================================ =================================================
host engine without the ahead register (752da5e) caught: 5 cycles at 1 to 16 B, 19 for a 256 B
                                                 write alone, first beat of a normal write waits
                                                 behind a matched write
ahead register, every request committed as its   caught: first beat of a normal write waits behind
first beat enters the output register            a matched write
beat queue not cut back at a displaced ahead     caught: write data and last flags of the next
request                                          request wrong
buffer release decoded from the request          caught: release of a free buffer
register after a move
ahead request never displaced, moved up while a  caught: normal request committed while a matched
matched write waits                              write waits, request out of order
withdrawn first beat left valid in the output    caught: first beat of a normal write waits behind
register                                         a matched write
================================================ =================================================

steer-unit-test runs it.

5.11 Park free-slot flag
------------------------

The park unit bench, tests/unit/park/park_tb.v, checks park's slots_free flag
(Receive-Steering Image Specification, section 10.2) against its own model of
the free slots. park-unit-test runs it on seeds 1 and 6, and with 512 slots on
seed 2. In every core cycle after the core reset the flag must equal the
model's condition, which is sram_up high, SLOTS_IN_USE below SLOT_LIMIT, and a
released slot or the fill pointer below the slot count. The flag is a
register, so the condition of the cycle before is also accepted, and no older
one. A returned slot leaves SLOTS_IN_USE and joins the released chain at a
time that the model does not know. While slots are returning, the model
therefore gives the condition with none and with all of them back, and either
value is accepted where the two differ. The slots behind a bad entry of the
released chain are bounded the same way until the bench keeps them. The bench
also fails when slots_free and free_slot_take have been high for 8 cycles in a
row without an offer, because released slots are offered one in five cycles.

The traffic reaches SLOT_LIMIT, resets the SRAM domain at power-up and four
times in mid-parking, and empties a released chain of 48 slots with one-flit
parks back to back. The 512-slot run also releases a chain with the fill
pointer at the end and takes it again, so that the flag is high on the
released chain alone and falls when the chain is empty. The bench fails
unless each of these was seen. Because SLOT_LIMIT never exceeds the slot
count, no slot is free only where SLOTS_IN_USE has reached SLOT_LIMIT, so the
third term is low only together with the second. The SRAM side's state is
taken from park's own sram_up, so a fault that moved sram_up with the flag
would not show here.

The figures of park-unit-test at 6e526c4 are given in the following table.

================================================ ========== ========== ==================
Figure                                           Seed 1     Seed 6     512 slots, seed 2
================================================ ========== ========== ==================
core cycles checked                              30,812     31,506     37,367
cycles with one value expected                   30,799     31,279     35,690
cycles expected high                             26,419     26,988     31,267
expected high with the fill pointer at the end   0          0          301
expected low in an SRAM reset                    677        728        693
expected low at SLOT_LIMIT                       3,703      3,563      3,730
expected low with no slot free                   0          0          95
cycles in 8-cycle windows of takes               509        628        959
longest run of takes without an offer            4          4          4
disagreements and stalls                         0          0          0
================================================ ========== ========== ==================

make park-unit-plant plants the faults of the following table in scratch
copies and fails unless each run fails with the message named for it. All
nine were caught at 6e526c4.

================================================ ==================================================
Planted fault                                    Result
================================================ ==================================================
flag tied low                                    caught: low with a slot free, as the SRAM side
                                                 comes up after power-up
flag tied high                                   caught: high with no slot free, in the power-up
                                                 SRAM reset
SLOT_LIMIT term left out                         caught: high with 8 slots in use at a limit of 8
SRAM term left out                               caught: high in the power-up SRAM reset
fill pointer term left out                       caught: low with the released chain empty
released chain term left out (512 slots)         caught: low with 40 released slots and the fill
                                                 pointer at 512
flag two cycles late                             caught: low as the SRAM side comes up, then high at
                                                 SLOT_LIMIT
last released slot never offered                 caught by the offer check alone at 2.24 us, then
                                                 by time-outs
bench's count of lows at SLOT_LIMIT dropped      caught: check not exercised
================================================ ==================================================

A flag registered from park's current registers (sram_up, SLOTS_IN_USE below
SLOT_LIMIT, a released slot or the fill pointer below the slot count) passed
all three runs, so the allowance admits a plainly registered flag. The RTL's
own flag follows takes and releases in the same cycle but a SLOT_LIMIT write
one cycle late. Delayed by one more register, it failed three times on seed 1,
each after a SLOT_LIMIT write.

5.12 Replays past waiting data packets
--------------------------------------

The steer unit bench, tests/unit/steer/steer_tb.v, ends with a case on the
issue rule of the Receive-Steering Image Specification, section 8.5. A
replayed packet pushes no park request, acknowledgment or match request and
needs no slot, so it must be issued while data packets wait for room in the
park queue or for a slot. Every early packet of the case is the 1-byte last
packet of a 257-byte message, sent 40 cycles after the one before, so no
waiting data packet is ahead of the replays in grant order (section 10.2).

With the bench's park stream held, early packets are sent until one is not
issued. The specification gives no depth for steer's park queue, so the count
issued is taken as its room. The stream is then freed, held again and filled
with as many new early packets, and the headers of the first messages follow
100 cycles apart. Then, with the slot offers held and the free-slot flag high,
15 parks take 15 of the 16 slots that steer holds ahead, and the headers of
the messages parked in the first part follow. In both parts every replay must
be written within 80 cycles of its message's match result, and the data
packet sent next must still wait. A replay waits for its header's 16-beat
write, about 18 cycles with the host queue ready 7 cycles in 8, plus under 20
for the walk, the ingress and the pipeline, and the bound is twice that. The
figures at the default seed 7 and at seeds 2, 3 and 11 are given in the
following table.

================================================ ========== ===================
Figure                                           Seed 7     Seeds 2, 3, 11
================================================ ========== ===================
early packets issued with the park stream held   10         10, 10, 10
parks issued with the slot offers held           15         15, 15, 15
replays written in each part                     11         11, 11, 11
longest cycles from match result to replay write 28         26, 26, 24
================================================ ========== ===================

Planted fault M42 of tests/mutants.tsv, which makes a replay wait for the data
packets' room and slot, leaves all 22 replays unwritten while the stream or
the offers are held, and steer-unit-test catches it. In scratch copies of the
bench, a park stream that ignores the hold fails the count of early packets,
and offers that ignore the hold fail the wait of the data packet sent next.

6 Make targets
==============

The targets are given in the following table. Build products go to
build/tb.

=============== =====================================================================================
Target          Action
=============== =====================================================================================
tb-build        the stand-in self-test binary and the Verilator harness of lockyer_top
tb-selftest     format checks, the loopback cases and the seven planted faults
tb-short        tb-selftest, then every tb_short case and every model case on the harness
tb-long         the long cases, reports copied to runs/tb_long
tb-coverage     the short cases on a --coverage-line build, merged, annotated and summarized per
                RTL file into runs/tb_coverage/summary.txt; fails below 90%
tb-cells        the cell-model check of section 5.1
tb-gate         tb-cells, then the smoke case on the netlist that is placed and routed
tb-x            the four-state run of section 5.4
match-wrap-test the directed match engine case across the ring wrap (tests/unit/match/match_wrap_tb.v)
=============== =====================================================================================

Every target fails when its inputs are missing. The top-level targets fail
with a message while rtl/lockyer_top.v does not exist. make test runs
tb-selftest, tb-cells and tb-short-listed among its stages.

7 Status
========

7.1 Results
-----------

The short and long cases below were run on the committed RTL at commit
0572a89 with the testbench of this section, and the short cases again at
63864a6 and at 582c946 (through tb-short with 3 in parallel, 29 cases in 3 min
18 s of wall time at 582c946, 576 s summed over the cases, the longest
38 s; 4 to 7 min on the loaded machine before). make tb-short-listed from a
clean build folder at 9250b71, with TB_JOBS=3, took 8 min 39 s including the
self-test and the harness build, and check_misses passed with no listed
miss. After the unit boundaries were registered and the cases of the header
queue review were added, make tb-short-listed from a clean build folder at
824428f, with TB_JOBS=3, ran 34 cases (28 short and 6 model cases) in 6 min
34 s including the self-test and the harness build. All 34 passed, the
longest in 49 s, and check_misses passed with no listed miss. The same run
at 65ca290, after the last RTL change of the round, passed 34 of 34 again in
10 min 15 s on the loaded machine, with the same header latencies. The long cases,
coverage, tb-gate and tb-x were not run again. The earlier results, at
9c08046 and 76dfba8, are in the run records. With tb_short_latency_worst,
tb_short_host_link_bounce and tb_short_memory_errors_2 added and the post
credit check made exact, make tb-short-listed at af2469f, on the RTL of release
1.0 (dfac589) with TB_JOBS=3, ran 37 cases in 6 min 57 s including the
self-test and the harness build. 35 passed, and the two new cases that need
RTL changes failed as listed misses (section 7.2). make tb-short with
TB_JOBS=3 at f599fb2, with the reset port checks of section 5.7 on, passed 34
of 34 in 5 min 46 s including the self-test and the harness build. At
fb893f3, with the credit-stall and payload checks of tb_long_full_rate, the
long cases ran again. The results are given in the following table.

================================ ======= =====================================================================
Case or target                   Result  Note
================================ ======= =====================================================================
tb-selftest                      pass    3 loopback cases, 7 planted faults caught
tb_short_random                  pass    copies, CRC, framing and sequence-discard counts, TRUNCATED and
                                         commits equal to the model and the senders' mirrors
tb_short_backpressure            pass    every complete message within 150 us of its last packet
tb_short_timeout                 pass
tb_short_overflow                pass
tb_short_rate                    pass    no credit stall, none parked, latency within 2 us
tb_short_park_race               pass
tb_short_latency_parked          pass    1,268 ns at 824428f (mean 1,021 ns)
tb_short_expire_match            pass    24 of 60 aimed headers expired in the match, message done of each
                                         on both ports, no receive lost
tb_short_long_head               pass    560 posts through the ring
tb_short_protocol                pass
tb_short_length                  pass    failed at bd5c86d, before steer's single-packet length check:
                                         PROTOCOL_ERRORS 0 against 3
tb_short_post_rate               pass    14.29 M posts/s, no post waiting for credit; failed at bd5c86d
                                         with 4 credits: 9.39 M/s, 1,500 words waited
tb_short_skew                    pass
tb_short_memory_errors           pass    every error counter and ERROR_FLAGS 0xF as the model gives, two
                                         slots left by the next-table error
tb_short_forwarding              pass
tb_short_first_access            pass    at 63864a6, see section 7.4; with resets 8 us apart it first failed
                                         on the bench's side (a word decoded across the stopped transmit
                                         clock, and a park lost in an SRAM reset with TIMEOUT at 10 ms)
tb_short_reset_fab0, fab1        pass
tb_short_reset_host_rx           pass
tb_short_reset_host_tx           pass
tb_short_reset_core              pass
tb_short_reset_sram              pass
tb_short_clock_stop              pass
tb_short_ingress_port_down       pass    at 824428f
tb_short_header_passes_data      pass    at 824428f, and failed at efdf7d9 with the earlier model, PARKED 0
                                         against 1
tb_short_header_buffer_limit     pass    at 824428f, 7 of 8 headers matched under back-pressure
tb_short_port_disable_done_lost  pass    at 824428f, and with seed 14 at f599fb2 (8,795 checks); fails on a copy
                                         of f80206f with the fix of row H5 undone (section 5.2)
tb_short_host_cut_command        pass    at 824428f
tb_short_latency_worst           pass    at af2469f, 1,557 ns (mean 1,142 ns over 33 headers), HOST_QUEUE
                                         high-water 26 flits. A copy with the budget at 1,500 ns and the
                                         high-water bound at 27 flits failed on both checks
tb_short_host_link_bounce        pass    at 752da5e, 5,348 checks. It failed at af2469f (release 1.0 RTL), 280
                                         post credits above 16, contexts 0, 1, 2 and 7 ending with 17. A copy of
                                         release 1.0's host_tx that takes the link up 4 core cycles after the
                                         match engine failed with posts stalled for credit until the time
                                         limit, and one taking it 1 cycle later failed as the unchanged RTL
tb_short_memory_errors_2         pass    at 752da5e, 80 checks. It failed at af2469f (release 1.0 RTL): na's
                                         walk followed the changed link into nb's chain, so na wrote one packet
                                         twice and nb timed out one packet short, no completion carried
                                         source_tag_error, rt never expired, and nc's check bit could not be
                                         injected
tb_short_payload_above_256       fail    at af99a14, FRAMING_ERRORS 1, RETRANSMIT_REQUESTS 5,
                                         SEQUENCE_DISCARDS 9, PACKETS_COMMITTED 0 and PROTOCOL_ERRORS 0
                                         against 0, 0, 0, 7 and 1, port 0 committing nothing after the
                                         packet; passes on the RTL of 29f8568 (11 s)
tb_short_host_command_errors     fail    at af99a14, HOST_COMMAND_ERRORS 64 after the host_rx reset
                                         against 5; passes on the RTL of 29f8568 (10 s)
tb_short_register_decode         fail    at af99a14, 0x0016, 0x0003 and 0x0001 read 0, 0x0F00 reads IDENT,
                                         0x0114 and 0x0814 read SCRATCH, 0x0F04 CONTROL, 0x0F0C STATUS,
                                         writes to 0x0015, 0x0017 and 0x2203 ignored, to 0x0F14 and 0x0114
                                         taken by SCRATCH, MATCH_CONTROL and HOST_QUEUE 0 at their address
                                         plus 1 to 3; passes on the RTL of 29f8568 (25 s)
tb_short_counters_clear          fail    at af99a14, PACKETS_COMMITTED, HEADERS and HEADERS_MATCHED 16,
                                         MESSAGES_COMPLETE, WRITTEN and ACKS_SENT 17, against 20. A copy
                                         with the clear 10 us ahead of the traffic passed. Passes on the
                                         RTL of 29f8568 (11 s)
tb_short_histograms              fail    at af99a14, no sample in histograms 0 and 1. Passes on the RTL
                                         of 29f8568 with histogram 0 samples in bins 0 (2), 1, 3 and 6,
                                         and fails there at a resolution of 1 cycle, a single-packet
                                         message's sample in bin 1 (25 s)
model cases (6)                  pass
tb_long_full_rate                fail    at 752da5e, senders waited 1,323 and 1,312 words on credit, 3.026
                                         and 3.023 Gb/s per port against 3.067, 25.8% parked, latency
                                         1.32 us (runs/tb_long, runs/2026-12-21-credit-stalls)
tb_long_single_packet            pass    at 752da5e, 2.918 Gb/s per port, host link 98.9%, latency 1.24 us.
                                         It failed at ff879d6 with steer's request commitment at host_tx's
                                         take, 2.739 Gb/s and 13.5 us (runs/2026-12-21-release-run-ff879d6)
tb_soak_id_reuse                 pass    at ff879d6, 7,104 messages, every ID through 32 generations twice,
                                         564 stragglers discarded and none written (runs/tb_soak)
tb_soak_timer_done               pass    at ff879d6; failed at dfac589, a timer completion's message done
                                         carried the generation of a waiting park record
match-wrap-test                  pass    961 results, compaction complete across the wrap twice
tb-coverage                      pass    96.4% of 3,227 points at ff879d6
tb-gate, tb-cells                pass    at ff879d6, in the release run
tb-x                             pass    at ff879d6, no unknown output, sram_addr and sram_dq included; failed
                                         at b8ef608 with sram_addr unknown in all 156,000 samples
================================ ======= =====================================================================

7.2 Known misses
----------------

A failing case stays in the suite. tests/cases/known_misses.txt lists each
short case that fails on the present design with its cause (none at
752da5e, where make tb-short-listed passed 37 of 37). At af99a14 it lists
tb_short_payload_above_256, tb_short_host_command_errors,
tb_short_register_decode, tb_short_counters_clear and tb_short_histograms,
which fail as section 7.1 gives. make tb-short-listed with TB_JOBS=3 at
6d5e197, from an empty build/tb, ran 42 cases in 10 min 40 s including the
self-test and the harness build. 37 passed, the five listed cases failed, and
check_misses passed. The case runner
reports a listed failure as MISS, and CI runs the short cases through
tb-short-listed, which fails on an unlisted failure and on a listed case that
passes. The long cases' results are recorded in runs/tb_long and in the
table above.

The five cases added at af99a14 fail on its RTL and are listed. Their lines
from that run are given in the following table, and the reports are kept in
runs/2026-12-22-defect-cases. A case leaves the list when the RTL that it
checks passes it.

================================== ==================================================================
Case                               Failure at af99a14
================================== ==================================================================
tb_short_host_tx_reset_kept        5 completions read complete with 256 of their bytes never written
                                   whole at the host pins (packets 0, 1, 4, 5 and 7 of their messages)
tb_short_host_tx_reset_admitted    8 such completions, and message id 41 with its message done at the
                                   sender and no completion at the host
tb_short_done_ports_down           no message done 40 us after both ports were up again, for the
                                   replayed message (5 of 5 packets acknowledged) and for the message
                                   that timed out while both ports were disabled (2 of 3)
tb_short_host_up_pulse             from the fourth pulse (offset 3.5 ns) on, the IDENT read is never
                                   answered and every context holds 0 post credits after link up
tb_short_latency_single_packet     header latency 2,174.1 ns at most, 1,477.2 ns mean over 160 headers
================================== ==================================================================

tb_short_board_reset and tb_short_xoff_host_rx_reset fail on the RTL of
7803c39, where make tb-short-listed with TB_JOBS=3 ran 49 cases in 5 min 52 s
and 47 passed. Both pass on the RTL of c2bdbd2 (25 and 5,065 checks) and are
not listed. Their failures at 7803c39 are given in the following table, and
the record is kept in runs/2026-12-22-host-link-cases.

================================== ==================================================================
Case                               Failure at 7803c39
================================== ==================================================================
tb_short_board_reset               the host saw training words and the link up 20.3 us after the
                                   release, and both ports had credits after 111.0 us, but the read of
                                   PACKETS_COMMITTED of port 0 was not answered within 200 us, the
                                   reads of IDENT and SCRATCH behind it were never sent, and every
                                   context held 0 post credits at the end
tb_short_xoff_host_rx_reset        in each of the four rounds a write started in host word 590 to 717
                                   after the XOFF, just ahead of the training words, and in two rounds
                                   more than 40 busy words followed the XOFF
================================== ==================================================================

With the start check, tb_short_backpressure started its last transaction
under XOFF in word 9 of the 11 and tb_short_forwarding in word 4.

7.3 Coverage
------------

Verilator's line coverage places its points on procedural blocks and
branches, so a file made only of continuous assignments or instances
(lockyer_top, io_ring, io_sram, secded, match_copy_reg, sync_pulse) has no
point and is not counted. tb-coverage at commit 4296576, with the 29 short and
model cases, covered 96.4% of 3,216 points (19 min with 2 cases in parallel).
steer_correct.v is covered in full (6 of 6) by tb_short_memory_errors, which
was at 0 of 10 before memory errors were injected. The lowest files are
stats.v (77%, the histograms and the trace are read only in part) and
steer_skid.v (88%). The per-file figures are in runs/tb_coverage/summary.txt.

Line coverage counts the forwarding selects of steer's read-modify-write in
every cycle, whichever word they pick, so the coverage build also defines
TB_BYPASS_MONITOR, with which the harness counts each path taken. The paths
are, in steer_pipe.v at 4296576, the six selects of the words three to eight
operations ahead (select[0] to select[5] in word_copy, lines 367 to 372, into
s_base at lines 379 to 384), the word two ahead taken in the P stage (far,
lines 373 and 390), the word just ahead taken into p_word (near, lines 374
and 397), and the outcome flags after an operation ahead (o_follow_far and
o_follow_near, lines 458 and 459, with the branches after an operation ahead
that opened the entry at lines 529 and 546). The counts of tb_short_forwarding
alone and of the whole suite are given in the following table.

============================== ===================== =====================
Path                           tb_short_forwarding   all 29 cases
============================== ===================== =====================
near (one ahead)               330                   4,245
far (two ahead)                327                   4,697
select 0 (three ahead)         327                   4,460
select 1                       268                   4,253
select 2                       265                   4,188
select 3                       265                   4,119
select 4                       265                   4,119
select 5 (eight ahead)         264                   4,080
opened ahead, two and one      not counted alone     497 and 505
============================== ===================== =====================

7.4 First transfer after each reset
-----------------------------------

tb_short_first_access times a register read and a post to reach the host
receive pins at the release of each domain reset, as the reset monitor sees
it, with packets waiting on both fabric ports. The fabric and SRAM resets
leave the host link up, so their reads are aimed from two host words before
the release to two after it. The length of a fabric reset varies by about a
word with the port's handshake, and at 63864a6 the reads' last words left the
pins from 2.4 words before to 3.9 words after the release (fab0 -0.3 to +3.9,
fab1 -1.0 to +2.7, sram -2.4 to +2.5). The sweep therefore brings a read to
host_rx in the first cycles after each release, but the deserializer's
latency is not observable at the pins, so the exact first cycle is not
claimed. Every read was answered and every post accepted. The host_tx,
host_rx and core resets take the host link down (interface, section 4.3), so
no command can reach those domains in their first cycle from the pins, and
the read and post go first once the link is up again (2.9 to 3.7 words after
the host agent saw it return). Each fabric reset also stopped that port's
forwarded transmit clock while its PLL was reset (7 clock gaps per port).

The internal ports of every domain are checked in the first cycles after each
release by the reset port checks of section 5.7, which the pins cannot show.
Every port of every domain is listed in the following table with what shows
its first transfer after the domain's release.

======== ========================================= =========================================================
Domain   Port                                      First transfer after the release shown by
======== ========================================= =========================================================
fab0,    receive pins (words, alignment)           tb_short_first_access, tb_short_reset_fab0 and fab1: the
fab1                                               peer's first packet after its credits
         transmit pins (training, credits, acks)   the same cases: credits and acknowledgments after rejoin
         receive FIFO write side (fab_clk)         reset port check: ready in cycle 1, first offer taken
                                                   at once
         receive FIFO read side (core)             reset port check: first offer taken at once
         streams into the ingress                  reset port check: nothing taken in reset, longest first
                                                   wait measured
         acknowledgment queue write side (core)    reset port check: ready in cycle 1, first offer taken
                                                   at once
         acknowledgment queue read side (fab_clk)  reset port check: nothing taken in reset, longest first
                                                   wait measured
         event crossings into the core             reset port check: settled in cycle 4
         link registers (core side)                tb_short_first_access, LINK_STATUS read at -2 to +2
                                                   words from the release
host_tx  transmit pins                             tb_short_reset_host_tx: training from the first word,
                                                   tb_short_first_access: first transaction after link up
         host queue, match events, read data       reset port check: ready in cycle 2
         host queue crossing, both sides           reset port check: write ready in cycle 1, first offer
                                                   read at once
host_rx  receive pins and command decode           none in the first cycle, the host link is down;
                                                   tb_short_first_access: first command after link up
         command crossing, both sides              reset port check: write ready in cycle 1, first offer
                                                   read at once
         command error event crossing              reset port check: settled in cycle 4
core     posts and overflow slot returns           reset port check: ready in cycle 23, after the match
                                                   engine's initialization
         register bus                              reset port check: no access while the core or host_rx's
                                                   core half is in reset; tb_short_reset_core and
                                                   tb_short_first_access: first access after the 109 us
                                                   initialization and link up
sram     SRAM pins                                 park_path_tb: park and replay in the first cycle after the
                                                   SRAM reset; tb_short_first_access, PARK_STATUS read at -2
                                                   to +2 words from the release
         park write, command and status FIFOs      reset port check: write ready in cycle 1, first command
                                                   and status read at once
         free-slot offer                           reset port check: no slot taken while the SRAM domain is
                                                   in reset; park_path_tb, first cycle after the SRAM reset
======== ========================================= =========================================================

8 Points settled
================

The testbench had decided nine points that the specification left open. Each
is now settled in the specification or the interface, and the testbench
compares what it used to accept either way. They are given in the following
table.

============================== ============================================== ===================================
Point                          Rule and where it is written                   What the testbench compares
============================== ============================================== ===================================
credits of a discarded packet  the receiver returns none, the sender takes    every sender holds exactly 64 header
                               them back at its go-back or from a later       and 512 data credits at the end of
                               credit message (specification, section 3.4)    each case in which its port is up
last committed sequence before E - 1 modulo 256, so 255 after a port reset    the value trails the mirror's last
the first commit               (specification, section 3.4)                   commit by at most 16, E no longer
                                                                              accepted
message done of an expired     the keeper, as every timer completion          on either port, as for every timer
match (outcome 15)             (specification, sections 4 and 8.2)            completion
TRUNCATED and 0-byte packets   a packet with fewer bytes written than its     all.TRUNCATED against the model in
                               payload, so never a 0-byte packet              tb_short_random and tb_short_length
                               (specification, section 8.2, interface,
                               section 3.6)
FRAMING_ERRORS per malformed   one per word that breaks the framing, D + 1    FRAMING_ERRORS and
packet                         for a packet of D data words without its       SEQUENCE_DISCARDS of each port
                               start word (specification, section 3.3)        against the sender's mirror in
                                                                              tb_short_random
forwarded clock edge           1100011 sent bit 6 first rises at the start of the deserializer finds the edge of
                               bit 1, two bits before the group (interface,   fab0_tx_clk, fab1_tx_clk and
                               section 1, Clock and Reset Plan, section 5.1)  host_tx_clk at bit 1 in every case
order of message done and      free at the pins, the completion after its     unchanged: every completion must
completion                     writes (specification, section 4, interface,   arrive, within 200 us after the
                               section 5.2)                                   drain
host queue admission           420 bytes, the only rule, from which the       no change needed, the budget of
                               latency budget's host queue line is derived    section 11.2 already used it
                               (specification, sections 6.4 and 11.2), 1,087
                               ns since a transaction is committed at
                               host_tx's front register
data-to-clock skew of the      0.200 ns either way, the receive sample point  tb_short_skew, fab0 +200 ps, fab1
input links                    budget's figure (interface, section 1)         and host receive -200 ps
============================== ============================================== ===================================

Each new comparison was seen to fail on a bad input: the stand-in device of
the self-test withholding one flit of credit, dropping a timer completion's
message done on both ports, and sending its forwarded clocks with the edge
at bit 6 (section 5.1), and the harness run of tb_short_random with one
counter read altered (--inject counter).

The checks of kept transactions, of a message done after the ports were
down and of the host link session were seen to fail on the RTL of af99a14
(section 7.2). A second completion of one message never came from that RTL,
so that check was seen to fail with tb_short_host_tx_reset_kept counting its
first completion twice (--inject completion-twice). done_within's test of its
window failed on a copy of tb_short_done_ports_down with the soft reset 30 us
after the header, when the message done had already come.
