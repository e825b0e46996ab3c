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
checkout) are recorded in runs/2026-12-20-release-1.0. The short top-level
run, the unit tests and the planted faults were taken at commit 65ca290 or
later on main; each run record gives its own commit. Commits after dfac589
change tests, documents and the flow, not the RTL.

### Met

| Target | Figure | Run |
|---|---|---|
| Every clock on the whole device, setup and hold, committed seed and three others | core_clk 85.52, 89.41, 88.29 and 86.06 MHz against 75 on seeds 1 to 4; every other clock met on all four with at least 15% margin; hold slack at least 0.186 ns | runs/2026-12-20-release-1.0 |
| Clock crossings bounded in the routed delays of the committed seed | 1,298 endpoints in 143 groups, 0 faults | runs/2026-12-20-release-1.0 |
| Bitstream from the committed seed, dual SPI | packed from seed 1, 1,782,334 bytes | runs/2026-12-20-release-1.0 |
| Every unit output leaves a register | `make boundaries` passes, in CI | doc/floorplan.rst |
| Pin plan on CABGA554, bank voltages, 7:1 sites, PLL inputs | `make pincheck` passes, 10 planted pin faults caught | runs/io_ring |
| I/O ring risks of the plan (edge clocks, bridge, 94 SRAM pins in IOLOGIC, PLL inputs) | routed on 4 seeds, every clock met | runs/io_ring |
| Protocol models | five checks pass, 0.4 M to 11.6 M states, 9 min 17 s on 3 threads | doc/protocol_models.rst |
| Short top-level run against the reference model | 34 of 34 cases pass, no listed miss (65ca290) | `make tb-short-listed`, doc/verification.rst |
| Both ports at full line rate with a quarter parked | 3.013 and 3.011 Gb/s, 98.1% of link words, 25.7% parked (dfac589) | runs/tb_long |
| Host link worst case (253-byte single-packet messages) | 99.0% of host words busy, 98.6% of bytes in transactions, every message correct (dfac589) | runs/tb_long |
| Header latency measured, 2 us from the pins to the first host write | 1,417 ns at full rate with 25.7% parked, 1,242 ns with single-packet messages (dfac589) | runs/tb_long |
| Line coverage of the RTL | 96.8% of 3,216 points, steer_correct.v covered (dfac589, 90% required) | runs/tb_coverage |
| Netlist smoke test and four-state run | tb-gate passes on the synthesized netlist (27 checks); tb-x passes with sram_addr known (dfac589) | runs/tb_gate, runs/tb_x |
| CI within 20 minutes | `.ci/run` 10 min 43 s in a clean clone with an empty HOME, commit 4983423 (10 min 18 s at f25d0fa with four place-and-route runs on the machine) | `make test` |
| Planted faults in CI | 19 live rows caught, 2 shown equivalent, 3 in the constraints | `make mutants` |
| Out of context: park, ingress, regs, stats, fabric_rx, fabric_tx, host_rx, host_tx | park 121 MHz core, 171 MHz sram; fabric_rx 118 MHz on fab_clk; host_tx 125 MHz on its link clock, 106 MHz core; stats 107 MHz | commit messages of the closure work |

### Open (known issues)

1. **The header latency budget holds on paper by 6 ns only.** Specification
   section 11.2 adds up to 1,994 ns against 2,000 ns, now that steer commits
   a normal request only as host_tx takes its first beat and sets completions
   aside behind a matched header's write. A second earlier matched write
   ahead of a header, or one more register on the header path, breaks it.
   The short cases stay within 2 us (1,248 ns at 7b7950d), but no case
   builds the worst case, and the long cases were not run after the change.
2. **Out-of-context bars missed by two units.** The match engine reaches
   86.41, 94.14 and 96.96 MHz on seeds 1 to 3 against 100 (f8ad598, 85.00,
   96.44 and 96.81 MHz at 5b3f34f). Steer reaches 108.52, 99.30 and
   105.46 MHz (7b7950d, 102.45, 105.72 and 101.15 MHz at 5b3f34f), below the
   110 MHz aimed at. Seed 2 misses by 0.07 ns on the steering pipeline's
   stage S into its result register, the path that was also that seed's
   worst at 5b3f34f. The whole device met 75 MHz on all four seeds before
   these changes and was not placed and routed after them.
3. **A fault found by the review of the pipelined steer is not fixed.** After
   an uncorrectable steering entry is freed while MATCHING and its header is
   resent, two header buffers of one ID wait, and the first match result
   clears both, so the second result is dropped and one packet buffer stays
   taken (design review R1). review_result_tb runs as a listed miss. The
   one-line fix picks the lowest waiting buffer; its timing is not checked.
4. **One host-link-up signal.** host_rx and host_tx each synchronize the host
   link's up state, so in silicon the match engine's credit re-grant and
   host_tx's end of credit discarding can resolve a cycle apart. No lost
   credit follows from the current margins (3 cycles), but both should take
   one synchronized signal (a port on host_tx and one line in lockyer_top).
5. **Area is over the customer's estimate.** Synthesis gives 64,612 LUT sites
   (77.3% of the device) and 192 of 208 EBRs against about 47,500 LUTs: match
   engine 31,900, steer 10,400, fabric_rx 7,400 for two, stats 5,100, host_tx
   4,300. The 16 free EBRs are kept for the payload checksum.
6. **The floorplan is not honoured in full.** The static placer keeps 99.8%
   of the constrained cells in their regions; 69 to 160 cells per run end
   outside, so `make floorplan-check` fails and is not part of the release.
   A flat netlist with the floorplan did not legalise in 35 minutes, so the
   kept hierarchy is used (runs/2026-12-20-flow-comparison).
7. **Hold** is checked only by the project's own script from nextpnr's routed
   minimum delays, with an assumed 0.3 ns skew allowance, because nextpnr-ecp5
   reports no hold slack. Pad timing, the 300 MHz paths inside the gearboxes
   and the receive sample point rest on assumed figures in doc/clocks.rst.
8. **SRAM bus turnarounds** rely on assumed SRAM turn-on and turn-off times
   (1.0 and 3.0 ns); the controller inserts one idle cycle at each turnaround.
   The top-level SRAM model has no turn-on or turn-off times, so only the park
   unit benches check contention.
9. **Post rate.** The customer's four host receive pairs carry at most
   14.3 M posts/s against 19.05 M headers/s of the shortest single-packet
   messages. One context alone now takes the whole post rate with 16 credits
   (tb_short_post_rate, 14.29 M posts/s).
10. **Lint waivers.** Width extension and truncation, unused signals and
    parameters, and resets both flopped and used as resets are waived in
    mk/lint.mk; per-file waivers are in flow/lint.vlt.
11. **Test gaps.** Park's next table has no check bits, so an error that
    points a walk at another chain is not detected; steer stores parity for
    source and tag but never checks it; timer double-bit errors are not
    detected. The match engine's earlier planted fault in the pick
    translation's wrapped compare was planted by hand, not drawn into the
    table, and was not planted again; a `|` to `&` fault in the wrapped range
    compare is caught by match_wrap_tb and the unit bench, a `>=` to `>`
    fault in the ring move is not. The message-done ordering case
    (tb_short_port_disable_done_lost) never failed on the RTL before its fix.
    The first cycle after each reset is shown from the pins only to within a
    few host words (doc/verification.rst).
12. **Model cuts.** The two-generation protocol check runs without port or
    SRAM loss and the retransmission check with 5 sends, to fit their time;
    doc/protocol_models.rst gives the limits.
13. **Credit stalls at full rate.** In tb_long_full_rate each sender waits
    about 1,300 link words on credit and 98.1% of link words carry data,
    against 99.3% in the earlier run with 22.7% parked (runs/tb_long). The
    case reports stalls and does not judge them.
