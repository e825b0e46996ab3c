# Steer's host engine with an ahead register

## Run

The host engine of steer_output holds the next request in an ahead register
and reads its payload while the current request is sent, and a normal write
of two beats or more is committed as host_tx takes its first beat
(Receive-Steering Image Specification, section 6.4). The figures below were
taken on the branch's commits 524846d, 2be265d and 93197d4, against the RTL
of af99a14, whose steer_output is that of 752da5e.

- `make steer-unit-test`, with the new bench output_tb, and `make lint`
- `make tb-short-listed` at 93197d4 (37 of 37, no listed miss), and every
  tb_short and model case through tb/scripts/run_cases.sh at 2be265d
- tb_long_single_packet and tb_long_full_rate through tb/scripts/run_cases.sh
  at 2be265d and 93197d4, as `make tb-long` runs them, without copying the
  reports to runs/tb_long
- three scratch cases of 160 single-packet messages of 1, 4 and 16 bytes over
  eight contexts at full rate on both ports (the new blocks of tb_short_rate
  one at a time, not committed)
- steer out of context at 100 MHz on seeds 1 to 3 (`flow/ooc.sh steer`)

## Result

output_tb passes. A single-packet message of 1 to 16 bytes leaves steer in
2.5 core cycles on average (30.0 M/s), one of B beats in B + 1.

```
output_tb rate: matched single-packet, 4 bytes, 200 requests, 2.50 core cycles each, 30.03 M/s at 75 MHz
output_tb rate: matched single-packet, 256 bytes, 100 requests, 17.00 core cycles each, 4.41 M/s at 75 MHz
output_tb: 8155 writes, 4690 completions, 784 overflow empty, 7182 parks, 15337 releases, 22 current and 183 ahead displacements, 5 first beats withdrawn, 0 errors
PASS
```

The short set passes 37 of 37 with no listed miss. tb_short_rate, with its
new blocks of 1, 4 and 16-byte messages, fails on af99a14 and passes now.

```
af99a14  failure  305.901 us header latency 2914.926126 ns exceeds the budget
now      latency  max 1125.8 ns (id 774, header at 237.440 us), mean 816.6 ns over 820 headers
```

The long cases keep their rates. tb_long_full_rate still fails its
credit-stall and payload checks (known issue 3 of the README), as before.

```
tb_long_single_packet  rate fab0  2.918 Gb/s payload, 2.940 at line rate for the packets committed, link 99.2% busy, 0 credit-stall words
tb_long_full_rate      rate fab0  3.026 Gb/s payload, 3.073 at line rate for the packets committed, link 98.5% busy, 1289 credit-stall words
tb_long_full_rate      rate fab1  3.025 Gb/s payload, 3.072 at line rate for the packets committed, link 98.5% busy, 1297 credit-stall words
```

## Cause and fix

With one request register, steer loaded the next request only when the
current one was done and read its payload only then, so a request needed 4
cycles from its load to its first beat and a single-packet message of B beats
took 4 + B cycles. At 1 to 16 bytes that is 15 M/s, below the 17.14 M/s of
back-to-back 4-byte messages on both ports, so matched headers queued and the
wait grew with the burst (2,024 ns at the 160th 4-byte message, 2,817 ns at
1 byte).

The ahead register takes the next request while the current one is sent, and
the payload engine reads its flits into the same beat queue as soon as the
current write's last flit has been read. A boundary pointer marks where the
ahead request's beats begin, so a matched header's write that displaces the
ahead request drops only its beats.

The first form committed every request as its first beat entered the output
register, as before. Its first beat now entered the register about 4 cycles
earlier, so in 3 of the 12 rounds of tb_short_latency_worst a matched write
met a committed 266-byte write it had displaced before, and 9 headers rose by
about 300 ns (ha1 1,011.9 to 1,315.3 ns, hb1 1,347.4 to 1,662.4 ns, the
case's maximum). tb_long_full_rate's maximum rose from 1,324.0 to 1,391.2 ns.
A normal write of two beats or more is therefore committed only as host_tx
takes its first beat, and a first beat left untaken is withdrawn when a
matched write arrives. With that, every header of tb_short_latency_worst has
its latency of af99a14 again. Completions are not set aside, because the
paper budget would still not close (specification, section 11.2).

With the ahead register, the issue choice's path from result_groups to
chosen_valid_reg became the critical path out of context on seeds 1 and 2
(99.33 and 100.19 MHz). A staged result with a waiting buffer is now a
register of its own (2be265d), which takes two LUT levels off that path. The
critical paths are now in steer_output. On seed 2 (101.29 MHz) it runs from
the beat queue's head pointer through the last flag of the head beat, the
commitment and the request's end to the ahead register's fetched flag,
2.48 ns of logic and 7.39 ns of routing.

## Before and after

The figures that changed are given in the following table.

| Figure | af99a14 | Ahead register, commitment at entry (2be265d) | Ahead register, commitment at the take (93197d4) |
|---|---|---|---|
| output_tb, single-packet 1 to 16 B, cycles each | 5 | 2.5 | 2.5 |
| output_tb, single-packet 17 and 32 B, cycles each | 6 | 3 | 3 |
| output_tb, write alone 256 B, cycles each | 19 | 17 | 17 |
| 160 messages of 1 B, latency max (mean) | 2,817.2 ns (1,881.7) | 857.4 ns (820.7) | 857.4 ns (820.7) |
| 160 messages of 4 B, latency max (mean) | 2,024.0 ns (1,428.6) | 855.9 ns (818.4) | 855.9 ns (818.4) |
| 160 messages of 16 B, latency max (mean) | 880.8 ns (826.5) | 857.4 ns (821.3) | 857.4 ns (821.3) |
| tb_short_rate, latency max (mean) | 2,914.9 ns (1,164.9), fails | 1,125.8 ns (817.7) | 1,125.8 ns (816.6) |
| tb_short_latency_worst, max (mean) | 1,557.4 ns (1,122.4) | 1,662.4 ns (1,190.3) | 1,557.4 ns (1,122.4) |
| tb_long_single_packet, Gb/s per port | 2.918, 2.918 | 2.918, 2.918 | 2.918, 2.918 |
| tb_long_single_packet, latency max (mean) | 1,242.1 ns (932.7) | 1,242.1 ns (932.7) | 1,242.1 ns (932.7) |
| tb_long_full_rate, Gb/s per port | 3.026, 3.023 | 3.026, 3.023 | 3.026, 3.025 |
| tb_long_full_rate, credit-stall words | 1,323, 1,312 | 1,317, 1,308 | 1,289, 1,297 |
| tb_long_full_rate, latency max (mean) | 1,324.0 ns (978.2) | 1,391.2 ns (992.9) | 1,342.9 ns (943.6) |
| steer out of context, MHz, seeds 1 to 3 | 112.60, 111.53, 114.36 | 109.46, 106.19, 104.91 | 111.11, 101.29, 104.84 |
| steer LUT4 sites, FFs, EBRs | 10,749, 9,271, 125 | 11,194, 9,456, 125 | 11,243, 9,457, 125 |
| paper latency budget (section 11.2) | 2,351 ns | 2,351 ns | 2,071 ns |

The af99a14 figures of tb_long_full_rate and tb_long_single_packet are those
of runs/tb_long at 752da5e, whose steer_output is the same. The other af99a14
figures were run on this branch's harness built from af99a14 with the new
case file.

The reports of the runs at 93197d4 are kept beside this record
(suffix -ahead), with tb_short_rate at af99a14 and tb_short_latency_worst at
2be265d.

## Unchecked

`make synth utilization boundaries` and `make mutants` ran at 2658e7d.
Synthesis gives steer 11,228 LUT sites and 125 EBRs (10,771 and 125 at
752da5e), the whole design 66,168 LUT sites (79.1%) and 194 of 208 EBRs, and
every unit output of 33 units leaves a register. The planted faults give 26
live rows caught and 0 faults. Whole-design place and route, the crossings
in the routed delays, tb-gate, tb-x, coverage and the soak were not run. The
160-message
cases were run one size at a time only as scratch cases, and their figures
at af99a14 come from the same files. The ahead register and the commitment
at host_tx's take were not reviewed in the way of the design review.
