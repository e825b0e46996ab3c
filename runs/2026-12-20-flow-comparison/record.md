# Flat against kept hierarchy, router1 against router2

## Run

Commit 0bbc6a9 (the RTL of 4a121fa) was synthesized twice in a clean
worktree: with the unit hierarchy kept, as flow/synth.sh does, and flat
(`synth_ecp5 -flatten`, no keep_hierarchy). Both netlists were placed and
routed on seed 1 with the options of the seed rule in mk/flow.mk and no
floorplan: `--placer static` with router1 or router2, and in a first set with
`--tmg-ripup` added. Four runs went side by side on a loaded machine, so the
times are long and only roughly comparable.

## Result

| Figure | Hierarchy, router1 (4a121fa run) | Flat, router1 | Flat, router2 |
|---|---|---|---|
| TRELLIS_COMB | 63,825 | 62,645 | 62,645 |
| TRELLIS_FF | 21,191 | 20,773 | 20,773 |
| DP16KD | 192 | 190 | 190 |
| core_clk (75 MHz) | 56.15 | 63.16 | 53.52 |
| fab_clk[0] (85.73 MHz) | 88.27 | 84.40 FAIL | 73.66 FAIL |
| fab_clk[1] (85.73 MHz) | 89.60 | 89.64 | 80.12 FAIL |
| host_tx_link_clk (85.73 MHz) | 90.85 | 103.11 | 84.35 FAIL |
| host_rx_link_clk (85.73 MHz) | 166.42 | 154.08 | 117.65 |
| sram_bus_clk (120 MHz) | 134.03 | 139.37 | 138.95 |
| core_clk estimate after placement | 41.72 | 47.62 | 47.62 |
| routing time | 2,326 s | 552 s | 193 s |
| synthesis time | 7 min 33 s | 11 min 53 s | |

```
Info: Max frequency for clock  '$glbnet$host_tx_link_clk': 103.11 MHz (PASS at 85.73 MHz)
ERROR: Max frequency for clock          '$glbnet$core_clk': 63.16 MHz (FAIL at 75.00 MHz)
Info: Router1 time 551.73s
```

With `--tmg-ripup`, router2 did not converge: after 600 iterations it had no
overused wire left but 1,466 (flat) and 4,004 (hierarchy) failing timing
arcs, unchanged over the last hundred iterations, and was stopped. Router1
with `--tmg-ripup` was still routing after 68 minutes on both netlists and
was stopped too.

## Cause and fix

The flat netlist lets ABC optimize across unit boundaries, which removes 1.8%
of the combinational cells and two block RAMs, and gives the placer 14% more
on its own estimate. Router2 routes four to twelve times faster but loses
15% of core_clk and fails three other clocks, so router1 stays. The
whole-design runs from here compare the flat and the hierarchical netlist of
the same commit once more after the unit outputs are registered, because
registered boundaries leave ABC less to gain across them. The per-unit
utilization keeps coming from the hierarchical synthesis in either case.
`--tmg-ripup` is not used.

## Unchecked

Seed 1 only, no floorplan. Hold and crossings were not checked on these
runs. placement.png is the flat router1 run.
