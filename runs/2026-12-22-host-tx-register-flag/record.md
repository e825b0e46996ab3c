# host_tx register read data flag as one register, after the room flags

## Run

On the hostq3 branch after 81e4a4e, with at most three jobs at a time. This
run follows the record of 2026-12-22-host-tx-room-flags, whose seed 3 missed
110 MHz.

- `flow/ooc.sh host_tx 114` on seeds 1 to 3, the commands of
  `make host-tx-ooc`, and `scripts/boundaries.py` on each netlist, then
  `make host-tx-ooc` itself at 6d1680f, which passed with the same figures.
- `tests/unit/link/run.sh` (lint and nine benches), and tb_host_tx on a copy
  of the RTL whose register read data flag leaves out the room.
- `make tb-short-listed TB_JOBS=3` and `make lint`.

## Result

```
seed 1  core_clk 116.81 MHz  host_tx_clk 139.96 MHz
seed 2  core_clk 119.63 MHz  host_tx_clk 132.29 MHz
seed 3  core_clk 117.61 MHz  host_tx_clk 131.30 MHz
boundaries: every unit output of 1 units leaves from a register
Info:                          Sink hq_ready_TRELLIS_FF_Q.DI          (seeds 1 and 3)
1547 transactions, 12 register, 29801 words, 16574 idle, 376 bytes at most held
back-to-back writes: 0 idle words in 1066, 100.0% of the words with data
10 passed, 0 failed                                  (link benches)
check_misses: 46 passed, 1 failed, 1 listed          (tb-short-listed, tb_short_done_ports_down listed)
without the room term:
ERROR: room flags 0 1 1 with room -138
```

## Cause and fix

The worst path of seed 3 ran from the room flags through the take of register
read data and of an event to the queue's commit pointer. Register read data
that are waiting, spaced and with room for both are now one flip-flop, loaded
from the next values of its three terms, so the take of register read data is
one LUT and the take of an event has one input fewer. tb_host_tx checks the
flip-flop against its three terms in every cycle.

## Before and after

The figures before and after are given in the following table.

| Figure | f688130 | 81e4a4e | 6d1680f |
|---|---|---|---|
| host_tx core_clk, seeds 1 to 3 | 103.21, 108.42, 97.57 MHz | 115.00, 111.61, 108.90 MHz | 116.81, 119.63, 117.61 MHz |
| host_tx host_tx_clk, seeds 1 to 3 | 134.79, 132.17, 131.30 MHz | 137.76, 137.74, 126.89 MHz | 139.96, 132.29, 131.30 MHz |
| worst core_clk endpoint, seeds 1 to 3 | block RAM address, block RAM address, write pointer | block RAM data, write data flip-flop, commit pointer | hq_ready, write pointer, hq_ready |

## Unchecked

Place and route of the whole device was not run, so the effect on the trial's
12.63 to 13.75 ns paths into the block RAM is not measured. The admission
table and the long cases were not run. On seed 2 the worst path still ends in
the queue's write pointer logic, 8.36 ns against the 9.09 ns of 110 MHz.
