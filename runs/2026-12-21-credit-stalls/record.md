# Credit stalls of the full-rate long case

## Run

tb_long_full_rate and tb_long_single_packet through `tb/scripts/run_cases.sh`
on the Verilator harness, two cases side by side, at commit fb893f3. That
commit keeps the release RTL and adds the case's new checks: no credit stall
in the measured window and at least 3.067 Gb/s of payload per port
(Receive-Steering Image Specification, section 11.1). The same two cases ran
on a build of fb893f3 plus a local change to the ingress arbiter, described
under Cause and fix, and `make tb-short TB_JOBS=4` ran on that build. The
change is not committed. The cause was traced in a copy of the harness, kept
under build/ only, that logged the data and header FIFO levels, the flits
granted per class, steer's free packet buffers, the host request queue and
the replay stream for every microsecond, and the fabric senders' stall words
with their pool. The reports are kept beside this record.

## Result

The release RTL fails the new checks, as the earlier record of the long runs
(runs/tb_long, a quarter parked) had reported without a check.

```
rate fab0       3.026 Gb/s payload, 3.073 at line rate for the packets committed, link 98.5% busy, 1283 credit-stall words
rate fab1       3.023 Gb/s payload, 3.072 at line rate for the packets committed, link 98.5% busy, 1320 credit-stall words
failure         2931.794 us fab0 carried 3.026 Gb/s of payload in the measured window, expected at least 3.067
FAIL long_full_rate
```

With data granted ahead of replays, the full-rate case passes with no stall
and the single-packet case gives the same report as the release RTL. But
tb_short_backpressure and tb_short_reset_sram stop with messages left open,
so the change cannot land (32 of 34 short cases pass).

```
rate fab0       3.073 Gb/s payload, 3.073 at line rate for the packets committed, link 100.0% busy, 0 credit-stall words
rate fab1       3.070 Gb/s payload, 3.072 at line rate for the packets committed, link 100.0% busy, 0 credit-stall words
failure         1111.289 us sync at line 13 timed out with 89 messages without message-done (id/gen 53/0 56/0 57/0 58/0 59/0 64/0 68/0 70/0)
```

## Cause and fix

Every stall word was in the data pool, in three bursts at 740 to 752 us,
1,380 to 1,422 us and 1,510 to 1,520 us. Each burst ended a replay burst of
about 50 us. From 726 to 750 us the ingress granted each port's data FIFO
14.9 flits per microsecond and the replay stream 29.8, against 25.5 flits per
microsecond that arrive on each port. Each data FIFO rose by about 11 flits
per microsecond, to 513 and 514 at the stalls (the level counts the flit in
the output register beside the 512-flit pool). The host queue took 51.4
payload flits per microsecond, nearly all of the 51.6 that the host link
carries in 256-byte writes, so replays did take host bandwidth that the
arrivals needed. But steer had at least 23 free packet buffers, its host
request queue held at most 8 of 16, and the room flag of the data and replay
classes never fell, so the backlog did not start in steer's queues. It
formed at the ingress, whose rule (specification, section 8.5) alternates
data and replay grants while both wait and so gives each port's data a
quarter of the grants. The arithmetic is in the specification, section 11.1.

The change tried grants a waiting data packet ahead of a waiting replay and
grants the replay after 7 data grants in a row that it waited through (one
in eight). The data FIFOs then peaked at 118 flits and the senders never
waited. ingress_tb, with its reference arbiter changed to the same rule,
passed and failed on a planted share of one in nine. Replays now wait longer,
and tb_short_backpressure stopped at 451 us in this state:

```
SNAP 451.146 ing busy 1 own 1 st 1 off 11111 low 0 inv 1 inr 0 skid 1 | free 00000000 fits h1 p1 r1 res0 pk0 | want res1 pk0 re0 fresh 1 cls 1 hdr 0 | q n0 p0 pk0 rec0 a0 d0 m3 rp6 rl0 | park v0 r1 rpl v1 r0 rq v1 r0 pd v0 r1 | mreq v1 r0 mres v1 r0 | hq v0 r1 hold 0
```

Every packet buffer is taken. The ingress holds a grant to a port 1 header
whose first flit steer cannot take, and the replay stream waits behind it.
A match result waits for room in steer's replay request queue (6 of 8, and
room needs 3 free), park takes no replay request while its walker waits on
the replay stream, and the data packets in the buffers cannot enter the
pipeline, because data and replays go only when no result or park done
waits. This is the cycle of finding 7 of the Receive-Steering Image Protocol
Models, section 6 (steer, replay request queue, park walker, replay stream,
ingress, steer), closed through the packet buffers, which the models leave
out. The room reserved before an operation enters the pipeline keeps the
cycle out of the pipeline but not out of the buffers. A copy of steer in
which data and replays also pass a result or park done that lacks room only
in queues they never use stopped at the same time. Its buffers were all held
by 8 packets in the hold queue and by headers waiting for their results,
with no data left to send into the pipeline.

The fix therefore needs steer to guarantee the replay stream a packet buffer
and a way into the pipeline that no waiting result can block, and the
ingress to stop holding a grant to a header for which steer has no buffer.
Steer is not changed here. The release RTL did not stop in six trial cases
with 50% to 95% of the messages parked and XOFF for 100 to 300 us.

## Before and after

The figures that changed are given in the following table.

| Figure | Release RTL (fb893f3) | Data ahead of replays (not committed) |
|---|---|---|
| tb_long_full_rate credit-stall words, port 0 and 1 | 1,283 and 1,320 | 0 and 0 |
| tb_long_full_rate payload, port 0 and 1 | 3.026 and 3.023 Gb/s | 3.073 and 3.070 Gb/s |
| tb_long_full_rate link words busy | 98.5% | 100.0% |
| tb_long_full_rate data FIFO maximum | 514 flits | 118 flits |
| tb_long_full_rate parked in the window | 770 of 2,989 (25.8%) | 787 of 3,035 (25.9%) |
| tb_long_full_rate host words busy | 90.8% | 89.1% |
| tb_long_full_rate header latency, maximum and mean | 1,417.4 and 1,003.0 ns | 1,355.1 and 1,037.7 ns |
| tb_long_single_packet header latency, maximum and mean | 1,242.1 and 932.0 ns | 1,242.1 and 932.0 ns |
| short cases, `make tb-short TB_JOBS=4` | 34 of 34 | 32 of 34, two stop with messages open |

## Unchecked

The trace copy of the harness is not kept. tb_short_reset_sram was not
traced after it stopped. The single-packet case opens its window when its
traffic starts, before its senders have packets, so its 2.918 Gb/s against
2.940 at line rate includes about 4.5 us of idle words and no stall. Other
seeds and a longer soak were not run.
