# First whole-design run with the floorplan

## Run

Commit d93e1d9 was synthesized in a clean worktree with `make synth
utilization BUILD=<own folder>`. Its netlist is byte for byte the netlist of
the second whole-design run (4a121fa), because no RTL changed between the two
commits. Place and route used the options of the seed rule in mk/flow.mk with
`--pre-place flow/floorplan.py` added, on seeds 1 and 2, with the regions of
commit 5697690 given in the following table (inclusive tile rectangles, X 0
to 125 from the left, Y 0 to 94 from the top).

| Unit | Logic | Block RAM |
|---|---|---|
| fabric[0] | (0, 0, 40, 50) | (0, 22, 40, 46) |
| fabric[1] | (0, 44, 40, 94) | (0, 70, 40, 82) |
| arbiter | (10, 10, 60, 70) | none |
| steering | (15, 6, 105, 62) | (0, 22, 125, 70) |
| parking | (45, 0, 80, 94) | (45, 22, 80, 82) |
| matcher | (0, 34, 125, 94) | (0, 70, 125, 82) |
| transmit_host | (85, 0, 125, 80) | (85, 22, 125, 70) |
| receive_host | (95, 50, 125, 94) | none |
| statistics | (80, 40, 125, 94) | (80, 46, 125, 82) |
| control_registers | (80, 40, 125, 94) | none |

The results were read with `scripts/endpoints.py`, `flow/floorplan_check.py`,
`scripts/placement_picture.py` (placement.png, seed 1) and
`scripts/timing_check.py --skew 0.3` for hold (at commit 1146253, which counts
the launching register's clock-to-output).

## Result

Both seeds route, and nextpnr exits 1 because core_clk fails. Every other
clock passes. The hook placed 85,411 cells under 10 regions, the fullest of
them being steer's block RAM at 79% and the match engine's logic at 55%.

```
floorplan: steering       DP16KD            124     156    79%
floorplan: matcher        TRELLIS_COMB    29497   54120    55%
floorplan: 85411 cells constrained to 10 units
Info: Router1 time 1427.65s
Info: Max frequency for clock  '$glbnet$host_tx_link_clk': 112.49 MHz (PASS at 85.73 MHz)
ERROR: Max frequency for clock          '$glbnet$core_clk': 63.10 MHz (FAIL at 75.00 MHz)
```

The run without a floorplan (4a121fa, seed 1) and the floorplan runs are
compared in the following table. Frequencies are in MHz and hold slacks in ns.

| Figure | Constraint | No floorplan, seed 1 | Floorplan, seed 1 | Floorplan, seed 2 |
|---|---|---|---|---|
| core_clk | 75.00 | 56.15 | 63.10 | 64.82 |
| fab_clk[0] | 85.73 | 88.27 | 98.47 | 92.91 |
| fab_clk[1] | 85.73 | 89.60 | 94.93 | 95.08 |
| host_tx_link_clk | 85.73 | 90.85 | 112.49 | 104.91 |
| host_rx_link_clk | 85.73 | 166.42 | 170.94 | 180.38 |
| sram_bus_clk | 120.00 | 134.03 | 145.39 | 128.90 |
| ring.capture_clk | 120.00 | 139.20 | 291.72 | 283.61 |
| fab0_rx_clk pin | 85.72 | 741.84 | 661.38 | 661.81 |
| fab1_rx_clk pin | 85.72 | 501.25 | 735.29 | 592.77 |
| host_rx_clk pin | 85.72 | 663.57 | 492.37 | 614.25 |
| failing core_clk endpoints | | 666 | 67 | 32 |
| worst core_clk path, ns | 13.33 | 17.81 | 15.85 | 15.43 |
| routing share of that path, ns | | 14.85 | 11.93 | 12.06 |
| total negative slack, ns | | -557.3 | -48.8 | -24.6 |
| core_clk hold slack, ns | 0 | 0.186 | 0.255 | 0.186 |
| router time, s | | 2,326 | 1,428 | 935 |
| cells outside their region | 0 | | 105 | 153 |

The failing endpoints of seed 1 by unit are 32 in steering, 26 in parking, 7
in statistics and 2 in receive_host, and every one lies on a path through the
logic of two units. The worst path is still park's handshake through steer
(parking > steering > parking, 12 levels), now 15.85 ns with 11.93 ns of
routing against 17.81 and 14.85 ns. Its longest connection, 2.92 ns, runs from
row 69 up to row 26, where it reached 3.21 ns from row 81 before. On seed 2
the worst path is host transmit into steer's output engines (27 endpoints,
15.43 ns), whose longest connection crosses from X 98 to X 65.

The placement picture shows each unit in its rectangle. Park's logic
sits in the top rows of its strip, but 13 of its 19 block RAMs went to rows 70
and 82, because steer took most of rows 22 and 46.

The region check fails on both seeds.

```
floorplan_check: outside its region: parking.path.controller.sram_dq_out_TRELLIS_FF_Q_60 (TRELLIS_FF) at X81/Y3, region (45, 0, 80, 94)
floorplan_check: 105 constrained cells are outside their regions
```

All 105 (seed 1) and 153 (seed 2) are single LUTs and flip-flops, on average
4 tiles and at most 40 tiles outside. The static placer's own legaliser keeps
every cell in its region, but its simulated-annealing refinement (placer1)
swaps two cells after checking only the region of the cell that it picked,
and the displaced cell can land outside its own region. The check was also
run with park's logic rectangle moved to (0, 50, 30, 94) in a copy of the
floorplan, and it reported 4,280 of park's 4,299 cells outside.

## Cause and fix

Keeping each unit beside its pins and its block RAMs removed 599 of the 666
failing endpoints and took 1.96 ns off the worst path. On seed 1 every other
clock gained except two pin clocks, which stay above 490 MHz, and on seed 2
sram_bus_clk fell to 128.90 MHz. What is left is made of paths that pass
through two units' logic, which a floorplan can only shorten.

The report shows two placement causes. Park's next table block RAMs sit in
rows 70 and 82, 40 rows from the logic that writes them, so park's block RAM
region is limited to rows 22 and 46 and its logic to rows 0 to 50. Steer's
output engines spread from X 44 to X 103, so they get a region of their own
beside host transmit. The second floorplan run records the result.

## Unchecked

The run without a floorplan exists for seed 1 only, so the seed 2 column has
no comparison of its own. The hold slack rests on the assumed 0.3 ns clock
skew. The region check fails, so the regions are not honoured exactly. No bitstream was packed and the crossing check was not
run on these results.
