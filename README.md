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
| `make timing-check` | every clock on all four seeds, and hold at every endpoint by its own launch clocks |
| `make crossings` | every clock crossing with its routed delay against its bound |
| `make bitstream` | the bitstream of the committed seed (dual SPI) |
| `make tb-long` | full line rate on both ports, 25% parked, rates and latency |
| `make tb-soak` | message IDs reused from a pool of 96 through every generation twice, at full rate, with stragglers |
| `make tb-coverage`, `make tb-gate`, `make tb-x` | line coverage, smoke test on the netlist that is placed and routed, four-state run |
| `make release` | whole-design synthesis, then every run above except `make model`, side by side on up to 15 cores, each stage run to its end and reported, logs in build/release |
| `make endpoints`, `make floorplan-check` | failing core_clk endpoints by unit and cause, cells outside their floorplan regions |

Build products go to build/, which may be a link to a cache folder.

## Status

Release 1.0 is commit dfac589 (runs/2026-12-20-release-1.0). Its hold
figures were counted with the launch twice, and under the corrected check
it misses hold by 0.192 ns on all four seeds (runs/2026-12-22-hold-count).
The figures below come from `make release` in a clean clone of e39b6a9
(runs/2026-12-23-release-run-e39b6a9) unless a row names another commit or
run. That run meets every clock, setup and hold, on all four seeds. It
exited 2 only for the listed credit-stall checks of tb_long_full_rate (known
issue 2). Later commits add a test case, its generator and documents, and
change no RTL, constraint or flow file. The run before, at 5dccb66, met every
clock on seeds 1, 3 and 4 (runs/2026-12-22-release-run-5dccb66).

Since release 1.0 the RTL has these fixes. A host_tx reset keeps every
admitted transaction and sends again, whole, every one that had not left the
pins, and host_tx sees the host link through the core's one synchronized
signal, with stale post credits and read data judged by queue position.
Message dones of replays, timer expiries and expired match results wait in a
keeper until a port has sent them. Steer's host engine prepares its next
request while the current one is sent, 2.5 core cycles per short
single-packet message. A payload_len above 256 is a protocol error, register
decode ignores address bits 1:0 and answers zero off the map, counters and
histograms count through a clear, histograms 0 and 1 record, and a host_rx
reset no longer moves HOST_COMMAND_ERRORS. Earlier fixes after release 1.0
(R1, source and tag parity, the timer's distance-3 code, park's next-table
parity and sweep, exact post credits across host link restarts) are in too.
A board reset or URC lock loss now resets host_tx's link half while its
clock is stopped, so the host link answers after a board reset in
operation, and host receive keeps host_tx from starting a transaction while
its link is down, so a host_rx reset under XOFF starts nothing before the
training words. The hold check counts the launch once and judges every
clock, a hook before routing moves block RAM drivers that the placer left
on the rows above block RAM, the gate-level smoke test runs the netlist that
is placed and routed, and every LVDS input is terminated on chip. An early
packet is dropped as park full only when no slot is free, SLOT_LIMIT is
reached or the SRAM domain is in reset: park tells steer while a slot is
free to be offered, steer takes up to sixteen slots ahead (SLOTS_IN_USE
reads 16 at rest) and holds back a data packet until it holds a slot for it,
and steer parks into none of its slots while the SRAM side is down.

### Met

| Target | Figure | Run |
|---|---|---|
| Every clock on the whole device, setup and hold, committed seed and at least one other | all four seeds meet every clock, setup and hold: core_clk 81.95 (seed 1, committed), 83.31, 77.05 and 80.19 MHz against 75, sram_bus_clk 122.20, 134.19, 124.89 and 128.21 MHz against 120, worst hold slack 0.035 ns on each (0.3 ns skew assumed, known issue 11). The pre-route hook moved 52 to 78 block RAM drivers per seed off the rows above block RAM, none left | runs/2026-12-23-release-run-e39b6a9 |
| Clock crossings bounded in the routed delays of the committed seed | 1,384 endpoints in 151 groups, 0 faults | runs/2026-12-23-release-run-e39b6a9 |
| Bitstream from the committed seed, dual SPI | packed from seed 1, 1,856,536 bytes | runs/2026-12-23-release-run-e39b6a9 |
| Every unit output leaves a register | `make boundaries` passes, in CI | doc/floorplan.rst |
| Pin plan on CABGA554, bank voltages, 7:1 sites, PLL inputs, on-chip termination of every LVDS input | `make pincheck` passes, 13 planted pin faults caught | runs/io_ring, runs/2026-12-22-lvds-termination |
| I/O ring risks of the plan (edge clocks, bridge, 94 SRAM pins in IOLOGIC, PLL inputs) | routed on 4 seeds, every clock met | runs/io_ring |
| Protocol models | five checks pass, 0.4 M to 11.6 M states, 9 min 17 s on 3 threads, not run again since af99a14 (the keeper and the kept host queue are not modelled, known issue 16) | doc/protocol_models.rst |
| Short top-level run against the reference model | 52 of 52 cases pass, no listed miss, among them the ten cases of the defects fixed since af99a14, tb_short_board_reset and tb_short_xoff_host_rx_reset, each failing at 7803c39, and the three park-slot cases, each failing at daf93b0 | `make tb-short-listed`, doc/verification.rst, runs/2026-12-22-defect-cases, runs/2026-12-22-host-link-cases, runs/2026-12-23-park-gate |
| Early packets parked while a slot is free, and refused while the SRAM domain is in reset (specification 10.2, interface 4.1) | tb_short_park_burst: ten early packets at XON parked and acknowledged on their first copies (at daf93b0 the tenth was dropped as park full with 47 released slots free); tb_short_park_burst_long: 60 early packets parked from a released chain, PARK_FULL 0 (13 and 15 at daf93b0, 3 and 5 with the slot check removed); tb_short_park_sram_reset: 17 early packets refused in the reset, PARK_LOST 0 and 45 messages complete (PARK_LOST 4 at daf93b0); steer unit bursts of 32 and 24 early packets with a slot offered once in 5 and 16 cycles; park's flag checked every cycle in park_tb | runs/2026-12-23-park-gate |
| Host link worst case (253-byte single-packet messages) | tb_long_single_packet: 2.918 Gb/s per port, 99.2% and 99.3% of link words, host link 98.9% busy, no credit stall, every message correct | runs/tb_long |
| Header latency measured, 2 us from the pins to the first host write | 1,342.9 ns at full rate with a quarter parked (tb_long_full_rate), 1,242.1 ns with single-packet messages, 855.7 ns in 160 back-to-back 4-byte messages (2,174.1 ns at af99a14), 1,557.4 ns in tb_short_latency_worst, the directed worst case of the budget. The budget on paper is open (known issue 1) | runs/tb_long, doc/verification.rst |
| Single-packet message rate | 2.5 core cycles per message of 1 to 16 bytes (30 M/s against 19.05 M/s), 5 at af99a14 (output_tb) | runs/2026-12-22-steer-ahead |
| Message IDs reused through every generation, stragglers never written | tb_soak_id_reuse: 6,972 headers, every ID of 96 through 32 generations twice, 576 stragglers all discarded, none written, 2.960 and 2.958 Gb/s per port, 0 credit-stall words; tb_soak_timer_done passes | runs/tb_soak |
| Memory errors of every stored word detected with a defined outcome | tb_short_memory_errors and tb_short_memory_errors_2 pass: table, bitmap, timer single and double, source and tag parity, park's next table, SRAM | doc/interface.rst, section 6.2 |
| No admitted host transaction lost in a host_tx reset | tb_short_host_tx_reset_kept and _admitted pass (5 and 8 completions read complete with missing writes at af99a14); tb_host_tx_reset, 26 to 36 resets per run | runs/2026-12-22-host-tx-reset, runs/2026-12-22-host-tx-review |
| Message done delivered after both ports were down | tb_short_done_ports_down passes (no done 40 us after both ports were up at af99a14); keeper_tb | runs/2026-12-22-message-done-keeper |
| Board reset in operation, and a host_rx reset under XOFF | tb_short_board_reset: reads answered and 16 post credits per context after 300 ns of board_reset_n (the read of 0x5000 never answered at 7803c39); tb_short_xoff_host_rx_reset: no transaction starts under XOFF in 4 rounds (a write started 590 to 717 words after XOFF at 7803c39); tb_host_tx_power_reset and tb_host_tx_lock_loss | runs/2026-12-22-host-link-cases |
| Post credits exact across host link restarts and a link-up shorter than a core cycle | tb_short_host_link_bounce and tb_short_host_up_pulse pass (every context at 0 credits after the 4th of 12 pulses at af99a14) | doc/verification.rst |
| Line coverage of the RTL | 96.5% of 1,971 points (90% required), without tb_short_park_sram_reset, which came after the run. The count of points is lower than the 3,227 of ff879d6 with the same summary script, and the cause was not traced | runs/tb_coverage, runs/2026-12-23-release-run-e39b6a9 |
| Netlist smoke test and four-state run | tb-gate passes on the netlist that is placed and routed, 27 checks, in 9 min 36 s of the release run including its Verilator build; tb-x passes, no unknown control output or SRAM address after reset | runs/2026-12-23-release-run-e39b6a9 |
| `make release` runs its stages side by side by itself | 74 min 3 s from a clean clone of e39b6a9, with a CI run and a trial route beside it for its first 16 minutes (55 min 23 s at 5dccb66 alone); the simulations ended within 16 minutes of synthesis, the four seeds routed in 2,163 to 2,797 s | runs/2026-12-23-release-run-e39b6a9 |
| CI within 20 minutes | `.ci/run` 11 min 5 s in a clean clone with an empty HOME at 0b138da (15 min 46 s at e39b6a9 with the release run beside it); later commits change only the README | `make test` |
| Planted faults in CI | 31 rows: 29 live rows caught, 3 of them in the constraints, and 2 shown equivalent (e39b6a9); M41 to M43 lie on the park-slot check's new lines | `make mutants` |
| Out of context (a third above each clock) | steer 108.65, 104.19, 102.50 MHz on seeds 1 to 3 with the keeper, the ahead register and the park-slot check (e39b6a9); park 107.71 MHz core and 177.81 MHz sram_clk (e39b6a9); host_tx 106.06, 119.59, 117.65 MHz core and at least 131.15 MHz host_tx_clk (5dccb66); stats 107.54 MHz; fabric_rx 116.50 MHz on fab_clk; fabric_tx 176.96 MHz core, 161.03 MHz fab_clk | runs/2026-12-23-park-gate, commit messages, runs/ |

### Open (known issues)

1. **The header latency budget does not hold on paper.** Specification
   section 11.2 adds up to 2,071 ns against 2,000 ns. Steer now commits a
   write of two beats or more only as host_tx takes its first beat, which
   brought the sum from 2,351 to 2,071 ns, but a one-beat
   write and a completion still commit as they enter steer's output
   register, and host_tx admits an event while a matched write's first beat
   waits for room (design review row Q2). Setting completions aside in
   steer and the Q2 fix in host_tx would give 1,993.6 ns; neither is done.
   Three attempts are recorded (admission at host_tx's take, steer's
   commitment at the take, steer's ahead register with the take rule for
   longer writes). Every measured header is within 2 us: 855.7 ns in 160
   back-to-back 4-byte single-packet messages, 1,342.9 ns at full rate with
   a quarter parked and 1,557.4 ns in tb_short_latency_worst.
2. **Credit stalls at full rate with a quarter parked.** tb_long_full_rate
   fails on any credit stall in its window and below 3.067 Gb/s per port
   (specification, section 11.1): at e39b6a9, as at 5dccb66 and 0b1857b, each port carries 3.026 and 3.025 Gb/s with 1,289 and 1,297 credit-stall words. While the host link is
   saturated in a replay burst, the ingress's alternation of data and
   replays leaves each port about 15 of the 25.5 flits/us that arrive. Three
   attempts missed: data ahead of replays deadlocked through steer's packet
   buffers, a three-way rotation halved the stalls, and arrivals first with
   the ingress counting steer's buffers met the rate with no stall but timed
   out messages in tb_short_reset_sram (runs/2026-12-21-credit-stalls,
   runs/2026-12-21-ingress-rotation, runs/2026-12-21-arrivals-first).
   Single-packet messages of 1 to 4 bytes showed 82 and 96 stalled words in
   a 400-message run before steer's ahead register, not measured since.
3. **Message dones are not protected on the wire.** The fabric transmit
   messages carry no check code, so a bit error in a message done on a port
   that is the only one able to send loses it for good, and the sender
   never learns that the ID is free (design review row K2, specification
   section 4 gives the limit). A done is repeated to the sender when both
   ports can send, and DONE_SENT counts both copies. The keeper is not
   model-checked.
4. **A port is marked up before its lanes align**, and a returning clock
   that is fast, at any rate, can bring a port up (specification, section
   2.2). The keeper allows for the first, and nothing else depends on it.
5. **Park's sweep can free a slot in use after two independent memory
   errors (design review N1).** A second bad entry behind a break keeps its
   slot without a count (N2), and an upset in a table group's address
   register can change several bits of an entry (N3).
6. **Area is over the customer's estimate.** Synthesis at e39b6a9 gives 68,249 LUT sites (81.6% of the device) and 198 of 208 EBRs against about 47,500 LUTs: match engine 31,944, steer 12,149, fabric_rx 7,458 for two, stats 5,768, host_tx 4,663, park 2,963. The histograms' start
   RAM took 4 EBRs, so the payload checksum, which needs about 16, no longer
   fits in the EBRs left.
7. **The payload checksum is not in this repository.** A design for it was
   written, reviewed and model-checked on an earlier RTL, but it was not
   merged, and completion bytes b16 to b19 stay zero.
8. **The timer's start epoch has 14 bits.** TIMEOUT takes at most 16,383
   epochs (1.79 s). The epoch runs on while both ports are down and the
   keeper is full, so such messages can time out up to 1.79 s late
   (specification, section 4).
9. **Histogram 0 has a resolution of 256 core cycles** and wraps after
   131,072 cycles (1.75 ms), and its start RAM has no check bits
   (interface, section 3.7).
10. **The floorplan is not honoured in full.** The static placer keeps most
    constrained cells in their regions but not every one, so `make
    floorplan-check` fails and is not part of the release.
11. **Hold and pad timing rest on assumed figures.** Hold is met on all
    four seeds of the run at e39b6a9 with a worst slack of 0.035 ns, after the
    pre-route hook moved 52 to 78 block RAM drivers per seed off the rows
    just above the block RAM rows, where the static placer had left them
    against the floorplan's rule (at 0b1857b three seeds missed hold there
    by 0.192 ns). A driver fed from a carry chain or RAM cannot be moved by
    the hook and is left to the timing check. None was on those rows in
    that run. nextpnr-ecp5 reports no hold slack for the global clocks and
    cannot fix hold, so hold rests on the project's check of the routed
    minimum arrivals against the Trellis hold time and an assumed 0.3 ns
    skew. Pad timing, the 300 MHz
    paths inside the gearboxes, the receive sample point and the transmit
    lane-to-clock skew rest on assumed figures in doc/clocks.rst, and host
    transmit lanes 6 to 11 arrive with 0.100 ns (assumed) more skew than
    the project's own receive budget allows. A raw pin clock reaches the
    clock monitor's counter on general routing, and nextpnr's own hold
    check failed it once in a trial route (runs/2026-12-22-trial-routes).
12. **SRAM bus turnarounds** rely on assumed SRAM turn-on and turn-off times
    (1.0 and 3.0 ns); the controller inserts one idle cycle at each
    turnaround. The top-level SRAM model has no turn-on or turn-off times, so
    only the park unit benches check contention.
13. **Post rate.** The customer's four host receive pairs carry at most
    14.3 M posts/s against 19.05 M headers/s of the shortest single-packet
    messages. One context alone takes the whole post rate with 16 credits
    (tb_short_post_rate, 14.29 M posts/s). A post waiting for the tail of a
    context whose headers take every slot of the match engine has no bound
    on its wait (specification, section 9.3).
14. **Lint waivers.** Width extension and truncation, unused signals and
    parameters, and resets both flopped and used as resets are waived in
    mk/lint.mk; per-file waivers are in flow/lint.vlt.
15. **Test gaps.** The `>=` to `>` compare of the match engine's ring move is
    shown equivalent by reasoning and probes only. Byte parity of the source
    and tag word misses two flips in one byte, and the next table's parity
    an even number of flips in one entry. The reset checks on ports whose
    ready is the consumer's own pop check transfers in reset only. Park's
    free-slot offer stays valid for a few core cycles into an SRAM reset.
    The host queue's reset port check sees core resets only, and its bound
    of two beats while the host link is down is checked by tb_host_tx_reset
    alone, which drives no register read data. tb_short_host_up_pulse
    depends on the clock phases of its seed (one of 12 pulses splits the
    synchronizers at af99a14). The keeper's 14-of-16 in-flight margin and
    the slower port's 1.49 us against the 1.7 us wait are argued, not
    asserted. host_tx's room-flag registers are shown equal to the
    expressions they replace by simulation only. The queue's own room
    check is never exercised, because the byte admission keeps the queue
    below its entry limit, so a planted fault that ignores it is not caught.
    tb_short_board_reset sends no fabric traffic and asserts the board reset
    only once the host has nothing in flight, and the testbench's stand-in
    device ignores the board reset. That host_tx's link half is reset only
    after the divider has stopped its clock rests on the two core cycles by
    which host_tx delays the gearing reset, because the simulation models
    stop the divided clock at once. A host clock stop with XOFF held was not
    run; it resets host_rx as a SOFT_RESET write does. tb_short_park_burst
    sends ten early packets, which steer's queue of sixteen holds without the
    slot check, so tb_short_park_burst_long and the steer unit bench carry the
    check. tb_short_park_burst_long and tb_short_park_sram_reset reach their
    bursts through the depths of the host queue and steer's priority queue and
    fixed delays: a change there makes their set-up reads fail, and a park
    slower than one packet in five cycles would leave the long case passing
    without testing the check. In tb_short_park_sram_reset 17 of the 32 early
    packets fall in the reset, and its checks of PARKED plus PARK_FULL and of
    duplicates were never seen to fail. The steer unit benches drive
    park_slots_free combinationally and tie park_sram_up high, so steer's
    SRAM-side rule is tested at the top level only.
16. **Model cuts.** The two-generation protocol check runs without port or
    SRAM loss and the retransmission check with 5 sends, to fit their time;
    doc/protocol_models.rst gives the limits. The walk and sweep of park's
    next-table parity, the message-done keeper and the host queue kept
    through a host_tx reset are not model-checked, nor park's offer rate
    and steer's park-slot check, which the pipeline model cannot reach with
    its two slots.
17. **SLOT_LIMIT does not bound the slots steer already holds.** Steer takes
    up to sixteen free slots ahead, and they count in SLOTS_IN_USE, so a
    SLOT_LIMIT written while SLOTS_IN_USE is S bounds the parked packets at
    the larger of the limit and S; a limit below 16 written at rest takes
    effect only after 16 parks (interface, section 3.4; design review row
    P2). The reference model takes a written limit as exact, and no case
    writes SLOT_LIMIT. The slot check also holds back data packets that will
    not park while parks have drawn steer's queue down, which costs only in
    bursts above line rate (specification, section 10.2).
