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
without them.

Memory errors are injected from the bench without a change to the RTL. The
configuration file tb/top/public.vlt makes the steering block RAMs, park's
next table and written bits and the SRAM model's injection registers public,
and the bench flips bits in them through VPI by hierarchical name. A name that
the RTL no longer has fails the injection and the case. The SRAM model flips a
given mask into the next write of a given word of a slot once armed.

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
message-done messages and whether they go to both ports. Per port it produces
the acknowledgments. It also gives post refusals, overflow-ring-empty
transactions and counter figures.

2.2 Timer
---------

An entry expires at its sweep visit in the epoch in which (epoch - start) mod
65,536 first reaches TIMEOUT. The testbench does not know the sweep phase, so
expiry falls between TIMEOUT - 1 and TIMEOUT + 1 epochs after the first
packet. The model expires a message at the nominal TIMEOUT epochs and checks
the completion time against the window widened by 10 us.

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
completion                      any field differs from section 8.3, a completion is missing or extra,
                                or a timeout completion falls outside its window
completion after writes         a completion arrives before every write of its message
acknowledgments                 the multiset per port differs from the model (strict), or an
                                acknowledgment has no committed packet behind it (relaxed)
message done                    missing for a completed message, timed-out flag wrong, or not on both
                                ports after a timer completion
post credits                    a context holds more than 16, or at the end not the grant it had at link
                                up, or (post_credits) the grant at link up differs from the case's figure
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
back-pressure                   more than 40 non-idle host words after XOFF leaves the pins
link credits                    a credit grant of zero, credits above the pool size, a last committed
                                sequence ahead of the mirror
retransmit requests             a request for a sequence ahead of the mirror's expected sequence
registers                       a read differs from the value the case gives, falls below its lower
                                bound, or differs from the model's figure (PARKED by more than the
                                packets free in order, section 2.3)
latency                         the maximum exceeds the case's budget
completion time                 a complete message completes later than the case's bound after its
                                last packet reached the pins
domain resets                   a soft reset asserts another domain's reset (a core reset excepted), or
                                never reaches its own domain, or a host word other than training
                                leaves the pins more than 8 words after host_tx entered reset
receives                        after an aimed expiry, POST_COUNT differs from the receives posted minus
                                those consumed by completions
credit stall                    (credit_stall=0) a sender waited for credits in the measured window
payload rate                    (min_payload_gbps) a port carried less payload in the measured window
                                than the case's figure, or the case has no measured window
time limit                      the case did not finish within its simulated time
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
             check parked_share=0.25          least payload rate of each port in it, in Gb/s
             min_payload_gbps=3.067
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
                malformed, gen, count, context, msg_length                    context and msg_length send
                                                                              altered copies
traffic         count, contexts, length (A..B), ports, park, duplicate,       random messages with their posts;
                corrupt, malformed, truncate, wild, unexpected, prepost,      park is the fraction of packets
                window, rate, gap                                             sent ahead of a delayed header
timeout N       none                                                          writes TIMEOUT
overflow        ctx, capacity                                                 writes OVERFLOW_CAPACITY
returns         ctx, count, base                                              overflow slot returns
register        read NAME [expect= or expect>= mask=], write NAME VALUE       register access, a read compared
                                                                              with a value or a lower bound
xoff, xon       none                                                          back-pressure commands
backpressure    on, off, for                                                  periodic XOFF and XON
reset DOMAIN    fab0, fab1, host_tx, host_rx, core, sram                      writes the SOFT_RESET bit
clock_stop PORT length                                                        stops a fabric forwarded clock
inject MEMORY   table, bitmap, timer, written or next with a message name,    flips one or two bits of the
                or sram; bits (1, 2)                                          message's word, the chain head's
                                                                              written bit or next slot (made
                                                                              to name itself), or arms the
                                                                              SRAM model for the next word 2
                                                                              written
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
ignored XOFF             the stand-in keeps sending after XOFF                   fails as required
withheld credit          the stand-in withholds one flit of its first data grant fails as required
timer message done       the stand-in sends a timer completion's message done    fails as required
                         on port 0 only (tb_loop_directed)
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
tb_short_rate                    0-byte and 64-byte single-packet messages to one context at full rate     F1, F7, F2
                                 on both ports without credit stall or drop, two-packet messages with
                                 the data behind the header and none parked, latency within 2 us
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
                                 ports; every read answered, every post accepted
tb_short_forwarding              every data packet of three messages sent on both ports at once, under     plan
                                 host back-pressure, so that operations on one ID issue one to eight
                                 cycles apart; run on the coverage build, the harness counts each
                                 forwarding path taken (section 7.3)
tb_short_length                  single-packet headers whose payload length differs from the message       interface
                                 length, above and below, and for an empty message: no acknowledgment,
                                 counted as protocol errors, the correct copy then matched
tb_short_memory_errors           one and two bits flipped in a steering-table entry, a bitmap word and a   interface
                                 timer word, a chain head's written bit cleared, two bits of a chain
                                 head's next slot making it name itself, and one and two bits flipped
                                 in a parked packet's SRAM word, each outcome of the interface, section
                                 6.2, against the model, with every error counter, ERROR_FLAGS and the
                                 two slots left in use (SLOTS_IN_USE 6 with the four steer holds)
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
                                 messages must be matched within 120 us. It passed at efdf7d9, before
                                 steer sent message dones first, and failed on a copy of steer that
                                 always sends the acknowledgment first
tb_short_host_cut_command        a host_tx reset cuts a post after its first word, and context 2 must      P1
                                 hold exactly 16 post credits at the end
================================ ========================================================================= ===========

In the Covers column, F n is finding n of the first design review, 2nd n
is case n of the second review, and H n and P n are the rows of the review of
the header queue, as numbered in the design review record.

The protocol models' counterexamples are replayed by tb-short as well. They
are written in this format by the model's author, and the protocol models
document gives what each expects. They are model_header_copies,
model_header_dropped_held, model_replay_park_in_flight, model_replay_written,
model_expire_with_parks and model_walk_queue_full.

5.3 Long cases
--------------

The long cases run through tb-long, outside CI. Their reports are kept in
runs/tb_long. They are given in the following table.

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
=========================== =================================================================================

5.4 Gate level and four-state
-----------------------------

tb-gate synthesizes lockyer_top with synth_ecp5, writes the netlist and runs
tb_gate_smoke on it with the cell models of sim/ecp5_cells and the primitive
models of sim/ecp5.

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
moves bring every hole to the head (specification, section 9.3). Faults were
planted by hand in copies of match_engine.v, because the planted-fault table
has no row in the match engine. The results are given in the following
table.

============================================== ==================================================
Fault                                          Result
============================================== ==================================================
or of the wrapped range compare made an and    caught: holes left between head and tail
compare of the wrapped first hole, >= made >   not caught, not shown to be equivalent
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
tb-gate         tb-cells, then the smoke case on the synthesized netlist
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
10 min 15 s on the loaded machine, with the same header latencies. At
fb893f3, with the credit-stall and payload checks of tb_long_full_rate,
tb-short passed 34 of 34 with 4 in parallel and the long cases ran again.
Coverage, tb-gate and tb-x were not run again. The earlier results, at
9c08046 and 76dfba8, are in the run records. The results are given in the
following table.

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
tb_short_port_disable_done_lost  pass    at 824428f
tb_short_host_cut_command        pass    at 824428f
model cases (6)                  pass
tb_long_full_rate                fail    at fb893f3, senders waited 1,283 and 1,320 words on credit, 3.026
                                         and 3.023 Gb/s per port against 3.067, 25.8% parked, latency
                                         1.42 us (runs/2026-12-21-credit-stalls)
tb_long_single_packet            pass    at fb893f3, 2.92 Gb/s per port, host link 99.0%, latency 1.24 us
match-wrap-test                  pass    961 results, compaction complete across the wrap twice
tb-coverage                      pass    96.4% of 3,216 points at 4296576, steer_correct.v 6 of 6
tb-gate, tb-cells                not run in this round
tb-x                             pass    at 4296576, no unknown output, sram_addr and sram_dq included; failed
                                         at b8ef608 with sram_addr unknown in all 156,000 samples
================================ ======= =====================================================================

7.2 Known misses
----------------

A failing case stays in the suite. tests/cases/known_misses.txt lists each
short case that fails on the present design with its cause (none at the last
run). The case runner
reports a listed failure as MISS, and CI runs the short cases through
tb-short-listed, which fails on an unlisted failure and on a listed case that
passes. The long cases' results are recorded in runs/tb_long and in the
table above.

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
forwarded transmit clock while its PLL was reset (7 clock gaps per port). Every port of every
domain is listed in the following table with the bench that shows a transfer
in the first cycle after the domain's release, or with the unit bench that
must show it where none does yet.

======== ========================================= =========================================================
Domain   Port                                      First transfer after the release shown by
======== ========================================= =========================================================
fab0,    receive pins (words, alignment)           tb_short_first_access, tb_short_reset_fab0 and fab1: the
fab1                                               peer's first packet after its credits
         transmit pins (training, credits, acks)   the same cases: credits and acknowledgments after rejoin
         receive FIFO write side (fab_clk)         tb_async_fifo (both halves reset with words inside, then
                                                   new words); not in the first cycle, needed in
                                                   tb_fabric_port
         receive FIFO read side (core, ingress)    none in the first cycle; needed in tb_fabric_port
         acknowledgment and credit crossing        none in the first cycle; needed in tb_fabric_tx
         link registers (core side)                tb_short_first_access, LINK_STATUS read at -2 to +2
                                                   words from the release
host_tx  transmit pins                             tb_short_reset_host_tx: training from the first word,
                                                   tb_short_first_access: first transaction after link up
         host queue crossing read side             none in the first cycle; needed in tb_host_tx
host_rx  receive pins and command decode           none in the first cycle, the host link is down; needed in
                                                   tb_host_rx; tb_short_first_access: first command after
                                                   link up
         command crossing to the core              none in the first cycle; needed in tb_host_rx
core     fabric FIFO streams into ingress          ingress_tb: no transfer possible while in reset; the
                                                   first cycle after it needed there
         steer, match engine, park core side,      none in the first cycle, the host link is down after a
         host queue write, register bus, stats     core reset; needed in steer_tb, match_engine_tb, park_tb,
                                                   tb_host_tx, tb_regs and stats_tb. tb_short_reset_core and
                                                   tb_short_first_access: first access after the 109 us
                                                   initialization and link up
sram     SRAM pins                                 park_path_tb: park and replay in the first cycle after the
                                                   SRAM reset; tb_short_first_access, PARK_STATUS read at -2
                                                   to +2 words from the release
         free-slot offer and park crossings        park_path_tb, first cycle after the SRAM reset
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
message done of an expired     both ports, as every timer completion          both ports, as for every timer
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
the self-test withholding one flit of credit, sending a timer completion's
message done on one port only, and sending its forwarded clocks with the edge
at bit 6 (section 5.1), and the harness run of tb_short_random with one
counter read altered (--inject counter).
