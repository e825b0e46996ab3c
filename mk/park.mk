# ----------------------------------------------------------------------------
# park.mk  Park unit tests and out-of-context timing
# ----------------------------------------------------------------------------

PARK_BUILD := $(BUILD)/park
PARK_RTL   := rtl/park/park_path.v rtl/park/park_sram.v rtl/park/park_write.v \
              rtl/park/park_replay.v rtl/park/park_sweep.v rtl/park/park_cells.v rtl/common/secded.v \
              rtl/common/sync_reset.v
PARK_MODEL := tests/unit/park/sram_nobl_model.v tests/unit/park/park_test_ring.v
PARK_TOP   := rtl/park/park.v $(PARK_RTL) rtl/common/sync_bit.v

# The ring's SRAM cells and the top-level testbench's SRAM parts
PARK_IO    := rtl/io/io_sram.v sim/ecp5/BB.v sim/ecp5/IFS1P3DX.v sim/ecp5/ODDRX1F.v \
              sim/ecp5/OFS1P3BX.v sim/ecp5/OFS1P3DX.v tb/top/sram_nobl.v

.PHONY: park-unit-test park-unit-plant park-ooc

# ============================================================================
# Unit tests
# ============================================================================

park-unit-test:
	mkdir -p $(PARK_BUILD)
	iverilog -g2012 -o $(PARK_BUILD)/park_tb -s park_tb \
	    tests/unit/park/park_tb.v $(PARK_MODEL) $(PARK_TOP)
	vvp -n $(PARK_BUILD)/park_tb +seed=1 | tee $(PARK_BUILD)/park_tb_1.out
	grep -q '^PASS park_tb' $(PARK_BUILD)/park_tb_1.out
	vvp -n $(PARK_BUILD)/park_tb +seed=6 | tee $(PARK_BUILD)/park_tb_6.out
	grep -q '^PASS park_tb' $(PARK_BUILD)/park_tb_6.out
	iverilog -g2012 -P park_tb.SLOTS=512 -o $(PARK_BUILD)/park_tb_512 -s park_tb \
	    tests/unit/park/park_tb.v $(PARK_MODEL) $(PARK_TOP)
	vvp -n $(PARK_BUILD)/park_tb_512 +seed=2 | tee $(PARK_BUILD)/park_tb_512.out
	grep -q '^PASS park_tb' $(PARK_BUILD)/park_tb_512.out
	iverilog -g2012 -Wall -o $(PARK_BUILD)/park_path_tb -s park_path_tb \
	    tests/unit/park/park_path_tb.v $(PARK_MODEL) $(PARK_RTL)
	vvp -n $(PARK_BUILD)/park_path_tb | tee $(PARK_BUILD)/park_path_tb.out
	grep -q '^PASS park_path_tb' $(PARK_BUILD)/park_path_tb.out
	iverilog -g2012 -DPARK_IO_RING -o $(PARK_BUILD)/park_path_io_tb -s park_path_tb \
	    tests/unit/park/park_path_tb.v $(PARK_IO) $(PARK_RTL)
	vvp -n $(PARK_BUILD)/park_path_io_tb | tee $(PARK_BUILD)/park_path_io_tb.out
	grep -q '^PASS park_path_tb' $(PARK_BUILD)/park_path_io_tb.out

# Each planted fault must trip the free-slot flag check that it names
park-unit-plant:
	tests/unit/park/plant.sh $(PARK_BUILD)/plant

# ============================================================================
# Out-of-context timing
# ============================================================================

# The whole unit on both clocks in one run. The script gives every clock
# 160 MHz, so its exit status is not used. The report is read against each
# clock's own bar instead (core_clk 100 MHz, sram_clk 160 MHz), and the
# netlist's outputs must all leave from registers.
PARK_SEED ?= 1

park-ooc:
	rm -f $(PARK_BUILD)/ooc/park.json $(PARK_BUILD)/ooc/report.json
	-flow/ooc.sh park 160 $(PARK_BUILD)/ooc $(PARK_SEED) -- $(PARK_TOP)
	python3 scripts/boundaries.py $(PARK_BUILD)/ooc/park.json --module park
	python3 -c 'import json, sys; fmax = json.load(open(sys.argv[1]))["fmax"]; \
	    print(*("%s %.2f MHz" % (clock, fmax[clock]["achieved"]) for clock in sorted(fmax))); \
	    sys.exit(fmax["core_clk"]["achieved"] < 100 or fmax["sram_clk"]["achieved"] < 160)' \
	    $(PARK_BUILD)/ooc/report.json
