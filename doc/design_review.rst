======================================
Receive-Steering Image Design Review
======================================

1 Review record
===============

The architecture plan was reviewed against the requirements before design work
began, by reviewers who had no part in it. The review worked concrete cases
through the plan and recomputed its budgets, and reported only faults shown by
a failing case. The plan was then fixed. The revised plan was reviewed again in
the same way, and that review's cases are rows S1 to S6. The fixes are part of
the Receive-Steering Image Specification.

Each row gives the failing case, its severity, the fix, and the test or run
that covers it with that test's status. A status of open means that the test
does not exist yet. The statuses were taken at commit 9c338f3 for the short
cases and from the run records named in the README for the rest, except the
latency rows 2 and S3, taken at 76dfba8.

2 First review
==============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - 1
     - Single-packet messages of 0 to 3 B bring 19.05 M headers/s. One match
       unit per context scanning 32 keys a cycle takes 3.41 M/s, so traffic to
       one context overruns it 5.6 times and credits stop both ports.
     - high
     - One shared match engine, 256 LUT RAM banks, two cycles per header
       (37.5 M/s) for any mix of contexts.
     - Full-rate run, both ports, single-packet messages of 0 B and 64 B to
       one context, no credit stall and no drop
     - pass, tb_short_rate
   * - 2
     - Six 8 B headers for one context queued behind each other put the last
       first write at 2.24 us, and the budget used 267 ns for a 293 ns scan.
     - high
     - Budget derived with the shared engine and a host queue bounded to about
       one transaction ahead (Receive-Steering Image Specification, section 11.2).
     - Maximum latency over the full-rate runs, same-context bursts included
     - pass, tb_long_full_rate 1.28 us and tb_short_latency_parked 1.22 us
       at 76dfba8
   * - 3
     - 59-bit keys in DPR16X4 with a 32-way shift network per context need
       about 52,000 LUTs.
     - medium
     - 35-bit keys, no shift network, full key and descriptor in EBR. Key RAM
       about 13,800 LUT sites.
     - Out-of-context synthesis and timing of match_engine with utilization
     - run, 75.3 MHz and 32,500 LUT sites against 100 MHz (known issue)
   * - 4
     - The fabric 0 clock stops with the read pointer at 300. The link half
       resets its write pointer, and the core reads 724 flits of stale RAM.
     - high
     - The port reset covers both halves of every crossing, and the core half
       is released when both pointers read zero.
     - Clock stop in mid-traffic with the FIFO not empty, then rejoin, no
       stale packet and the other port at full rate
     - pass, tb_short_clock_stop, tb_short_reset_fab0 and fab1
   * - 5
     - Acknowledgments pushed towards a port held in reset stall the pipeline,
       and the other port's FIFO fills in 20 us.
     - high
     - Pushes towards a port that is down are discarded, and its unread packets
       are dropped unacknowledged.
     - Clock-stop test with port 0's FIFO full
     - pass, tb_short_clock_stop
   * - 6
     - The sweep expires a message while its header is being matched, and the
       consumed receive is lost. An unmatched expiry sends no completion.
     - high
     - MATCHING state, expiry only marks it, and the result completes the
       receive incomplete. Unmatched expiry completes marked unmatched.
     - Forced expiry during a match and unmatched expiry, and both cases in
       the steering protocol model
     - pass, tb_short_expire_match, tb_short_timeout, protocol model
   * - 7
     - Two-packet messages with data 200 ns behind the header park 50% of
       packets, and the core needs 76 M flits/s against 75 M.
     - high
     - A packet that finds MATCHING waits in the on-chip hold queue and is
       reissued after the result.
     - Full-rate run of two-packet messages with data right behind the header,
       park count zero
     - pass, tb_short_rate (none parked)
   * - 8
     - A park issued one cycle before the match result is missed by the replay
       or read before it is written, and the replayed packet reads as a
       duplicate.
     - high
     - Chain head and parks in flight in the entry, park done as an operation,
       replay at zero parks in flight, replays not tested against the bitmap.
     - Park one cycle before the result in the testbench, and the race in the
       steering protocol model
     - pass, tb_short_park_race, model_replay_park_in_flight
   * - 9
     - Single-packet messages of 251 to 253 B take 59 fabric words and 29
       word-aligned host words, 98.3% of the host link, and register reads are
       unbudgeted.
     - medium
     - Byte-packed transactions (95.9% worst case), register read data capped
       at one per 512 words.
     - Full-rate runs over payload sizes including 253 B, host link use
       reported
     - pass, tb_long_single_packet (253 B, 98.9% of host words)
   * - 10
     - With a priority class for header writes, a completion can leave before
       a write of its own message.
     - medium
     - One in-order host queue, priority only at its input, completion after
       the last write.
     - Reference check that every completion follows all writes of its
       message, under host back-pressure
     - pass, tb_short_backpressure
   * - 11
     - With CE_N tied, an asynchronous SRAM-domain reset can write a mixed
       address, and the data phase two cycles later is bus noise.
     - medium
     - Synchronous stop: pending write phases finish, WE_N held high, then DQ
       released. Slots written in flight are lost.
     - SRAM-domain reset alone in mid-parking, no corrupt word written to the
       host
     - pass, tb_short_reset_sram, park unit bench
   * - 12
     - An unmatched header with the overflow ring empty has no outcome, holds
       the header buffer and stalls both ports.
     - medium
     - The header is dropped unacknowledged and counted, and the message stays
       OPEN_UNMATCHED.
     - Unmatched headers with the ring empty at full rate, other contexts
       still delivering
     - pass, tb_short_overflow
   * - 13
     - A 143-bit entry takes 64 EBRs and the bitmap 32, and the sweep needs a
       read every cycle while the pipeline uses both table ports.
     - medium
     - Separate timer RAM. The EBR budget is now 196 of 208 with the source
       and tag RAM (Receive-Steering Image Specification, section 11.3).
     - Synthesis EBR report per unit
     - run, make utilization (192 of 208 EBRs)

3 Second review
===============

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - S1
     - Arrivals have strict priority over replays. At 93.3% host load with 10%
       back-pressure, a message's ten parked packets are never replayed and
       the message times out.
     - high
     - Replays and data packets each get at least one grant in four while they
       wait (Receive-Steering Image Specification, section 8.5).
     - Full-rate run at 93.3% host load with 10% back-pressure, every parked
       message completes
     - pass, tb_short_backpressure, ingress_tb
   * - S2
     - A long-lived receive at the head, 511 holes, and a header of the same
       context always in flight at 19.05 M/s. The compactor never runs, the
       post never enters, and overflow slot returns queue behind it.
     - high
     - The compactor runs in any cycle without a scan and no header is held
       back. Posts wait in per-context queues, so other commands pass.
     - Full-rate run of one context with a long-lived head receive, posts and
       slot returns enter within a bound
     - pass, tb_short_long_head, match unit bench
   * - S3
     - The latency budget leaves out packets ahead of the header on its own
       port. A replay and data packets ahead give an ingress wait of 802 ns and
       a total of 2,051 ns.
     - high
     - Header FIFO per port served first, one forced data or replay grant,
       latency recomputed with the host queue full, 1,987 ns.
     - Maximum latency over the full-rate runs with replays and data queued
       on the header's port
     - pass, tb_long_full_rate 1.28 us and tb_short_latency_parked 1.22 us
       at 76dfba8
   * - S4
     - A monitor on the PLL output cannot see the forwarded clock stop or
       return, because the PLL keeps running off frequency without input. A
       PLL model that stops with its input hides this.
     - high
     - Clock monitor on the pin ahead of the PLL plus LOCK, and a PLL model
       that keeps running 10% low and drops LOCK.
     - Clock stop and return of each forwarded clock with the project's PLL
       model
     - pass, tb_short_clock_stop
   * - S5
     - A sender holding every acknowledgment reuses a message ID that is still
       open during a long replay (63 parked packets take 19.6 us).
     - high
     - Message done sent at DONE or TIMED_OUT and repeated for later copies.
       The sender reuses an ID only after it.
     - Long replay with the ID reused at the earliest allowed point, and the
       case in the steering protocol model
     - pass, tb_short_timeout, protocol model
   * - S6
     - An SRAM reset during a park loses the whole chain when the pointer is in
       the slot, and a stale pointer with good ECC can free another message's
       slot.
     - high
     - Next table and free list on chip, chain linked at admission, and only
       slots with a write in flight are lost.
     - SRAM-domain reset alone during parks of long chains, no slot freed
       twice
     - pass, tb_short_reset_sram, park unit bench

4 Review of the header queue
============================

Steer's header queue, the packet buffers kept for headers and the ingress
rules that go with them changed how steer issues packets, so they were
reviewed in the same way at commit d93e1d9, with two probes of the link
restarts beside them (rows P1 and P2). Row R1 came from a later unit bench of
the same review. The statuses of this section were
taken at commit 824428f, the short cases through tb-short-listed (34 of 34
passed, as at c951047) and the unit benches through link-unit-test and
steer-unit-test.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - H1
     - Host back-pressure fills steer's 32 packet buffers with matched
       headers, and the ingress grants a port 0 header that waits for a
       buffer. Port 0's clock stops before the header's first flit is read,
       and the ingress keeps the grant, so port 1 delivers nothing until port
       0 returns.
     - high
     - The ingress gives up a grant whose packet is withdrawn before its
       first flit, and fabric_rx withdraws a waiting packet when its port
       goes down (Receive-Steering Image Specification, section 8.5).
     - tb_short_ingress_port_down and a withdrawn-grant case in the ingress
       unit bench
     - pass, tb_short_ingress_port_down and ingress_tb
   * - H2
     - Under host back-pressure a data packet of a new message is granted
       5 us before its header. Steer issues the header first from its own
       queue, so the data packet is held or written where the grant order
       parks it, and the reference model, fed in grant order, expects it
       parked.
     - medium
     - The Receive-Steering Image Interface, sections 5.1 and 5.2, gives
       steer's issue order and leaves PARKED or HELD and the time of the
       acknowledgment free for such a packet. The reference model accepts
       either count.
     - tb_short_header_passes_data
     - pass, tb_short_header_passes_data, which failed at efdf7d9 with
       the earlier model (PARKED 0 against 1)
   * - H3
     - 39 single-packet 256-byte messages under host back-pressure. The
       specification gave the header buffer and the hold queue 256 flits
       each with grant rules at 18 flits, which the RTL does not have: it
       keeps 32 shared packet buffers, and HEADER_BUFFER read 360 flits at
       efdf7d9.
     - low
     - Specification section 8.5, the HOLD_QUEUE and HEADER_BUFFER
       descriptions and the EBR budget give the 32 shared buffers, of which
       data and replays never take the last 4.
     - tb_short_header_buffer_limit, now at least four of eight headers
       matched while data packets fill the buffers under back-pressure
     - pass, tb_short_header_buffer_limit with 7 of 8 headers matched.
       It fails on a copy of steer whose data packets may take every
       buffer
   * - H4
     - Three back-to-back two-flit packets of one source alone take 8
       cycles against the "no idle cycle" of section 8.5.
     - low
     - Section 8.5 states one idle cycle between the packets of a source
       granted again alone, and none when another packet waits.
     - ingress_back_to_back_tb, beside the ingress unit bench
     - pass, ingress_back_to_back_tb in steer-unit-test at 247f616
   * - H5
     - Port 0 is disabled while it delivers single-packet messages at full
       rate. The acknowledgment and the message done of one message leave
       from two queues in alternation, the acknowledgment leaves, and the
       port goes down before the message done. The sender never resends the
       packet and never gets the message done.
     - medium
     - Steer sends a waiting message done ahead of every waiting
       acknowledgment, and the specification, section 4, states the order.
     - tb_short_port_disable_done_lost
     - pass, tb_short_port_disable_done_lost with seed 14. On a copy of
       f80206f with the fix undone (the two queues alternating) it fails
       with one message without message done. With its earlier seed 66 it
       passed on that copy and at efdf7d9, before the fix
   * - R1
     - A two-bit error frees message 5's entry while its header is in the
       match (outcome 21). The resent header opens the entry again, so two
       header buffers of ID 5 wait for match results. The first result
       clears both waiting buffers, the second result is never issued, and
       a packet buffer stays taken (31 of 32 free at the end).
     - medium
     - A result takes only the lowest-numbered buffer that waits with its
       ID and generation, so the second result finds the other one, is
       ignored (outcome 22) and frees it. The other paths in steer that
       clear waiting, held or packet-buffer flags were read for the same
       fault, and none clears more than one waiting buffer per result.
       They are waiting and result_hits, held, released, head_one and the
       hold queue in steer.v, release_mask and stored_mask in steer.v and
       steer_output.v, and free_mask in steer_capture.v.
     - review_result_tb in steer-unit-test
     - pass at 7e74c20, after failing as a listed miss at 247f616
   * - P1
     - The host link goes down in the middle of a post or a register write.
       After link up host_rx completed the command from the host's training
       words, so a post returned one credit too many and a register write
       could take its data from training words.
     - high
     - A command in progress when the host link goes down is dropped
       (specification, sections 7.1 and 7.2, interface, section 4.3).
     - tb_short_host_cut_command, and a post cut by a host_tx reset in
       the host_rx unit bench
     - pass, tb_short_host_cut_command and tb_host_rx
   * - P2
     - A port reset cuts an acknowledgment after its first word. The
       testbench paired that word with a word it decoded from the short
       first period of the restarting transmit clock and reported an
       acknowledgment for a packet never committed.
     - testbench
     - The fabric sender drops a first word that a training word follows,
       and the deserializer takes no word from a clock period shorter than
       6 bits. The interface, section 4.5, gives the transmit pins during a
       port reset.
     - tb_short_reset_fab0 and fab1, tb_short_clock_stop,
       tb_short_port_disable_done_lost
     - pass. The probe's failing timings (port 0 disabled at 41.6 and
       41.7 us) pass at efdf7d9 with the earlier bench too

5 Review of the host queue admission
====================================

Two linked changes keep a matched header's write from waiting behind other
transactions. host_tx admits a transaction as it takes the first beat, and
steer commits a normal request only then, so a matched header's write can
displace it and completions not yet taken are set aside behind the matched
writes (Receive-Steering Image Specification, sections 6.4 and 11.2). They
were reviewed at commit 4bb4871. The cases were worked by reading the RTL and
by two probe testbenches that are not part of the repository. One drives
steer_output alone with a stored payload and a scripted or random host
ready, and the other drives host_tx alone with 266-byte writes and post
credits. The faults found are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - Q1
     - Matched single-packet messages of 1 to 3 B arrive at 19.05 M/s, one
       per 3.94 core cycles. Steer's host engine loads the next request only
       after host_tx takes the completion, and it reads a write's payload
       only once its request is loaded, so a message of B write beats takes
       5 + B cycles with host_tx always ready (6 cycles at 1 to 16 B, 7 at
       17 to 32 B in the probe). That is 12.5 M/s against 19.05 M/s, and 65
       payload sizes from 1 to 83 B fall short of the rates of section 11.1.
       The same probe on steer_output before 7b7950d gave 4 + B cycles,
       which is short too.
     - high
     - The next request waits in an ahead register while the current one is
       sent, and its payload is read into the beat queue as soon as the
       current write's last flit has been read. A displaced ahead request
       gives up only its own beats (Receive-Steering Image Specification,
       section 6.4). A message of one beat takes 2.5 cycles on average
       (30.0 M/s), one of B beats B + 1.
     - output_tb in steer-unit-test, single-packet messages of 1 to 256 B
       with host_tx always ready, bound 3 cycles at 1 to 32 B. tb_short_rate,
       160 single-packet messages each of 1, 4 and 16 B over eight contexts
       at full rate on both ports, no credit stall, latency within 2 us
     - pass at 93197d4. output_tb measures 2.5, 3, 5 and 17 cycles at 1 to
       16, 17 to 32, 64 and 256 B, and fails with 5 cycles at 1 to 16 B on
       the host engine without the ahead register. tb_short_rate's new
       messages reach the host within 858 ns, and the case fails at 2,915 ns
       without the ahead register
   * - Q2
     - The host queue line of section 11.2 counts 380 bytes and the other
       port's 266-byte write ahead of the matched write. A match engine
       event that arrives while that write's first beat waits for room
       needs only its own 10 bytes, and one that arrives while the write
       waits in host_tx's front register goes ahead of it, so post credits
       keep passing it. With a post credit every 10 core cycles (7.5 M/s,
       about half the post rate of section 7.4) each 266-byte write behind
       another was passed by one credit offered after it, and waited 247 to
       270 ns from its offer to its first word against 215 to 237 ns without
       credits. Each credit that passes adds 10 bytes (11.7 ns) to a line
       with 6 ns to spare, and both writes of the budget case wait.
     - high
     - None yet. The fix lies in host_tx's admission. An event must need
       room for itself and a 266-byte write while a first beat is offered,
       and must not pass an admitted write, or the line must count the
       event bytes that can pass. Steer's ahead register does not change
       the case.
     - Latency run with post credits flowing while both ports send matched
       headers behind a full host queue
     - open

The following cases were worked without a fault:

- The latency table of section 11.2 adds up, 1,240.0 ns for the steps other
  than the host queue and 64.6 host words (753.7 ns) for the queue, 1,993.7
  ns in all. Only its host queue line fails (row Q2).
- Runs of completion-only requests leave steer at one per two core cycles
  (37.5 M/s) in the steer_output probe, as section 6.4 states.
- Random requests through steer_output with host ready 50% and 30% matched
  writes (seeds 1 to 3) and with host ready 20% and 60% matched writes
  (seeds 4 and 5), 200 runs of 30 requests per seed. Every write, completion
  and overflow-empty transaction was taken exactly once with its beats in
  order. Each seed displaced 124 to 434 requests, set aside 330 to 424
  transactions and withdrew 147 to 325 untaken beats, and the set-aside queue
  was full with a matched write waiting in 97 to 5,119 cycles. A copy of
  steer_output whose displaced request is not read again failed seed 1 with
  378 requests lost.
- Back-to-back 266-byte writes through host_tx without events started every
  303 to 315 ns, 26 to 27 host words, so no idle word fell between them.
- A post credit that the match engine loads in the cycle the link comes up
  carries the fresh flag 0 and is dropped, and one loaded a cycle later is
  sent, which agrees with the rules of the Receive-Steering Image Interface,
  section 4.3. This case was read in the RTL and not simulated.

A host_tx reset or host link restart during a displacement, XOFF during a
displacement and a post credit in the cycle the link goes down were not run.

Steer's request commitment at host_tx's take was taken out again at 752da5e,
because it cut tb_long_single_packet to 2.739 Gb/s per port. Row Q1 is fixed
by steer's ahead register instead, and with the ahead register a normal write
of two beats or more is committed at host_tx's take of its first beat without
a loss of rate. Completions are not set aside. The latency budget of section
11.2 is 2,071 ns without the events of row Q2. Setting completions aside too
would give 1,993.6 ns, which a single passing event takes past 2,000 ns, so
row Q2 must be fixed in host_tx before the budget can close. The ahead
register and the commitment at the take were not reviewed in the way of
section 1.

6 Review of the next-table parity and sweep
===========================================

The parity bit of each next-table entry, the end of a walk at a bad entry, the
sweep that releases the rest of a broken chain by its SRAM headers, and the cut
of the released list at a bad entry (commits 2439833 and 1bdf725) change how
park frees slots, so they were worked through in the same way at commit
4bb4871. The cases were traced through park.v, park_sweep.v, park_replay.v and
park_write.v and through steer's walk queues. Rows N1 and N2 were also run as
cases added to a copy of park_tb (seed 1), which is not part of the repository.
No covering test exists yet, so every status is open.

The resources that the change shares, and what each of them waits for, are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Resource
     - Users, first to last
     - Waits
   * - next-table read port
     - walker, free-slot prefetch, sweep
     - The sweep takes the cycles left and waits for none of the others.
   * - next-table write port
     - chain link, returned slot, slot freed by the walker, park done
     - A park done waits in the queue of pending parks.
   * - four replay frames
     - walker, one probe at a time
     - A probe takes a frame only when the walker does not ask for one.
   * - walk start
     - release request, replay request
     - New walks wait while the sweep drains. The drain waits for the walker,
       the returns and the frames, and the frames wait for replay_ready from
       steer, whose replayed packets need room only in the normal host queue
       and the done queue. No wait leads back to park, so the drain ends.
   * - steer's walk queues (8 each)
     - match results, park dones
     - A park done waits for room in both walk queues, and the drain does not
       wait for park dones.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - N1
     - Chain A of one message (slots 1, 5, 7 and 8, head 8) waits for its
       replay in steer's queue while a two-bit error rewrites the message's
       entry as FREE. The resent packet opens the entry with the same
       generation and is parked in slot 0. The replay of A then finds a bad
       entry at slot 7. The sweep compares admissions with the chain's tag
       only from the break on, so it releases slot 0 with slots 1 and 5
       (NEXT_RELEASED 3, not 2) while steer keeps slot 0 as the head of the
       new chain. The release of that chain at its timeout follows slot 0's
       free-list link and frees the free list again. In the run, SLOTS_IN_USE
       wrapped to 32,703, the free list counted 80 slots with 15 allocated,
       and slots in use were offered 5 times.
     - medium. It needs two independent memory errors, and then parked
       packets of other messages are overwritten.
     - Steer sets a no-sweep bit in a queued walk request whose message takes
       outcome 21, and park sets the bit of the walk in progress or waiting
       when a park with the walk's tag is admitted. A broken walk with the
       bit set starts no sweep, and the slots behind it stay in use until a
       core reset, as for a sweep stopped by a park.
     - park-unit-test case with a park of the chain's message and generation
       admitted before its walk request, then a bad entry in the walk. No
       slot of the second chain may be released.
     - open. The case fails on a copy of park_tb at 4bb4871.
   * - N2
     - A replayed chain of six slots has bad entries at positions 1 and 3
       (slot 7 at position 3). The walk ends at position 1, and the sweep
       reads slot 7's entry as bad and skips it. Slot 7 stays in
       SLOTS_IN_USE (2 with 1 live), NEXT_ERRORS counts 1, and NEXT_RELEASED
       counts 3 of the 4 slots behind the break. The Receive-Steering Image
       Interface, section 6.2, keeps only slots whose park was lost or whose
       header is uncorrectable, and no counter shows slot 7.
     - low
     - The interface, section 6.2, and the specification, section 10.4,
       list a slot whose entry the sweep reads as bad among those kept until
       a core reset, and say that no counter shows it. Counting it in
       NEXT_ERRORS would count twice a bad entry of another chain, which
       that chain's own walk counts later.
     - park-unit-test case with two bad entries in one chain, SLOTS_IN_USE
       one above the live slots after the sweep
     - open. The kept slot is shown on a copy of park_tb at 4bb4871.
   * - N3
     - The park done of slot 12 (next slot 8) is written while an upset
       flips bit 0 of the write address register of table group 0. Bits 4:0
       of the entry (01000) land in slot 13, a parked slot of another chain
       whose next slot is 7 (00111). Both fields hold an odd number of ones,
       so entry 13 reads as next slot 8 with good parity. The walk of slot
       13's chain then replays or frees slot 8 of slot 12's chain, and that
       chain's own walk frees slot 8 again. One upset thus changes up to six
       bits of an entry, which the specification, section 10.4, rules out.
     - low. The 84 address register bits of the three groups stand against
       262,144 EBR cells.
     - None in this release. The specification, section 10.4, states that
       its bound of one bit per upset holds for the EBR cells only, and that
       an upset in a group's address register can change several bits of an
       entry and is not bounded.
     - None. A park-unit-test case that forces the register would show the
       walk into slot 8.
     - open, traced only

The cases that were worked without a fault are listed below.

- A bad entry in the middle of a chain while other chains park, replay and
  release. The sweep starts only after the broken walk's slots are back in the
  table, reads only written entries below the highest linked slot, and drops a
  read that meets a write of its entry. A stale read of a slot that another
  walk has just released leads to a probe whose header names the other
  message, so the slot is kept.
- An SRAM reset during a sweep. A probe not answered is issued again after the
  reset, a drain waits for the frames, and a park lost in the reset leaves its
  written bit at 0, so the sweep skips its slot.
- A second bad entry in another chain while a sweep runs. Its walk ends at the
  slot and its slots stay in use, as the interface, section 6.2, gives.
- A bad entry in the released list at the prefetch. The list is bounded by its
  count, so the untrusted next slot is never offered. A take, a push or both
  in the cycle of the prefetch's result drop it, and the entry is read again
  when its slot is next at the head.
- The broken chain's message ID used again with a newer generation during the
  sweep. Its headers carry another tag and are kept. If the generation wraps to
  the broken one during a long sweep (32 x 430 us is 13.8 ms, the sweep 9.6 ms
  on average and up to 36 ms at 162 core cycles per probe), the admission
  stops the sweep.
- A slot released twice or handed out twice by one error. The broken walk's
  slots and the slots cut from the released list have their written bits
  cleared. A slot that steer holds is either a released slot, with its written
  bit cleared, or a slot at or above the highest linked slot, so the sweep
  releases none of them.
- The SRAM load of the sweep at full rate with a quarter parked. A probe takes
  at most 5 SRAM cycles, and probes are at least 19 core cycles apart, or 24
  with the entry read between them. That is 16.4% at most, and with the 44.5%
  of the specification, section 11.4, 60.9%.
- Two changed bits in one entry. The outcomes are those that the interface,
  section 6.2, gives for them.

The replay rate that three frames carry while a probe holds the fourth was not
worked, because no frame occupancy at full load was measured. At the 7.1 M
replays/s of 1-byte packets, three frames need a frame back within 31 core
cycles.

7 Review of the arrivals-first ingress
======================================

The change reviewed here was the third attempt at the credit stalls of
tb_long_full_rate. It was not adopted, because tb_short_reset_sram failed with
it (runs/2026-12-21-arrivals-first), so the rows below describe a design that
the RTL does not hold, and their covering tests were not written.

The change that grants data ahead of replays, keeps one grant in eight for
replays and has the ingress count steer's packet buffers (Receive-Steering
Image Specification, sections 8.5, 11.1 and 13, at commit cdf9229) was
reviewed in the same way. The cases were worked by hand against that text
and against the RTL it changes, the ingress arbiter, steer's capture and
operation select and park's walker. Nothing was simulated, so every covering test
below is open. Rows A1 to A3 give the faults that were found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - A1
     - The host takes 40% of the link. Port 1 sends single-packet
       messages of 256 bytes at full rate (1.43 M/s) and the host drains
       about 1.2 M/s, so port 1's header FIFO never empties. Port 0 sends
       16-packet messages. Steer's buffers fill, D stops at 5 free and
       headers take them down to 1. Each host write then frees one buffer,
       at least 23 cycles after the last, and the free count reaches 2. The
       next port 1 header is granted within 19 cycles and takes it. The
       free count never reaches 6, so D never counts as waiting and no
       data packet of either port is granted. Port 0's senders wait on
       credit, and its open messages time out incomplete while port 1 keeps
       completing. The share of one grant in three given for D holds only
       while D counts as waiting.
     - high
     - None yet. The D share must hold over buffer grants. For example,
       once two H grants have passed a valid D packet that is short of
       buffers, H counts as waiting only while 6 buffers are free, so that
       freed buffers collect until D is granted. Section 8.5 must then
       give the header's longer wait under back-pressure, at most 5 buffer
       releases.
     - Short case with the host at 40%, port 1 single-packet messages at
       full rate and port 0 16-packet messages, every port 0 message
       completes complete. The ingress unit bench with a buffer count and a
       D share check while the pool is full
     - open
   * - A2
     - Two messages of 60 packets of 254 bytes, whose headers came last,
       replay 120 packets while both ports send 254-byte packets of
       messages whose headers come first, so nothing is parked during the
       burst. These arrivals need 94.3% of the host link and leave 5.7%,
       one replay per 17.5 data packets. The kept share gives replays one D
       or R grant in eight, 94.3% / 7 = 13.5% more, and the link is asked
       for 107.8%. The buffers fill and D gets 7 of every 8 of the 3.25 M
       writes per second that the link carries, 2.84 M/s against 3.06 M/s
       arriving. Each data FIFO rises by 1.9 flits/us and is full after
       about 270 us, in which 110 replays are granted at 0.41 M/s, so the
       senders wait on credit before the burst ends. 120 of about 960
       packets are parked, 12.5%, within the requirements' quarter. Section
       11.1 takes a quarter of the arrivals as parked during the burst
       (0.75 x 94.3%), which is the most favourable case. The bound of one
       grant in 18 that it gave before the change is the one that holds.
     - medium
     - Keep the share for R while D waits at one grant in 18 or less, and
       give R the rest only when D does not wait. Row S1 still holds with
       it, since ten parked packets are then replayed within 180 D and R
       grants.
     - Long case with the 120-packet replay burst and headers-first
       254-byte traffic on both ports at full rate, no credit stall
     - open
   * - A3
     - The host queue is full, as in the latency budget of section 11.2,
       so data packets hold every buffer that D may take and headers have
       4. Port 1 sends single-packet messages of 1 byte at full rate,
       9.52 M/s. A header's buffer is counted taken at its grant and is
       counted free no sooner than 34 cycles later. That is 3 flits, the
       ingress output register, 8 cycles to the steering operation, 9 for
       the scan and result, 7 to steer's host queue register, 4 more until
       the write's last beat frees the buffer, and 2 for the report. Four
       buffers therefore carry at most 4 x 75 / 34 = 8.8 M headers/s with
       no match wait and no wait in the host queue. Port 1's header FIFO of
       64 flits (21 headers) fills in about 30 us, its senders wait on
       credit, and a header then waits 2.4 us in the FIFO alone. The
       release rule leaves headers the same 4 buffers.
     - medium
     - None yet. The header reserve must be derived from the header rate
       and the hold time above, at least 5 buffers for one port of 1-byte
       messages, or D's threshold raised to match. Section 11.2 must add
       the wait for a header buffer.
     - Short case with port 0 filling the buffers under a full host queue
       and port 1 sending 1-byte single-packet messages at full rate, no
       credit stall on port 1 and header latency within 2 us
     - open

The following cases were worked through the change without a fault.

- The host holds XOFF for 1 ms with parked chains and headers waiting for
  their results. The pool ends with no buffer free and one held by a
  replay, or with one free and none held by a replay. Every wait ends at
  the host request queues, and the pool drains when the host resumes.
- Every buffer but the kept one is taken by held packets and by headers
  waiting for results, and the results wait for room in the replay and
  release request queues. The walker's replay is granted the kept buffer,
  and the replay needs only the host request and message-done queues.
- A replay burst of 63 packets of 256 bytes while both ports send at full
  rate with a quarter parked. Replays add 13.5% of the host link at the
  kept share, 84.2% in all, and take the slack beyond it.
- Port 0 goes down with a header granted. A grant withdrawn before its
  first flit returns its buffer to the count, and a packet already started
  has its buffer, so fabric_rx finishes it.
- An SRAM reset during a replay. Park emits only whole packets from its
  frame RAM, so no replay is cut at the ingress. The walker and the queues
  behind it wait for the SRAM to return and then resume.
- A message with a parked chain times out. Its expiry waits at most for
  room in the release queue, and a replay of it already under way is
  dropped (outcome 11) and frees its buffer at once.
- Single-packet messages only. No replay is ever in a buffer, so headers
  use 31 buffers and wait in their FIFOs under XOFF.
- The header bound of section 8.5. The packet in progress, one forced D
  or R packet and the other port's header still give 17 + 17 + 18 = 52
  cycles at the ingress, as in section 11.2, whenever headers count as
  waiting.
- Row S1 at 93.3% host load with 10% back-pressure. R keeps one D or R
  grant in eight, and counts as waiting with fewer than 6 free buffers
  while no replay holds one, so a message's ten parked packets are
  replayed.

8 Review of the host_tx reset and the message-done keeper
=========================================================

Two changes made side by side were worked through in the same way. host_tx
keeps its host queue through a host_tx reset and sends again every transaction
not yet released (Receive-Steering Image Specification, section 6.5, and
Receive-Steering Image Interface, sections 4.1 and 4.3, at commit e11cd57). The
message-done keeper holds the message dones of replays, timer expiries and
expired match results until a port has sent them (specification, section 4, at
commit 0efc214). The cases were traced through both texts and through
host_tx.v, async_fifo.v, io_tx_lanes.v, steer_keeper.v, steer.v, fabric_tx.v,
port_control.v and steer_timer.v. tb_host_tx_reset ran 18 more times, with
seeds 5 to 10 at three phases of the two clocks, and passed every time with 29
to 37 resets, 19 to 30 cut transactions sent again and at most 38 entries
held. A copy of the bench with resets every 20 to 320 words, half of them
followed by a second reset 0 to 40 words after the first ends, passed seeds 1
to 3 at two phases with 206 to 246 resets, 65 to 78 of them back to back, and
98 to 126 cut transactions each. keeper_tb passed. Three probe testbenches that
are not part of the repository drove steer_keeper alone with one port up and
not sending, host_tx alone with XOFF held across link restarts, and host_tx
alone with a write offered during a host_tx reset. Rows T1 to T5 concern the
host_tx reset and rows K1 to K3 the keeper.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - T1
     - A core soft reset comes while the last word of a completion is in
       host_tx's output register. The core reset reaches that register
       through core_link_reset, which is asserted asynchronously, so the
       register's 84 flip-flops change to the training word at times set by core_clk and
       the reset net, not at an edge of host_tx_link_clk. Seven core cycles
       take exactly eight host words, so core_clk meets host_tx_link_clk at
       7 phases 1.67 ns apart, and no constraint bounds the spread of the
       reset's arrivals. Where the arrivals straddle the falling edge at
       which the lanes' retiming register samples the word, that register
       takes some bits of the completion and some of the training word. A
       word whose framing bits keep their value is taken by the host as the
       completion's last ten bytes, because the host link carries no check
       code (specification, section 6), so the host holds a whole completion
       with bytes it was never sent.
     - medium. Every message is lost at a core reset anyway, but the host
       acts on wrong fields.
     - The output register must take the core reset as a synchronous reset
       through a register of host_tx_link_clk, as it takes the host_tx
       reset, so that it changes only at a rising edge. At a power reset the
       gearing behind it is held in reset, so nothing reaches the pins
       meanwhile.
     - A netlist check that the flip-flops feeding the retiming registers of
       the host transmit lanes have no asynchronous reset. A simulation cannot show the fault, because it needs
       the reset net's skew.
     - fixed at 53a75d2. The link half takes the core reset through a
       two-flip-flop synchronizer and tx_word takes it as a synchronous term.
       The core-reset case of tb_host_tx_reset saw 83 changes between edges at
       8f04a1f and none after, and planted fault 36 is caught.
   * - T2
     - A 266-byte write of 14 entries is released at once, and the released
       pointer moves from 2 to 16 in one host_tx_clk cycle. The write side of
       the host queue takes that pointer through a two-flip-flop Gray
       synchronizer, which holds only for a change of one. A sample taken
       while 4 of its 7 bits change can decode as 31, 15 entries beyond the
       true pointer. An enumeration of every mixed sample for moves of 1 to
       14 gives at most 15 entries ahead and 15 behind, so for a core cycle
       the entry count can read up to 15 low.
     - low. The byte admission bounds the queue to 55 of its 64 entries (41
       ten-byte transactions and the 14 entries of a 266-byte write with one
       byte left), so no entry is overwritten. The limit of 62 entries is no
       backstop, though, and the Clock and Reset Plan, section 7, lists the
       crossing as a pointer like any other.
     - The Clock and Reset Plan must give the crossing as a pointer that
       moves by up to 14 entries, with the byte bound as the reason that a
       mixed sample is harmless, or the released pointer must move by one
       entry per host_tx_clk cycle.
     - None. The enumeration was run only for this review.
     - fixed at f1b3453. The released pointer crosses one entry per cycle.
   * - T3
     - A 64-byte write is queued with a post credit behind it while the host
       holds XOFF, so the write cannot start. The host link then goes down
       and up four times, and the host asserts XOFF again each time the link
       comes up. The credit never reaches the head of the queue while the
       link is up, so it is never dropped, and after the fourth restart the
       two-bit session of its entry equals the packer's again. When XOFF
       ends, the write leaves and the credit follows it four sessions late,
       on top of the match engine's grant at the last link-up. The probe
       shows the credit on the wire.
     - low. It needs four restarts within one XOFF. The same probe shows it
       at 5abe7ac, before the change, with host receive restarts, but the
       queue now also keeps its entries through host_tx resets.
     - The packer must drop a credit or register read data entry that was
       queued before the last link down by its position, for example against
       the queue's write pointer recorded at each link down, which no number
       of restarts can alias.
     - A case in tb_host_tx_reset with XOFF held over four restarts and a
       credit behind a write
     - fixed at 53a75d2. Entries are judged by queue position. The XOFF case
       of tb_host_tx_reset failed at 8f04a1f (credit 209 of session 33 sent in
       session 37) and passes, and planted fault 37 is caught.
   * - T4
     - The Receive-Steering Image Interface, section 4.1, lists URC lock loss
       among the causes of a host_tx reset, whose row says that no admitted
       transaction is lost. URC lock loss drops ref_pll_lock, which asserts
       the power reset and with it the core reset, so both halves of the host
       queue are reset and every transaction in it is lost.
     - low. The text misleads, the RTL does what the core reset's row says.
     - The host_tx row must name URC lock loss as a core reset, as the
       specification, section 6.5, already does.
     - None needed
     - fixed at 53a75d2 in the interface, section 4.1.
   * - T5
     - A host_tx reset drops the link while host_tx's front register is
       empty, and steer offers a two-beat write. hq_ready stays high, because
       the core half is no longer reset, and both beats are taken during the
       reset (7 cycles with hq_ready high in the probe). The Receive-Steering
       Image Interface, section 4.5, gives the host queue as not ready while
       the host link is down, except post credits, and the README's known
       issues give its ready as rising 2 cycles after a host_tx reset.
     - low. The write waits in the front and skid registers and is sent after
       the link-up, so nothing is lost, but the text and the reset checks
       built on it no longer match the RTL.
     - The interface, section 4.5, must give the host queue's ready during a
       host_tx reset and while the link is down (high while the front and skid
       registers have room), and the known issue must follow it, or hq_ready
       must take the link state.
     - The reset port check of tb_short_reset_host_tx on the host queue
     - closed in the text at 53a75d2. The interface, section 4.5, gives the
       two beats, and tb_host_tx_reset checks the bound (planted fault 38
       caught). The probe took both beats at e11cd57.
   * - K1
     - Port 1 is down when port 0's clock returns with one of its six receive
       lanes broken, or with its peer's link logic held in reset while the
       peer's clock runs. port_control marks port 0 up once its PLL locks and
       its pointers read zero, without waiting for alignment, and port 0's
       lanes never align. The keeper makes port 0 active, hands it 14 message
       dones and keeps it active, because it stays up. Its transmit link
       sends training words while its receive half is not aligned, so none is
       sent and no count comes back. Port 1 then comes up and delivers. Each
       of its replay and timer completions adds a message done that stays in
       the keeper, and at 62 held, results, park dones, replays and expiries
       wait for a place. Data packets wait behind them and the match results
       of port 1's headers wait too, so port 1 stops delivering after 62 such
       completions, about 48 us at the 1.3 M/s of section 4. The same
       happens after a power-up or core reset, because the keeper takes port
       0 whenever port 0 is up at the start. In the probe the keeper held 61
       messages, had handed 14 to port 0 and none to port 1. Before the
       change port 1 sent its own copies and kept delivering.
     - high
     - The keeper must take a port as able to send only while the port is up
       and its receive half is aligned (the aligned level carried into
       core_clk), and must leave an active port that stops sending, for
       example when a handed message has not been counted within a set time,
       handing its messages to the other port.
     - A keeper unit case with port 0 up and not sending while port 1 is up,
       and a short case with one lane of port 0 held out of alignment while
       port 1 delivers at full rate with replays
     - fixed at 3c22006. The keeper takes a port only while it is up and its
       transmit link is past training (kept_sending), and hands every message
       to each port that can send. keeper_tb's cases of a port up and
       unaligned, and aligned and silent, fail on the keeper of 15c288e and
       pass. The short case with a lane held out of alignment is not written,
       because the testbench has no lane fault.
   * - K2
     - A message done sent on a port that stays up is lost for good in two
       cases. A bit error in a done word reaches the peer unchecked, because
       the transmit link's messages carry no check code (section 4). The
       keeper frees the message once its count is 128 to 255 cycles old, and
       a message done from the acknowledgment queue is not sent again either,
       because its sender holds every acknowledgment and never resends. With
       0-byte single-packet messages, dones take 9.52 M x 28 bits/s, 22% of
       the 1.2 Gb/s of a port's two lanes, so at an assumed bit error rate of
       10^-12 one done is corrupted about every hour per port, and a flipped
       ID or generation bit can free another open message's ID at its
       sender. In the second case the active port's transmit pairs fail
       while its receive pairs work. The port stays up, and the keeper
       counts and frees every kept message done, port 1's messages included,
       where before the change port 1 sent its own copies.
     - medium
     - The specification must give the sender a way to get a lost message
       done again, for example a check code on each transmit message and a
       sender rule, assumed for the fabric's senders, that resends the last
       packet of a message whose done has not come within a set time, which
       brings the done again by outcome 9 of section 8.2. Handing each kept
       message done to both ports while both are up covers the second case.
     - A fabric_tx case with one flipped bit in a done word, and a short case
       with port 0's transmit lanes cut while its receive lanes work
     - partly fixed at 3c22006. Each kept message done goes to both ports
       while both can send (keeper_tb case with port 0's messages lost, which
       fails at 4172211). A bit error on a single port that can send still
       loses a done for good, because the transmit messages carry no check
       code. Specification section 4 gives it as a limit.
   * - K3
     - TIMEOUT is 9,155 epochs (1.0 s), 100 messages are open when both ports
       go down, and both stay down for 2.0 s. The 100 expire together at
       1.0 s, 62 of them fill the keeper, a few more wait as expiries, and
       the sweep stops. Section 4 says that the epoch then stands still, but
       steer_timer.v advances the epoch every 8,192 core cycles whatever the
       sweep does. When port 0 returns at 2.0 s and the sweep resumes, the
       messages not yet swept show an age of 18,310 mod 16,384 = 1,926
       epochs, below TIMEOUT, so they time out only at 2.79 s, 1.79 s late.
     - low. No completion is lost, and only messages open while both ports
       are down wait.
     - Section 4 must state that the epoch runs on and that such messages can
       time out up to 16,384 epochs (1.79 s) late, or the epoch counter must
       stop while an expiry waits for a keeper place.
     - A steer unit case with both ports down past a wrap of the epoch and
       more open messages than the keeper holds
     - closed in the text at 3c22006. Specification sections 4 and 8.4 give
       the running epoch and the 1.79 s bound. Not simulated, because it takes
       134 M core cycles.

The cases that were worked without a fault are listed below.

- The release point. The word that enters tx_word at the edge where
  link_restart rises is loaded, released and counted at that edge, and tx_word
  holds the training word from the next edge on. A released transaction has
  therefore left whole, and the cut one and every later one are read again
  from the released pointer.
- Resets in every word of a transaction and at random phases, about a quarter
  of them while the link was already down, in the 18 runs above. Every
  transaction reached the host whole once and in order, and every credit came
  in its own session.
- The byte count across back-to-back resets. A 266-byte write cut with 200
  bytes counted leaves 200 repeated bytes. Cut again after 100 of them were
  sent again, it leaves 100 repeated and 100 unreleased bytes, so 200 are
  skipped after the second restart, exactly the bytes counted. A post credit
  cut with 4 bytes counted is stale after the restart and is dropped with 6
  more, 10 in all. At most one transaction is loaded and not released, so
  fewer than 266 bytes are ever skipped.
- The entry count. The queue holds at most 55 entries. The bytes sent reach
  the admission through one host_tx_clk register and four core_clk registers,
  as the released pointer does, and not within 4 words, so the 3 entries that
  the specification, section 6.5, adds for the pointer's later arrival are an
  overcount and its 58 stays below 62. The runs held at most 38.
- The link state view. The 3-bit count changes at most once per core cycle and
  host_tx_clk is faster, so the packer sees every value. The count crosses in
  about 8 core cycles against the 32 of a soft reset, so the packer always
  leaves a host_tx reset seeing the link down.
- A post credit waiting at the event input when the link goes down, and one
  loaded in the cycle of the link-up. Both are dropped, as rule 4 of the
  interface, section 4.3, gives.
- A core reset. Both halves are reset and every transaction in the host queue
  is lost with its message. A sender can then hold the message done of a
  message whose completion was lost, because their order at the pins is free
  (specification, section 4). A core reset loses every message by the
  specification, so this is not a fault of the change.
- The 128-cycle wait against a stopped clock. The clock monitor marks the port
  down at most about 75 core cycles after the clock's last edge (up to 7
  cycles to the last toggle, 64 quiet cycles, the synchronizer and two steps of
  port_control). A message is freed at least 128 cycles after its count
  reaches core_clk, so only a message whose second word left more than 0.7 us
  before the clock stopped can be freed. port_control resets the link half at
  least 8 cycles after port_up falls, so a port's sent count returns to zero
  only after the keeper has seen the port down.
- Port flapping. Each loss sets the handed position back to the oldest held
  message, each up period sends the held messages again, and nothing is freed
  without 128 cycles of count. Every repeat carries its generation.
- A repeated message done against a reused ID. A sender allocates IDs
  round-robin, so an ID comes back after 8,192 messages, 430 us at 19.05 M/s,
  while a held done is sent again within 3.65 us once a port can send.
- The handover and the kept queue. The handed position never falls behind the
  freed one, a loss sets it back to the oldest held message, and at most 14
  messages are handed and not counted, against 16 places.
- The keeper full. A place needs the count, the reservations and 3 more to fit
  in 64, so results, park dones, replays and expiries stop at 62 held, each
  operation pushing at most one message. The keeper frees places only through
  a port's transmit link, so no wait leads back to the core while a port sends.
- An expiry burst after a port loss. Port 0's receive FIFOs and the sender's
  credits allow at most 288 packets in flight or unread (256 data and 32 header
  packets of 2 flits), so at most 288 messages lose packets at its stop. If
  they expire together, the keeper carries them at 17.5 M/s or more, in at
  most 16.5 us, and port 1's data packets wait behind the waiting expiry while
  its data FIFO of 512 flits fills in about 20 us at full rate. No credit stall
  follows, with about 3.5 us to spare.
- The acknowledgment queue's discard window. A message done discarded at level
  481 and its acknowledgment pushed at level 480 are split, against the
  statement of section 4 that both are discarded or both queued. The queue
  does not fill, though. A port needs at most 83.8% of its 42.86 M messages/s
  (section 4), and it receives no packet, so it pushes no acknowledgment, until
  its receive half is aligned. A backlog that steer works off after XOFF is
  bounded by steer's 32 packet buffers and the port's FIFOs and credits, at
  most 320 packets and 640 messages with their dones. Pushed at one per core
  cycle while 0.57 per core cycle leave, they raise the queue by about 275 of
  its 512 places. Section 4 should give that bound as the reason.

Of the steer unit tests only keeper_tb was run, and the top-level short cases
and any netlist or timing run were not run on either change. XOFF, register read data and a core reset in
mid-traffic were not run through host_tx except in the probe of row T3, and the
keeper was not run inside steer or the top-level testbench.

9 Review of the host link resets and the transmit stop
======================================================

Two changes were worked through for faults. A power reset (board reset or URC
lock loss) sets the core reset flip-flops of host_tx's link half through the
host transmit gearing reset, because host_tx_clk is stopped until after the
core reset has ended. Host receive gives host_tx a stop level, XOFF or its
link down, so that a host_rx reset cannot release XOFF at the packer before
the packer sees the link go down (Receive-Steering Image Specification,
sections 6.4 and 6.5, at commit c2bdbd2). The cases were traced through
host_tx.v, host_rx.v, io_gear_start.v, io_ring.v and lockyer_top.v. Two probe
testbenches that are not part of the repository put host_tx behind the
start-up sequence, edge clock stop and divider models with a board reset or
lock loss at random phases, and host_rx and host_tx together through 5
scenarios of XOFF and resets, 40 rounds each on 3 seeds. The link unit
benches, the netlist crossing check and the boundary check were run. Rows H1
to H5 give the findings.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - H1
     - At a URC lock loss the gearing reset rises at a core_clk edge while
       host_tx_clk still runs, and at a board reset it rises at once. Where
       it reaches the core reset flip-flops before the divider's own reset
       stops the clock, the link half's registers change between edges of a
       running clock, against section 6.5. The models stop the divider at
       once, so no bad word was seen.
     - low
     - host_tx takes the gearing reset through two core_clk registers, so
       it sets the flip-flops 26.7 ns after the divider has stopped and
       releases them 6 core cycles before the edge clock restarts
     - tb_host_tx_power_reset and tb_host_tx_lock_loss, no output path
       change followed by an edge within 100 ns
     - fixed at 5dccb66
   * - H2
     - The clock crossing table gave the preset a 106.6 ns routed bound that
       no check enforces, because the crossing check does not time
       asynchronous resets.
     - low
     - The table calls the preset untimed, since the clock is stopped at its
       assertion and its release (Clock and Reset Plan, section 8)
     - none needed
     - fixed in the text
   * - H3
     - No testbench exercised the preset. Both host_tx unit benches tie it
       low, and removing it passes them.
     - medium
     - tb_host_tx_power_reset and tb_host_tx_lock_loss added to
       link-unit-test, with planted faults 43 and 44
     - the two benches, faults 43 and 44 caught
     - fixed at 5dccb66
   * - H4
     - The unit benches check the stop level inside host_rx only, so a top
       level that wired host_tx to XOFF alone would pass them.
     - low
     - none in the unit benches
     - tb_short_xoff_host_rx_reset in the top-level testbench, which fails
       with XOFF alone (7803c39)
     - closed
   * - H5
     - Specification section 6.5 and the Clock and Reset Plan, section 8,
       still said that the core reset reaches the link half with no
       asynchronous path and is applied on the first edges after the clock
       returns.
     - low
     - Both state the preset while the clock is stopped
     - none needed
     - fixed in the text

An alignment loss at host receive without a reset cannot occur in the RTL,
because the lane alignment clears only on the link reset. The XOFF skid of
section 6.4, the XON latency, the STATUS XOFF bit and HOST_XOFF_CYCLES are
unchanged, because the stop follows XOFF in the same host_rx_clk cycle while
the link is up. Place and route, the routed skew between the divider and the
preset, and a host clock stop with XOFF held were not checked in the review.

10 Review of the park-slot check
================================

The change that holds back a data packet without a park slot was worked
through for faults (Receive-Steering Image Specification, sections 8.5 and
10.2, at commit bdc6b05, against daf93b0). Park gives steer a registered flag
(slots_free) that is high while a slot is free to be offered. Steer takes up to
sixteen free slots ahead, and while the flag is high a data packet issues only
when the slots held exceed the data packets in stages A to W by at least two.
The cases were traced through steer.v, steer_pipe.v, steer_outcome.v,
steer_apply.v, steer_capture.v, park.v and park_write.v, and through the
Receive-Steering Image Interface, sections 3.4, 4.1 and 5.4. park-unit-test
and the 49 top-level short and model cases passed, and steer-unit-test failed
in steer_tb (row P3). Two probe testbenches that are not part of the
repository were written. A copy of steer_tb drives park_slots_free from its
offer model and checks in every cycle that slot_margin equals the slots held
less the data packets in stages A to W, and that no data packet issued while
slots_free was high takes outcome 5. A second copy offers a slot at most once
in 1, 5, 8 or 16 cycles while 1-byte early and matched data packets arrive on
both ports. Each check failed once on a planted change. The first caught a
count returned at every data write, and the second caught slot_ok formed from
a margin of 1 with offers 16 cycles apart. Two probe cases of the top-level
testbench ran at both commits. Rows P1 to P7 give the findings.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - P1
     - An SRAM domain reset (SOFT_RESET bit 5) comes while the 1-byte last
       packets of 24 two-packet messages arrive ahead of their headers on
       both ports. No slot is offered during the reset, but steer parks into
       the slots it took before, so those packets are acknowledged, their
       parks are reported lost and their messages time out incomplete. At
       bdc6b05 PARK_LOST and TIMEOUTS_MATCHED are 7 and PARK_FULL is 0. At
       daf93b0 they are 4, 4 and 7. The interface, section 4.1, has early
       packets take the park-full outcome during the reset, and its section
       5.4 bounds the loss only by the slots offered before it, now sixteen
       instead of four.
     - medium
     - Stage O sees no slot while park's SRAM side is down (slots_usable,
       from park's sram_up); interface 4.1 and 5.4 state it
     - tb_short_park_sram_reset: PARK_LOST 0, no time-out, 17 early packets
       refused as park full in the reset, 45 messages complete (PARK_LOST 7
       at bdc6b05, 4 at daf93b0)
     - fixed at ffbade2
   * - P2
     - SLOT_LIMIT is written to 4 at rest, and 12 early packets of one
       13-packet message follow on port 0, with the header 20 us later. Steer
       keeps the 16 slots it took under the reset limit, so all 12 park and
       SLOTS_IN_USE stays above the limit until they are replayed. The
       reference model parks 4 and drops 8 as park full, so 21 checks
       against it fail at bdc6b05 (host writes, acknowledgments, the
       completion, PARKED and PARK_FULL). At daf93b0 four park, eight are
       dropped and resent, and every check against the model passes. A
       limit below 16 now bounds the parked packets only at 16, against
       SLOT_LIMIT as the most slots in use (interface, section 3.4), and the
       model does not know the slots that steer holds.
     - low
     - Interface section 3.4 states the bound, the larger of the limit and
       SLOTS_IN_USE at the write; the RTL is unchanged
     - none; the reference model takes a written limit as exact, and no
       committed case writes SLOT_LIMIT (README known issues)
     - stated limit, open
   * - P3
     - steer-unit-test fails. steer_tb leaves the new input park_slots_free
       undriven, and its park-full case takes the slots that steer holds
       ahead with four packets, as its comment says. ID 10 then takes
       outcome 3 instead of 5, and outcome 5 never occurs (3 errors). A copy
       that drives the input from the bench's offer model and sends sixteen
       such packets passes with 0 errors.
     - medium
     - steer_tb and review_result_tb drive park_slots_free from the offer
       model, and the park-full case fills sixteen slots first
     - steer-unit-test, 9 benches pass
     - fixed at 0866781
   * - P4
     - No bench holds a data packet back. In the passing copy of steer_tb
       slot_ok stopped no data packet that fitted in any cycle, because the
       offer model offers a slot every cycle. With slot_ok formed from a
       margin of 1, which drops the allowance for the choice register, that
       copy still passes. park_tb does not look at slots_free, the
       pipeline model has 2 slots for a queue of 4 and never reaches the
       check, and no planted fault lies on the new lines. Only the probe
       with offers 16 cycles apart shows the change, with 53 packets issued
       while slots_free was high taking outcome 5.
     - low
     - Unit cases with offers 5 and 16 cycles apart (case_park_burst), a
       check of slots_free in park_tb, planted faults M41 to M43, and
       tb_short_park_burst_long, which fails with slot_ok held at 1
     - steer-unit-test, park-unit-test, park-unit-plant, make mutants,
       tb_short_park_burst_long
     - fixed at e39b6a9
   * - P5
     - Specification section 10.2 says that the fill pointer offers a slot
       every cycle and that data packets wait only while parks take released
       slots faster than one in five cycles, when stage O would find no
       slot. Park offers released slots ahead of the fill pointer, so once
       two or more released slots wait, as they do after the first replays,
       offers come once in five cycles, apart from pushed slots, wherever
       the fill pointer stands. The
       check also holds back data packets that will not park (matched,
       duplicate or malformed). With offers once in five cycles, 120 early
       packets on port 0 and 120 more between port 1's 120 matched packets,
       sent as fast as the ingress takes them, the matched packets were
       written after 1,164 cycles with the check, 964 without it (40 early
       packets dropped as park full) and 1,014 with an offer every cycle. At
       each port's line rate for 1-byte packets (4 in 21 cycles) all three
       took 1,276 cycles, with 437 cycles held back and no drop, against 39
       drops without the check.
     - low
     - Section 10.2 rewritten: offers one in five cycles while two or more
       released slots wait, packets that will not park wait too, and the
       check costs only in bursts above line rate
     - none needed
     - fixed in the text
   * - P6
     - Specification section 10.2 says that headers, replays and the other
       kinds are not held back, and section 8.5 that a waiting result or park
       done lets the later kinds pass. A reissued data packet that waits for
       its slot keeps want_reissue high, which stops timer expiries,
       inspections and data and replay packets (go_timer, go_inspect and
       go_fresh need it low), while headers pass it (go_header needs
       can_reissue low). A fresh data packet that waits stops the replay
       packets behind it in the capture's single issue queue. The wait is
       bounded, because park offers a slot at least once in about six cycles
       while slots_free is high.
     - low
     - Section 10.2 names what a waiting reissue and a waiting data packet
       hold behind them
     - none needed
     - fixed in the text
   * - P7
     - Specification section 10.2 counts a data packet from the choice
       register and names the fit register among the eight cycles. slot_margin
       counts from stage A, and slot_ok, a register beside the fit flags,
       always keeps one slot for the choice register, so a data packet waits
       for one slot more than it needs when the choice register holds no data
       packet. The comment above steer's queue still gives only the reason
       that sized the queue of four, the two operations ahead of a park at
       stage O, and not the nine data packets that the check counts.
     - low
     - Section 10.2 and the comment in steer.v give the margin from stage A,
       the slot kept for the choice register and the queue's size
     - none needed
     - fixed in the text

No fault was found in the following. slot_margin equalled the slots held less
the data packets in stages A to W in every cycle of every probe run, from -5 to
16, and its widest possible range of -8 to 16 fits its six bits. reset_issue
and reset_pipe are registered copies of one core_reset, and no operation issues
before the pipeline's ready flag, so the margin and the pipeline start empty
together. A park (outcomes 3 and 4) needs kind 1, so act_park marks only data
packets, and a malformed or reissued data packet is counted as any other. The
argument of section 10.2 holds with C at most H minus 1, and the slots_free
value that a data packet's issue uses is eight cycles old when the packet
reaches stage O. While slots_free is high, park offers again within about six
cycles: the walker takes the read port at most one cycle in three, a push makes
its slot the head with a known next slot, and a cut leaves the head offered. A
waiting reissue therefore needs no expiry or replay to go on, and no stall for
good was found. Steer's queue stays first in first out, so it links slots in
the order it takes them and linked_end stays valid. PARK_FULL counts outcome 5
as before. Synthesis, the out-of-context timing of steer, place and route, the
long runs, the four-state run and the planted-fault lane were not run.
