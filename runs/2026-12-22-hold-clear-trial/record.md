# Trial place and route of the host link fixes with the pre-route hold move

## Run

`make timing-check` in the working checkout on the RTL of c2bdbd2 (host_tx's
link half preset by the gearing reset without the two-cycle delay of the
following commit, and host receive's transmit stop), synthesized by `make
test`, four seeds side by side with the floorplan, the static placer and
router1, and flow/hold_clear.py as nextpnr's pre-route hook. nextpnr-ecp5
0.11.1. The run took 47 min 50 s.

A first start of the same run used the hook's first version, which moved
only flip-flops fed through DI. It left every one of 48 to 87 block RAM
drivers on row 81 in place, because the match engine's copy registers take
their data through the M pin and have no DI net. The hook was changed to
move such flip-flops alone, and the run was started again.

## Result

```
hold_clear: 62 block RAM drivers moved off rows [21, 45, 69, 81], 0 left   (seed 1)
hold_clear: 87 block RAM drivers moved off rows [21, 45, 69, 81], 0 left   (seed 2)
hold_clear: 57 block RAM drivers moved off rows [21, 45, 69, 81], 0 left   (seed 3)
hold_clear: 48 block RAM drivers moved off rows [21, 45, 69, 81], 0 left   (seed 4)
```

Every seed meets every clock, setup and hold, and nextpnr exits 0 on each.
The figures are given in the following table, in MHz, with the worst hold
slack of the project's check in ns.

| Seed | core_clk (75) | sram_bus_clk (120) | host_tx_link_clk (85.73) | fab_clk[0] (85.73) | Router1 | Hold, worst |
|---|---|---|---|---|---|---|
| 1 (committed) | 80.48 | 124.33 | 100.27 | 103.86 | 2,149 s | 0.035 |
| 2 | 80.04 | 127.36 | 102.87 | 100.05 | 1,360 s | 0.035 |
| 3 | 80.86 | 125.77 | 110.99 | 98.39 | 1,674 s | 0.090 |
| 4 | 80.13 | 138.64 | 107.70 | 103.20 | 1,086 s | 0.035 |

At 0b1857b, without the hook, seeds 1, 2 and 4 missed hold by 0.192 ns at
3, 4 and 1 block RAM inputs fed from row 81 (runs/2026-12-22-release-run-0b1857b).
133,775 endpoints were judged on each seed, 939 of them reached from more
than one clock. placement.png shows seed 1.

## Unchecked

This is not a release run. The routed crossings, bitstream and simulations
were not run on it, and the RTL changed after it (the gearing reset taken
two core cycles late in host_tx).
