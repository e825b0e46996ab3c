# Trial routes of af99a14 and of the first merged fixes

## Run

`make release-pnr` (four seeds, static placer, router1, floorplan) in clean
worktrees of two commits, side by side with other builds on the machine:
af99a14, the RTL of the last landing, and a trial merge of the host_tx
reset work (8f04a1f), the message-done keeper (15c288e), steer's ahead
register (2be265d) and the floorplan's freed SRAM command flip-flops, without
the block RAM row rule and the pin clock rule. Setup is nextpnr's own report;
hold of af99a14 under the corrected check is in
runs/2026-12-22-hold-count.

## Result

The clocks that decide are given in the following table, in MHz.

| Run | Seed | core_clk (75) | sram_bus_clk (120) | host_tx_link_clk (85.73) | Router1 | nextpnr |
|---|---|---|---|---|---|---|
| af99a14 | 1 | 76.72 | 128.57 | 116.66 | 2,723 s | 0 |
| af99a14 | 2 | 76.18 | 135.35 | 107.98 | 2,889 s | 0 |
| af99a14 | 3 | 80.61 | 132.59 | 119.23 | 2,301 s | 0 |
| af99a14 | 4 | 73.39 FAIL | 122.70 | 112.70 | 2,728 s | 1 |
| trial merge | 1 | 75.91 | 129.80 | 115.42 | 1,569 s | 1, hold |
| trial merge | 2 | 76.77 | 124.12 | 113.66 | 1,705 s | 0 |
| trial merge | 3 | 72.75 FAIL | 121.23 | 114.76 | 1,566 s | 1 |
| trial merge | 4 | 79.18 | 125.25 | 126.81 | 1,605 s | 0 |

The worst core_clk path ends at host_tx's queue block RAM on seeds 1 to 3
of af99a14 and on all four seeds of the trial merge. Seed 4 of af99a14
fails on park's replay fetch (10 LUT levels, 13.63 ns).

```
trial seed 3  13.75 ns  transmit_host.notice_stale_LUT4_C_1_D_LUT4_Z_C_TRELLIS_FF_Q -> transmit_host.queue.block_ram.memory.0.4
trial seed 1  13.17 ns  transmit_host.flits_held_CCU2C_S1_2_A0_LUT4_Z_D_TRELLIS_FF_Q_3 -> transmit_host.queue.block_ram.memory.0.4
base  seed 2  13.13 ns  transmit_host.notice_fresh_LUT4_B_Z_LUT4_Z_D_TRELLIS_FF_Q -> transmit_host.queue.block_ram.memory.0.4
```

Seed 1 of the trial met every clock but nextpnr stopped with a hold
violation of its own on fab1_rx_clk, the raw pin clock of the clock
monitor's counter, which reaches its flip-flops on general routing:

```
ERROR: Hold/min time violation for clock 'posedge fab1_rx_clk$TRELLIS_IO_IN':
Info:   clk-skew -0.84 -0.84 Net fab1_rx_clk$TRELLIS_IO_IN (2,49) -> (4,49)
```

sram_bus_clk met 120 MHz on every seed of the trial, the lowest 121.23 MHz,
with park's address and write-enable flip-flops free to sit between park and
their pins. At ff879d6 seed 4 had missed it at 119.88 MHz on the write-enable
flip-flop held in park's region.

## Cause and fix

host_tx's write of an entry into its queue block RAM is the limit of
core_clk on seven of the eight seeds. Its room flags and its waiting
register read data became registers (runs/2026-12-22-host-tx-room-flags), so
no compare stands between the admission's adders and the queue's write, and
host_tx out of context rose from 103.21, 108.42 and 97.57 MHz to 116.81,
119.63 and 117.61 MHz on core_clk. The pin clock counters now
share the tile nearest their pin (flow/floorplan.py), so their clock has
one route. Routing took 1,566 to 1,705 s on the trial against 2,301 to
2,889 s on af99a14, with less other load on the machine, so the two times
are not comparable.

## Unchecked

The trial merge's hold under the corrected check, the routed crossings and
the bitstream were not run. placement.png is seed 2 of the trial merge.
