# host_tx after the review of its reset: output path edges, stale credits, URC lock loss, host queue text

## Run

All runs on the hosttx2 branch, from 8f04a1f (the RTL of f1b3453) to
000aab1, with at most three jobs at a time.

- tests/unit/link/tb_host_tx_reset.v with its three new checks, first on the
  RTL of 8f04a1f, then on each RTL change; at 000aab1 on seeds 1 to 4 at
  phases 0, 3,000 and 7,000 ps.
- `make host-tx-ooc` (seeds 1 to 3, both clocks placed at 114 MHz) twice.
- `tests/unit/link/run.sh` (lint and ten benches), `make lint`, and
  `tests/unit/link/plant.sh` for faults 2, 3, 12 to 15, 20, 21, 24 and 30 to 38.
- `make tb-short-listed TB_JOBS=3` at abdc81e.
- `make synth utilization crossings-netlist` at abdc81e.
- `make tb-x` at 03f3dde (the RTL of 000aab1).

## Result

```
at 8f04a1f:
ERROR: credit 209 of session 33 sent in session 37
ERROR: host_tx output path changed 6552 ps after a host_tx_clk edge
ERROR: the output path changed between host_tx_clk edges 83 times
at 000aab1:
seed 1  core_clk 104.98 MHz  host_tx_clk 117.08 MHz
seed 2  core_clk 103.30 MHz  host_tx_clk 123.21 MHz
seed 3  core_clk 100.06 MHz  host_tx_clk 120.85 MHz
2 host queue beats taken at most in one link-down period
PASS tb_host_tx_reset
18 passed, 0 failed                                  (planted faults)
check_misses: 37 passed, 0 failed, 0 listed          (tb-short-listed, 7 min 23 s)
host_tx              1    4194     167    2419       2     5     0    0    0     4540
LUT sites 65837 of 83640 (78.7%), EBRs 194 of 208 (93.3%)
1306 crossing endpoints in 141 groups, 0 faults
tb-x: 156000 samples, 0 with an unknown clock, link or write enable, 0 unknown host words
PASS tb_x
```

## Cause and fix

A core soft reset reached host_tx's output register and every register behind
it through an asynchronously asserted reset, so the word could change between
edges of host_tx_clk while the falling-edge retiming register sampled it. The
core reset now enters the link half through two flip-flops that start set, and
the output register takes it and the host_tx reset as synchronous terms. The
new check of tb_host_tx_reset saw 83 changes between edges at 8f04a1f and none
after.

A post credit queued behind a write held by XOFF over four link restarts
matched the packer's two-bit session again and was sent four sessions late.
The packer now drops a credit or register read data entry queued below the
write position recorded at the last link down, which crosses to host_tx_clk
one entry per cycle. A first form compared the slot position behind the
take's multiplexer and missed host_tx_clk on seed 2 (106.73 MHz) and core_clk
on seed 3 (96.84 MHz). Forming both compares from registers and counting the
queue writes a cycle late restored the margin.

The host queue's ready was kept, and interface 4.5 now gives it exactly,
because a ready that follows the link state would stay low after a core reset
until the host link is up, against the reset port check of the harness.
Interface 4.1 names URC lock loss as part of the core reset.

## Before and after

| Figure | 8f04a1f | 000aab1 |
|---|---|---|
| host_tx core_clk, seeds 1 to 3 | 101.52, 104.78, 101.60 MHz (record of f1b3453) | 104.98, 103.30, 100.06 MHz |
| host_tx host_tx_clk, seeds 1 to 3 | 136.07, 128.32, 132.77 MHz | 117.08, 123.21, 120.85 MHz |
| host_tx out of context | 4,266 LUT4, 2,332 FF, 2 DPR16X4, 5 DP16KD | 4,200 LUT4, 2,418 FF, 2 DPR16X4, 5 DP16KD |
| tb_host_tx_reset XOFF case | credit sent four sessions late | dropped |
| output path changes between edges in 24 core resets | 83 | 0 |
| host_tx in the whole design | 4,470 LUT sites, 5 EBRs (9f62a50) | 4,540 LUT sites, 5 EBRs |
| whole design | 65,757 LUT sites, 194 EBRs (9f62a50) | 65,837 LUT sites, 194 EBRs |
| netlist crossings | 1,299 endpoints in 140 groups, 0 faults (9f62a50) | 1,306 in 141 groups, 0 faults |
| tb_short cases | 37 of 37 (f1b3453) | 37 of 37 |

## Unchecked

Place and route of the whole device, the routed crossing check, the long
cases, coverage and tb-gate were not run, so the initial value of tx_word and
of the core reset's two flip-flops is seen only in simulation (tb-x shows no
unknown host word from power-up) and in synthesis. Planted fault 21 of link-unit-plant is caught only because its
planted text names a signal that no longer exists (staged_valid), so the
bench fails to build. The simulation check of the
output path shows changes between edges only as zero-delay events. It does
not measure the routed delay of the asynchronous reset fan-out inside the link
half, which the Clock and Reset Plan, section 8, shows no result depends on.
The host_tx_clk margin fell from 12.6% to 2.7% on the worst seed, on the
packer's decision path from the stale flags through the framing to the next
head.
