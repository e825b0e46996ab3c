# Early packets dropped as park full while slots were free, and steer's park-slot check

## Run

The top-level cases tb_short_park_burst, tb_short_park_burst_long and
tb_short_park_sram_reset on the RTL of daf93b0, of bdc6b05 (queue of sixteen
and slot check, before the SRAM-side rule) and of e39b6a9 or later, the steer
and park unit benches, the short top-level cases, the planted faults of the
new lines, and steer and park out of context (`flow/ooc.sh` at 100 MHz for
steer and 160 MHz for park, as `make ooc-steer` and `make park-ooc`, seeds 1
to 3 for steer). A trial place and route of seeds 1 and 3 at bdc6b05 was
stopped in routing to free the cores for the release run; its placer
estimates (core_clk 62.07 and 59.94 MHz) are not routed figures.

## Result

At daf93b0 tb_short_park_burst fails, 176 checks passed and 3 failed:

```
failure  297.516 us fab1: 1 acknowledgments missing, 0 unexpected
failure  297.516 us fab1.PARKED = 9, expected 10
failure  297.516 us fab1.PARK_FULL = 1, expected 0
```

A trace of the device in that run shows packets 1 to 9 of message c parked
and packet 10 dropped as park full 28 core cycles after the first, with
FILL_POINTER at 51, so the free slots were the released chain. The same case
with message a sent header first (nothing parked, FILL_POINTER 4) passes at
daf93b0, so the drop needs the released chain. With the fix the case passes
with 179 checks, PARKED 10, PARK_FULL 0 on both ports and FILL_POINTER 63.

The steer unit bench's new scenario sends early packets of two flits back to
back on both ports while the bench offers a slot only once in 5 or 16 cycles.
On daf93b0's steer (with the new input added and unused) the 5-cycle burst
had 13 park-full drops with 19 of 32 parked, and the 16-cycle burst 17 drops
with 7 of 24 parked. With the fix every packet is parked and no outcome 5
occurs while the bench has a slot free.

tb_short_park_burst_long sends the 8-byte last packets of 60 messages without
their headers while the free slots are a released chain of 63. On e39b6a9 it
passes with 553 checks: SLOTS_IN_USE goes from 16 to 76 with FILL_POINTER at
79, so every one of the 60 parks took a released slot, PARKED reads 93 and 30,
PARK_FULL 0 on both ports, and the trace shows the 60 parks over 231 core
cycles, the first 40 in 128 and the last 20 at the offer rate of one in five.
With slot_ok held at 1 in a scratch copy (queue of sixteen kept, check
removed) the 43rd packet is dropped with 11 released slots free (PARK_FULL 3
and 5, 9 checks fail). At daf93b0 the 9th is dropped (PARK_FULL 13 and 15).

tb_short_park_sram_reset releases the 1-byte last packets of 32 messages into
an SRAM domain reset.

| Commit | Result | PARK_LOST | TIMEOUTS_MATCHED | MESSAGES_COMPLETE | PARK_FULL fab0 / fab1 |
|---|---|---|---|---|---|
| daf93b0 | fails, 7 of 154 checks | 4 | 4 | 41 of 45 | 3 / 3 |
| bdc6b05 | fails, 9 of 148 checks | 7 | 7 | 38 of 45 | 0 / 0 |
| e39b6a9 | passes, 162 checks | 0 | 0 | 45 | 9 / 8 |

At bdc6b05 steer parked into the slots it held while the SRAM side was down,
acknowledged the packets and lost them (design review row P1). The trace at
e39b6a9 shows the 17 refusals in core cycles 11429 to 11459, inside the reset.

Planted faults drawn from the new lines: M41 (the count returned for the
wrong kind) and M43 (park's fill-pointer term) are caught by steer-unit-test
and park-unit-test. M42 (a replay taking the data packets' fit and slot
check) was missed by steer-unit-test until the bench's case of replays past
waiting data packets was added; `make test` at e39b6a9 catches all 29 live
rows. `make park-unit-plant` catches 9 of 9 planted faults of the flag check.

## Cause and fix

Park offers a released slot only while the next slot down the released chain
is known, so after each take of one the next offer waits for the prefetch of
the new head's entry, one offer in five core cycles. Steer took offers ahead
into a queue of four, and stage O decided outcome 5 whenever no queued slot
was left beside the parks ahead. Early packets issued back to back, as at XON
after a stall at the host queue, emptied the queue after about five parks.
From the fill pointer a slot is offered every cycle, which the queue of four
was sized for.

Park now gives steer a registered flag, slots_free, high while a slot is free
to be offered (SRAM up, SLOTS_IN_USE below SLOT_LIMIT, a released slot or the
fill pointer below 16,384). While it is high, steer issues a data packet only
when its queue holds more slots than the data packets in stages A to W plus
one for the choice register; the queue grows to sixteen so that one data
packet a cycle from the fill pointer is never held back. Specification 10.2
gives the argument that stage O then always finds the slot. SLOTS_IN_USE
reads 16 at rest, and the two memory-error cases that read it were updated.

The first form folded the check into the fit flag of data packets and made
steer out of context slower; the second keeps a margin register (slots held
less data packets counted) and registers slot_ok beside the fit flags. The
design review of bdc6b05 (design review section 10) found that steer parked
into held slots while the SRAM side was down; stage O now sees no slot then.

## Before and after

| Figure | daf93b0 | 24e2581 (check in fit_packet) | 6f4d32b (margin register) |
|---|---|---|---|
| steer out of context, core_clk, seeds 1 / 2 / 3 (100 MHz required) | 109.54 / 110.44 / 115.41 MHz | 93.38 / 106.44 / 95.72 MHz | 109.05 / 102.62 / 104.45 MHz; 108.65 / 104.19 / 102.50 MHz at e39b6a9 with the SRAM-side rule |
| steer critical path | - | host queue room carry chain to fit_packet | output engines, every seed |
| park out of context, seed 1 | - | core_clk 107.71 MHz (100), sram_clk 177.81 MHz (160) | same park RTL |
| steer TRELLIS_FF / TRELLIS_COMB out of context | 9,800 / 12,353 | 9,975 / 12,584 | 9,977 / 12,604 |
| whole design, LUT sites (synthesis) | 67,971 (5dccb66) | - | 68,213 (81.6%), 198 of 208 EBRs |
| tb_short_park_burst | fails, 3 checks | passes, 179 checks | passes, 179 checks |
| short top-level cases (`make tb-short-listed` in `make test`) | 49 of 49 | 49 of 49 | 51 of 51 at e39b6a9 |

## Unchecked

The protocol models do not model park's offer rate or steer's slot check and
were not run. The burst of tb_short_park_burst (ten packets) fits in a queue
of sixteen, so that case alone does not show the check at work;
tb_short_park_burst_long and the steer unit bench's bursts of 24 and 32 do.
A SLOT_LIMIT written below the slots steer holds bounds the parked packets
only at the slots in use at the write (design review row P2), and the
reference model takes a written limit as exact; no case writes SLOT_LIMIT.
