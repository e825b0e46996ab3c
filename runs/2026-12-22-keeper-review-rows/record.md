# Message-done keeper against a port that cannot send

## Run

keeper_tb was run with iverilog on the keeper of 15c288e (with an unused
port_sending input added so that it elaborates), of 4172211 (one active
port, able only while up and past training, left after 256 cycles without a
count) and of b1105b7 (every held message handed to each port that can
send, the release split over two cycles). Planted copies of each keeper and
of fabric_tx were run the same way and not kept. At b1105b7 and at 148544a
(steer_output's single flag registered), with `make` and TB_JOBS=2: lint,
steer-unit-test and tb-short-listed, and the link unit testbenches through
`tests/unit/link/run.sh` at b1105b7. `flow/ooc.sh` ran steer at 100 MHz on
seeds 1 to 3 at b1105b7 and 148544a, on seed 2 at fbd53d8 and on seed 3 at
15c288e, and fabric_tx at 114 MHz on seed 1 at 4172211 and 15c288e.

## Result

The keeper of 15c288e fails keeper_tb with 21 errors. Port 0 comes up with
its receive half unaligned while port 1 is down, and the keeper makes it
active and hands it messages that are never sent.

```
ERROR at cycle 12903: handover to a port that sends training words
ERROR at cycle 63274: producer held on a full keeper with a port able to send
ERROR at cycle 83274: keeper did not drain with a port up
ERROR at cycle 85654: no handover to the other port after the active port stalled
FAIL keeper_tb: 21 errors
```

The keeper of 4172211 passes those cases and fails the case in which port
0's link counts messages that never reach the peer.

```
ERROR: 300 of 2200 message dones never reached the peer
FAIL keeper_tb: 1 errors
```

The keeper of b1105b7 passes every case, including 600 messages with port
0 aligned and sending nothing.

```
2900 message dones, 1367 repeats, 5423 cycles of producer wait, stall handover after 2 cycles
PASS keeper_tb
```

Planted copies of the b1105b7 keeper fail keeper_tb. With able taken as
port_up alone it reports 14 errors, the first "handover to a port that sends
training words". Without the skip past the head it reports "keeper pointers
more than 64 apart". With port 1's advance never taken it reports "producer
held on a full keeper with a port able to send". A fabric_tx copy whose
sending synchronizer takes a constant 1 fails tb_fabric_tx with "sending
state high in core_clk while training".

make lint passes, steer-unit-test passes its 8 benches, the link unit
testbenches pass 9 of 9, and tb-short-listed passes 37 of 37 with no
listed miss at fbd53d8, b1105b7 and 148544a.

## Cause and fix

port_control marks a port up before its receive half is aligned, and the
transmit link sends training words until it is. The keeper took any port
that was up as its active port and stayed on it, so a port that never
aligned held 14 messages unsent and the keeper filled. The transmit link
now carries its training state into core_clk, and a port counts as able to
send only while it is up and past training.

The keeper now hands every held message to each port that can send and
frees it once either port has sent it and the wait has passed. A port that
stalls while up therefore holds back nothing while the other port can send,
and a port whose transmit pairs fail while its receive pairs work no longer
frees messages that the other port never got. Each port's messages are
counted in the scale of its own sent count, so a port that still holds
messages from an earlier turn frees nothing with them.

At fbd53d8 steer reached only 66.38 MHz on seed 2. The path ran from the
head through the skip test, both free positions and their comparison into
the hand registers. b1105b7 registers each port's sent position and finds
the advance in one cycle and applies it in the next.

At b1105b7 seed 3 reached 98.61 MHz. Its worst path ran from the overflow
flag of steer_output's request through the offer, the acceptance and the
take into a body bit of the request, 2.12 ns of logic and 8.02 ns of
routing, in logic that the keeper does not touch. 148544a registers the
request's single-transaction flag with the transaction flags, which takes
one LUT level off that path. The worst path of every seed then runs from
result_groups to chosen_valid_reg.

## Before and after

The figures that changed are given in the following table.

| Figure | 15c288e | b1105b7 | 148544a |
|---|---|---|---|
| keeper_tb | fails, 21 errors | passes, 2,900 message dones | passes |
| steer out of context, core_clk, seeds 1, 2, 3 | 110.30, 102.90, 115.35 MHz | 115.43, 113.47, 98.61 MHz | 110.62, 102.59, 100.41 MHz |
| steer out of context, LUT4, TRELLIS_COMB and TRELLIS_FF | 7,973, 11,481 and 9,363 | 8,026, 11,688 and 9,422 | 8,050, 11,712 and 9,423 |
| fabric_tx out of context, core_clk and fab_clk, seed 1 | 176.96 and 161.03 MHz | 173.55 and 163.05 MHz | unchanged RTL |
| fabric_tx out of context, LUT4 and TRELLIS_FF | 333 and 389 | 332 and 391 | unchanged RTL |
| steer and fabric_tx DP16KD | 125 and 1 | 125 and 1 | 125 and 1 |

Seed 3 meets 100 MHz with 0.41 MHz to spare and seed 2 with 2.59 MHz, so a
small change elsewhere in steer can take either below it again.

## Unchecked

No top-level case holds a lane of port 0 out of alignment, because the
bench has no lane fault. The margin by which the slower port is handed a
message before the faster port frees it (1.49 us against the 1.7 us wait)
is derived, and keeper_tb does not drive a port at exactly every fourth
fab_clk cycle. The epoch wrap of specification section 4 needs 16,384
epochs (134 M core cycles) and was not simulated. Synthesis of the whole
design, place and route, the netlist checks, tb-long, coverage, tb-gate and
tb-x were not run. The keeper is not model-checked.
