# host_tx room flags as registers, off the path into the host queue block RAM

## Run

All runs on the hostq3 branch from f688130, with at most three jobs at a time.

- `make host-tx-ooc` (seeds 1 to 3, both clocks placed at 114 MHz) at
  f688130, on a register ahead of the block RAM, on registered room compares
  and at f471938.
- `tests/unit/link/admission.sh` at 420 bytes (six phases) on the register
  ahead of the block RAM.
- `tests/unit/link/run.sh` (lint and nine benches) at f471938, and
  tb_host_tx on a copy of that RTL with one constant of the room flags
  changed.
- `make tb-short-listed TB_JOBS=3` and `make lint` at f471938.

## Result

```
at f688130:
seed 1  core_clk 103.21 MHz  host_tx_clk 134.79 MHz
seed 2  core_clk 108.42 MHz  host_tx_clk 132.17 MHz
seed 3  core_clk 97.57 MHz  host_tx_clk 131.30 MHz
Info:                          Sink queue.block_ram.memory.0.0.ADA3   (seed 1, 9.69 ns)
at f471938:
seed 1  core_clk 115.00 MHz  host_tx_clk 137.76 MHz
seed 2  core_clk 111.61 MHz  host_tx_clk 137.74 MHz
seed 3  core_clk 108.90 MHz  host_tx_clk 126.89 MHz
back-to-back writes: 0 idle words in 1066, 100.0% of the words with data
PASS tb_host_tx
10 passed, 0 failed
check_misses: 46 passed, 1 failed, 1 listed          (tb-short-listed, tb_short_done_ports_down listed)
with 11'd236 in place of 11'd246:
ERROR: room flags 0 0 with room -255
FAIL tb_host_tx: 1 errors
```

## Cause and fix

Trial place and route of the whole design put the worst core_clk path at the
host queue block RAM's write port on all four seeds (12.63 to 13.75 ns against
13.33 ns). It started at the room register, the stale flag of the waiting
event or the link state, and ran through the room compares, the take of a
ten-byte transaction and the entry select, then about 5 ns of route to the
block RAM. Out of context the same path was the worst on seeds 1 and 2.

The two room flags are now flip-flops. Their next values come from carry
chains beside the room's own, 10 or 20 bytes deeper and 256 or 246 bytes
shallower, so that each flag is a sign bit picked by the ten-byte take, and no
compare follows the adders. The flags equal the compares of the room register
in every cycle, so the design behaves exactly as before. tb_host_tx prints the
same figures as at f688130 and now checks both flags against the room in every
cycle. That check fails on a copy with one constant off by ten, which tb_host_tx
passed without it.

Loading the flags from compares of the next room gave 104.80, 106.09 and
104.87 MHz, because the compares then followed the adders. A register ahead of
the block RAM for the entry and its write enable, with the room threshold at 61
entries, gave 110.96, 116.54 and 105.95 MHz, but it delays every entry by one
core cycle. The admission table at 420 bytes then fell to 99.1% to 99.3% at
five of six phases (100.0% at 6 ns), and tb_host_tx failed its link-restart
case with register read data sent after the link went down. It was not kept.

## Before and after

The figures before and after are given in the following table.

| Figure | f688130 | f471938 |
|---|---|---|
| host_tx core_clk, seeds 1 to 3 | 103.21, 108.42, 97.57 MHz | 115.00, 111.61, 108.90 MHz |
| host_tx host_tx_clk, seeds 1 to 3 | 134.79, 132.17, 131.30 MHz | 137.76, 137.74, 126.89 MHz |
| host_tx synthesized out of context | 4,222 LUT4, 167 CCU2C, 2,419 FF, 5 DP16KD | 4,283 LUT4, 185 CCU2C, 2,421 FF, 5 DP16KD |
| worst core_clk endpoint, seeds 1 to 3 | block RAM address, block RAM address, write pointer | block RAM data, a flip-flop behind the queue's write data, commit pointer |
| tb_host_tx back-to-back writes | 100.0%, 86 to 110 bytes left | 100.0%, 86 to 110 bytes left |

## Unchecked

Seed 3 misses the 110 MHz core_clk target by 0.09 ns (9.18 ns against
9.09 ns). Its worst path still ends in the queue, at the commit pointer,
through the take of a ten-byte transaction and the write enable. Place and
route of the whole device was not run, so the effect on the trial's
12.63 to 13.75 ns paths is not measured. The admission table was not run at
f471938 beyond tb_host_tx's own 100.0% figure, and the long cases were not run.
