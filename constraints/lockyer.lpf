# ----------------------------------------------------------------------------
# lockyer.lpf  Pin sites, I/O standards and clock constraints
# ----------------------------------------------------------------------------

# Configuration
SYSCONFIG MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE CONFIG_IOVOLTAGE=3.3;

# ============================================================================
# Board reference and reset, bank 2
# ============================================================================

LOCATE COMP "ref_clk"       SITE "C25";
LOCATE COMP "board_reset_n" SITE "C23";

IOBUF  PORT "ref_clk"       IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "board_reset_n" IO_TYPE=LVCMOS25;

FREQUENCY PORT "ref_clk"       100 MHZ;

# ============================================================================
# Fabric port 0, bank 7
# ============================================================================

LOCATE COMP "fab0_rx_clk"     SITE "C2";
LOCATE COMP "fab0_rx_data[0]" SITE "C4";
LOCATE COMP "fab0_rx_data[1]" SITE "B1";
LOCATE COMP "fab0_rx_data[2]" SITE "E3";
LOCATE COMP "fab0_rx_data[3]" SITE "E4";
LOCATE COMP "fab0_rx_data[4]" SITE "F5";
LOCATE COMP "fab0_rx_data[5]" SITE "J6";
LOCATE COMP "fab0_tx_clk"     SITE "D4";
LOCATE COMP "fab0_tx_data[0]" SITE "D2";
LOCATE COMP "fab0_tx_data[1]" SITE "F2";

IOBUF  PORT "fab0_rx_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab0_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab0_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab0_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab0_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab0_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab0_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab0_tx_clk"     IO_TYPE=LVDS;
IOBUF  PORT "fab0_tx_data[0]" IO_TYPE=LVDS;
IOBUF  PORT "fab0_tx_data[1]" IO_TYPE=LVDS;

FREQUENCY PORT "fab0_rx_clk"     85.714 MHZ;

# ============================================================================
# Fabric port 1, bank 6
# ============================================================================

LOCATE COMP "fab1_rx_clk"     SITE "W2";
LOCATE COMP "fab1_rx_data[0]" SITE "V3";
LOCATE COMP "fab1_rx_data[1]" SITE "U1";
LOCATE COMP "fab1_rx_data[2]" SITE "T2";
LOCATE COMP "fab1_rx_data[3]" SITE "R3";
LOCATE COMP "fab1_rx_data[4]" SITE "W4";
LOCATE COMP "fab1_rx_data[5]" SITE "W5";
LOCATE COMP "fab1_tx_clk"     SITE "V1";
LOCATE COMP "fab1_tx_data[0]" SITE "P2";
LOCATE COMP "fab1_tx_data[1]" SITE "T3";

IOBUF  PORT "fab1_rx_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab1_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab1_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab1_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab1_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab1_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab1_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "fab1_tx_clk"     IO_TYPE=LVDS;
IOBUF  PORT "fab1_tx_data[0]" IO_TYPE=LVDS;
IOBUF  PORT "fab1_tx_data[1]" IO_TYPE=LVDS;

FREQUENCY PORT "fab1_rx_clk"     85.714 MHZ;

# ============================================================================
# Host transmit, banks 2 and 3
# ============================================================================

LOCATE COMP "host_tx_clk"      SITE "D23";
LOCATE COMP "host_tx_data[0]"  SITE "D25";
LOCATE COMP "host_tx_data[1]"  SITE "F25";
LOCATE COMP "host_tx_data[2]"  SITE "F22";
LOCATE COMP "host_tx_data[3]"  SITE "J21";
LOCATE COMP "host_tx_data[4]"  SITE "K22";
LOCATE COMP "host_tx_data[5]"  SITE "K23";
LOCATE COMP "host_tx_data[6]"  SITE "H24";
LOCATE COMP "host_tx_data[7]"  SITE "K25";
LOCATE COMP "host_tx_data[8]"  SITE "L25";
LOCATE COMP "host_tx_data[9]"  SITE "N26";
LOCATE COMP "host_tx_data[10]" SITE "P23";
LOCATE COMP "host_tx_data[11]" SITE "R23";

IOBUF  PORT "host_tx_clk"      IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[0]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[1]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[2]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[3]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[4]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[5]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[6]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[7]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[8]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[9]"  IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[10]" IO_TYPE=LVDS;
IOBUF  PORT "host_tx_data[11]" IO_TYPE=LVDS;

# ============================================================================
# Host receive, bank 3
# ============================================================================

LOCATE COMP "host_rx_clk"     SITE "W25";
LOCATE COMP "host_rx_data[0]" SITE "V24";
LOCATE COMP "host_rx_data[1]" SITE "V26";
LOCATE COMP "host_rx_data[2]" SITE "P25";

IOBUF  PORT "host_rx_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "host_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;

FREQUENCY PORT "host_rx_clk"     85.714 MHZ;

# ============================================================================
# SRAM clock, write enable and address, banks 4 and 8
# ============================================================================

LOCATE COMP "sram_clk"      SITE "AE25";
LOCATE COMP "sram_we_n"     SITE "AD25";
LOCATE COMP "sram_addr[0]"  SITE "AA22";
LOCATE COMP "sram_addr[1]"  SITE "AA23";
LOCATE COMP "sram_addr[2]"  SITE "AB24";
LOCATE COMP "sram_addr[3]"  SITE "AA24";
LOCATE COMP "sram_addr[4]"  SITE "AB25";
LOCATE COMP "sram_addr[5]"  SITE "AA25";
LOCATE COMP "sram_addr[6]"  SITE "AF25";
LOCATE COMP "sram_addr[7]"  SITE "AE26";
LOCATE COMP "sram_addr[8]"  SITE "AD26";
LOCATE COMP "sram_addr[9]"  SITE "AC26";
LOCATE COMP "sram_addr[10]" SITE "AB26";
LOCATE COMP "sram_addr[11]" SITE "AA26";
LOCATE COMP "sram_addr[12]" SITE "AA1";
LOCATE COMP "sram_addr[13]" SITE "AB1";
LOCATE COMP "sram_addr[14]" SITE "AC1";
LOCATE COMP "sram_addr[15]" SITE "AD1";
LOCATE COMP "sram_addr[16]" SITE "AB2";
LOCATE COMP "sram_addr[17]" SITE "AC2";
LOCATE COMP "sram_addr[18]" SITE "AB3";
LOCATE COMP "sram_addr[19]" SITE "AE1";

IOBUF  PORT "sram_clk"      IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_we_n"     IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[0]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[1]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[2]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[3]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[4]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[5]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[6]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[7]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[8]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[9]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[10]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[11]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[12]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[13]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[14]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[15]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[16]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[17]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[18]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_addr[19]" IO_TYPE=LVCMOS33;

# ============================================================================
# SRAM data, banks 0 and 1
# ============================================================================

LOCATE COMP "sram_dq[0]"  SITE "A2";
LOCATE COMP "sram_dq[1]"  SITE "A3";
LOCATE COMP "sram_dq[2]"  SITE "B4";
LOCATE COMP "sram_dq[3]"  SITE "A4";
LOCATE COMP "sram_dq[4]"  SITE "D5";
LOCATE COMP "sram_dq[5]"  SITE "C5";
LOCATE COMP "sram_dq[6]"  SITE "E6";
LOCATE COMP "sram_dq[7]"  SITE "D6";
LOCATE COMP "sram_dq[8]"  SITE "C6";
LOCATE COMP "sram_dq[9]"  SITE "B6";
LOCATE COMP "sram_dq[10]" SITE "A5";
LOCATE COMP "sram_dq[11]" SITE "A6";
LOCATE COMP "sram_dq[12]" SITE "A8";
LOCATE COMP "sram_dq[13]" SITE "A9";
LOCATE COMP "sram_dq[14]" SITE "B8";
LOCATE COMP "sram_dq[15]" SITE "C8";
LOCATE COMP "sram_dq[16]" SITE "E8";
LOCATE COMP "sram_dq[17]" SITE "D8";
LOCATE COMP "sram_dq[18]" SITE "D9";
LOCATE COMP "sram_dq[19]" SITE "C9";
LOCATE COMP "sram_dq[20]" SITE "E10";
LOCATE COMP "sram_dq[21]" SITE "D10";
LOCATE COMP "sram_dq[22]" SITE "C10";
LOCATE COMP "sram_dq[23]" SITE "B10";
LOCATE COMP "sram_dq[24]" SITE "A10";
LOCATE COMP "sram_dq[25]" SITE "A11";
LOCATE COMP "sram_dq[26]" SITE "C11";
LOCATE COMP "sram_dq[27]" SITE "B11";
LOCATE COMP "sram_dq[28]" SITE "E11";
LOCATE COMP "sram_dq[29]" SITE "D11";
LOCATE COMP "sram_dq[30]" SITE "A12";
LOCATE COMP "sram_dq[31]" SITE "A13";
LOCATE COMP "sram_dq[32]" SITE "E13";
LOCATE COMP "sram_dq[33]" SITE "E14";
LOCATE COMP "sram_dq[34]" SITE "D13";
LOCATE COMP "sram_dq[35]" SITE "D14";
LOCATE COMP "sram_dq[36]" SITE "C13";
LOCATE COMP "sram_dq[37]" SITE "C14";
LOCATE COMP "sram_dq[38]" SITE "B13";
LOCATE COMP "sram_dq[39]" SITE "B14";
LOCATE COMP "sram_dq[40]" SITE "A14";
LOCATE COMP "sram_dq[41]" SITE "A15";
LOCATE COMP "sram_dq[42]" SITE "D16";
LOCATE COMP "sram_dq[43]" SITE "E16";
LOCATE COMP "sram_dq[44]" SITE "B16";
LOCATE COMP "sram_dq[45]" SITE "C16";
LOCATE COMP "sram_dq[46]" SITE "A16";
LOCATE COMP "sram_dq[47]" SITE "A17";
LOCATE COMP "sram_dq[48]" SITE "B17";
LOCATE COMP "sram_dq[49]" SITE "C17";
LOCATE COMP "sram_dq[50]" SITE "D17";
LOCATE COMP "sram_dq[51]" SITE "E17";
LOCATE COMP "sram_dq[52]" SITE "C18";
LOCATE COMP "sram_dq[53]" SITE "D18";
LOCATE COMP "sram_dq[54]" SITE "E19";
LOCATE COMP "sram_dq[55]" SITE "D19";
LOCATE COMP "sram_dq[56]" SITE "C19";
LOCATE COMP "sram_dq[57]" SITE "B19";
LOCATE COMP "sram_dq[58]" SITE "A18";
LOCATE COMP "sram_dq[59]" SITE "A19";
LOCATE COMP "sram_dq[60]" SITE "A21";
LOCATE COMP "sram_dq[61]" SITE "A22";
LOCATE COMP "sram_dq[62]" SITE "B21";
LOCATE COMP "sram_dq[63]" SITE "C21";
LOCATE COMP "sram_dq[64]" SITE "D21";
LOCATE COMP "sram_dq[65]" SITE "E21";
LOCATE COMP "sram_dq[66]" SITE "C22";
LOCATE COMP "sram_dq[67]" SITE "D22";
LOCATE COMP "sram_dq[68]" SITE "A23";
LOCATE COMP "sram_dq[69]" SITE "B23";
LOCATE COMP "sram_dq[70]" SITE "A24";
LOCATE COMP "sram_dq[71]" SITE "A25";

IOBUF  PORT "sram_dq[0]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[1]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[2]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[3]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[4]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[5]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[6]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[7]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[8]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[9]"  IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[10]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[11]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[12]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[13]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[14]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[15]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[16]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[17]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[18]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[19]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[20]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[21]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[22]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[23]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[24]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[25]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[26]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[27]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[28]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[29]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[30]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[31]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[32]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[33]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[34]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[35]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[36]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[37]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[38]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[39]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[40]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[41]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[42]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[43]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[44]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[45]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[46]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[47]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[48]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[49]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[50]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[51]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[52]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[53]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[54]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[55]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[56]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[57]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[58]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[59]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[60]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[61]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[62]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[63]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[64]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[65]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[66]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[67]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[68]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[69]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[70]" IO_TYPE=LVCMOS33;
IOBUF  PORT "sram_dq[71]" IO_TYPE=LVCMOS33;
