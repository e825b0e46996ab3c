# Message done lost with both ports down

## Run

A directed case from a local file, not committed: a 1,200-byte message whose
data packets 1 to 4 are sent first, on both ports, and parked, then its
header on port 0, then SOFT_RESET = 0x03 written 588, 788, 988, 1,188 and
1,388 ns after the header's commit. It ran on the Verilator harness of
af99a14 and of 0efc214 (the message-done keeper). At 0efc214 and later, with
`make` and TB_JOBS=3 where the target takes it: lint, link-unit-test,
steer-unit-test, tb-short-listed, the two soak cases through
`tb/scripts/run_cases.sh`, synth, utilization, boundaries and
crossings-netlist, and `flow/ooc.sh` for steer at 100 MHz (seeds 1 to 3) and
fabric_tx at 114 MHz (seed 1), against the same runs at af99a14.

## Result

At af99a14, with the reset 788 ns after the header's commit, between its
match result and the end of its replay, the completion reaches the host and
every packet is acknowledged, but no message done comes on either port.

```
129.024 us host completion ctx 1 id 0 gen 0 status C----- cookie 1 length 1200 packets 5 source 256 tag 16384
fab0            3 packets, 3 commits, 0 resends, 0 corrupt, 0 retransmit requests, 3 acks, 0 dones, 0 credit-stall words, 1 trainings
failure         400.021 us time limit reached, waiting at line 15, fab0 up, fab1 up
```

At 0efc214 the same case passes and the message done comes on port 0 after
the rejoin.

```
fab0            3 packets, 3 commits, 0 resends, 0 corrupt, 0 retransmit requests, 3 acks, 1 dones, 0 credit-stall words, 1 trainings
PASS keeper_both_down_1200
```

The resets at 988, 1,188 and 1,388 ns give the same two results. The reset
at 588 ns comes before the match result, so the header's acknowledgment is
discarded with the port down, and both versions fail the strict
acknowledgment check with one acknowledgment missing.

tb-short-listed passes 37 of 37 with no listed miss. tb_soak_id_reuse passes
with 7,104 messages at 2.962 and 2.961 Gb/s per port and no credit stall,
and tb_soak_timer_done passes.

## Cause and fix

A replay, a timer expiry and an expired match result bring a message done
with no acknowledgment behind it. It was pushed to both ports and discarded
towards a port that was down, so with both ports down it was lost, and the
sender, holding every acknowledgment, never resent a packet.

The keeper of the specification, section 4, holds such a message done until
a port has sent it, and hands it again when its port goes down first. Steer
records the port state as it pushes an acknowledgment and its message done,
and the acknowledgment queue keeps discarding until 32 places are free after
it was full, so neither can leave a message done discarded behind a sent
acknowledgment.

## Before and after

The figures that changed are given in the following table.

| Figure | af99a14 | 0efc214 |
|---|---|---|
| steer out of context, core_clk, seeds 1, 2, 3 | 112.60, 111.53, 114.36 MHz | 110.30, 102.90, 115.35 MHz |
| steer out of context, LUT4 and TRELLIS_FF | 10,749 and 9,271 | 11,111 and 9,363 |
| fabric_tx out of context, core_clk and fab_clk, seed 1 | 173.52 and 165.23 MHz | 176.96 and 161.03 MHz |
| fabric_tx out of context, LUT4 and TRELLIS_FF | 320 and 273 | 473 and 389 |
| whole design, LUT sites | 65,711 (78.6%) | 66,393 (79.4%) |
| steer and fabric_tx x2, LUT sites | 10,771 and 637 | 11,145 and 945 |
| EBRs | 194 of 208 | 194 of 208 |
| crossing check of the synthesized netlist | not run | 1,373 endpoints in 149 groups, 0 faults |

The critical path of steer's seed 2 at 0efc214 runs from the capture
registers to the payload RAM's address, which the change does not touch.

## Unchecked

The directed case is not in tests/cases. Place and route of the whole
design, tb-long, coverage, tb-gate and tb-x were not run. The keeper is not
model-checked. No case takes a port's clock away while kept message dones
are on the wire, which only keeper_tb models.
