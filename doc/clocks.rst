..
   ----------------------------------------------------------------------------
   clocks.rst  Clock and reset plan of the image
   ----------------------------------------------------------------------------

======================
Clock and Reset Plan
======================

1 Design
========

The image has six clock domains and three small pin-clock domains. All four
PLLs of the device are used. The upper-left, lower-left and lower-right PLLs
each recover the 300 MHz edge clock of one receive link from its forwarded
85.714 MHz clock. The upper-right PLL takes the 100 MHz board reference and
gives the host transmit edge clock, the core clock, the SRAM bus clock and
the SRAM capture clock. Every 7:1 link divides its edge clock by 3.5 in a
CLKDIVF to get its 85.714 MHz word clock. The fabric and host receive clocks
drift against each other and against the reference, so every crossing between
them is asynchronous.

The clocks are given in the following table. Where a planned clock name is
also the name of a pin, the RTL uses the name in the third column.

================ ============ ================== ============================================
Clock            Frequency    io_ring port       Source
================ ============ ================== ============================================
fab0_eclk        300 MHz      (internal)         ULC PLL CLKOP, ECLKSYNCB in bank 7
fab0_clk         85.714 MHz   fab0_clk           CLKDIVF 3.5 of fab0_eclk
fab1_eclk        300 MHz      (internal)         LLC PLL CLKOP, left ECLKBRIDGECS, ECLKSYNCB
fab1_clk         85.714 MHz   fab1_clk           CLKDIVF 3.5 of fab1_eclk
host_tx_eclk     300 MHz      (internal)         URC PLL CLKOP, one ECLKSYNCB in bank 2 and one in bank 3
host_tx_clk      85.714 MHz   host_tx_link_clk   CLKDIVF 3.5 of the bank 3 host_tx_eclk
core_clk         75 MHz       core_clk           URC PLL CLKOS
sram_clk         120 MHz      sram_bus_clk       URC PLL CLKOS2
sram_capture_clk 120 MHz      (internal)         URC PLL CLKOS3, 270 degrees after sram_bus_clk
host_rx_eclk     300 MHz      (internal)         LRC PLL CLKOP, ECLKSYNCB in bank 3
host_rx_clk      85.714 MHz   host_rx_link_clk   CLKDIVF 3.5 of host_rx_eclk
pin clocks       85.714 MHz   (internal)         fab0_rx_clk, fab1_rx_clk and host_rx_clk pins
================ ============ ================== ============================================

2 PLLs
======

2.1 Settings
------------

The PLL settings are given in the following table. Every PLL uses internal
feedback from CLKOP (FEEDBK_PATH INT_OP), so the VCO runs at the input
frequency times CLKFB_DIV x CLKOP_DIV / CLKI_DIV. The phase-detector inputs
are 42.857 MHz and 100 MHz, and every VCO runs at 600 MHz.

======= ============= ======== ========= ======= ===== ====== ====== ===========
PLL     Input         CLKI_DIV CLKFB_DIV Output  DIV   CPHASE FPHASE Frequency
======= ============= ======== ========= ======= ===== ====== ====== ===========
ULC     fab0_rx_clk   2        7         CLKOP   2     1      4      300 MHz
LLC     fab1_rx_clk   2        7         CLKOP   2     1      4      300 MHz
LRC     host_rx_clk   2        7         CLKOP   2     1      4      300 MHz
URC     ref_clk       1        3         CLKOP   2     1      0      300 MHz
                                         CLKOS   8     7      0      75 MHz
                                         CLKOS2  5     4      0      120 MHz
                                         CLKOS3  5     7      6      120 MHz
======= ============= ======== ========= ======= ===== ====== ====== ===========

An output is at 0 degrees when CPHASE is DIV - 1 and FPHASE is 0. Each CPHASE
step adds one VCO cycle (1.667 ns) and each FPHASE step an eighth of one
(0.208 ns). The receive PLLs put their edge clock 4 FPHASE steps (0.833 ns,
half a bit) after the forwarded clock edges, so the gearboxes sample the
middle of each bit. CLKOS3 is 3 CPHASE and 6 FPHASE steps (6.25 ns, 270
degrees) after CLKOS2, so the capture clock leads sram_bus_clk by 2.08 ns.

2.2 Lock and loss of input
--------------------------

Each receive PLL is reset by the start-up sequence of its link (section 3.2)
while the core holds the link's restart input high. The URC PLL is reset by
the board reset through ref_pll_reset. When a forwarded clock stops, its PLL
keeps running off frequency and drops LOCK, which is why the clock monitor
counts the pin itself (section 4).

3 Edge clocks and dividers
==========================

3.1 Placement
-------------

nextpnr-ecp5 gives a CLKDIVF the index of the edge clock that drives it, and
each side of the device has one CLKDIVF of each index. The two links of each
side therefore use different edge clock indices, as given in the following
table from the I/O ring run.

=========== ================ ===================== =================
Link        Edge clock       ECLKSYNCB             CLKDIVF
=========== ================ ===================== =================
fabric 0    bank 7 ECLK0     ECLKSYNC0_BK7         left CLKDIV0
fabric 1    bank 6 ECLK1     bridge BRGECLKSYNC1   left CLKDIV1
host rx     bank 3 ECLK0     ECLKSYNC0_BK3         right CLKDIV0
host tx     bank 2 ECLK0 and ECLKSYNC0_BK2 and     right CLKDIV1
            bank 3 ECLK1     ECLKSYNC1_BK3
=========== ================ ===================== =================

Fabric port 1 reaches its ECLKSYNCB through the left edge clock bridge,
because nextpnr assigns the bridged clock ECLK1. The host transmit divider
takes the bank 3 edge clock, because bank 3 also holds the host receive edge
clock, so the two right-side dividers always get different indices. Both host
transmit ECLKSYNCBs share one STOP, so the gearboxes of both banks start on
the same edge clock cycle.

3.2 Start-up sequence
---------------------

Each link has a start-up sequence (io_gear_start) on core_clk, reset by the
core reset. The host transmit sequence is reset by the power reset (board
reset or URC lock loss) instead, so a host_tx or core reset leaves the host
transmit clock running and the pins carry training words throughout. A restart
would send two words with the clock lane low from the cleared gearboxes. The
steps are given in the following table.

==== ========================================= ==================================
Step State                                      Leaves when
==== ========================================= ==================================
1    PLL in reset, edge clock stopped,          16 cycles have passed and restart
     CLKDIVF and gearboxes in reset             is low
2    PLL running                                LOCK, through two flip-flops, has
                                                been high for 16 cycles
3    edge clock stopped, gearing in reset       8 cycles
4    gearing out of reset, edge clock stopped   8 cycles
5    edge clock running                         8 cycles, then ready is raised
6    running, ready high                        LOCK falls (back to step 2) or
                                                restart rises (back to step 1)
==== ========================================= ==================================

The host transmit sequence has no PLL of its own to reset and takes the URC
lock instead. Because the gearing leaves reset while its edge clock is
stopped, the release of the gearbox reset is not a timed path. The same holds
for the falling-edge word and ALIGNWD registers of section 5.1, which take
the gearbox reset.

4 Clock monitors
================

Each forwarded clock pin also clocks a 3-bit counter ahead of its PLL. The I/O
ring run shows that the pin reaches both the PLL input and these flip-flops. The
counter's most significant bit (fab0_rx_clk_toggle, fab1_rx_clk_toggle,
host_rx_clk_toggle) runs at 85.714 / 8 MHz, and the core samples it through
two flip-flops. The counters are reset only by the board reset. The decision
rules of the monitor are given in the specification, section 2.2.

5 Link timing
=============

5.1 Word and bit order
----------------------

Every lane carries 7 bits per word clock cycle at 600 Mb/s, bit 6 first. The
I/O ring connects bit 6 of a lane to Q0 of its IDDR71B and D0 of its ODDR71B,
which the project's models take as the first bit in time. Each ALIGNWD pulse
moves the word boundary by two bits, so seven pulses pass every position once.
ALIGNWD and the transmit words are retimed on the falling edge of the word
clock inside io_ring, which keeps the one-cycle latency and avoids a hold
failure at the IOLOGIC inputs. The forwarded transmit clock lane sends
1100011: 4 bits high and 3 low, rising at the start of bit 1.

5.2 Receive sample point
------------------------

The edge clock samples 0.833 ns after each bit edge of the forwarded clock, in
the middle of a 1.667 ns bit. The budget is given in the following table. Its
figures are assumed, pending the board and the data sheet's 7:1 receive
parameters.

==================================================== ==========
Item                                                 Time
==================================================== ==========
Bit time at 600 Mb/s                                 1.667 ns
Lane-to-clock skew at the pins (assumed)             0.200 ns
Edge clock insertion not compensated by the PLL      0.300 ns
(assumed)
PLL output jitter (assumed)                          0.150 ns
Gearbox setup and hold window (assumed)              0.400 ns
Margin                                               0.617 ns
==================================================== ==========

The PLL's feedback is internal, so the edge clock insertion delay shifts the
sample point. If the board shows the point off centre, CLKOP_FPHASE of the
receive PLLs is the setting to change. Dynamic phase adjustment is not used.

5.3 Transmit lane-to-clock skew
-------------------------------

Every transmit link sends its forwarded clock and its data lanes from ODDR71B
cells on one edge clock, so at the pins each data transition falls on a bit
boundary of the clock lane, offset only by the skew between the cells. The
host transmit clock and lanes 0 to 5 are serialized in bank 2 and lanes 6 to
11 in bank 3, on the two edge clocks of section 3.1, so those six lanes add
the skew between the edge clocks of the two banks. The peer is taken to
sample as the receive side of section 5.2 does, and for the host bridge ASIC
those receive figures are assumed too. The budget is given in the following
table. Its figures are assumed, pending the board, the host bridge ASIC's
receive parameters and the 7:1 transmit parameters of the ECP5 and ECP5-5G
Family Data Sheet, section External Switching Characteristics.

====================================================== ========== ========== ==========
Item                                                   Fabric     Host lanes Host lanes
                                                       ports      0 to 5     6 to 11
====================================================== ========== ========== ==========
Bit time at 600 Mb/s                                   1.667 ns   1.667 ns   1.667 ns
ODDR71B data to clock lane, one edge clock (assumed)   0.150 ns   0.150 ns   0.150 ns
Edge clock of bank 3 against bank 2 (assumed)          none       none       0.100 ns
Lane-to-clock skew at the transmit pins                0.150 ns   0.150 ns   0.250 ns
Board trace mismatch (assumed)                         0.050 ns   0.050 ns   0.050 ns
Lane-to-clock skew at the peer's pins                  0.200 ns   0.200 ns   0.300 ns
Peer's insertion, jitter and window (section 5.2)      0.850 ns   0.850 ns   0.850 ns
Margin at the peer's sample point                      0.617 ns   0.617 ns   0.517 ns
====================================================== ========== ========== ==========

The fabric ports arrive at the peer with the 0.200 ns that section 5.2
assumes. Host lanes 6 to 11 arrive with 0.100 ns more, which the host bridge
ASIC's receiver must allow.

6 SRAM timing
=============

6.1 Clocks at the pins
----------------------

Address, WE_N and the forwarded clock leave IOLOGIC registers on
sram_bus_clk. The forwarded clock is inverted (ODDRX1F with D0 = 0 and D1 =
1), so the parts sample address and WE_N in the middle of their cycle. DQ
leaves and enters IOLOGIC registers on the capture clock, because one IOLOGIC
has a single clock for its input, output and tristate registers.

6.2 Budget
----------

The assumed figures of the budget are given in the following table.

================================================= ========
Item (assumed)                                    Time
================================================= ========
FPGA clock to pad, IOLOGIC register, LVCMOS33      3.0 ns
Board flight, each way                             0.5 ns
SRAM clock to output (tCO)                         3.2 ns
SRAM output hold (tDOH)                            1.3 ns
SRAM setup and hold (ts, th)                       1.4 and 0.4 ns
FPGA input register setup and hold at the pad      0.5 and 0.5 ns
================================================= ========

Times below are measured from the sram_bus_clk edge E1 at which the address
leaves its IOLOGIC register. The SRAM clock edge that takes the address
arrives at E1 + 4.17 + 3.0 + 0.5 = E1 + 7.67 ns, and the resulting margins
are given in the following table.

=================================== ============================= ===========
Path                                Window                        Margins
=================================== ============================= ===========
Address and WE_N at the SRAM        launched 4.17 ns before the   2.77 ns setup,
                                    SRAM edge                     3.77 ns hold
Write data at the SRAM              launched 6.25 ns before the   4.85 ns setup,
                                    SRAM edge                     1.68 ns hold
Read data at the FPGA pins          E1 + 19.70 to E1 + 26.13 ns,  2.72 ns setup,
                                    captured at E1 + 22.92 ns     2.71 ns hold
=================================== ============================= ===========

The read window opens one SRAM edge later plus tCO and the two flights, and
closes one further edge later plus tDOH. The capture edge at 3 x 8.33 - 2.08
= 22.92 ns sits in its middle, which is why the capture clock is at 270
degrees.

6.3 Latency seen by the controller
----------------------------------

A command is issued at the sram_bus_clk edge E0 that loads sram_bus_addr and
sram_bus_we_n. Write data is loaded into sram_bus_dq_out and sram_bus_dq_oe
two edges later (E2). Read data is captured at E4 - 2.08 ns, moved to a
falling capture edge register and to a sram_bus_clk register at E5, and is
sampled by the controller at E6, six edges after the command. The I/O ring
testbench checks this latency with the SRAM delays of section 6.2 lumped into
its SRAM model (read data from 7.2 ns after the SRAM edge to 5.3 ns after the
next). A simulation without those delays samples the wrong word.

The SRAM IOLOGIC registers have no reset and sample their inputs every cycle.
The controller clears sram_bus_addr at the power-up reset only (its initial
value is the same zero that configuration gives every flip-flop), so the
address is known from the first cycle and stays put through a reset of the
SRAM domain. The controller must keep sram_bus_we_n high and sram_bus_addr
stable through its own reset, drive every one of these inputs straight from a flip-flop, and
keep the nine sram_bus_dq_oe flip-flops from being merged, because the write
crossing has 6.25 ns (section 7).

6.4 Bus turnaround
------------------

CE_N and OE_N are tied on the board, so every cycle is a command and the parts
drive DQ for every read. At a read followed by a write the parts drive until
tCHZ after their edge (3.0 ns, assumed), and at a write followed by a read
they start driving tCLZ after their edge (1.0 ns, assumed), while the FPGA
drives for exactly one capture clock cycle. With the capture clock at 270
degrees the FPGA starts driving 2.08 ns after the SRAM edge before the write's
data edge and stops 2.08 ns after the data edge. Placed next to each other, a
read and a write would overlap the drivers for up to 0.9 ns at a read-to-write
turnaround and 1.1 ns at a write-to-read turnaround. Any other phase moves the
overlap between the two cases, and their sum stays tCHZ - tCLZ.

The controller therefore separates every write from a read by one turnaround
cycle in which nobody drives DQ (Receive-Steering Image Specification, section
10.1). The driver windows, measured from the SRAM edge E at which the first
command's data is taken, are given in the following table.

==================== ===================================== ==================================== =========
Commands             First driver off                      Second driver on                     Gap
==================== ===================================== ==================================== =========
read, turnaround,    parts at E + tCHZ = E + 3.00 ns       FPGA at E + 8.33 + 2.08 = E + 10.42  7.42 ns
write
write, turnaround,   FPGA at E + 2.08 ns                   parts at E + 8.33 + tCLZ = E + 9.33  7.25 ns
read
==================== ===================================== ==================================== =========

The turnaround cycle adds 8.33 ns to each gap, and without it the gaps are
-0.92 and -1.08 ns. One cycle therefore suffices for any tCLZ and for tCHZ
below 10.4 ns, and the 0.5 ns board flight each way takes less than a tenth of
the gap. The park unit testbenches check at the pins that the FPGA's drivers
and the parts' are never on together, using these turn-on and turn-off
figures, and that no driven write is issued next to a read.

7 Clock crossings
=================

Every crossing of the image and its synchronizer is given in the following
table. The routed delay of each is checked against its bound by the flow's
crossing check, and the two SRAM phase crossings also by the I/O ring run.

====================================== ========================= ====================================================
Crossing                               Direction                 Synchronizer
====================================== ========================= ====================================================
Fabric receive header and data FIFOs   fab0/fab1 to core         async_fifo, Gray pointers through two flip-flops,
                                                                 write pointer committed at a good end word
Credits (flits freed)                  core to fab0/fab1         async_fifo read pointer, Gray, two flip-flops
Acknowledgments and message-done       core to fab0/fab1         async_fifo acknowledgment queue
Kept message dones                     core to fab0/fab1         async_fifo kept queue in LUT RAM
Kept message dones sent                fab0/fab1 to core         Gray count through sync_gray
Link event counts, expected sequence   fab0/fab1 to core         sync_event, Gray count through sync_gray
Link levels (aligned, granted, up)     fab0/fab1 and core        level through sync_bit into the receiving domain,
                                                                 the transmit link's sending state among them
Host transmit queue                    core to host_tx           async_fifo, released read pointer to the write side,
                                                                 bytes sent through sync_gray
Host receive commands                  host_rx to core           async_fifo
Host link up                           host_rx to core, host_tx  sync_bit, once into core_clk in host_rx for host_tx,
                                                                 the match engine and the status register, then
                                                                 host_tx's count of its changes into host_tx_clk for
                                                                 the packer through sync_gray
Host queue stale position              core to host_tx           sync_gray, stepping one entry per core cycle. The
                                                                 packer sees a link-up at least 78.3 ns after the
                                                                 position's last step (5 core cycles and one
                                                                 host_tx_clk cycle), and the step reaches its stale
                                                                 flags within 5 host_tx_clk cycles, 58.3 ns
Host link events and levels            host_rx and host_tx       sync_event and sync_bit into the receiving domain
Back-pressure (XOFF/XON)               host_rx to core           level through sync_bit
Transmit stop (XOFF or link down)      host_rx to host_tx        level through sync_bit, one host_rx_clk register
                                                                 that is also set while host receive's link is down
SRAM write data and read commands      core to sram              park_async_fifo, Gray pointers through park_sync,
                                                                 LUT RAM read only at entries the pointers show
SRAM read status                       sram to core              park_async_fifo, as above
Park frame RAM                         sram to core              read only after the frame's status has crossed
                                                                 the status FIFO, written again only after release
Park completion count                  sram to core              Gray count through park_sync
Park handshake (down, cleared, held)   core and sram             level through park_sync
SRAM reset request                     core to sram              core_clk register, sync_bit and park_sync
SRAM write data and enables            sram_bus_clk to capture   fixed PLL phase, 6.25 ns routed bound
SRAM read data                         capture to sram_bus_clk   falling-edge register, fixed phase, 6.25 ns bound
Clock monitor toggles                  pin clocks to core        sync_bit, two flip-flops
PLL lock, link ready, lock status      PLL and core to core      sync_bit inside io_gear_start and ahead of the
                                                                 status register, ready in core_clk
Domain resets seen by the registers    all to core               sync_bit
Gearing reset                          core to link clocks       gearboxes, falling-edge word and ALIGNWD registers
                                                                 released while the edge clock is stopped, 106.6 ns
                                                                 routed bound
Domain resets                          board and core to all     sync_reset, asserted at once, released through two
                                                                 flip-flops of the domain (fab0_clk and fab1_clk for
                                                                 the link halves, sram_clk for the board reset)
Core reset of host_tx's link half      core to host_tx           sync_bit, asserted and released through two
                                                                 flip-flops of host_tx_clk, both set by the host
                                                                 transmit gearing reset, two core cycles late,
                                                                 while host_tx_clk is stopped (section 8), untimed
====================================== ========================= ====================================================

8 Resets
========

Every domain has an active-high reset, asserted asynchronously and released
through two flip-flops of its own clock (sync_reset). host_tx's link half takes
the host_tx reset and the core reset through two flip-flops of host_tx_clk
each (sync_bit) instead, so that both act just after a rising edge
(Receive-Steering Image Specification, section 6.5). A power reset stops
host_tx_clk (section 3.2) and the core reset ends before it returns, so the
two flip-flops of the core reset are also set asynchronously by the host
transmit gearing reset. host_tx takes that reset through two core_clk
registers, so it sets them two core cycles (26.7 ns) after the divider's own
reset has stopped the clock and releases them two core cycles after the
gearing leaves reset, 6 cycles before the edge clock restarts. They start set
too. The link half is therefore reset while host_tx_clk is stopped, at
power-up, after a board reset and after a URC lock loss, and holds the reset
for the first two edges after the clock returns. A core soft reset, which
leaves the clock running, reaches it through the two flip-flops alone. The
preset's assertion and release are not timed paths, because the clock is
stopped at both. The output word takes both as synchronous resets, the
released pointer and the bytes sent take the host_tx reset as a synchronous
term, and the read side of the host queue restarts on it synchronously. The
packer, the chunk queue and the release list are reset asynchronously from
those flip-flops through a sync_reset, and nextpnr does not time that fan-out.
No result depends on when it arrives, because the synchronous terms hold the
output word at training, stop the release and freeze the byte count from the
edge after the reset is raised, and they stay raised for at least two cycles
after the asynchronous reset is released. The causes and effects
of each domain's reset, and the port reset handshake, are given in the
Receive-Steering Image Interface, sections 4.1 and 4.2. The I/O ring adds the
resets given in the following table.

================== =============== ==================================================
Reset              Domain          Source
================== =============== ==================================================
board_reset        asynchronous    board_reset_n pin, inverted in io_ring
URC PLL RST        none            ref_pll_reset, driven from the board reset
receive PLL RST    none            start-up sequence, held while restart is high
gearing reset      link clocks     start-up sequence, released with the edge clock
                                   stopped
pin counters       pin clocks      board reset only
io_gear_start      core_clk        core_reset input, host transmit power_reset
================== =============== ==================================================

9 Simulation models
===================

The project's models of the ECP5 primitives are in sim/ecp5 and run in
Verilator 5 with --timing and in Icarus. Each model file sets a timescale of
1 ns / 1 ps, so Verilator needs --timescale 1ns/1ps for files without one.
The models and their limits are given in the following table.

============ ==================================================================
Model        Behaviour and limits
============ ==================================================================
EHXPLLL      Measures the input period and places every output edge on a grid
             anchored to input edges, with the CPHASE and FPHASE offsets, so
             the outputs follow a drifting input without slipping. Outputs
             start after SIM_LOCK_CYCLES (64) input periods within 1% and LOCK
             rises one anchor later, within 72 input cycles. A missing input
             edge drops LOCK within two periods, and the outputs run on 10%
             slow. RST (and STDBY when enabled) stops the outputs. The dynamic
             phase ports, CLKFB and the USERCLOCK feedback are not modelled.
ECLKSYNCB    STOP takes effect while the clock is low, so no pulse is cut.
CLKDIVF      DIV 2.0 and 3.5, starting on the first rising edge after RST;
             3.5 gives 4 half periods high and 3 low.
ECLKBRIDGECS A multiplexer on SEL.
IDDR71B      Samples on both edge clock edges, Q0 first in time, slips two
             bits per ALIGNWD rising edge sampled on SCLK.
ODDR71B      Sends D0 first, from the second word after RST.
ODDRX1F      D0 in the high half of SCLK, D1 in the low half.
IFS1P3DX     Register with clock enable and asynchronous clear.
OFS1P3DX     As IFS1P3DX.
OFS1P3BX     Register with asynchronous preset, starting at 1.
BB           Tristate buffer.
DCCA         CE taken while the clock is low.
============ ==================================================================

The bit order and the ALIGNWD step follow the vendor's description of the
7:1 gearing and have not been compared with silicon. The models have no pad
or clock insertion delay.

10 Hold
=======

nextpnr-ecp5 gives every global clock network zero delay and reports no hold
slack, so hold is judged by the flow's timing check (``make timing-check``)
from the minimum arrival times of nextpnr's detailed timing report. The
minimum arrival at an endpoint is counted from the launching clock edge and
already holds the launching cell's clock-to-output. The hold slack is that
arrival minus the largest hold time of the endpoint's cell family in the
Trellis speed 7 database, minus 0.3 ns of assumed skew between two registers
of one clock. The skew is assumed because the tools model none.

The hold times and the smallest arrival that meets each are given in the
following table.

============ ============================= ========= ==================
Family       Endpoints                     Hold      Arrival needed
============ ============================= ========= ==================
SLOGICB      flip-flops                    0.269 ns  0.569 ns
SDPRAME      LUT RAM write ports           0.320 ns  0.620 ns
DP16KD       block RAM inputs              0.357 ns  0.657 ns
IOLOGIC      I/O registers                 0.285 ns  0.585 ns
============ ============================= ========= ==================

nextpnr's report names only one launch clock per net, so the check finds the
launch clocks of every endpoint from its cone in the routed netlist, back
through LUTs and LUT RAM reads to the registers and block RAMs. An endpoint
that its own clock reaches is judged on its smallest arrival. A path
launched only on the other edge of the endpoint's clock, such as the falling
edge registers in front of ODDR71B, is judged with half a period added. A
clock with same-clock paths but no hold result fails the check.

nextpnr-ecp5 0.11.1 has no option that fixes or avoids hold. Its router
minimizes delay, its SDC reader takes only create_clock and
set_false_path, and it prints hold violations of its own model (with the
hold time of each pin and no skew) only when it finds one.

The shortest paths of the image are block RAM inputs fed straight from a
flip-flop in the tile row just above the block RAM row, within two columns.
They arrive 0.465 ns after the clock edge (0.378 ns clock-to-output and a
0.087 ns route), 0.192 ns short of the 0.657 ns that a DP16KD input needs.
The floorplan (``flow/floorplan.py``) therefore keeps every flip-flop that
drives a block RAM input other than its clock off rows 21, 45, 69 and 81,
the rows just above the block RAM rows. On four seeds of one netlist, every
other placement of such a flip-flop arrived at 0.692 ns or later. The static
placer does not honour every region in full, so the timing check stays the
judge.
