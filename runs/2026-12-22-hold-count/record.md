# Hold counted once, judged per endpoint, and the block RAM row rule

## Run

`make release-pnr` of commit af99a14 ran in a separate clean worktree on
seeds 1 to 4 with the floorplan. Its reports were checked with the timing
check of main (af99a14) and with the corrected one (this record's commits,
from 824d84f on). The block RAM row rule of the floorplan was then tried with
`make pnr SEED=3` at commit bc4e067 plus local changes (flow/floorplan.py),
which also carries the LPF with DIFFRESISTOR.
Cell delays and hold times are those of the Trellis speed 7 database.

## Result

Under the corrected count every seed of af99a14 fails hold by 0.192 ns,
where the check of main passed three of them. Seed 4 also misses core_clk
setup (73.39 MHz). Every failing endpoint is a block RAM input fed straight
from a flip-flop in the tile row just above the block RAM row.

```
Clock                      seed1    seed2    seed3    seed4   (hold slack in ns)
                       main  new main  new main  new main  new
core_clk              0.186 -0.192 0.186 -0.192 0.186 -0.192 0.186 -0.192
fab_clk[0]            0.309  0.171 0.309  0.171 0.186 -0.192 0.309  0.171
fab_clk[1]            0.309  0.171 0.186 -0.192 0.309  0.171 0.309  0.110
host_rx_link_clk      0.302  0.124 0.298  0.178 0.309  0.178 0.298  0.171
host_tx_link_clk      0.309  0.171 0.309  0.309 0.309  0.173 0.309  0.171
ring.capture_clk          -  0.686     -  0.700     -  0.686     -  0.696
sram_bus_clk          0.309  0.035 0.309  0.171 0.309  0.166 0.309  0.171
fab0_rx_clk (pin)     2.056  2.056 1.375  1.375 1.351  1.351 1.738  1.738
fab1_rx_clk (pin)     2.835  2.835 3.307  3.307 3.473  3.473 2.986  2.986
host_rx_clk (pin)     4.029  4.029 3.952  3.952 4.181  4.181 4.668  4.668
Failing endpoints         0      7     0     11     0      8     0      8
```

The corrected check judges 130,666 endpoints per seed, 909 of them reached
from more than one clock. The 34 failing endpoints of the four seeds all
arrive at 0.465 ns (0.378 ns clock-to-output and a 0.087 ns route) against
the 0.657 ns that DP16KD's 0.357 ns hold and the 0.3 ns skew need. Their
drivers are the match engine's descriptor copy registers (read_row_copy 13,
write_row_copy 11, write_word_copy 3), the statistics trace RAM's input
registers (3), and one register each in park's table, the match engine's
overflow read, a fabric receive link's flit and a fabric receive FIFO's
write pointer.

The flip-flop to DP16KD connections of each seed, by the driver's tile
offset from the block RAM (rows counted downward), are summarized in the
following table.

| Offset | Connections (seeds 1 to 4) | Smallest arrival | Below 0.657 ns |
|---|---|---|---|
| row above, within 2 columns | 176, 184, 182, 182 | 0.465 ns | 7, 11, 8, 8 |
| row above, 3 or more columns | 619, 537, 596, 467 | 0.977 ns | 0 |
| row below | 492, 440, 627, 573 | 0.692 ns | 0 |
| two or more rows away | 5,289, 5,415, 5,171, 5,354 | 0.757 ns | 0 |

Under the hold time of each DP16KD pin in the same database (ADA 0.003,
ADB 0.093, DIA 0.028, DIB 0.228 ns) instead of the family's largest (WEB,
0.357 ns), the worst slack of the four seeds is 0.072 ns and no endpoint
fails. The sign-off keeps the family's largest.

## Cause and fix

The check of main added the smallest Trellis clock-to-output to nextpnr's
minimum endpoint delay, which is already the arrival from the clock edge, so
every flip-flop launch was credited 0.378 ns twice. It also kept an endpoint
only when its event equalled its net's, and nextpnr's report gives a net the
launch event of its first entry, so ring.capture_clk had no hold result on
any seed and the check still passed. The corrected check finds the launch
events of each endpoint net in the routed netlist, judges every endpoint
that its own clock reaches, charges a launch on the other edge only with
half a period (the ODDR71B inputs of the transmit lanes, launched on the
falling edge, would otherwise show -0.070 ns), and fails a clock with
same-clock paths and no hold result.

nextpnr-ecp5 0.11.1 cannot fix hold: it has no hold or minimum-delay option,
its router minimizes delay, its SDC reader takes only create_clock and
set_false_path, and it prints its own hold violations (per-pin hold, no
skew) only when it finds one. The shortest paths are therefore avoided in
placement. flow/floorplan.py now constrains every flip-flop that drives a
block RAM input, other than a clock, to its unit's rectangle without the
rows just above the block RAM rows (21, 45, 69 and 81), through regions built
bel by bel. At af99a14 that is 2,094 flip-flops. On the two-clock test
design, seed 1 fails hold by 0.192 ns without the rule and passes with it
(0.171 ns), and flow-selftest now runs both.

With the rule, seed 3 meets every clock, setup and hold, and nextpnr exits
0. The shortest block RAM input path is now a flip-flop in the row just
below the block RAM row (0.692 ns, slack 0.035 ns). The static placer left
48 of the 2,094 constrained flip-flops on the excluded rows, none of them at
a short route (the 13 connections from the row above within two columns
arrive at 0.889 ns or later). The whole-design configuration holds 19
`PIOx.DIFFRESISTOR 100` settings, and `ecppack --compress --spimode
dual-spi` packed it into 1,807,930 bytes.

```
Clock                    seed3 af99a14   seed3 with the rule
core_clk                 80.61 MHz       84.27 MHz
fab_clk[0]              101.51 MHz       97.22 MHz
sram_bus_clk            132.59 MHz      135.59 MHz
hold core_clk           -0.192 ns        0.035 ns
hold fab_clk[0]         -0.192 ns        0.171 ns
hold host_rx_link_clk    0.178 ns        0.110 ns
Result                   FAIL            PASS
```

## Before and after

| Item | Before | After |
|---|---|---|
| Launch clock-to-output | counted twice | counted once |
| Clocks judged for hold (of 10 with same-clock paths) | 9 | 10 |
| Hold at af99a14, worst per seed | 0.186 ns, passed | -0.192 ns, fails |
| Hold at seed 3, worst | -0.192 ns, 8 endpoints fail | 0.035 ns, none fails |
| core_clk at seed 3 | 80.61 MHz | 84.27 MHz |
| FF to DP16KD connections below 0.657 ns, seed 3 | 8 | 0 |

## Unchecked

The 0.3 ns skew is assumed. The row rule rests on the four seeds of one
netlist and on nextpnr's delay model, not on a proof that no other
placement gives a short path, and the static placer does not honour every
region in full (known issue 9), so the check stays the judge. Only one seed
was placed and routed with the rule, so seeds 1, 2 and 4 with it, and the
core_clk setup of seed 4 (73.39 MHz at af99a14), are not known. The setup
figures of one seed move with any change of placement, so the 3.66 MHz gain
of core_clk on seed 3 is not a property of the rule.
