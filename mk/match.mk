# ----------------------------------------------------------------------------
# match.mk  Match engine unit test and out-of-context timing
# ----------------------------------------------------------------------------

MATCH_BUILD := $(BUILD)/match
MATCH_RTL   := rtl/match/match_copy_reg.v rtl/match/match_lut4.v rtl/match/match_fifo.v \
               rtl/match/match_key_array.v rtl/match/match_select.v \
               rtl/match/match_ebr.v rtl/match/match_descriptor_ram.v \
               rtl/match/match_engine.v
MATCH_BENCH := tests/unit/match/match_engine_tb.v

.PHONY: match-unit-test ooc-match

# ============================================================================
# Unit testbench
# ============================================================================

# The bench passes only if it prints PASS; a build error, crash or time-out fails
match-unit-test: $(MATCH_BUILD)/unit/match_engine_tb.pass

$(MATCH_BUILD)/unit/match_engine_tb.pass: $(MATCH_BENCH) $(MATCH_RTL)
	rm -f $@
	mkdir -p $(@D)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module match_engine_tb --Mdir $(@D)/obj -o match_engine_tb \
	    $(MATCH_BENCH) $(MATCH_RTL) > $(@D)/build.log
	timeout 600 $(@D)/obj/match_engine_tb | tee $(@D)/match_engine_tb.log
	grep -q '^PASS match_engine_tb' $(@D)/match_engine_tb.log
	touch $@

# ============================================================================
# Out-of-context timing at 100 MHz, a third above core_clk
# ============================================================================

ooc-match:
	flow/ooc.sh match_engine 100 $(MATCH_BUILD)/ooc 1 -- $(MATCH_RTL)
