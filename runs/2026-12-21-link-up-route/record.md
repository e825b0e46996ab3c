# Place and route after the first fixes: the host link's up state

## Run

Two trial place-and-route runs of the whole device after release 1.0, each on
seeds 1 and 2 in a clean clone with `make build/pnr/seed1/status
build/pnr/seed2/status` (floorplan, static placer, router1, as the release).

- e73d530: release 1.0 with host_tx taking host_rx's synchronized link-up
  state, the R1 fix, the source and tag parity check and the timer's
  distance-3 code.
- 4bb4871: the above with park's next-table parity and sweep, steer's
  commitment of a request at host_tx's take, and the fix below.

## Result

e73d530 failed core_clk on both seeds. Every failing endpoint started at
host_rx's link-up flop, which now drives host_tx's queue logic across the
device.

```
ERROR: Max frequency for clock '$glbnet$core_clk': 74.05 MHz (FAIL at 75.00 MHz)   seed 1
ERROR: Max frequency for clock '$glbnet$core_clk': 73.09 MHz (FAIL at 75.00 MHz)   seed 2
 1  slack -0.349 ns, 9 endpoints, 13.68 ns (1.71 logic, 11.75 routing), 6 levels, fanout 40, cause block RAM
    from receive_host.status_host_up_TRELLIS_FF_Q.Q
    to   transmit_host.queue.block_ram.memory.0.3.ADA1
```

At 4bb4871 seed 2 met every clock, with less margin than release 1.0, and seed
1 was still routing after 1,708 s with 108,019 wires overused (seed 2 finished
routing in 1,389 s, release 1.0's seeds in about 820 s). Seed 1 was stopped to
make room for the release run, so its figures are not known.

```
Info: Max frequency for clock '$glbnet$core_clk': 77.04 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock '$glbnet$sram_bus_clk': 120.85 MHz (PASS at 120.00 MHz)
Info:   routing  7.72  8.18 Net sram_bus_we_n (51,9) -> (114,95)
Info: DP16KD: 194/208 93%
```

## Cause and fix

host_tx used to synchronize the link state itself. With one synchronized
signal, the flop sits in host_rx on the right edge and its load in host_tx's
queue address logic. The match engine and host_tx now each take a registered
copy (copy_register in lockyer_top), so host_tx's copy is placed beside its
queue, and both copies change in the same cycle, which keeps the credit rule
of the Receive-Steering Image Interface, section 4.3.

The sram_bus_clk path of seed 2 at 4bb4871 is park's WE_N flop placed at
(51, 9), far from its pin, which the release runs did not show. Its cause
was not traced.

## Before and after

| Clock, seed 2 | 1.0 (dfac589) | e73d530 | 4bb4871 |
|---|---|---|---|
| core_clk | 89.41 MHz | 73.09 MHz, fail | 77.04 MHz |
| sram_bus_clk | 137.82 MHz | 137.78 MHz | 120.85 MHz |
| fab_clk[0] | 102.01 MHz | 99.60 MHz | 103.39 MHz |
| host_tx_link_clk | 111.69 MHz | 105.69 MHz | 106.75 MHz |

## Unchecked

Seed 1 of 4bb4871 did not finish. Hold, the crossings in the routed delays
and seeds 3 and 4 were not run. The picture is seed 2 of 4bb4871.
