# ----------------------------------------------------------------------------
# core.mk  Statistics unit test and core unit timing
# ----------------------------------------------------------------------------

.PHONY: stats-unit-test
stats-unit-test:
	mkdir -p $(BUILD)/core
	iverilog -g2012 -o $(BUILD)/core/stats_tb tests/unit/stats/stats_tb.v rtl/core/stats.v
	vvp -n $(BUILD)/core/stats_tb | tee $(BUILD)/core/stats_tb.out
	grep -q '^PASS stats' $(BUILD)/core/stats_tb.out

# Out-of-context timing of the core units at 100 MHz, and every output
# leaving a register
.PHONY: core-ooc
core-ooc:
	flow/ooc.sh stats 100 $(BUILD)/core/ooc/stats 1 -- rtl/core/stats.v
	flow/ooc.sh ingress 100 $(BUILD)/core/ooc/ingress 1 -- rtl/core/ingress.v
	python3 scripts/boundaries.py $(BUILD)/core/ooc/stats/stats.json --module stats
	python3 scripts/boundaries.py $(BUILD)/core/ooc/ingress/ingress.json --module ingress
