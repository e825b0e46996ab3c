#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# synth.sh  Whole-design synthesis for the ECP5-85
# ----------------------------------------------------------------------------
# usage: flow/synth.sh OUTDIR [flat]
# Writes OUTDIR/lockyer.json for place and route and OUTDIR/lockyer.v, the
# same netlist in Verilog for the gate-level testbench
set -euo pipefail

outdir=$1
style=${2:-hierarchy}
mkdir -p "$outdir"
files=$(flow/rtl_files.sh | tr "\n" " ")

# Units keep their hierarchy so that the report can give resources per unit
units="steer ingress match_engine park fabric_rx fabric_tx host_tx host_rx stats regs io_ring port_control"

# A unit with parameters is renamed by Yosys, so its original name is matched too
derived=$(printf 'A:hdlname=%s ' $units)

if [ "$style" = flat ]; then
    yosys -q -l "$outdir/synth.log" -p "
        read_verilog -sv -I rtl/common $files
        hierarchy -top lockyer_top
        synth_ecp5 -top lockyer_top -nowidelut -flatten -json $outdir/lockyer.json
        write_verilog -noattr $outdir/lockyer.v
    "
    exit 0
fi

yosys -q -l "$outdir/synth.log" -p "
    read_verilog -sv -I rtl/common $files
    hierarchy -top lockyer_top
    setattr -mod -set keep_hierarchy 1 $units $derived
    synth_ecp5 -top lockyer_top -nowidelut -json $outdir/lockyer.json
    write_verilog -noattr $outdir/lockyer.v
    tee -q -o $outdir/utilization.txt stat
"
