..
   ----------------------------------------------------------------------------
   pinout.rst  Pin and bank plan of the LFE5U-85F CABGA554
   ----------------------------------------------------------------------------

===================
Pin and Bank Plan
===================

1 Design
========

The image uses 171 user pins of the LFE5U-85F in the CABGA554 package, plus
three pins and the dedicated clock pin of the configuration flash. Each fabric port takes one bank of the
left side, the host link takes the two banks of the right side, and the SRAM
bus takes the top and bottom banks. The board supplies the left and right
banks at 2.5 V and the top and bottom banks at 3.3 V.

Every pin site, I/O standard and clock input frequency is given in the LPF
(``constraints/lockyer.lpf``). The planned bank and cell of every port is given
in the pin table (``constraints/pins.tsv``). The pin check
(``scripts/check_pins.py``, run by ``make pincheck``) compares both with the
Trellis package database and with the port list of the I/O ring, and fails on
any difference. Section 5 lists its rules.

2 Bank budget
=============

The banks of the package, their supplies and their use are given in the
following table. The pin counts per bank are taken from the Trellis database
for the CABGA554 package.

==== ============ ===== ====== ==== =========================================================
Bank Side         Pins  VCCIO  Used Use
==== ============ ===== ====== ==== =========================================================
7    left upper   32    2.5 V  20   fabric port 0: clock, 6 receive pairs, 3 transmit pairs
6    left lower   48    2.5 V  20   fabric port 1: clock, 6 receive pairs, 3 transmit pairs
2    right upper  32    2.5 V  17   reference clock pair, board reset, 7 host transmit pairs
3    right lower  48    2.5 V  20   6 host transmit pairs, host receive clock and 3 data pairs
0    top left     32    3.3 V  32   sram_dq[31:0]
1    top right    40    3.3 V  40   sram_dq[71:32]
4    bottom right 14    3.3 V  14   sram_clk, sram_we_n, sram_addr[11:0]
8    bottom left  13    3.3 V  11   configuration flash (3), sram_addr[19:12] (8)
==== ============ ===== ====== ==== =========================================================

The pin arithmetic is as follows. The links use 37 LVDS pairs (7 and 3 per
fabric port, 13 host transmit and 4 host receive) and the board reference one
more, so 38 pairs take 76 pins. The board reset takes one pin. The SRAM bus
takes 94 pins: 72 DQ, 20 address, WE_N and one clock that drives both parts.
That is 76 + 1 + 94 = 171 user pins, and the flash adds 3 for 174 of the 259
pins of the package.

The top and bottom banks hold 32 + 40 + 14 + 13 = 99 pins. Every SRAM pin
needs an IOLOGIC register, and the Trellis bit database has no IOLOGIC
configuration for AD3 (tile SPICB0), so 98 pins can carry the bus and the
flash. The flash takes 3 of them and the SRAM bus 94, which leaves AF2 free.
The SRAM control inputs (CE_N, ADV/LD_N, OE_N, CKE_N, BW_N and ZZ) are tied on
the board. This is why the image uses 171 user pins against the customer's
estimate of about 190. The left and right banks keep 83 of their 160 pins
free.

3 Pin rules
===========

3.1 LVDS pairs
--------------

An LVDS port is named by its P pin, and the N pin of the same pair is placed
with it. The P pin of a pair is PIO A (pair A/B) or PIO C (pair C/D). True
LVDS output drivers exist only on A/B pairs of the left and right banks.
nextpnr-ecp5 places an LVDS output on a C pin without complaint, but the
Trellis bit database has no OUTPUT_LVDS setting for PIO C, so ecppack refuses
the configuration. All 19 output pairs are therefore on A/B pairs. Inputs may
use either kind of pair.

Every LVDS input is terminated on chip. Its IOBUF sets DIFFRESISTOR=100, the
100 ohm differential resistor across the pair, which the Trellis bit database
provides for PIO A and PIO C of the left and right banks (tiles PICL1 and
PICR1). The 19 input pairs (three forwarded clocks, 15 receive data pairs and
the board reference) all use it, so the board carries no termination resistor
at these inputs. nextpnr-ecp5 writes the setting into the PIO configuration
and ecppack packs it. The output pairs carry no resistor and are terminated
at the receiver at the far end of each link.

3.2 7:1 gearing
---------------

IDDR71B and ODDR71B use the IOLOGIC of both pins of a pair, and exist only on
the left and right sides. nextpnr-ecp5 rejects either cell on a B or D site
("can only be used at 'A' or 'C' locations"). Every 7:1 cell is on PIO A or C
of banks 2, 3, 6 or 7. The host transmit link spans banks 2 and 3, and is
clocked by one edge clock from the URC PLL through an ECLKSYNCB in each bank.

3.3 Clock inputs
----------------

Each forwarded clock and the board reference enter on the true pin of a
dedicated PLL input pair, so they reach their PLLs without fabric routing. The
same pins also clock the 3-bit pin counters of the clock-activity monitor.
The I/O ring run shows that nextpnr routes a PLL input pin to both the PLL and
fabric flip-flops.

The clock inputs and their PLLs are listed in the following table.

============= ======= ============= ====== ============== ============
Port          P pin   Function      Bank   PLL            Frequency
============= ======= ============= ====== ============== ============
fab0_rx_clk   C2      ULC_GPLL0T_IN 7      upper left     85.714 MHz
fab1_rx_clk   W2      LLC_GPLL0T_IN 6      lower left     85.714 MHz
ref_clk       C25     URC_GPLL0T_IN 2      upper right    100 MHz
host_rx_clk   W25     LRC_GPLL0T_IN 3      lower right    85.714 MHz
============= ======= ============= ====== ============== ============

3.4 Configuration pins
----------------------

Every pin of bank 8 has a configuration function. The flash is read in dual
SPI mode through the master SPI port: MCLK on its dedicated pin, CSSPIN (AA2),
D0 (AE2) and D1 (AD2). Its IO2 and IO3 pins are pulled up on the board and
not wired to the device, so D2 (AF2) and D3 (AE1) are free. A quad read would
need D2 and D3, and would leave only 93 pins with IOLOGIC for the 94-pin SRAM
bus (section 2). The bitstream is packed with ``ecppack --spimode dual-spi``.

The LPF disables the master SPI, slave SPI and slave parallel ports after
configuration, so the other pins of bank 8 become user I/O and carry
sram_addr[19:12]. A board pull-up on CSSPIN keeps the flash deselected after
configuration. The address pins may toggle during configuration, which is
harmless because sram_we_n is not on a configuration pin and is held high by
a board pull-up until its IOLOGIC register, which wakes up set, drives it.
CONFIG_IOVOLTAGE is 3.3 V, the supply of bank 8.

4 Pin table
===========

4.1 Links and board inputs
--------------------------

The sites of the LVDS ports and the board reset are given in the following
table. The row is the PIO row of the bank's side in the Trellis database.

=================== ====== ====== ==== ===== ==== ==============
Port                P pin  N pin  Bank Pair  Row  Cell
=================== ====== ====== ==== ===== ==== ==============
ref_clk             C25    C26    2    A/B   11   URC PLL input
board_reset_n       C23           2    C     11   LVCMOS25 input
fab0_rx_clk         C2     C1     7    A/B   11   ULC PLL input
fab0_rx_data[0]     C4     C3     7    C/D   11   IDDR71B
fab0_rx_data[1]     B1     B3     7    C/D   14   IDDR71B
fab0_rx_data[2]     E3     D1     7    C/D   17   IDDR71B
fab0_rx_data[3]     E4     F3     7    C/D   20   IDDR71B
fab0_rx_data[4]     F5     F4     7    A/B   35   IDDR71B
fab0_rx_data[5]     J6     K6     7    A/B   38   IDDR71B
fab0_tx_clk         D4     D3     7    A/B   14   ODDR71B
fab0_tx_data[0]     D2     E1     7    A/B   17   ODDR71B
fab0_tx_data[1]     F2     F1     7    A/B   20   ODDR71B
fab1_rx_clk         W2     W3     6    C/D   92   LLC PLL input
fab1_rx_data[0]     V3     W1     6    A/B   92   IDDR71B
fab1_rx_data[1]     U1     T1     6    C/D   89   IDDR71B
fab1_rx_data[2]     T2     R1     6    C/D   86   IDDR71B
fab1_rx_data[3]     R3     P3     6    C/D   83   IDDR71B
fab1_rx_data[4]     W4     V6     6    A/B   80   IDDR71B
fab1_rx_data[5]     W5     W6     6    C/D   80   IDDR71B
fab1_tx_clk         V1     U2     6    A/B   89   ODDR71B
fab1_tx_data[0]     P2     P1     6    A/B   86   ODDR71B
fab1_tx_data[1]     T3     U3     6    A/B   83   ODDR71B
host_tx_clk         D23    D24    2    A/B   14   ODDR71B
host_tx_data[0]     D25    E26    2    A/B   17   ODDR71B
host_tx_data[1]     F25    F26    2    A/B   20   ODDR71B
host_tx_data[2]     F22    F23    2    A/B   35   ODDR71B
host_tx_data[3]     J21    K21    2    A/B   38   ODDR71B
host_tx_data[4]     K22    J23    2    A/B   41   ODDR71B
host_tx_data[5]     K23    L23    2    A/B   44   ODDR71B
host_tx_data[6]     H24    J24    3    A/B   47   ODDR71B
host_tx_data[7]     K25    J26    3    A/B   50   ODDR71B
host_tx_data[8]     L25    M26    3    A/B   53   ODDR71B
host_tx_data[9]     N26    N25    3    A/B   56   ODDR71B
host_tx_data[10]    P23    P22    3    A/B   71   ODDR71B
host_tx_data[11]    R23    T22    3    A/B   74   ODDR71B
host_rx_clk         W25    W24    3    C/D   92   LRC PLL input
host_rx_data[0]     V24    W26    3    A/B   92   IDDR71B
host_rx_data[1]     V26    U25    3    A/B   89   IDDR71B
host_rx_data[2]     P25    P26    3    A/B   86   IDDR71B
=================== ====== ====== ==== ===== ==== ==============

4.2 SRAM bus
------------

The SRAM pins are LVCMOS33, and each is registered in IOLOGIC. Their sites are
given in the following table, lowest bit first.

================= ==== ========================================================
Ports             Bank Sites
================= ==== ========================================================
sram_clk          4    AE25
sram_we_n         4    AD25
sram_addr[11:0]   4    AA22 AA23 AB24 AA24 AB25 AA25 AF25 AE26 AD26 AC26 AB26 AA26
sram_addr[19:12]  8    AA1 AB1 AC1 AD1 AB2 AC2 AB3 AE1
sram_dq[15:0]     0    A2 A3 B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8 C8
sram_dq[31:16]    0    E8 D8 D9 C9 E10 D10 C10 B10 A10 A11 C11 B11 E11 D11 A12 A13
sram_dq[51:32]    1    E13 E14 D13 D14 C13 C14 B13 B14 A14 A15 D16 E16 B16 C16 A16 A17
                       B17 C17 D17 E17
sram_dq[71:52]    1    C18 D18 E19 D19 C19 B19 A18 A19 A21 A22 B21 C21 D21 E21 C22 D22
                       A23 B23 A24 A25
================= ==== ========================================================

5 Pin check
===========

The pin check reads the LPF, the pin table, the Trellis package database and
the port list of ``io_ring`` (and of any top given with ``--top``). It fails
with a message per fault, and it fails when a file is missing or a line of the
LPF or the table is not understood. The rules are given in the following
table.

==== ==========================================================================
Rule Check
==== ==========================================================================
1    Every port of the table is a port of ``io_ring`` with the same direction
     and width, and a top given with ``--top`` has exactly the table's ports.
2    Every port bit has one LOCATE and one IOBUF IO_TYPE equal to the table's,
     and the LPF places no other port.
3    Every site is a CABGA554 pin in the planned bank.
4    An LVDS port is on PIO A or C, and its complement pin exists.
5    An LVDS output is on PIO A of bank 2, 3, 6 or 7.
6    A 7:1 cell is on PIO A or C of bank 2, 3, 6 or 7.
7    A forwarded clock is on the GPLL0T_IN pin of its PLL and has a FREQUENCY
     constraint.
8    sram_we_n is on a pin without a configuration or clock function.
9    Every I/O standard of a bank needs the bank's supply from the table, and
     SYSCONFIG CONFIG_IOVOLTAGE equals the supply of bank 8.
10   No pin is used twice, counting N pins and the reserved flash pins.
11   A pin registered in IOLOGIC is one whose IOLOGIC the Trellis bit
     database can configure.
12   Every LVDS input sets DIFFRESISTOR=100 on a PIO for which the Trellis bit
     database has the differential resistor, and no other port sets it.
==== ==========================================================================

``make pincheck-selftest`` plants faults in copies of the LPF and the table and
passes only if the check fails on each of them.
