# lockyer-nic receive-steering image

The receive-steering image of an HPC NIC adapter, for the LFE5U-85F in the
CABGA554 package, speed grade 7. It takes two 7:1 LVDS fabric ports at full
line rate, matches each message's header packet against the posted receives
of eight host contexts, steers every packet of the message into its host
buffer through an 8K-entry steering table, parks early packets in external
SRAM and replays them, and completes each message to the host bridge ASIC.
The design is written in Verilog and built with Yosys, nextpnr-ecp5 and
ecppack.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | formats, steering rules, budgets |
| doc/interface.rst | top-level ports, register map, domain resets, meeting requests |
| doc/pinout.rst | pin and bank plan |
| doc/clocks.rst | clock and reset plan, clock crossings |
| doc/floorplan.rst | placement regions of the units and their reasons |
| doc/design_review.rst | review findings, fixes and covering tests |
| doc/protocol_models.rst | Murphi models of the steering protocol and pipeline |
| doc/verification.rst | testbench, reference model and test plan |
| runs/README.md | index of the recorded runs |

## Layout

| Folder | Content |
|---|---|
| rtl/ | the image: io (I/O ring), link, core, steer, match, park, common |
| sim/ecp5, sim/ecp5_cells | the project's simulation models of the ECP5 primitives |
| tb/ | reference model and top-level Verilator testbench |
| tests/unit, tests/cases | unit testbenches and test scenarios |
| model/ | protocol models |
| constraints/, flow/, scripts/, mk/ | pins, build flow, checks, make fragments |
| runs/ | run records with report excerpts and placement pictures |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL, checks the pin plan against the Trellis database, runs the
unit testbenches and the short top-level testbench, synthesizes the whole
design, reports utilization per unit, checks that every unit output leaves a
register and the clock crossings in the netlist, packs the design for the
device and runs the planted faults. The checks, the netlist stages and the
planted faults run as three lanes side by side. The tools yosys,
nextpnr-ecp5, ecppack, verilator and iverilog come with the machine;
`.ci/run` installs the Debian packages it needs and stops if a tool is
missing.

The full-size runs are outside CI:

| Target | Run |
|---|---|
| `make model` | both Murphi models under rumur (Debian package rumur) |
| `make release-pnr` | place and route on the committed seed and three others, side by side, with the floorplan |
| `make timing-check` | every clock and hold on all four seeds |
| `make crossings` | every clock crossing with its routed delay against its bound |
| `make bitstream` | the bitstream of the committed seed (dual SPI) |
| `make tb-long` | full line rate on both ports, 25% parked, rates and latency |
| `make tb-soak` | message IDs reused from a pool of 96 through every generation twice, at full rate, with stragglers |
| `make tb-coverage`, `make tb-gate`, `make tb-x` | line coverage, netlist smoke test, four-state run |
| `make release` | every run above except `make model`, side by side on up to 15 cores, each stage run to its end and reported, logs in build/release |
| `make endpoints`, `make floorplan-check` | failing core_clk endpoints by unit and cause, cells outside their floorplan regions |

Build products go to build/, which may be a link to a cache folder.

## Status

Release 1.0 is commit dfac589. Its full-size runs (`make release` in a clean
checkout) are recorded in runs/2026-12-20-release-1.0, and the release-level
figures below come from it unless a row names another commit.

Since then the RTL has changed. The R1 fault is fixed, the source and tag
parity is checked, the timer word carries a distance-3 code, park's next
table carries a parity bit with a sweep that releases a broken chain, the
match engine and host_tx share one host-link-up signal with exact post
credit accounting, host_tx admits a transaction as it takes the first beat,
the match engine's credit grant at link up counts a post leaving that cycle,
and a timer expiry's message done carries the entry's generation. These
changes are not released. `make release` ran once on them at ff879d6
(runs/2026-12-21-release-run-ff879d6), before steer's request commitment at
host_tx's take was taken out again at 752da5e. The short cases, unit tests,
long cases and planted faults below were run at 752da5e or later.

### Met

| Target | Figure | Run |
|---|---|---|
| Every clock on the whole device, setup, committed seed and three others | release 1.0: core_clk 85.52, 89.41, 88.29 and 86.06 MHz against 75 on seeds 1 to 4; every other clock met on all four with at least 15% margin. Hold is open (known issue 10), and the RTL after release 1.0 is not closed (known issue 2) | runs/2026-12-20-release-1.0 |
| Clock crossings bounded in the routed delays of the committed seed | 1,298 endpoints in 143 groups, 0 faults (release 1.0) | runs/2026-12-20-release-1.0 |
| Bitstream from the committed seed, dual SPI | packed from seed 1, 1,782,334 bytes (release 1.0) | runs/2026-12-20-release-1.0 |
| Every unit output leaves a register | `make boundaries` passes, in CI | doc/floorplan.rst |
| Pin plan on CABGA554, bank voltages, 7:1 sites, PLL inputs, on-chip termination of every LVDS input | `make pincheck` passes, 13 planted pin faults caught | runs/io_ring, runs/2026-12-22-lvds-termination |
| I/O ring risks of the plan (edge clocks, bridge, 94 SRAM pins in IOLOGIC, PLL inputs) | routed on 4 seeds, every clock met | runs/io_ring |
| Protocol models | five checks pass, 0.4 M to 11.6 M states, 9 min 17 s on 3 threads | doc/protocol_models.rst |
| Short top-level run against the reference model | 37 of 37 cases pass, no listed miss, with the reset checks on every internal port (752da5e) | `make tb-short-listed`, doc/verification.rst |
| Host link worst case (253-byte single-packet messages) | 2.918 Gb/s per port, 99.2% of link words, host link 98.9% busy, no credit stall, every message correct (752da5e) | runs/tb_long |
| Header latency measured, 2 us from the pins to the first host write | 1,324 ns at full rate with 25.8% parked, 1,242 ns with single-packet messages (752da5e); 1,557 ns in tb_short_latency_worst, the directed worst case of the budget | runs/tb_long, doc/verification.rst |
| Message IDs reused through every generation, stragglers never written | tb_soak_id_reuse: 7,104 messages, every ID of 96 through 32 generations twice, 564 stragglers 0 to 16 generations behind, all discarded, none written, 2.96 Gb/s per port, 0 credit-stall words (ff879d6) | runs/tb_soak |
| Memory errors of every stored word detected with a defined outcome | tb_short_memory_errors and tb_short_memory_errors_2 pass: table, bitmap, timer single and double, source and tag parity, park's next table, SRAM (752da5e) | doc/interface.rst, section 6.2 |
| Post credits exact across host link restarts | tb_short_host_link_bounce, 8 restarts with posts in flight, every context ends with 16 credits (752da5e) | doc/verification.rst |
| Line coverage of the RTL | 96.4% of 3,227 points (ff879d6, 90% required) | runs/tb_coverage |
| Netlist smoke test and four-state run | tb-gate passes on the netlist that is placed and routed, 27 checks (after af99a14); tb-x passes with sram_addr known (ff879d6) | runs/tb_gate, runs/2026-12-21-release-run-ff879d6 |
| Gate-level testbench build in minutes | `make TB_JOBS=3 tb-gate` 7 min 40 s on the place-and-route netlist, of which the Verilator build 7 min 17 s, under a load average of 17 to 19 | runs/tb_gate |
| `make release` runs its stages side by side by itself | at ff879d6 from a clean clone, as the README gives it, every stage but place and route ended within 16 minutes; the whole release's wall time is not known, because the congested seeds had not ended (known issue 2) | runs/2026-12-21-release-run-ff879d6 |
| CI within 20 minutes | `.ci/run` 12 min 27 s in a clean clone with an empty HOME at b318ec4, `make test` 8 min 22 s | `make test` |
| Planted faults in CI | 26 live rows caught, 3 shown equivalent, 3 in the constraints (752da5e) | `make mutants` |
| Out of context: park, ingress, regs, stats, fabric_rx, fabric_tx, host_rx, host_tx | park 115.70, 112.63 and 112.76 MHz core, 171 to 190 MHz sram (1bdf725); fabric_rx 118.04 MHz on fab_clk (e2c5428); host_tx 109.1, 103.4 and 110.3 MHz core (ce7e545); stats 107 MHz | commit messages |

### Open (known issues)

1. **The header latency budget does not hold on paper.** Specification
   section 11.2 adds up to 2,351 ns against 2,000 ns. host_tx now admits a
   transaction only as it takes the first beat, but steer's host queue
   register still commits a request as its first beat enters it, so a
   matched header's write can wait behind a 266-byte write and its
   completion (286 bytes). Committing steer's request only at host_tx's take
   closed the sum to 1,994 ns, but it slowed single-packet messages so far
   (tb_long_single_packet 2.739 Gb/s per port, 13.5 us of latency, ff879d6)
   that it was taken out at 752da5e. The design review's rows Q1 and Q2 also
   stand against that change. The measured worst case stays within 2 us
   (1,557 ns in tb_short_latency_worst).
2. **The RTL after release 1.0 is not closed on the whole device.** A trial
   route at 4bb4871 met every clock on seed 2 (core_clk 77.04 MHz,
   sram_bus_clk 120.85 MHz) while seed 1 was still routing after 1,708 s
   (runs/2026-12-21-link-up-route). At ff879d6 the release run's seeds 2
   and 3 met every clock (core_clk 77.04 and 84.22 MHz), seed 4 missed
   sram_bus_clk at 119.88 MHz on park's WE_N flop placed far from its pin,
   and seed 1 had not finished routing after 3,254 s
   (runs/2026-12-21-release-run-ff879d6). Out of context the match
   engine reaches 86.41, 94.14 and 96.96 MHz on seeds 1 to 3 against 100
   (f8ad598), and steer 106.83, 108.42 and 110.53 MHz (c2f06a7).
3. **Credit stalls at full rate with a quarter parked.** tb_long_full_rate
   now fails on any credit stall in its window and below 3.067 Gb/s per port
   (specification, section 11.1). At 752da5e each sender waits about 1,320
   words and each port carries 3.026 and 3.023 Gb/s. While the host link is
   saturated in a replay burst, the ingress's alternation of data and
   replays leaves each port about 15 of the 25.5 flits/us that arrive. Three
   attempts missed: data ahead of replays deadlocked through steer's packet
   buffers, a three-way rotation halved the stalls, and arrivals first with
   the ingress counting steer's buffers met the rate with no stall but timed
   out messages in tb_short_reset_sram (runs/2026-12-21-credit-stalls,
   runs/2026-12-21-ingress-rotation, runs/2026-12-21-arrivals-first).
4. **Single-packet message rate at small sizes (design review Q1).** Steer's
   host engine takes 4 + B core cycles per single-packet message of B write
   beats, 15 M/s at 1 to 16 bytes against the 19.05 M/s of specification
   section 11.1. tb_short_rate runs only 0 and 64 bytes.
5. **Park's sweep can free a slot in use after two independent memory
   errors (design review N1).** A second bad entry behind a break keeps its
   slot without a count (N2), and an upset in a table group's address
   register can change several bits of an entry (N3).
6. **Area is over the customer's estimate.** Synthesis at 752da5e gives 65,711 LUT
   sites (78.6% of the device) and 194 of 208 EBRs against about 47,500
   LUTs: match engine 31,936, steer 10,771, fabric_rx 7,437 for two, stats
   5,236, host_tx 4,392, park 2,988.
   The timer's distance-3 code and park's parity take 2 of the 16 EBRs that
   release 1.0 kept free; 14 are left for the payload checksum.
7. **The payload checksum is not in this repository.** A design for it was
   written, reviewed and model-checked, and its RTL passed the short and
   long cases, but it rests on the request commitment that known issue 1
   took out, and two planted faults in it (sum forwarding, the release of a
   held completion) escaped steer's unit benches, so it was not merged.
   Completion bytes b16 to b19 stay zero.
8. **The timer's start epoch has 14 bits.** The distance-3 code fits one
   more EBR only with 15 data bits, so TIMEOUT takes at most 16,383 epochs
   (1.79 s) against 65,535 before.
9. **The floorplan is not honoured in full.** The static placer keeps 99.8%
   of the constrained cells in their regions; 69 to 160 cells per run end
   outside, so `make floorplan-check` fails and is not part of the release.
10. **Hold is not met on every seed.** Until 824d84f the hold check counted
    a flip-flop's clock-to-output twice and skipped endpoints whose net
    carried another launch event, so release 1.0's 0.186 ns is -0.192 ns
    under the project's rule (Trellis hold time plus an assumed 0.3 ns
    skew). All four seeds of af99a14 fail by 0.192 ns at 7 to 11 block RAM
    inputs each, every one fed from a flip-flop in the tile row just above
    the block RAM row (runs/2026-12-22-hold-count). The floorplan now keeps
    flip-flops that drive block RAM inputs off those rows. Seed 3 with that
    rule meets every clock, setup and hold (worst hold 0.035 ns), and the
    other seeds were not run with it. nextpnr-ecp5 reports no hold slack and
    has no means to fix hold, so hold rests on the project's check alone.
    Pad timing, the 300 MHz paths inside the gearboxes and the receive
    sample point rest on assumed figures in doc/clocks.rst.
11. **SRAM bus turnarounds** rely on assumed SRAM turn-on and turn-off times
    (1.0 and 3.0 ns); the controller inserts one idle cycle at each
    turnaround. The top-level SRAM model has no turn-on or turn-off times, so
    only the park unit benches check contention.
12. **Post rate.** The customer's four host receive pairs carry at most
    14.3 M posts/s against 19.05 M headers/s of the shortest single-packet
    messages. One context alone takes the whole post rate with 16 credits
    (tb_short_post_rate, 14.29 M posts/s).
13. **Lint waivers.** Width extension and truncation, unused signals and
    parameters, and resets both flopped and used as resets are waived in
    mk/lint.mk; per-file waivers are in flow/lint.vlt.
14. **Test gaps.** The `>=` to `>` compare of the match engine's ring move is
    shown equivalent by reasoning and probes only, without a formal proof.
    Byte parity of the source and tag word misses two flips in one byte, and
    the next table's parity an even number of flips in one entry. The reset
    checks on ports whose ready is the consumer's own pop check transfers in
    reset only. Park's free-slot offer stays valid for a few core cycles into
    an SRAM reset. The reset port check of the host queue sees core resets
    only, and its bound of two beats taken while the host link is down
    (interface, section 4.5) is checked by tb_host_tx_reset alone.
15. **Model cuts.** The two-generation protocol check runs without port or
    SRAM loss and the retransmission check with 5 sends, to fit their time;
    doc/protocol_models.rst gives the limits. The walk and sweep of park's
    next-table parity are not model-checked.
