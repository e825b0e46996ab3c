# host_tx reset without loss, and one view of the host link state

## Run

All runs on the hosttx branch, from af99a14 to 9f62a50, with at most three jobs
at a time.

- `make host-tx-ooc` (seeds 1 to 3, both clocks placed at 114 MHz) at af99a14
  and after each RTL change.
- `tests/unit/link/run.sh` (lint and ten unit benches) and
  `tests/unit/link/plant.sh` for the host_tx and async_fifo faults.
- tests/unit/link/tb_host_tx_reset.v on seeds 1 to 4 at three clock phases.
- `make tb-short TB_JOBS=3` at f1b3453, `make lint`, and
  `make utilization crossings-netlist` at 9f62a50.

## Result

```
seed 1  core_clk 101.52 MHz  host_tx_clk 136.07 MHz
seed 2  core_clk 104.78 MHz  host_tx_clk 128.32 MHz
seed 3  core_clk 101.60 MHz  host_tx_clk 132.77 MHz
host_tx              1    4196     131    2332       2     5     0    0    0     4470
LUT sites 65757 of 83640 (78.6%), EBRs 194 of 208 (93.3%)
1299 crossing endpoints in 140 groups, 0 faults
37 passed, 0 failed
```

## Cause and fix

Steer counts a packet written when its write enters the host queue. A host_tx
reset reset both halves of the queue and cut the transaction on the wire, so
a completion could read complete for a write that never reached the host, and
completions already admitted were lost. host_tx now keeps each entry until the
word with its transaction's last byte enters tx_word, takes its own reset
through two flip-flops so that the reset acts on a clock edge, and sends every
unreleased transaction again after the reset. The core half, the byte count and
the released pointer take the core reset only.

host_tx also counted link downs twice, in core_clk and in host_tx_clk from two
synchronizers, and a link-up shorter than a core cycle could reach one count
only. The core half's count of link changes now crosses into host_tx_clk in Gray
code and is the packer's only view of the link.

The new bench found two older faults once a planted fault filled the queue
further: a stale post credit behind carried bytes was started instead of
dropped, and a credit held at host_tx's event input by a stalled write kept its
fresh flag across a link restart. Both are fixed. Reading the first form of the
released pointer crossing showed that it jumped by a whole transaction, several
Gray bits at once, so it now steps one entry per cycle.

## Before and after

| Figure | af99a14 | f1b3453 |
|---|---|---|
| host_tx core_clk, seeds 1 to 3 | 109.12, 103.43, 110.25 MHz | 101.52, 104.78, 101.60 MHz |
| host_tx host_tx_clk, seeds 1 to 3 | 132.75, 137.76, 139.66 MHz | 136.07, 128.32, 132.77 MHz |
| host_tx out of context | 4,172 LUT4, 2,274 FF, 5 DP16KD | 4,266 LUT4, 2,332 FF, 2 DPR16X4, 5 DP16KD |
| host_tx in the whole design | 4,392 LUT sites (752da5e) | 4,470 LUT sites, 5 EBRs |
| whole design | 65,711 LUT sites, 194 EBRs (752da5e) | 65,757 LUT sites, 194 EBRs |
| tb_short cases | not run | 37 of 37 |

Across the intermediate forms, core_clk out of context ranged from 98.98 to
112.28 MHz over the three seeds. One form missed 100 MHz on seed 3 (98.98 MHz, the
admission path from room_less_largest through the event take into the queue
RAM), and keeping the waiting credit's stale flag as a register brought it back.

## Unchecked

Place and route of the whole device, the long cases, coverage, tb-gate and
tb-x were not run. No top-level case yet resets host_tx at line rate with
parked packets, and the harness's port check of the host queue read side now
sees only core resets, because a host_tx reset restarts that side without
resetting it.
