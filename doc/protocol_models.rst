=========================================
Receive-Steering Image Protocol Models
=========================================

1 Models
========

The steering protocol is checked in two Murphi models with the explicit-state
model checker rumur. Both use the outcome table of the Receive-Steering Image
Specification, section 8.2, and both are kept at the smallest size at which
requests on one message ID collide. The models are listed in the following
table.

======================== ============================================================================
File                     Contents
======================== ============================================================================
model/steer_protocol.m   one message ID through sender, both fabric ports, steer, match engine, park,
                         timer and host queue, one atomic step per message between them
model/steer_pipeline.m   operations on one message ID through the steering-table pipeline of
                         rtl/steer/steer_pipe.v, cycle by cycle, compared with a sequential execution
                         in issue order
model/check_models.sh    generates, compiles and runs the five checks of section 5
mk/model.mk              target model
======================== ============================================================================

make model runs the checks outside CI. The script passes each model to rumur
(Debian package rumur, version 2025.02.02 used here) with stuck-state deadlock
detection, compiles the generated C with cc -O2 -mcx16 -lpthread and runs it
with MODEL_THREADS threads (default 3) and a limit of 300 s. A check fails on a
property violation, a deadlock, a scenario of section 4 not reached, a missing
tool, a generation or compile error, a run past its limit, or a log without a
state count. A model that needs more than 300 s must be cut down, and this
document then says what the cut leaves out.

2 Protocol model
================

2.1 Agents and messages
-----------------------

Each agent of the model owns its state, and the agents meet only through the
messages of the specification. A message that its receiver's state does not
expect (an x cell of the outcome table, a park done for a closed message, a
newer generation on an open entry) stops the check with an error. The agents
are given in the following table.

=============== ============================================================================================
Agent           Behaviour in the model
=============== ============================================================================================
sender          sends any packet of its current generation on either port, SENDS times per generation,
                so first sends, retransmissions and duplicates share one budget. It moves to the next
                generation only on the message done of the current one. On its retransmission timer it
                resends a packet that is not acknowledged. A sender that holds every acknowledgment
                sends nothing more and waits for the message done
fabric ports    one bag of PORT_DEPTH packets each, taken by steer in any order. Port loss drops the
                port's unread packets unacknowledged, and the port rejoins later
steer           the entry, duplicate bitmap, hold queue and header buffer of the ID, the free park slots
                it holds, and its acknowledgment and message-done queues. Each packet, replayed packet,
                match result, park done and expiry is one atomic operation with the outcome of the
                specification. An operation is taken only when every queue it pushes into has room
steer queues    an acknowledgment goes to the port that delivered the packet, a message done to that
                port or, for an expiry, a replayed packet and a last park done, to both. A message done
                leaves ahead of every waiting acknowledgment, and a message towards a port that is down
                is discarded as it leaves
match engine    takes the posted receive, takes the overflow slot or finds the ring empty. Which of the
                available outcomes it gives is free
park            two slots with the on-chip next table. A park is linked at admission, and the writes
                finish in admission order (park done ok) or the one in flight is lost in an SRAM reset
                (park done lost). The walker replays a chain one slot at a time through a one-packet
                replay stream and gives each slot back to steer's queue once read, and releases a chain
                in one step
timer           may expire an open message at any time
host queue      HOST_DEPTH transactions in order. The host link starts the head transaction at any time
                and finishes a started one whatever XOFF says
host            posts the receive and returns the overflow slot at any time after the completion that
                freed it. Both are at the host at reset
=============== ============================================================================================

The sender's wait for the message done with every acknowledgment held is what
makes the order of steer's two queues matter. A port that goes down between a
message done and the acknowledgment pushed with it must lose the
acknowledgment and never the message done alone, or the sender waits for
ever. The check reports such a state as a deadlock.

2.2 Sizes
---------

The model runs in two configurations of one source, set by constants. The
two-generation check covers the reuse of the ID, the retransmission check
covers retransmissions, duplicates, port loss and SRAM loss within one
message. The sizes are given in the following table.

============ ================ =============== ==============================================================
Constant     Two generations  Retransmission  Meaning
============ ================ =============== ==============================================================
GENERATIONS  2                1               generations of the message (compared plainly, no wrap)
PACKETS      3                3               header and two data packets
SENDS        3                5               packet sends per generation
PORT_DEPTH   1                2               unread packets per port
PORT_LOSSES  0                1               port losses per run
SRAM_LOSSES  0                1               parks lost in SRAM resets per run
SLOTS        2                2               park slots
HOLD_DEPTH   1                2               hold queue places
HOST_DEPTH   2                2               host queue places, the started one included
WALK_DEPTH   2                2               replay and release requests waiting for the walker
============ ================ =============== ==============================================================

With three sends per generation the two-generation check has no spare send:
a packet dropped unacknowledged in it is never resent unless its message is
closed, and its message times out. Stragglers still arise from packets in
flight at an expiry, from retransmissions after the close and from sends
chosen as copies. With the steer queues and the ordered park writes, the
two-generation check with one port loss and one SRAM loss ran past 280 s on
3 threads at more than 21 M states, and the retransmission check with seven
sends past 280 s at more than 24 M states. Both were cut to the sizes above.

2.3 What it leaves out
----------------------

Idle fields are undefined, and steps whose inner order steer cannot see are
merged: the match engine's choice with steer's update of the entry, the SRAM
write with its park done and the two-entry park-done buffer between them, and
the whole release of a chain. A slot that the walker gives back is at once in
steer's queue, because steer takes every slot that park offers while its
queue of sixteen has room, and the model has two. The model leaves out the
following:

* the rate of park's offers, one released slot in five cycles, and steer's
  check that holds back a data packet without a slot for it (Receive-Steering
  Image Specification, section 10.2), since every slot is in steer's queue at
  once

* other message IDs, contexts, source and tag matching, payload bytes and
  truncation at the buffer limit
* malformed packets and their protocol errors, uncorrectable entries (outcome
  21) and inspections (outcome 20)
* link CRC, sequence and credits, the order within a port, acknowledgment
  queue capacity, and the port of a held packet, which is left free when it
  is reissued
* post credits, post refusal, the compactor and the overflow-ring-empty
  transaction
* core, fabric and host link resets, and a replay read interrupted by an SRAM
  reset
* the ingress arbiter's shares, since steer takes its operations in any order
* every step of another agent while a message done waits in steer. Steer
  sends one message per core cycle, far sooner than any other agent acts, so
  only the port going down and the sending itself are taken then
* a port rejoining while a message towards it waits. Retraining takes far
  longer than steer's queues take to drain, which the RTL does not bound
  (section 6, finding 8)
* in the two-generation check, port loss and SRAM loss, which the
  retransmission check covers
* the message-done keeper (Receive-Steering Image Specification, section 4).
  The model sends the message done of an expiry, a replayed packet and a last
  park done to both ports and discards it towards a port that is down, and
  its one port loss never takes both ports down, so the keeper's handover to
  each port that can send, its sent counts and its wait for a place are not
  model-checked. The
  keeper_tb unit testbench runs the keeper against two transmit-link
  stand-ins through port losses instead

3 Pipeline model
================

3.1 Stages
----------

The model follows the stages of the pipeline one cycle at a time, given in
the following table by their distance in cycles from the registered issue
choice. It accepts one operation per cycle and never stalls.

======== ======== ============================================================================================
Cycle    Stage    Work in the model
======== ======== ============================================================================================
0        I        the registered issue choice. The read address copies load at its end
1        A        the block RAMs latch the address at its end. A word stored at the same edge reads undefined
2        B        block output registers
3        C        the read word. The ID is compared with the operations in O, P, W and H1 to H3
4        D        correction, and the compare result registered
5        S        the newest of the words in W and H1 to H5 that the compare selected, else the read word. The
                  ID is compared with the operations in O and P
6        O        outcome from the summary of that word composed with the registered effects of the operation
                  in W (two ahead) and those that stage P forms for the operation in P (one ahead)
7        P        entry update of the outcome on the word of W when the operation one ahead has the same ID,
                  else on the word of W taken in O when the one two ahead has it, else on the base word.
                  Next state and effects for the operation behind. The park's slot
8        W        outputs, the park's slot taken from steer's queue, the timer write given
9        store    the table and timer RAM written at its end. Its word is H1
10 to 13 H2 to H5 written words kept for forwarding
======== ======== ============================================================================================

3.2 Forwarding
--------------

An operation j ahead on the same ID is stored at the end of cycle 9 - j of
the operation behind, so the block RAM read at the end of A misses it for j
from 1 to 8, and j = 8 lands on the same edge. Each distance takes the entry
from the source given in the following table.

======== ============================= ================== ============================================
Distance Compared                      Applied            Source
======== ============================= ================== ============================================
1        in S, with stage O            O and P            effects of stage P in O, word of W in P
2        in S, with stage P            O and P            registered effects of W in O, word of W in O
3        in C, with stage O            S                  word of W
4 to 8   in C, with P, W, H1, H2, H3   S                  words of H1 to H5
9 and up none                          S                  read word
======== ============================= ================== ============================================

3.3 Slots, timer and other IDs
------------------------------

Steer holds up to SLOT_QUEUE free park slots in a queue (sixteen in the
design, four in the model, which has two slots) and takes the next one
offered while the queue, after this cycle's take and park, has room. A park
decided in O needs more slots held than the parks decided in P and W that have
not taken theirs yet. Stage P gives the park the queue's first slot, or its
second when the operation in W parks, and W takes the queue's head, which must
be the same slot.

The timer RAM is written at the end of the store cycle like the table. The
sweep reads one entry at the end of a cycle. The read is dropped when a timer
write of the ID is given in W in that cycle or stored at that edge. An expiry
is cancelled by a timer write of its ID given in W in any cycle from the read
until the expiry leaves S, and in O by the timer writes of the operations two
and one ahead. The expiry may wait any number of cycles between the read and
its issue.

Operations of other IDs (OTHER_SENDS) pass through the stages and may park,
taking a slot like any park. Their words must never be forwarded to the
message's operations, so a compare that ignored the ID fails.

3.4 Operations and environment
------------------------------

Each cycle either issues one operation or, while the pipeline or the sweep
holds one, issues nothing. The operations and their sources are given in the
following table.

================ ================================================================================
Operation        Issued
================ ================================================================================
packet           FRESH_SENDS packets of generation 1 in any order, and STALE_SENDS packets of
                 generation 0, starting from an entry TIMED_OUT in generation 0
next header      NEXT_SENDS headers of generation 2, once the message done of generation 1 has
                 left W
held packet      the hold queue's head, once a match result of its ID has left W
replayed packet  from the replay stream, filled by the walker
match result     after the match request has left W, matched, unexpected or dropped
park done        after the park has left W, in admission order, ok or lost
expiry           from a sweep read that found the timer active, SWEEPS reads per run
other ID         OTHER_SENDS operations or parks of another ID
================ ================================================================================

An operation is issued only when every queue it may push into has room for it
and for each operation in flight that may push there. The model runs in three
configurations of one source, given with the constants in the following
table.

============ =========== ===== ===== =================================================
Constant     Forwarding  Timer Slots Meaning
============ =========== ===== ===== =================================================
PACKETS      3           3     3     packets of the message
FRESH_SENDS  3           3     3     packets of generation 1
STALE_SENDS  0           0     0     stragglers of generation 0
NEXT_SENDS   0           1     0     headers of generation 2
OTHER_SENDS  0           0     1     operations of another ID
SWEEPS       0           1     0     sweep reads
SLOTS        2           2     2     park slots
SLOT_QUEUE   4           4     4     slots steer holds
HOLD_DEPTH   2           2     2     hold queue places
WALK_DEPTH   2           2     2     replay and release requests
============ =========== ===== ===== =================================================

Four packets of generation 1 with one straggler ran past 250 s on 3 threads,
and the timer and other-ID operations together with three packets past 250 s.

3.5 Checks at each stage
------------------------

The reference is a sequential execution of the outcome table in issue order,
advanced in stage P. The model checks that stage O decides exactly the
reference's outcome, that the word stage P updates equals the reference entry,
that O's state, parks and last-packet flags agree with that word, and that the
next state P forms for the operation behind equals the updated entry. A read
word that was stored at the same edge, and a timer word likewise, must never
be used. An expiry that times out or marks an entry must have read the timer
of the latest timer write in issue order.

3.6 What it leaves out
----------------------

All operations of the message are on one ID and the other ID has no entry of
its own. ECC correction, uncorrectable entries, inspections, truncation,
contexts and packet counts are left out, and so are the bit-level effect
encoding and the outcome logic of the RTL: the model composes whole fields,
and the unit testbenches compare the RTL with a sequential reference. Queue
depths beyond the credits, the host, the fabric and the match engine's timing
are abstract, and steer takes an offered slot at once.

Leaving out uncorrectable entries also leaves out a state that only they
reach: two header buffers of one ID waiting for match results, after an
entry freed while MATCHING is opened again by the resent header. The unit
testbench review_result_tb issues that case, and the steer RTL of commit
a70eae3 fails it. The first result clears both waiting buffers, the second
result is never issued, and a packet buffer stays taken.

4 Properties
============

The properties are checked in every reachable state or at every step, as given
in the following table.

========================= ================================================================= ===========
Property                  Check                                                             Model
========================= ================================================================= ===========
slot ownership            a slot in use is on exactly one chain (the entry's, a queued       both
                          walk's or the walker's), a slot held by steer on none, and no
                          walk reaches a slot whose park is not done
slot queue                the slots steer holds are exactly those in its queue, and a park   pipeline
                          takes the slot that stage P linked
buffer ownership          a posted receive or overflow slot in use is held by exactly one    protocol
                          message (its open entry or its queued completion), and every
                          host transaction goes to a buffer its message owns
data                      no packet written twice, no write after the completion, no write   both
                          for a closed message
marked packets            every packet whose bit is set is written, parked, in the replay   protocol
                          stream or lost in an SRAM reset
acknowledged packets      an acknowledged packet of the open message has its bit set, so     both
                          only an SRAM loss can keep it from its buffer
order                     exactly one completion per generation, after every write of the    both
                          message, with the count of packets written, complete only with
                          all of them
parks in flight           parks_in_flight equals the parks admitted and not done, and no     protocol
                          chain is held by a DONE entry
sequential execution      stage O's outcome and stage P's word equal a sequential execution  pipeline
                          in issue order, and a drained table equals it
same-edge reads           a table or timer word stored at the edge of its read is never     pipeline
                          used
expiry                    an expiry that acts read the timer of the latest timer write       pipeline
deadlock                  every path is finite (budgets), and a state without an enabled     both
                          rule must be quiescent, with the sender finished or out of sends
                          with a packet not acknowledged
leaks                     a quiescent state holds no slot outside steer's queue and no       both
                          buffer
unexpected messages       an x cell of the outcome table, a newer generation on an open      both
                          entry or on one with parks in flight
========================= ================================================================= ===========

The protocol model must also reach each of the following scenarios, or the
check fails: an expiry marked during a match, an expired match completing its
receive incomplete, an unmatched expiry completion, park full, a timeout with a
park in flight, a match result with a park in flight, a replayed packet
written, a replayed packet of a timed-out message, a straggler after a
timeout, a held packet after a dropped header, an overflow slot taken, a
started transaction with the host queue full, a message done ahead of a
waiting acknowledgment, a message done, with port and SRAM losses a park lost
in an SRAM reset and a port down with a packet on the other port, and with
two generations a stale straggler, a walk of the old generation and a
completion of the new one.

The pipeline model must reach the same ID one cycle apart through P, two
cycles apart through O, a word forwarded from eight ahead, a read stored at
the same edge and forwarded, and a replayed packet written. With the timer it
must reach an expiry cancelled in the pipeline, an expiry decided, a sweep read
of a word stored at the same edge and the next message opening, and with the
other ID park full and a park behind another ID's park.

5 Results
=========

The checks of make model were run with 3 threads at commit 65ca290 and
passed, with the figures given in the following table. The whole target took
9 min 17 s, compiling included.

========================= ============= ============== ======
Check                     States        Rules fired    Time
========================= ============= ============== ======
protocol_two_generations  10,437,680    43,754,420     169 s
protocol_retransmission   4,032,612     15,663,142     51 s
pipeline_forwarding       383,667       575,948        5 s
pipeline_timer            4,618,966     7,945,912      69 s
pipeline_slots            11,603,690    19,705,141     169 s
========================= ============= ============== ======

Each model was seen to fail on a planted bug in a copy, as given in the
following table. The copies are not kept.

============================================== ======================== ===========================================
Planted bug                                    Check                    Result
============================================== ======================== ===========================================
acknowledgment of an operation sent before its protocol_retransmission  deadlock after 2,004,391 states (finding 8)
message done
stage C compares no operation eight ahead      pipeline_forwarding      a read stored at the same edge is used,
                                                                        3,144 states (finding 9)
sweep read kept when its word is stored at the pipeline_timer           the sweep uses a word stored at the same
same edge                                                               edge, 951 states (finding 10)
============================================== ======================== ===========================================

The unit testbenches review_pipe_tb and review_timer_tb pass on the RTL of
commit 65ca290. review_pipe_tb fails with stage C's compare against H3 tied
low in a copy of the RTL, and review_timer_tb fails with the sweep's drop of
a word stored at the same edge removed.

6 Findings
==========

No check of the specification's outcome table found a violation. Each rule
below was then removed or changed in a copy of a model, and the copy failed
with the counterexample given. Those copies are not kept, and each
counterexample is a top-level case (section 8). The findings are given in the
following table.

=== ===================================== ============================================================ ================================
#   Rule removed                          Counterexample                                               Case
=== ===================================== ============================================================ ================================
1   replay only at parks_in_flight 0      data 2 parked, header matched before its park done, the      model_replay_park_in_flight
                                          walk reaches the slot still being written
2   forwarding of distance 3              header, two idle cycles, header copy: the copy reads the     model_header_copies
                                          entry before the first one's write and opens it again
3   header acknowledged by its result     header acknowledged at its match request, result dropped     model_header_dropped_held
                                          with the ring empty: an acknowledged packet is lost
4   park full leaves the bit clear        generation 0 times out with its chain not yet released,      none (section 8)
                                          generation 1 finds the park full and its packet marked,
                                          which is then never written
5   replayed packet not tested against    data 2 parked, header matched, replay dropped as a           model_replay_written
    its bit                               duplicate: a marked packet is lost
6   message done deferred while parks     data 1 parked, expiry with its park in flight, message       model_expire_with_parks
    are in flight                         done, generation 1 arrives before the park done
7   operations admitted only with room    two data packets parked, header matched, the walker puts     model_walk_queue_full
    in every queue                        one in the replay stream and holds the other's slot, other
                                          IDs' walk requests fill the queue, steer stalls on the next
                                          one and never takes the replayed packet (walk queue of one,
                                          steer stalling)
8   message done ahead of every waiting   a held data packet completes the message on port 1, its      none (section 8)
    acknowledgment                        acknowledgment leaves first, port 1 goes down, the message
                                          done is discarded, port 1 rejoins, and the sender holds
                                          every acknowledgment and waits for ever (retransmission
                                          check, deadlock)
9   forwarding of distance 8              header, a copy two cycles later, a third copy eight cycles   review_pipe_tb
                                          after the second: the third's read is stored at the same
                                          edge by the second and is used (pipeline forwarding check)
10  sweep read dropped when its word is   header opening the entry, then eight cycles later the sweep  review_timer_tb
    stored at the same edge               reads its timer at the edge that stores the header's timer
                                          start, and the read is used (pipeline timer check)
=== ===================================== ============================================================ ================================

Finding 8 is the order that the steer RTL keeps since a message done leaves
ahead of any waiting acknowledgment. The RTL had alternated the two queues
before. With the order kept, the counterexample needs the port to rejoin
while the acknowledgment still waits, which the model excludes (section 2.3)
and the RTL does not bound. An acknowledgment waits while message dones
keep arriving, so a port that goes down and rejoins within that time can
still deliver the acknowledgment after discarding the message done. Findings
9 and 10 are the two same-edge hazards of the pipelined RTL, whose forwarding
and sweep drop are in place. The unit testbench review_pipe_tb fails with
the distance-8 compare removed from a copy of the RTL, and review_timer_tb
with the sweep drop removed.

Finding 7 is the cycle steer, replay request queue, park walker, replay
stream, ingress, steer. It needs a full replay request queue, so at one ID it
appears only with requests of other IDs, which the copy added. The steer RTL
reserves room in every queue at issue (rtl/steer/steer.v, resource
reservation), so the cycle cannot close there. Specification section 8.5
states the reservation in every queue an operation may push into.

Park full, expiry with parks in flight and a match result with parks in flight
were reached in the unmodified checks (section 4), and the outcomes of
sections 8.2 and 8.4 held in them. The x cells of the outcome table, outcome 10
for a newer generation on an open entry, and outcome 10 for a newer generation
on TIMED_OUT with parks in flight were never reached, because a sender that
waits for the message done cannot send them.

7 Decisions
===========

The models had to fix the points given in the following table, which the
specification leaves open or states only in part. The steer and park RTL and
the specification follow them.

=== =============================================================================================================
#   Decision
=== =============================================================================================================
1   An operation enters the pipeline only when every queue it may push into (host queue, park, acknowledgment
    and message done, match request, hold queue, replay and release requests) has room for it beside the
    operations in flight. The pipeline then never stalls (finding 7).
2   The modify stage sees the results of all operations on the same ID up to W - R + D ahead (section 3.1),
    newest first, and the table read data only beyond them.
3   The sweep reads the timer RAM without forwarding. An expiry decides on the forwarded entry in the modify
    stage, so one issued from a stale read finds DONE or TIMED_OUT and changes nothing.
4   The slot of a park is taken when its outcome is decided, counting the slots taken by operations ahead, so
    back-to-back parks of one ID take different slots. Its next entry is linked from the forwarded chain head.
5   Held packets of an ID become ready when that ID's match result is written. A held packet that then finds
    MATCHING again (a dropped header followed by a resent one) is held again.
6   The walker frees each slot once it has read it into the replay stream, and a release frees the whole chain.
    A replayed packet is written only in OPEN_MATCHED with an equal generation, and its bit is not tested.
    A freed slot returns to park's free list, and steer takes it into its queue.
7   A park done carries the generation that steer kept for it, and it finds an open or TIMED_OUT entry of that
    generation. The last one in TIMED_OUT releases the chain and sends the message done.
8   A message done is pushed to both ports when the message closes, or at its last park done. A repeat for a
    straggler goes with its acknowledgment, and none is sent while parks are in flight.
9   A sender reuses an ID only after its message done and resends on its own timer. Both are assumptions on the
    fabric's senders, as in specification section 5.2. A sender that holds every acknowledgment resends nothing.
10  A message done leaves steer ahead of every waiting acknowledgment, so a port going down can drop an
    acknowledgment whose message done was sent, and never the message done alone (finding 8).
11  Park reports its writes in admission order, and steer matches each park done with the oldest park record.
12  A park decided in stage O needs more slots held than the parks decided in P and W. Stage P gives it the
    queue's first slot, or the second when the operation in W parks.
13  The sweep drops a read when a timer write of its entry is given in the same cycle or stored at the read's
    edge. A timer write of the entry from the read until the expiry leaves stage S cancels the expiry, and in O
    so do the timer writes of the two operations ahead on its ID. A cancelled expiry writes nothing back.
=== =============================================================================================================

8 Case files
============

Each counterexample becomes a top-level test case in tests/cases, named
model_*.txt, in the scenario format of the Receive-Steering Image
Verification, section 4. The target tb-short runs them on the harness with
the short cases. A case starts with comment lines giving the model's
counterexample and the expected outcome, and its check lines hold the
registers that show the outcome. The model's steps map to scenario commands as
given in the following table.

================================== ==========================================================
Model step                         Scenario command
================================== ==========================================================
sender sends packet i on port p    send NAME packets=i port=p
two operations a few cycles apart  two sends of short packets on both ports at one time
host posts the receive             post NAME
host returns the overflow slot     returns ctx=C count=1
overflow ring empty                an unposted message before any return
timer expires                      timeout N, with packets timed around the expiry
sender resends                     e2e TIME
ID reused after the message done   message NAME id=N
SRAM reset loses a park            reset sram
port loss                          clock_stop PORT length
XOFF                               xoff, xon
================================== ==========================================================

The cases are given in the following table. All six passed on the top-level
harness when they were added.

=============================== ========= ===============================================================
Case                            Finding   Expected outcome
=============================== ========= ===============================================================
model_replay_park_in_flight     1         six messages complete with data 2 parked 20 to 300 ns ahead of
                                          the header, no duplicate, no replay slot skipped
model_header_copies             2         each header matched once, each copy held and then dropped as a
                                          straggler, every message complete
model_header_dropped_held       3         the header and its held copy dropped with the ring empty, the
                                          resent header takes the overflow slot, one unexpected completion
model_replay_written            5         both data packets parked and written from the replay
model_expire_with_parks         6         two unmatched messages time out with their chains freed, no
                                          protocol error, both IDs reused and complete, one old straggler
model_walk_queue_full           7         forty messages with parked data and headers in a burst all
                                          complete within the limit
=============================== ========= ===============================================================

Finding 8 has no top-level case. The RTL keeps the order of finding
8, and a top-level case needs a port to go down in the cycles between a
message done and its acknowledgment. Finding 9 is covered by the unit
testbench review_pipe_tb, which issues header copies, duplicates from both
ports, parks, park dones, replays, expiries and single and double bit errors
on one ID at every distance from 1 to 8, park full with the slots of two IDs,
and a reset in mid-pipeline followed by an operation in the first cycle the
table is ready, each checked against the sequential reference of the unit
testbenches. Finding 10 is covered by review_timer_tb, which writes the timer
of a due entry from four cycles before its sweep read to seven after it and
while its expiry waits in the offer.

Finding 4 has no case yet. Park full needs SLOT_LIMIT, and a slot already
offered to steer stays valid after a SLOT_LIMIT write (Receive-Steering Image
Interface, section 5.4), so the device parks one more packet than the
reference model expects. The case can be written once the number of slots
steer may hold beyond SLOT_LIMIT is specified and modelled. Cases 1, 6 and 7
aim at a timing window and do not force it. Case 6 puts expiries among parks
3 us apart, so the sweep can find a park in flight, but a given run need not.
