# Failing core_clk endpoints of the second whole-design run

## Run

`python3 scripts/endpoints.py <seed 1 directory>` at commit 1383883, on the
routed results of the second whole-design place and route (commit 4a121fa,
seed 1, nextpnr-ecp5 0.11.1, `--placer static`, router1, 56.15 MHz). The
script loads routed.json into nextpnr-ecp5 with `--run` once and writes the
routed delay of every connection (`getNetinfoRouteDelay`, the function behind
nextpnr's own report). Cell delays and setup times come from the Trellis
speed 7 database. The arrival at every core_clk endpoint is computed from
these two, and each failing endpoint's worst path is traced back to its
start register.

The detailed net timings of report.json give one minimum and maximum arrival
per endpoint, not a delay per connection, so they serve as the reference for
the estimate rather than as its input.

## Result

The estimate agrees with nextpnr at every endpoint, and on the critical path.

```
Clock $glbnet$core_clk, period 13.333 ns, 99817 endpoints
Against nextpnr's detailed net timings: 99817 endpoints compared, 99817 within 0.05 ns, largest difference 0.000 ns
Against nextpnr's critical path: parking.next_ram.0.2_DIA0_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI, nextpnr 17.810 ns, this estimate 17.810 ns
666 endpoints fail at 75.002 MHz, worst slack -4.477 ns.
```

Agreement needed three corrections that nextpnr-ecp5 makes to the database.
The carry ripple of a CCU2C is charged to its lower half only, the write port
cell of distributed RAM connects fixed pin pairs, and a 36-bit DP16KD sends
both halves of its read data on the port B clock and takes DIB on the port A
clock. A report without its `detailed_net_timings` section makes the script
fail with "report.json has no detailed_net_timings section", and so does a
missing report.

The causes are tested in the order of the following list, and each failing
endpoint is counted under the first one that applies to its worst path.

1. Crossing: the path passes through logic of two units, so a unit output
   is not driven by a register.
2. Block RAM distance: a route into or out of a DP16KD of 1.5 ns or more.
3. Fanout: a net of 64 loads or more on the path.
4. Depth: 8 LUT levels or more.
5. Routing: none of these.

The failing endpoints by their unit and first cause are given in the
following table.

| Unit | Crossing | Block RAM | Fanout | Depth | Routing | Failing |
|---|---|---|---|---|---|---|
| parking | 240 | 0 | 0 | 0 | 0 | 240 |
| steering | 236 | 0 | 0 | 0 | 0 | 236 |
| statistics | 18 | 0 | 147 | 0 | 0 | 165 |
| receive_host | 25 | 0 | 0 | 0 | 0 | 25 |
| Total | 519 | 0 | 147 | 0 | 0 | 666 |

Most paths have more than one cause. Counted under every cause that applies,
the same endpoints are given in the following table.

| Unit | Crossing | Block RAM | Fanout | Depth | Failing |
|---|---|---|---|---|---|
| parking | 240 | 107 | 8 | 240 | 240 |
| steering | 236 | 0 | 203 | 236 | 236 |
| statistics | 18 | 0 | 147 | 147 | 165 |
| receive_host | 25 | 0 | 0 | 0 | 25 |
| Total | 519 | 107 | 358 | 623 | 666 |

The match engine, ingress, both fabric links and host transmit have no
failing endpoint of their own. The 519 crossing paths pass through the units
given in the following table, in path order.

| Endpoints | Units along the path |
|---|---|
| 240 | parking > steering > parking |
| 233 | transmit_host > steering |
| 25 | statistics > control_registers > receive_host |
| 8 | control_registers > fabric[0] > statistics |
| 8 | control_registers > fabric[1] > statistics |
| 3 | fabric[1] > arbiter > steering |
| 2 | fabric[0] > statistics |

The ten worst paths, one per start register and unit sequence, are given in
the following table. Delays are in ns, and the route column gives the longest
single connection.

| # | Slack | Endpoints | Delay | Routing | Levels | Start | End | Units | Longest route |
|---|---|---|---|---|---|---|---|---|---|
| 1 | -4.477 | 232 | 17.81 | 14.85 | 12 | parking `down_sync.stage1` | parking `next_ram` write data register | parking > steering > parking | 3.21 `read_address[8]` |
| 2 | -2.402 | 8 | 15.74 | 13.30 | 6 | control_registers soft reset stretch | statistics `precount[7]` | control_registers > fabric[0] > statistics | 6.28 `event_pulse[7]` |
| 3 | -2.031 | 233 | 15.36 | 12.41 | 12 | transmit_host transaction state | steering `output_engines.request` | transmit_host > steering | 2.03 `priority_take`, fanout 184 |
| 4 | -1.656 | 8 | 14.99 | 12.55 | 6 | control_registers soft reset stretch | statistics `precount[23]` | control_registers > fabric[1] > statistics | 6.38 `event_pulse[23]` |
| 5 | -1.519 | 23 | 14.85 | 7.77 | 7 | statistics `counter_ram` DOB0 | receive_host `register_data_value` | statistics > control_registers > receive_host | 1.80 |
| 6 | -0.764 | 1 | 14.10 | 7.59 | 7 | statistics `histogram[1].bin_counts` | receive_host `register_data_value` | statistics > control_registers > receive_host | 1.88 |
| 7 | -0.566 | 3 | 13.90 | 10.53 | 14 | fabric[1] `control.freeze` | steering `capture.next_valid` | fabric[1] > arbiter > steering | 2.29 `header_valid[1]`, fanout 150 on `capture.take` |
| 8 | -0.475 | 147 | 13.81 | 11.33 | 8 | receive_host `reg_address[3]` | statistics `precount[173]` clear | receive_host > statistics | 3.07, fanout 508 on `reg_address[3]` |
| 9 | -0.074 | 8 | 13.41 | 11.08 | 9 | parking `writer.pending_head` | parking `write_fifo.write_gray` CE | parking > steering > parking | 2.40, fanout 170 |
| 10 | -0.044 | 1 | 13.38 | 6.88 | 7 | statistics `histogram[2].bin_counts` | receive_host `register_data_value` | statistics > control_registers > receive_host | 1.52 |

## Cause and fix

Every failing endpoint of park and steer, and 43 of statistics and host
receive, lies on a path that runs through the logic of two units. The park
paths are one handshake (SRAM-up status, free slot valid, steer's
free_slot_take, park_done_ok, the replay release, the next table's write
address). The steer paths start at a transaction-state register of host
transmit and pass steer's 184-load `priority_take`. A floorplan can shorten
the connections of these paths, but only registered unit outputs remove them,
and each spends 12 to 15 ns in routing today.

The statistics paths of rows 2 and 4 carry a link's event pulse across the
device, 6.3 ns in one connection from the fabric link at the left to the
counters at the lower right. The 147 statistics endpoints of row 8 are the
clears of the `precount` counters, decoded from the register address
through a 508-load net, which a registered and replicated clear would fix.
Block RAM distance is never the first cause, but 107 park endpoints have a
route of 1.5 ns or more to the next table, which a floorplan can shorten.

## Unchecked

Only core_clk and seed 1 were analysed. The analysis is exactly as good as
nextpnr's timing model, which gives the global clock network no delay and
ignores clock skew. The cause thresholds (8 levels, 64 loads, 1.5 ns) are
chosen, not derived. Hold is not part of this analysis.
