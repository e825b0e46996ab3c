# Second whole-design run with the floorplan

## Run

The netlist of the first floorplan run (commit d93e1d9) was placed and routed
again with the options of the seed rule in mk/flow.mk and `--pre-place
flow/floorplan.py` at commit d47f697, on seeds 1 and 2. The run follows the
first floorplan run (2026-12-20-floorplan-first) and changes three regions,
given in the following table.

| Region | First run | This run |
|---|---|---|
| parking logic | (45, 0, 80, 94) | (45, 0, 80, 50) |
| parking block RAM | (45, 22, 80, 82) | (45, 22, 80, 46) |
| steer_output logic, `steering.output_engines.` | part of steering | (75, 0, 115, 40) |
| steer_output block RAM | part of steering | (75, 22, 125, 46) |
| transmit_host block RAM | (85, 22, 125, 70) | (85, 22, 125, 82) |

The results were read with `scripts/endpoints.py` (commit 65a32f8),
`flow/floorplan_check.py`, `scripts/placement_picture.py` (placement.png,
seed 1) and `scripts/timing_check.py --skew 0.3` for hold.

## Result

Both seeds route, and nextpnr exits 1 because core_clk fails. Every other
clock passes, sram_bus_clk on seed 1 with less margin than in the first run.

```
floorplan: parking        DP16KD             19      30    63%
floorplan: 85411 cells constrained to 11 units
Info: Router1 time 1113.47s
Info: Max frequency for clock      '$glbnet$sram_bus_clk': 128.93 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock          '$glbnet$core_clk': 69.51 MHz (FAIL at 75.00 MHz)
```

The run without a floorplan and both floorplan runs are compared in the
following table. Frequencies are in MHz.

| Figure | Constraint | No floorplan, seed 1 | First, seed 1 | First, seed 2 | Second, seed 1 | Second, seed 2 |
|---|---|---|---|---|---|---|
| core_clk | 75.00 | 56.15 | 63.10 | 64.82 | 69.51 | 68.44 |
| fab_clk[0] | 85.73 | 88.27 | 98.47 | 92.91 | 97.26 | 95.07 |
| fab_clk[1] | 85.73 | 89.60 | 94.93 | 95.08 | 103.04 | 99.20 |
| host_tx_link_clk | 85.73 | 90.85 | 112.49 | 104.91 | 118.06 | 129.52 |
| host_rx_link_clk | 85.73 | 166.42 | 170.94 | 180.38 | 163.19 | 175.59 |
| sram_bus_clk | 120.00 | 134.03 | 145.39 | 128.90 | 128.93 | 130.12 |
| ring.capture_clk | 120.00 | 139.20 | 291.72 | 283.61 | 242.13 | 236.63 |
| fab0_rx_clk pin | 85.72 | 741.84 | 661.38 | 661.81 | 735.29 | 663.57 |
| fab1_rx_clk pin | 85.72 | 501.25 | 735.29 | 592.77 | 735.29 | 735.29 |
| host_rx_clk pin | 85.72 | 663.57 | 492.37 | 614.25 | 663.57 | 661.81 |
| failing core_clk endpoints | | 666 | 67 | 32 | 98 | 249 |
| worst core_clk slack, ns | 0 | -4.477 | -2.514 | -2.094 | -1.053 | -1.279 |
| total negative slack, ns | | -557.3 | -48.8 | -24.6 | -19.5 | -120.3 |
| core_clk hold slack, ns | 0 | 0.186 | 0.255 | 0.186 | 0.186 | 0.260 |
| router time, s | | 2,326 | 1,428 | 935 | 1,113 | 838 |
| cells outside their region | 0 | | 105 | 153 | 145 | 160 |

All 19 of park's block RAMs are now in rows 22 (10) and 46 (9), and the
park > steering > park path falls from 26 failing endpoints at -2.514 ns to
4 at -0.269 ns, its longest connection from 2.92 to 1.34 ns. The failing
endpoints of seed 1 by their unit and the units along their paths are given
in the following table. Each lies on a path through the logic of two units.

| Unit | Failing | Units along the path |
|---|---|---|
| steering | 58 | transmit_host > steering |
| steering | 5 | fabric[1] > arbiter > steering |
| receive_host | 24 | statistics > control_registers > receive_host |
| statistics | 7 | control_registers > fabric[0] > statistics |
| parking | 4 | parking > steering > parking |

The worst path of seed 1 now runs from fabric port 1's header_last register
through the ingress arbiter into steer's `capture.next_valid` (14 levels,
14.39 ns, 11.01 ns of routing, 150 loads on steer's `capture.take`). Its
longest connection, 2.60 ns on `header_valid[1]`, climbs from row 52 in
fabric port 1's rectangle to row 20. On seed 2 the worst path is again host
transmit into steer's output engines, now -1.279 ns against -2.094 ns, but
217 endpoints share it against 27.

The region check fails on 145 cells on seed 1 (steering 105, registers 40)
and 160 on seed 2, all single LUTs and flip-flops, on average 5 and 4 tiles
outside. The cause is the one recorded for the first run.

## Cause and fix

Holding park's block RAMs and logic in the upper rows removed the long
climb of park's handshake path, and the output engines' region shortened
their connection from host transmit. The worst slack improved on both seeds
(-2.514 to -1.053 ns and -2.094 to -1.279 ns). The failing endpoint count rose
on both seeds. On seed 1 they fail by less, and the total negative slack fell
from -48.8 to -19.5 ns. On seed 2, 217 of them share one path from a host
transmit register into the output engines, and the total rose from -24.6 to
-120.3 ns.

At 69.51 MHz the worst path is 1.05 ns too long, and every path that remains
passes through the logic of two units (fabric port 1 > arbiter > steer,
host transmit > steer, statistics > registers > host receive). Registered
unit outputs are the fix. Further region changes could only move these
paths, so the floorplan is left as it is until the unit boundaries are
registered.

## Unchecked

Only seeds 1 and 2 were run, and the run without a floorplan has seed 1
only. The hold slack rests on the assumed 0.3 ns clock skew. The region check
fails. No bitstream was packed and the crossing check was not run on these
results.
