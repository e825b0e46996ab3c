# ----------------------------------------------------------------------------
# steer.mk  Steering unit and ingress arbiter tests and timing
# ----------------------------------------------------------------------------

STEER_BUILD   := $(BUILD)/steer
STEER_RTL     := rtl/common/secded.v $(wildcard rtl/steer/*.v)
INGRESS_RTL   := rtl/core/ingress.v
STEER_BENCHES := ingress_tb ingress_back_to_back_tb steer_tb output_tb pipe_tb review_pipe_tb review_timer_tb \
                 review_result_tb keeper_tb

.PHONY: steer-unit-test ooc-steer

# ============================================================================
# Unit testbenches
# ============================================================================

# A bench passes only if it prints PASS; a crash, time-out or missing tool fails
steer-unit-test: $(addprefix $(STEER_BUILD)/unit/,$(addsuffix .pass,$(STEER_BENCHES)))

$(STEER_BUILD)/unit/ingress_tb.pass: tests/unit/steer/ingress_tb.v $(INGRESS_RTL)
	mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -o $(@D)/ingress_tb $^
	timeout 300 vvp -n $(@D)/ingress_tb | tee $(@D)/ingress_tb.log
	grep -q '^PASS' $(@D)/ingress_tb.log
	touch $@

$(STEER_BUILD)/unit/steer_tb.pass: tests/unit/steer/steer_tb.v tests/unit/steer/steer_scenarios.vh \
                                   tests/unit/steer/table_flip.vh $(INGRESS_RTL) $(STEER_RTL)
	mkdir -p $(@D)
	iverilog -g2012 -Wno-timescale -I tests/unit/steer -o $(@D)/steer_tb tests/unit/steer/steer_tb.v $(INGRESS_RTL) $(STEER_RTL)
	timeout 900 vvp -n $(@D)/steer_tb | tee $(@D)/steer_tb.log
	grep -q '^PASS' $(@D)/steer_tb.log
	touch $@

# Host engine rates by size and request order with displacements
$(STEER_BUILD)/unit/output_tb.pass: tests/unit/steer/output_tb.v rtl/steer/steer_output.v rtl/steer/steer_ram.v \
                                    rtl/steer/steer_fifo.v rtl/steer/steer_slice.v
	mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -o $(@D)/output_tb $^
	timeout 600 vvp -n $(@D)/output_tb | tee $(@D)/output_tb.log
	grep -q '^PASS' $(@D)/output_tb.log
	touch $@

$(STEER_BUILD)/unit/pipe_tb.pass: tests/unit/steer/pipe_tb.v tests/unit/steer/steer_reference.v \
                                  tests/unit/steer/table_flip.vh $(STEER_RTL)
	mkdir -p $(@D)
	iverilog -g2012 -Wno-timescale -I tests/unit/steer -o $(@D)/pipe_tb tests/unit/steer/pipe_tb.v \
	    tests/unit/steer/steer_reference.v $(STEER_RTL)
	timeout 600 vvp -n $(@D)/pipe_tb | tee $(@D)/pipe_tb.log
	grep -q '^PASS' $(@D)/pipe_tb.log
	touch $@

$(STEER_BUILD)/unit/ingress_back_to_back_tb.pass: tests/unit/steer/ingress_back_to_back_tb.v $(INGRESS_RTL)
	mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -o $(@D)/ingress_back_to_back_tb $^
	timeout 300 vvp -n $(@D)/ingress_back_to_back_tb | tee $(@D)/ingress_back_to_back_tb.log
	grep -q '^PASS' $(@D)/ingress_back_to_back_tb.log
	touch $@

$(STEER_BUILD)/unit/review_pipe_tb.pass: tests/unit/steer/review_pipe_tb.v tests/unit/steer/steer_reference.v \
                                         $(STEER_RTL)
	mkdir -p $(@D)
	iverilog -g2012 -Wno-timescale -I tests/unit/steer -o $(@D)/review_pipe_tb $^
	timeout 600 vvp -n $(@D)/review_pipe_tb | tee $(@D)/review_pipe_tb.log
	grep -q '^PASS' $(@D)/review_pipe_tb.log
	touch $@

$(STEER_BUILD)/unit/review_timer_tb.pass: tests/unit/steer/review_timer_tb.v rtl/steer/steer_timer.v \
                                          rtl/steer/steer_bank.v rtl/steer/steer_block.v
	mkdir -p $(@D)
	iverilog -g2012 -Wno-timescale -I tests/unit/steer -o $(@D)/review_timer_tb $^
	timeout 600 vvp -n $(@D)/review_timer_tb | tee $(@D)/review_timer_tb.log
	grep -q '^PASS' $(@D)/review_timer_tb.log
	touch $@

$(STEER_BUILD)/unit/review_result_tb.pass: tests/unit/steer/review_result_tb.v tests/unit/steer/steer_scenarios.vh \
                                           tests/unit/steer/table_flip.vh $(INGRESS_RTL) $(STEER_RTL)
	mkdir -p $(@D)
	iverilog -g2012 -Wno-timescale -I tests/unit/steer -o $(@D)/review_result_tb tests/unit/steer/review_result_tb.v \
	    $(INGRESS_RTL) $(STEER_RTL)
	timeout 600 vvp -n $(@D)/review_result_tb | tee $(@D)/review_result_tb.log
	grep -q '^PASS' $(@D)/review_result_tb.log
	touch $@

$(STEER_BUILD)/unit/keeper_tb.pass: tests/unit/steer/keeper_tb.v rtl/steer/steer_keeper.v
	mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -o $(@D)/keeper_tb $^
	timeout 300 vvp -n $(@D)/keeper_tb | tee $(@D)/keeper_tb.log
	grep -q '^PASS' $(@D)/keeper_tb.log
	touch $@

# ============================================================================
# Out-of-context timing at 100 MHz
# ============================================================================

ooc-steer:
	flow/ooc.sh steer 100 $(STEER_BUILD)/ooc 1 -- $(STEER_RTL)
