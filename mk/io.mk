# ----------------------------------------------------------------------------
# io.mk  Pin check, primitive models and the I/O ring build
# ----------------------------------------------------------------------------

IO_BUILD    := $(BUILD)/io
IO_LPF      := constraints/lockyer.lpf
IO_TABLE    := constraints/pins.tsv
IO_RING     := rtl/io/io_ring.v
IO_IODB     ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

# Tops whose port list must equal the pin table
IO_PIN_TOPS ?= flow/io_ring/io_ring_top.v $(wildcard rtl/lockyer_top.v)

IO_CHECK    := python3 scripts/check_pins.py --iodb $(IO_IODB) --table $(IO_TABLE) --ring $(IO_RING)

.PHONY: pincheck pincheck-selftest

# ============================================================================
# Pin check
# ============================================================================

pincheck:
	$(IO_CHECK) --lpf $(IO_LPF) $(addprefix --top ,$(IO_PIN_TOPS))

# Each planted fault must make the check fail with its own message
IO_SELFTEST := $(IO_BUILD)/pincheck_selftest

io_expect_fail = \
	if $(IO_CHECK) $(2) > $(IO_SELFTEST)/$(1).log 2>&1; then \
	    echo "pincheck-selftest $(1): the check passed a bad input"; exit 1; fi; \
	if ! grep -q '$(3)' $(IO_SELFTEST)/$(1).log; then \
	    cat $(IO_SELFTEST)/$(1).log; echo "pincheck-selftest $(1): message '$(3)' missing"; exit 1; fi; \
	echo "pincheck-selftest $(1): failed as expected"

io_lpf_fault = \
	sed '$(2)' $(IO_LPF) > $(IO_SELFTEST)/$(1).lpf; \
	if cmp -s $(IO_LPF) $(IO_SELFTEST)/$(1).lpf; then \
	    echo "pincheck-selftest $(1): the fault did not change the LPF"; exit 1; fi; \
	$(call io_expect_fail,$(1),--lpf $(IO_SELFTEST)/$(1).lpf,$(3))

pincheck-selftest:
	rm -rf $(IO_SELFTEST)
	mkdir -p $(IO_SELFTEST)
	$(IO_CHECK) --lpf $(IO_LPF) > $(IO_SELFTEST)/clean.log
	@$(call io_lpf_fault,lvds_output_on_c_pin,s/SITE "D4"/SITE "H4"/,true LVDS outputs exist only)
	@$(call io_lpf_fault,gearing_on_b_pin,s/SITE "J6"/SITE "K6"/,7:1 gearing)
	@$(call io_lpf_fault,clock_off_pll_pair,s/SITE "W2"/SITE "N3"/,LLC_GPLL0T_IN)
	@$(call io_lpf_fault,bank_voltage,s/"board_reset_n" IO_TYPE=LVCMOS25/"board_reset_n" IO_TYPE=LVCMOS33/,bank 2 is at 2.5 V)
	@$(call io_lpf_fault,flash_pin_reused,s/SITE "AE1"/SITE "AD2"/,already used by reserved)
	@$(call io_lpf_fault,no_iologic_register,s/SITE "AE1"/SITE "AD3"/,no IOLOGIC configuration)
	@$(call io_lpf_fault,port_unplaced,/"host_rx_data\[2\]" *SITE/d,no LOCATE for host_rx_data\[2\])
	@$(call io_lpf_fault,input_unterminated,s/"fab1_rx_data\[3\]" IO_TYPE=LVDS DIFFRESISTOR=100/"fab1_rx_data[3]" IO_TYPE=LVDS/,no on-chip 100 ohm termination)
	@$(call io_lpf_fault,output_terminated,s/"host_tx_clk"      IO_TYPE=LVDS/"host_tx_clk"      IO_TYPE=LVDS DIFFRESISTOR=100/,takes no DIFFRESISTOR)
	@$(call io_lpf_fault,input_without_resistor,s/"host_rx_data\[2\]" SITE "P25"/"host_rx_data[2]" SITE "A2"/;s/"sram_dq\[0\]"  SITE "A2"/"sram_dq[0]"  SITE "P25"/,no differential resistor for host_rx_data)
	@$(call io_lpf_fault,line_not_understood,s/^LOCATE COMP "sram_clk" *SITE/LOCATE COMP "sram_clk" AT/,not understood)
	@$(call io_expect_fail,iodb_missing,--lpf $(IO_LPF) --iodb $(IO_SELFTEST)/missing.json,is missing)
	@sed '/ sram_we_n,/d' $(IO_RING) > $(IO_SELFTEST)/io_ring.v
	@$(call io_expect_fail,ring_port_missing,--lpf $(IO_LPF) --ring $(IO_SELFTEST)/io_ring.v,io_ring has no port sram_we_n)
	@echo "pincheck-selftest: every planted fault was caught"

# ============================================================================
# Primitive models
# ============================================================================

.PHONY: ecp5-models-test

IO_MODELS   := $(sort $(wildcard sim/ecp5/*.v))
IO_RING_RTL := rtl/io/io_ring.v rtl/io/io_rx_link.v rtl/io/io_tx_lanes.v rtl/io/io_gear_start.v \
               rtl/io/io_sram.v rtl/common/sync_bit.v

IO_BENCH_ecp5_models := tests/ecp5_models/ecp5_models_tb.v $(IO_MODELS)
IO_BENCH_io_ring     := tests/ecp5_models/io_ring_tb.v $(IO_RING_RTL) $(IO_MODELS)

# A run passes only on its closing count line with no failure
define IO_BENCH_RULES
$(IO_BUILD)/models/$(1).icarus.pass: $(IO_BENCH_$(1))
	mkdir -p $$(@D)
	iverilog -g2012 -o $$(@D)/$(1).icarus $$^
	timeout 600 vvp -n $$(@D)/$(1).icarus | tee $$(@D)/$(1).icarus.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$$$' $$(@D)/$(1).icarus.log
	touch $$@

$(IO_BUILD)/models/$(1).verilator.pass: $(IO_BENCH_$(1))
	rm -rf $$(@D)/$(1).verilator
	mkdir -p $$(@D)/$(1).verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $(1)_tb \
	    -Mdir $$(@D)/$(1).verilator -o $(1)_tb $$^ > $$(@D)/$(1).verilator_build.log 2>&1 \
	    || { cat $$(@D)/$(1).verilator_build.log; exit 1; }
	timeout 600 $$(@D)/$(1).verilator/$(1)_tb | tee $$(@D)/$(1).verilator.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$$$' $$(@D)/$(1).verilator.log
	touch $$@
endef

IO_BENCHES := ecp5_models io_ring

ecp5-models-test: $(foreach bench,$(IO_BENCHES),$(IO_BUILD)/models/$(bench).icarus.pass \
                  $(IO_BUILD)/models/$(bench).verilator.pass)

$(foreach bench,$(IO_BENCHES),$(eval $(call IO_BENCH_RULES,$(bench))))

# ============================================================================
# I/O ring build
# ============================================================================

.PHONY: io-ring

IO_RING_SEEDS := 1 2 3 4

# Seed 1 is the committed seed; the checks run on each seed, then setup and
# hold over all four
io-ring:
	$(IO_CHECK) --lpf $(IO_LPF) --top flow/io_ring/io_ring_top.v
	for seed in $(IO_RING_SEEDS); do \
	    rm -rf $(IO_BUILD)/ring/seed$$seed; \
	    SEED=$$seed flow/io_ring/build.sh $(IO_BUILD)/ring/seed$$seed || exit 1; \
	done
	python3 scripts/timing_check.py --skew 0.3 $(addprefix $(IO_BUILD)/ring/seed,$(IO_RING_SEEDS))
