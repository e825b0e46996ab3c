# Release 1.0

## Run

`make -k -j4 release` in a clean clone of commit dfac589 (no local changes,
build folder empty): whole-design synthesis with the unit hierarchy kept,
utilization, packing, place and route on seeds 1 (committed) to 4 side by
side with the floorplan (`--placer static`, router1, `--pre-place
flow/floorplan.py`), timing-check, routed crossings, bitstream, placement
picture, tb-long, tb-coverage, tb-gate and tb-x. nextpnr-ecp5 0.11.1,
Yosys 0.69. The run took 64 minutes (23:26 to 00:30); the place and route
of all four seeds ended at 00:08, and the gate-level build took most of the
rest. make exited 0.

## Result

Every clock meets its constraint on all four seeds, setup and hold, and
nextpnr exits 0 on each. No allow-fail or allow-unconstrained option is used.

```
Clock                           Constraint            seed1            seed2            seed3            seed4
$glbnet$core_clk                 75.00 MHz      85.52 PASS      89.41 PASS      88.29 PASS      86.06 PASS
$glbnet$fab_clk[0]               85.73 MHz     102.92 PASS     102.01 PASS     106.60 PASS     101.31 PASS
$glbnet$fab_clk[1]               85.73 MHz     105.64 PASS     108.19 PASS     109.96 PASS     106.99 PASS
$glbnet$host_rx_link_clk         85.73 MHz     198.89 PASS     195.85 PASS     207.30 PASS     194.63 PASS
$glbnet$host_tx_link_clk         85.73 MHz     109.12 PASS     111.69 PASS     108.84 PASS     118.82 PASS
$glbnet$ring.capture_clk        120.00 MHz     217.20 PASS     196.39 PASS     216.17 PASS     235.18 PASS
$glbnet$sram_bus_clk            120.00 MHz     138.64 PASS     137.82 PASS     137.85 PASS     133.30 PASS
fab0_rx_clk$TRELLIS_IO_IN        85.72 MHz     735.29 PASS     663.57 PASS     643.92 PASS     661.38 PASS
fab1_rx_clk$TRELLIS_IO_IN        85.72 MHz     735.29 PASS     735.29 PASS     628.54 PASS     735.29 PASS
host_rx_clk$TRELLIS_IO_IN        85.72 MHz     710.73 PASS     735.29 PASS     741.84 PASS     735.29 PASS
hold $glbnet$core_clk             slack ns            0.186            0.186            0.186            0.186
hold $glbnet$fab_clk[0]           slack ns            0.302            0.293            0.309            0.294
hold $glbnet$sram_bus_clk         slack ns            0.309            0.309            0.298            0.309
Result                                                 PASS             PASS             PASS             PASS
```

The routed crossings of the committed seed: 1,298 endpoints in 143 groups,
0 faults. The bitstream (`ecppack --compress --spimode dual-spi`) is
1,782,334 bytes. Packing gives 66,960 TRELLIS_COMB (80%), 27,333 TRELLIS_FF
and 192 of 208 DP16KD. Router1 took 1,120 to 1,358 s per seed.

The worst core_clk path of seed 1 (11.70 ns, 2.69 ns logic and 9.01 ns
routing) runs from host_rx's registered register-bus address into the clear
of stats' event pre-counters, the net of about 500 loads found by the
endpoint analysis.

The simulations of the release commit gave the results in the following
table.

| Run | Result |
|---|---|
| tb-long, tb_long_full_rate | pass; 3.013 and 3.011 Gb/s, 98.1% of link words, 25.7% of packets parked, header latency max 1,417 ns (mean 1,003 ns) |
| tb-long, tb_long_single_packet | pass; 2.918 Gb/s per port, 99.2% and 99.3% of link words, latency max 1,242 ns (mean 932 ns) |
| tb-coverage | 96.8% of 3,216 line points |
| tb-x | PASS, no unknown output after reset, sram_addr included |
| tb-gate | PASS gate_smoke on the synthesized netlist, 27 checks, latency max 818 ns (report in runs/tb_gate) |

A first release run at f158af6 stopped when Icarus could not elaborate the
match engine for tb-x (a wire used ahead of its declaration in a generate
block); dfac589 moves the declaration and changes nothing else.

## Before and after

| Figure | Second run (4a121fa) | Registered boundaries (9ea1a6e) | Release (dfac589) |
|---|---|---|---|
| core_clk, committed seed | 56.15 | 81.81 | 85.52 |
| core_clk, other seeds | not run | not run | 89.41, 88.29, 86.06 |
| TRELLIS_COMB | 63,825 | 66,263 | 66,960 |
| LUT sites after synthesis | 61,705 | 64,059 | 64,612 |

## Unchecked

`make floorplan-check` finds 69 cells of seed 1 outside their regions and is
not part of the release. The latency budget of the specification (section
11.2) adds up to 2,327 ns against 2 us; the measured maxima above stay
within it, but no case builds the budget's worst case.
