# Whole design with registered unit boundaries and the floorplan

## Run

Commit 9ea1a6e in a clean worktree: `make synth` and `make pnr SEED=1`
(kept-hierarchy netlist, `--placer static`, router1, `--pre-place
flow/floorplan.py`). At this commit every unit output leaves a register
(`make boundaries` passes), park, steer, the link units and the core units
have registered block RAM groups and replicated enables, and every unit has
its own core reset copy. The match engine's closure was still under way. A
flat netlist of the same commit was placed beside it with the same floorplan
and was stopped after 35 minutes in the static placer's strict legaliser.

## Result

nextpnr exits 0: every clock meets its constraint on seed 1.

```
Info: Max frequency for clock  '$glbnet$host_tx_link_clk': 127.91 MHz (PASS at 85.73 MHz)
Info: Max frequency for clock          '$glbnet$core_clk': 81.81 MHz (PASS at 75.00 MHz)
Info: Router1 time 1044.18s
```

`scripts/timing_check.py --skew 0.3` gives a core_clk hold slack of
0.186 ns and at least 0.302 ns on the other clocks. `scripts/crossings.py`
with the routed report gives 1,298 crossing endpoints in 143 groups and 0
faults, after the check learned that nextpnr does not time an asynchronous
reset into an LSR pin. `scripts/endpoints.py` finds no failing core_clk
endpoint out of 113,434. The worst core_clk path (12.22 ns, 2.37 ns logic)
now lies inside the match engine, from the pick context through the overflow
event queue's push to the arrival logic, with routes of 2.0, 2.9 and 1.9 ns
across the engine's region. `flow/floorplan_check.py` finds 77 cells outside
their regions.

| Figure | Second run (4a121fa) | Floorplan, second (d93e1d9) | Registered boundaries (9ea1a6e) |
|---|---|---|---|
| core_clk (75 MHz) | 56.15 | 69.51 | 81.81 |
| fab_clk[0] (85.73 MHz) | 88.27 | 97.26 | 102.68 |
| fab_clk[1] (85.73 MHz) | 89.60 | 103.04 | 113.64 |
| host_tx_link_clk (85.73 MHz) | 90.85 | 118.06 | 127.91 |
| host_rx_link_clk (85.73 MHz) | 166.42 | 163.19 | 200.92 |
| sram_bus_clk (120 MHz) | 134.03 | 128.93 | 139.06 |
| ring.capture_clk (120 MHz) | 139.20 | 242.13 | 241.66 |
| failing core_clk endpoints | 666 | 98 | 0 |
| TRELLIS_COMB | 63,825 | 63,825 | 66,263 |
| TRELLIS_FF | 21,191 | 21,191 | 27,336 |
| DP16KD | 192 | 192 | 192 |
| router1 time | 2,326 s | | 1,044 s |

## Cause and fix

Every failing path of the earlier runs crossed the logic of two units. With
each unit output driven by a register, no path joins two units' logic, and
the block RAM groups with registers at their inputs and outputs take the
long routes to the EBR rows out of the logic paths. The full device now takes
back about 19% of the slowest unit's out-of-context figure instead of 41%.
The cost is 2,438 more combinational cells and 6,145 more flip-flops, none
of the 16 free block RAMs.

## Unchecked

Seed 1 only; the release needs the committed seed and three others. The
match engine's final changes came after this commit. No bitstream was
packed.
