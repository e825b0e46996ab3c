# Ingress rotation of data and replays

## Run

This is the second attempt at the credit stalls of tb_long_full_rate. The
first, data granted ahead of replays, is in runs/2026-12-21-credit-stalls.
The runs were made at commit 06bbd14 plus local changes to
rtl/core/ingress.v, tests/unit/steer/ingress_tb.v and
tests/unit/steer/ingress_back_to_back_tb.v, described under Cause and fix.
The changes are not committed.

The following runs were made on that tree:

- `make steer-unit-test`, with both ingress benches updated to the new rule
- both ingress benches against the release ingress, to see them fail
- tb_long_full_rate and tb_long_single_packet through
  `tb/scripts/run_cases.sh`, two cases side by side
- `make tb-short TB_JOBS=4`
- `make core-ooc`, the ingress out of context at 100 MHz on seed 1, and the
  release ingress through `flow/ooc.sh` in the same way
- tb_long_full_rate on a copy of the harness, kept under build/ only, that
  logs the same per-microsecond figures as the earlier record and every
  credit-stall word of the senders
- tb_short_backpressure and tb_short_reset_sram on the release harness, for
  their header latency

## Result

The change fails tb_long_full_rate. The stalls fall to about half, but both
ports still wait on credit and carry less than 3.067 Gb/s.

```
rate fab0       3.046 Gb/s payload, 3.073 at line rate for the packets committed, link 99.1% busy, 733 credit-stall words
rate fab1       3.046 Gb/s payload, 3.072 at line rate for the packets committed, link 99.2% busy, 692 credit-stall words
failure         2925.393 us fab0 carried 3.046 Gb/s of payload in the measured window, expected at least 3.067
FAIL long_full_rate
```

tb_long_single_packet passes with the figures of the release RTL, because it
parks nothing. `make tb-short TB_JOBS=4` passed 34 of 34 in 2 min 32 s,
tb_short_backpressure and tb_short_reset_sram included, so the wait cycle of
the first attempt did not form in these cases. The header latency of
tb_short_backpressure rose from 1,576.2 ns on the release RTL to 5,448.2 ns.
That case holds the host link off, so the budget of the specification does
not apply to it, and the rise was not traced.

Both ingress benches pass on the change. On the release ingress, ingress_tb
fails at its first grant that differs from the reference arbiter. A copy of
the bench with the release rule in its reference arbiter still fails on the
share and turn checks alone:

```
ingress_tb: phase 0 grants H 1142, data 0 132, data 1 132, R 264, most passed over: header 1, D or R 2, D 5, one D or R source 10, by D or R 3
ERROR: phase 0 broke a grant guarantee
ERROR: source 4 has 264 of the 528 D and R grants in the saturated phase
```

ingress_back_to_back_tb fails on the release ingress with 4 errors, the first
being `packets 0 to 2 from sources 2, 1, 2`. The ingress out of context
reaches 139.70 MHz at 650 LUT4 and 322 flip-flops, against 169.29 MHz at 617
and 321 for the release ingress, and every output still leaves a register.

## Cause and fix

The change treats the two data FIFOs and the replay stream as three sources
D0, D1 and R that take turns in that order while they wait, skipping a source
that does not wait. Headers keep their rule, so a header still waits at most
for the packet in progress, one forced D or R packet and the other port's
header. While all three wait, each source gets one D or R grant in three.

The trace shows that this share is too large for the replays. In every
replay burst of the three rules, steer took 58 to 67 of the 75 flits per
microsecond, so the core was not the limit. The host link was. In the longest
burst, from 1,330 to 1,504 us, the host queue took 47.8 payload flits per
microsecond, and D0, D1 and R were each granted 20.9 flits per microsecond.
Each replay needs a host write and three quarters of the data packets do, so
equal turns give each source 47.8 x 17/16 / 2.5 = 20.3 flits per microsecond,
close to what was measured. The estimate of a third of 75 flits per
microsecond, 25 for each source, holds only while the core is the limit.

Each port's data FIFO therefore rose by 25.5 - 20.9 = 4.6 flits per
microsecond. From empty, a 512-flit FIFO absorbs that for about 110 us. The
burst lasted 175 us, not 50, because the slower replay stream lengthened
each message's burst and the bursts of several messages joined. The FIFOs
reached 503 and 502 flits, and the senders of port 1 and port 0 waited from
1,451 and 1,455 us to 1,505 us. Port 0 also waited 107 words at 789 to 792 us,
at the end of a 95 us burst in which its FIFO reached 509 flits.

For the FIFOs not to rise, the data streams need 51 flits per microsecond
during a burst. Their host writes take 0.75 x 51 x 16/17 = 36.0 payload flits
of the 47.8, which leaves 11.8 payload flits, or 12.5 replay flits per
microsecond. That is one D or R flit in five. A turn gives the replays one in
three and the release rule one in two. With data ahead of replays, the first
attempt's trace shows the replays at 11.4 flits per microsecond over a burst
of 775 us, inside this limit.

A fixed replay share therefore sustains full rate here only below one in
five, and the first attempt, which kept the replays one grant in eight,
formed the wait cycle through steer's packet buffers and replay request
queue. The fix still needs
steer to guarantee the replay stream a buffer and a way into the pipeline,
as the earlier record concludes, after which data can go ahead of replays.
Steer is not changed here, and the ingress change is not committed.

## Before and after

The figures of the release RTL and of both attempts are given in the
following table. The burst rates come from the traces of each rule.

| Figure | Release RTL (fb893f3) | Data ahead of replays (not committed) | Three-way turns (not committed) |
|---|---|---|---|
| tb_long_full_rate credit-stall words, port 0 and 1 | 1,283 and 1,320 | 0 and 0 | 733 and 692 |
| tb_long_full_rate payload, port 0 and 1 | 3.026 and 3.023 Gb/s | 3.073 and 3.070 Gb/s | 3.046 and 3.046 Gb/s |
| tb_long_full_rate link words busy | 98.5% | 100.0% | 99.1% and 99.2% |
| tb_long_full_rate data FIFO maximum | 514 flits | 118 flits | 509 flits |
| tb_long_full_rate parked in the window | 770 of 2,989 (25.8%) | 787 of 3,035 (25.9%) | 780 of 3,010 (25.9%) |
| tb_long_full_rate host words busy | 90.8% | 89.1% | 91.5% |
| tb_long_full_rate header latency, maximum and mean | 1,417.4 and 1,003.0 ns | 1,355.1 and 1,037.7 ns | 1,370.7 and 978.5 ns |
| longest replay burst | 1,333 to 1,407 us | 1,329 to 2,103 us | 1,330 to 1,504 us |
| D0, D1 and R in that burst | 15.0, 15.3 and 29.4 flits/us | 24.9, 24.8 and 11.4 flits/us | 20.9, 20.9 and 20.9 flits/us |
| host queue in that burst | 46.4 payload flits/us | 48.7 payload flits/us | 47.8 payload flits/us |
| tb_long_single_packet header latency, maximum and mean | 1,242.1 and 932.0 ns | 1,242.1 and 932.0 ns | 1,242.1 and 932.0 ns |
| tb_short_backpressure header latency, maximum | 1,576.2 ns | not recorded | 5,448.2 ns |
| short cases, `make tb-short TB_JOBS=4` | 34 of 34 | 32 of 34 | 34 of 34 |
| ingress out of context, seed 1 | 169.29 MHz, 617 LUT4 | not run | 139.70 MHz, 650 LUT4 |

The reports of tb_long_full_rate and tb_short_backpressure with the
three-way turns are kept beside this record.

## Unchecked

The trace copy of the harness is not kept. The release trace came from a
harness build made before the case's new checks, with the same RTL. The rise
of the header latency in tb_short_backpressure was not traced, and only one
seed of each case was run. The whole-design synthesis, coverage, tb-gate and
tb-x were not run, and the ingress was placed out of context on seed 1 only.
No replay share between one in five and one in eight was tried. Such a rule
leaves the replays less than the release rule does, and whether steer's
buffer cycle forms under it was not examined.
