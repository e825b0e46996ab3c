# Arrivals first at the ingress

## Run

The RTL of this attempt was not merged, because tb_short_reset_sram fails
with it (below), so its commits (43f12d5 to e76f856) are not part of the
project's history, and the ingress keeps the rule of release 1.0.

This is the third attempt at the credit stalls of tb_long_full_rate. The
first, data granted ahead of replays with one replay in eight, is in
runs/2026-12-21-credit-stalls, and the second, data 0, data 1 and replays
taking turns, in runs/2026-12-21-ingress-rotation. The rule of this attempt
is in the Receive-Steering Image Specification, section 8.5, and its review
is rows A1 to A3 of the design review.

The figures below were taken on the committed tree of this attempt with
Verilator, through the harness directly, one case per process:

- tb_long_full_rate and tb_long_single_packet
- `make tb-short` with the harness of the same tree
- `make steer-unit-test` and `make lint`
- the ingress out of context at 100 MHz on seed 1 (`flow/ooc.sh ingress`)
- steer out of context at 100 MHz on seeds 1 and 2 (`flow/ooc.sh steer`)
- `make synth boundaries`

The parameters were chosen from 14 builds of the harness with different
buffer counts and shares, each run on tb_long_full_rate and
tb_short_reset_sram, and 2 of them on the whole short set. Those builds are
not committed and are listed under Cause and fix.

## Result

The full-rate case passes with no credit stall in its window.

```
latency         max 1408.8 ns (id 53, header at 888.771 us), mean 1015.5 ns over 200 headers
rate fab0       3.073 Gb/s payload, 3.073 at line rate for the packets committed, link 100.0% busy, 0 credit-stall words
rate fab1       3.070 Gb/s payload, 3.072 at line rate for the packets committed, link 100.0% busy, 0 credit-stall words
PASS long_full_rate
```

Over the whole run, outside the window too, the senders waited 391 and 141
words, against 1,283 and 1,320 with the release rule. tb_long_single_packet
passes with the figures of the release RTL (header latency 1,242.1 ns, mean
932.7 ns).

The short set passes 35 of 37 cases. tb_short_memory_errors_2 was already a
listed miss. tb_short_reset_sram fails and is now listed as a miss:

```
failure         366.819 us message id 28 gen 0 ctx 5: completion ctx 5 id 28 gen 0 status -T---- cookie 29 length 2991 ...
failure         366.819 us message id 31 gen 0 ctx 4: completion ctx 4 id 31 gen 0 status -T---- cookie 32 length 3630 ...
FAIL short_reset_sram
```

tb_short_backpressure and tb_short_header_buffer_limit pass. No case stops
with the wait cycle of the first attempt. The header latency of
tb_short_backpressure rose to 12,715.8 ns (release RTL 1,576.2 ns). That case
holds the host link off, so the budget does not apply to it.

`make lint` reports no warning. `make steer-unit-test` passes, with
review_result_tb still a listed miss (design review R1).

The ingress reaches 104.77 MHz out of context on seed 1 at 825 LUT4 and 346
flip-flops (release ingress 169.29 MHz, 617 LUT4). Steer reaches 104.22 and
103.50 MHz on seeds 1 and 2, at 9,175 flip-flops and 10,923 logic cells.
`make synth boundaries` reports that every unit output of 31 units leaves
from a register.

## Cause and fix

The first attempt proved that arrivals ahead of replays remove the stalls,
and that its wait cycle ran through steer's packet buffers: a granted header
waited at the ingress for a buffer, the replay stream waited behind it, and
the match results that would free buffers waited for the replay request
queue. The ingress now counts steer's buffers itself. Steer reports the
buffers that it frees, those of replays apart, and the ingress grants no
packet without a buffer and keeps 3 buffers free or held by replays. A
packet in progress therefore never waits for a buffer, and the replay stream
always has a buffer that frees without any other operation. Steer queues
replays apart from data and issues replays and data in any cycle that no
earlier kind takes, so neither waits on a result that waits for park. The
specification, section 8.5, lists each resource by level.

The review found three faults in the first version (one kept buffer, one
grant in eight for R, headers left 4 buffers). A1: headers could take every
buffer freed under back-pressure while data waited. A D or R packet short of
buffers now takes the turn after 5 H grants in a row. Two H grants, as the
review proposed, stopped tb_short_header_buffer_limit at 2 matched headers
with the host link stopped. A2: one grant in eight overfills the host link
when a burst's arrivals are not parked. R now keeps one in 18. A3: 4 header
buffers carry 8.8 M headers/s. Data now leaves 5 to headers.

The number of buffers kept for replays decided between the two cases. With
one, replays move only one at a time through the host queue while arrivals
fill it, and tb_short_reset_sram times out parked messages (TIMEOUT of 2
epochs). With four, replays take those buffers during every burst of the
full-rate case, and its senders wait on credit. No count or share tried
passes both, as the following table of the trial builds shows. A trial that
took R first whenever park had a second chain queued passed
tb_short_reset_sram and failed the full-rate case with 455 and 582 stall
words.

| Trial | Kept for R | R share | R first while | Data past results | tb_long_full_rate stall words | tb_short_reset_sram |
|---|---|---|---|---|---|---|
| A | 1 | 1 in 8 | never | no | 0 and 0 | 6 messages time out |
| B | 4 | 1 in 8 | never | no | 154 and 85 | 2 messages time out |
| C | 4 | 1 in 8 | never | yes | 154 and 85 | pass, header latency 19.3 us |
| D | 1 | 1 in 8 | queue short of room | yes | 0 and 0 | 5 messages time out |
| E | 4 | 1 in 18 | queue short of room | yes | 91 and 52 | pass |
| F | 2 | 1 in 8 | queue short of room | yes | 0 and 0 | 5 messages time out |
| G | 3 | 1 in 8 | queue short of room | yes | 0 and 0 | 4 messages time out |
| H | 3 | 1 in 18 | second chain queued | yes | 455 and 582 | pass |
| committed | 3 | 1 in 18 | queue short of room | yes | 0 and 0 | 4 messages time out |

Trial A also failed tb_short_backpressure, whose messages 7 and 8 completed
157.6 and 165.7 us after their last packet against 150 us. Trial A gave a D
or R packet short of buffers no turn, trials B to G gave it the turn after 2
H grants, and trial H and the committed build after 5. The six trials not in
the table (one kept buffer without the flag at both shares, four kept only
while the flag is up at both shares, trial D with data behind results,
and trial G at one in 18) changed no conclusion.

The committed build keeps 3, so the full-rate target of the task holds, and
tb_short_reset_sram stays a listed miss with its cause.

Two timing faults were found out of context and fixed before the final
runs. The ingress formed its room flags from the counts on the grant path
(83.32 MHz), and now registers them from the counts of the cycle before,
formed for each kind of grant. Steer counted the freed buffers from the
unregistered release mask (87.36 MHz on seed 1), and replays and data were
allowed to issue through the whole chain of issue decisions (78.85 MHz on
seed 1). Both now start from registers or flat terms.

## Checks shown failing

ingress_tb keeps a model of steer's 32 buffers and checks that no packet
arrives without a buffer, that a header or data grant leaves 3 buffers open
for replays and a data grant 8, that replays are still granted while header
and data buffers are never freed, and that D keeps a share against headers
while buffers are freed slowly. On the release ingress behind an adapter
that gives it steer's old room flag, the bench reports 3,214 packets with no
buffer free, 3,286 grants leaving replays short and no replay granted with
the pool stuck. Planted faults in copies of the new ingress were each
caught: headers allowed down to 1 open buffer (6 grants leaving replays
short, 5 replays with the pool stuck), data allowed down to 7 (135 data
grants leaving headers short), no buffers kept for replays (no replay with
the pool stuck) and no turn for D after 5 H grants (grant guarantees broken).

## Before and after

The figures of the release RTL and of the three attempts are given in the
following table.

| Figure | Release RTL (fb893f3) | 1, data ahead of replays | 2, three-way turns | 3, arrivals first with buffer count |
|---|---|---|---|---|
| tb_long_full_rate credit-stall words in the window, port 0 and 1 | 1,283 and 1,320 | 0 and 0 | 733 and 692 | 0 and 0 |
| tb_long_full_rate payload, port 0 and 1 | 3.026 and 3.023 Gb/s | 3.073 and 3.070 Gb/s | 3.046 and 3.046 Gb/s | 3.073 and 3.070 Gb/s |
| tb_long_full_rate header latency, maximum and mean | 1,417.4 and 1,003.0 ns | 1,355.1 and 1,037.7 ns | 1,370.7 and 978.5 ns | 1,408.8 and 1,015.5 ns |
| tb_long_single_packet header latency, maximum and mean | 1,242.1 and 932.0 ns | 1,242.1 and 932.0 ns | 1,242.1 and 932.0 ns | 1,242.1 and 932.7 ns |
| tb_short_backpressure header latency, maximum | 1,576.2 ns | stopped | 5,448.2 ns | 12,715.8 ns |
| tb_short_reset_sram | pass | stopped | pass | 4 messages time out (listed miss) |
| short cases passing | 34 of 34 | 32 of 34 | 34 of 34 | 35 of 37, 2 listed |
| ingress out of context, seed 1 | 169.29 MHz, 617 LUT4 | not run | 139.70 MHz, 650 LUT4 | 104.77 MHz, 825 LUT4 |
| steer out of context, seeds 1 and 2 | see the release record | not run | not run | 104.22 and 103.50 MHz |

The reports of tb_long_full_rate, tb_short_backpressure and
tb_short_reset_sram are kept beside this record.

## Unchecked

The protocol models were not rerun and do not model the buffer count or the
new issue order, in which data and replays pass a result or park done that
waits for park's queues. The review's cases A1 to A3 have no top-level test
yet. The header latency under back-pressure was not traced. Coverage,
tb-gate, tb-x, the mutants lane and full place and route were not run, and
only one seed of each case was run.
