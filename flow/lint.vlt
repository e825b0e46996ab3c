// ----------------------------------------------------------------------------
// lint.vlt  Verilator lint waivers with their reasons
// ----------------------------------------------------------------------------
`verilator_config

// Primitive models are behavioural and event driven
lint_off -rule BLKSEQ      -file "sim/ecp5/*"
lint_off -rule PROCASSINIT -file "sim/ecp5/*"
lint_off -rule ZERODLY     -file "sim/ecp5/*"

// The ordered select keeps its per-octet temporaries as blocking variables
// that are read only inside the same clocked block
lint_off -rule BLKSEQ -file "rtl/match/match_select.v"

// Register initial values are the FPGA's power-up values
lint_off -rule PROCASSINIT -file "rtl/common/async_fifo.v"
lint_off -rule PROCASSINIT -file "rtl/common/sync_bit.v"
