# On-chip termination of the LVDS inputs

## Run

Commit 824d84f plus local changes (the LPF and pin check of this record).
A probe design with the 19 LVDS input ports of lockyer_top, at their LPF
sites with `IO_TYPE=LVDS DIFFRESISTOR=100`, was synthesized with synth_ecp5
and placed and routed with nextpnr-ecp5 0.11.1 (`--textcfg`). The
configuration was packed with ecppack and read back with ecpunpack.
`make pincheck` and `make pincheck-selftest` ran on the changed LPF.

## Result

The Trellis bit database has a `PIOA.DIFFRESISTOR` and `PIOC.DIFFRESISTOR`
setting (OFF or 100) only in the PICL1 and PICR1 tiles and their DQS
variants, so the resistor exists for the true pin of each pair on the left
and right banks and nowhere on the top and bottom banks. Every receive pair
of the image is on PIO A or C of banks 2, 3, 6 and 7.

```
enum: PIOA.DIFFRESISTOR 100        (nextpnr configuration, tile MIB_R12C126:PICR1, ref_clk)
19 settings written by nextpnr, ecppack exit 0, 19 read back by ecpunpack
pin check passed: 133 ports on 171 pins of CABGA554
```

## Cause and fix

The LPF gave each LVDS input only `IO_TYPE=LVDS`, and no document placed the
100 ohm differential termination. Each of the 19 input IOBUF lines now sets
`DIFFRESISTOR=100` on its own line, so no other line of the LPF moves. The
pin check fails on an LVDS input without the setting, on an input whose tile
has no resistor, and on any other port that sets it. Three planted faults in
`make pincheck-selftest` cover these rules, and the unchanged LPF of main
fails the new check with 19 faults.

## Before and after

| Item | Before | After |
|---|---|---|
| LVDS inputs with on-chip termination | 0 of 19 | 19 of 19 |
| Planted pin faults caught | 10 | 13 |

## Unchecked

The whole design was not packed into a bitstream with the setting in this
run. The resistor's value and tolerance come from the device's data sheet,
which is not on this machine, and were not checked.
