=====================================
Soak Run, Message ID Reuse
=====================================

1 Run
=====

make tb-soak ran tb_soak_id_reuse and then tb_soak_timer_done on the
Verilator harness of lockyer_top at commit 3b4ebaa, whose RTL is that of
release 1.0 (4983423). It took 757 s of wall time on a loaded machine. The
reports are kept beside this record (tb_soak_id_reuse.report and
tb_soak_timer_done.report).

The same two cases then ran on a scratch copy of the same commit with one
line of steer_pipe.v changed, described in section 3. Their reports are
tb_soak_id_reuse-entry-generation.report and
tb_soak_timer_done-entry-generation.report. The change is not committed,
because steer's RTL is not part of this work.

2 Result
========

Both cases fail on release 1.0. A message that times out never gets a
message done with its own generation, so the sender never frees its ID. In
tb_soak_id_reuse the traffic stopped after 847 of its 7,104 messages, once
the pool's other IDs had run as far ahead of the stuck ones as the pool
allows, and the run ended at its 12 ms limit. Every write,
completion and straggler that reached the host up to then matched the
model.

.. code-block:: text

   model           847 messages (0 loosely checked), 2552 accepted, 43 duplicates, 36 stragglers, ...
   pool            IDs 0 to 95, 1 to 10 messages per ID, generation laps min 0 (ID 0), 2 required
   stragglers      7 sent, 7 committed, 7 discarded (5 older generation, 2 straggler done), 7 acknowledged, 0 written
   failure         12000.000 us message id 5 gen 0 ctx 0: no message-done
   failure         12000.000 us 96 IDs of the pool short of their laps
   FAIL soak_id_reuse

Of the 35 timeouts, 24 got no message done of their generation. The
directed case shows it alone. Both message dones arrive with generation 0
and the timed-out flag, so the bench books them against the first, complete
generation of IDs 40 and 41.

.. code-block:: text

   failure         735.038 us sync at line 31 timed out with 2 messages without message-done (id/gen 40/1 41/1)
   failure         1500.076 us message id 40 gen 0 ctx 1: message-done timed-out flag wrong
   failure         1500.076 us message id 40 gen 1 ctx 1: no message-done
   FAIL soak_timer_done

3 Cause and fix
===============

Steer's operation select gives a timer expiry the generation of the park
record at the head of its queue (in steer.v, chosen_gen takes
record_head[17:13] for a timer operation as for a park done). The expiry
itself does not compare generations, so the entry is completed correctly and
the completion at the host carries the entry's generation. The message done,
however, is pushed with the operation's generation (write_gen). It is right
only when the waiting park record happens to have the same generation.
tb_short_timeout does not show it, because its IDs and the park records are
all in generation 0.

The scratch copy takes the message done's generation from the entry for a
timer operation, in steer_pipe.v at 3b4ebaa line 730:

.. code-block:: verilog

   write_gen <= p_op[O_KIND +: 3] == KIND_TIMER ? p_word[7:3] : p_op[O_GEN +: 5];

With it both cases pass. This is one possible fix. The trace entry of an
expiry also takes write_gen. Its timing out of context was not run.

4 Before and after
==================

The figures of tb_soak_id_reuse are given in the following table. The
middle column is a run of the scratch copy with the case's first setting of
64 IDs and 4,736 messages (commit 96a5f04), whose links were not fully busy,
which gave the pool of 96 of the final case.

=============================== ====================== ====================== ======================
Figure                          release 1.0            entry generation,      entry generation,
                                                       64 IDs                 96 IDs
=============================== ====================== ====================== ======================
result                          FAIL, 44 failures      PASS                   PASS
messages                        847 of 7,104           4,736                  7,104
messages per ID                 1 to 10                68 to 76               69 to 76
generation laps, least          0                      2                      2
port 0 rate, link words busy    0.285 Gb/s, 9.6%       2.796 Gb/s, 94.3%      2.961 Gb/s, 100.0%
port 1 rate, link words busy    0.272 Gb/s, 9.2%       2.694 Gb/s, 91.0%      2.964 Gb/s, 100.0%
packets parked in the window    610 of 1,955 (31.2%)   2,987 of 9,614 (31.1%) 6,311 of 20,773 (30.4%)
duplicates (model)              43                     222                    373
timeouts, matched and unmatched 35, 22 and 13          188, 96 and 92         302, 161 and 141
stragglers sent, discarded      7, 7                   376, 376               604, 604
stragglers acknowledged,        7, 0                   376, 0                 604, 0
written
credit-stall words, port 0, 1   0, 0                   0, 0                   0, 0
header latency, max and mean    1,696 and 1,020 ns     1,721 and 1,016 ns     1,790 and 1,020 ns
simulated, wall                 12,000 us in 668 s     5,053 us in 448 s      6,803 us in 369 s
=============================== ====================== ====================== ======================

The stragglers of the passing run with 96 IDs are given by generations
behind the entry in the following table. A straggler 0 behind found its own
timed-out entry (outcome 9), the others an entry of a newer generation
(outcome 8), at a difference of 32 less the lag.

=============== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Behind          0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15   16
=============== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Stragglers      55   45   40   36   39   35   42   37   37   30   38   31   31   27   27   28   26
=============== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

They found the entry OPEN_UNMATCHED 228 times, OPEN_MATCHED 231 times, DONE
90 times and TIMED_OUT 55 times. Stragglers lag less than planned when the
run ends before their ID has moved on far enough, which is why the counts
fall with the lag.

5 Checks seen to fail
=====================

Two faults were planted in further scratch copies that carry the change of
section 3, and each ran the final case. Both fail, as given in the following
table.

==================================== =========================================================================
Planted fault                        Failures
==================================== =========================================================================
steer_pipe.v, the equal-generation   26: 18 stragglers 16 behind not acknowledged, all other stragglers
flag from the difference's low four  acknowledged, one straggler written (also a write with wrong data), fab0
bits, so a difference of 16 reads    and fab1 acknowledgments 11 and 15 missing, PROTOCOL_ERRORS 25 against 0,
as equal                             an overflow-empty report too many, STRAGGLERS with DUPLICATES against the
                                     model
steer_outcome.v, a data packet of    46: 15 stragglers written, each also a write and a completion that match
the same generation that finds       no open message, STRAGGLERS with DUPLICATES against the model
TIMED_OUT with its bit clear is
written
==================================== =========================================================================

Lines from the two reports:

.. code-block:: text

   failure         6800.681 us straggler id 93 gen 17 packet 1 written at 2983.809 us to 0x5a00030c8100, after its message timed out (closed at 1752.351 us)
   failure         6800.681 us straggler id 45 gen 10 packet 1 (16 behind, sent at 2345.535 us, found OPEN_UNMATCHED) was discarded by the model but never acknowledged
   failure         1535.350 us host write ctx 1 id 92 address 0x5a00015ec100 length 256 matches no open message
   stragglers      668 sent, 668 committed, 668 discarded (600 older generation, 68 straggler done), 668 acknowledged, 15 written

The lap check failed on release 1.0 itself (section 2). The write check
first missed the second fault, because the bench handed a write to the
model only after finding its message, and a straggler's write matches none.
Every host write now goes to the model first (commit 3b4ebaa).

The two straggler checks that no device fault reaches were seen to fail on
the testbench's stand-in device (the loopback build), each with one change
to a scratch copy of the testbench. With lags up to 17, 8 stragglers read as
newer and the model reports each as not discarded. With the stragglers of
lag 5 never put in a sender's queue, the model reports 4 as never committed.

.. code-block:: text

   failure         12000.000 us straggler id 89 gen 1 packet 2 (17 behind, sent at 1546.555 us, found OPEN_UNMATCHED) was not discarded as a straggler
   failure         12000.000 us straggler id 84 gen 0 packet 0 (5 behind, sent at 624.763 us) was never committed

6 Unchecked
===========

The case ran with one seed. Only data packets and headers of messages of
two to four packets come back as stragglers, never a single-packet message.
A straggler whose message completed rather than timed out is met only by
chance, through the 3% duplicates, and is checked as part of the sum of
STRAGGLERS and DUPLICATES, whose split the specification leaves free. The
pool's IDs are 0 to 95, so the sweep visits them within 1.3 us of the epoch
start, and expiries of the pool's IDs bunch there. No memory error, reset,
back-pressure or clock stop was combined with the soak. The change of
section 3 was not synthesized, and make test was not run with it.
