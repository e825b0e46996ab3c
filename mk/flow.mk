# ----------------------------------------------------------------------------
# flow.mk  Synthesis, place and route, sign-off checks and planted faults
# ----------------------------------------------------------------------------

TOP_BUILD       := $(BUILD)/top
PNR_STYLE       ?= hierarchy
PNR_BUILD       := $(BUILD)/pnr$(if $(filter flat,$(PNR_STYLE)),-flat)
FLOW_LPF        := constraints/lockyer.lpf
FLOW_NETLIST    := $(TOP_BUILD)/lockyer.json
FLOW_DEVICE     := --85k --package CABGA554 --speed 7
FLOW_TIMING_DB  := /usr/local/share/trellis/database/ECP5/timing/speed_7

# Seeds: the committed one and the first three others of 1 to 4
COMMITTED_SEED  := $(shell cat flow/seed)
OTHER_SEEDS     := $(wordlist 1,3,$(filter-out $(COMMITTED_SEED),1 2 3 4 5))
RELEASE_SEEDS   := $(COMMITTED_SEED) $(OTHER_SEEDS)
SEED            ?= $(COMMITTED_SEED)
COMMITTED_DIR   := $(PNR_BUILD)/seed$(COMMITTED_SEED)

# Assumed skew between two registers of one clock, charged to every hold
# path, because nextpnr-ecp5 gives the global clock network zero delay
HOLD_SKEW_NS    := 0.3

# Largest placement picture kept with a run record
PICTURE_BYTES   := 100000

.PHONY: floorplan-check endpoints synth utilization boundaries pack pnr release-pnr timing-check crossings crossings-netlist \
        clock-check constraints-check bitstream placement-picture release release-flow mutants flow-selftest

# ============================================================================
# Synthesis
# ============================================================================

$(FLOW_NETLIST) $(TOP_BUILD)/lockyer.v &: $(shell flow/rtl_files.sh 2>/dev/null) flow/synth.sh flow/rtl_files.sh
	flow/synth.sh $(TOP_BUILD)

# Place and route takes the kept-hierarchy netlist or a flat one of the same
# sources (PNR_STYLE=flat); the per-unit reports always use the first
PNR_NETLIST     := $(if $(filter flat,$(PNR_STYLE)),$(TOP_BUILD)/flat/lockyer.json,$(FLOW_NETLIST))

$(TOP_BUILD)/flat/lockyer.json $(TOP_BUILD)/flat/lockyer.v &: $(shell flow/rtl_files.sh 2>/dev/null) flow/synth.sh \
        flow/rtl_files.sh
	flow/synth.sh $(TOP_BUILD)/flat flat

# The gate-level testbench simulates the netlist that is placed and routed
PNR_GATE_NETLIST := $(PNR_NETLIST:.json=.v)

synth: $(FLOW_NETLIST)

utilization: $(FLOW_NETLIST)
	python3 scripts/utilization.py $(TOP_BUILD)/utilization.txt

boundaries: $(FLOW_NETLIST)
	python3 scripts/boundaries.py $(FLOW_NETLIST) --allowed flow/boundaries.tsv

crossings-netlist: $(FLOW_NETLIST)
	python3 scripts/crossings.py $(FLOW_NETLIST) --lpf $(FLOW_LPF) --allowed flow/crossings.tsv

clock-check:
	python3 scripts/timing_check.py --lpf $(FLOW_LPF)

# Planted faults in the constraints are judged by both constraint checks
constraints-check: pincheck clock-check

# ============================================================================
# Packing
# ============================================================================

pack: $(FLOW_NETLIST)
	nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $(FLOW_NETLIST) --pack-only \
	    --log $(TOP_BUILD)/pack.log --quiet
	sed -n '/Device utilisation/,/^$$/p' $(TOP_BUILD)/pack.log

# ============================================================================
# Place and route
# ============================================================================

# A seed records nextpnr's exit status rather than stopping make, so that
# every seed of a release finishes and is reported
# Placement regions of the floorplan, block RAM drivers moved off the rows
# above block RAM after placement, and the router and its options
FLOORPLAN       := $(wildcard flow/floorplan.py)
HOLD_CLEAR      := flow/hold_clear.py
PNR_ROUTER      ?= router1
PNR_OPTIONS     ?=

$(PNR_BUILD)/seed%/status: $(PNR_NETLIST) $(FLOW_LPF) mk/flow.mk $(FLOORPLAN) $(HOLD_CLEAR)
	rm -rf $(@D)
	mkdir -p $(@D)
	nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $(PNR_NETLIST) \
	    --seed $* --placer static --router $(PNR_ROUTER) $(PNR_OPTIONS) \
	    $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) --pre-route $(HOLD_CLEAR) \
	    --report $(@D)/report.json --detailed-timing-report \
	    --placed-svg $(@D)/placed.svg --write $(@D)/routed.json --textcfg $(@D)/lockyer.config \
	    --log $(@D)/pnr.log --quiet > $(@D)/hooks.log; echo $$? > $(@D)/status.new
	mv $(@D)/status.new $@

pnr: $(PNR_BUILD)/seed$(SEED)/status
	grep -E "Max frequency for clock" $(<D)/pnr.log | tail -20
	exit $$(cat $<)

# The four seeds side by side, one core and about 3 GB each
release-pnr: $(PNR_NETLIST)
	$(MAKE) --no-print-directory -j4 $(foreach seed,$(RELEASE_SEEDS),$(PNR_BUILD)/seed$(seed)/status)

timing-check: release-pnr
	python3 scripts/timing_check.py --skew $(HOLD_SKEW_NS) --database $(FLOW_TIMING_DB) \
	    $(foreach seed,$(RELEASE_SEEDS),$(PNR_BUILD)/seed$(seed))

crossings: $(PNR_NETLIST) $(COMMITTED_DIR)/status
	python3 scripts/crossings.py $(PNR_NETLIST) --lpf $(FLOW_LPF) --allowed flow/crossings.tsv \
	    --report $(COMMITTED_DIR)/report.json

# The placer keeps most cells of a region inside it but not every one, so
# the region check is reported and not yet part of the release
floorplan-check: $(COMMITTED_DIR)/status
	python3 flow/floorplan_check.py $(COMMITTED_DIR)/routed.json --floorplan $(FLOORPLAN)

endpoints: $(COMMITTED_DIR)/status
	python3 scripts/endpoints.py $(COMMITTED_DIR) --clock core_clk

# ============================================================================
# Bitstream and placement picture
# ============================================================================

bitstream: $(COMMITTED_DIR)/status
	test "$$(cat $<)" = 0 || { echo "bitstream: seed $(COMMITTED_SEED) did not route cleanly"; exit 1; }
	mkdir -p $(BUILD)/bitstream
	ecppack --compress --spimode dual-spi --input $(COMMITTED_DIR)/lockyer.config \
	    --bit $(BUILD)/bitstream/lockyer.bit
	ls -l $(BUILD)/bitstream/lockyer.bit

placement-picture: $(COMMITTED_DIR)/status
	python3 scripts/placement_picture.py $(COMMITTED_DIR)/routed.json $(COMMITTED_DIR)/placement.png \
	    --netlist $(PNR_NETLIST) \
	    --max-bytes $(PICTURE_BYTES)

# ============================================================================
# Release
# ============================================================================

# The stages run side by side, each in its own make and to its end, and the
# release fails if any of them failed. At the peak they take 15 cores: four
# seeds, two long runs and the soak, coverage and the gate build at
# RELEASE_TB_JOBS each, and tb-x.
RELEASE_STAGES  := release-flow tb-long-runs tb-coverage tb-gate tb-x
RELEASE_TB_JOBS ?= 4

# A dry run (make -n release) runs the stages' makes too, so its logs are
# kept apart from those of the last release
RELEASE_LOGS    := $(BUILD)/release$(if $(findstring n,$(firstword -$(MAKEFLAGS))),-dry-run)

# Synthesis comes first, because release-flow and tb-gate read the same
# netlist and two makes side by side would each write it
release:
	@+$(MAKE) --no-print-directory $(PNR_NETLIST) $(PNR_GATE_NETLIST)
	@+$(call run_stages,parallel,$(RELEASE_STAGES),$(RELEASE_LOGS),TB_JOBS=$(RELEASE_TB_JOBS))

# Synthesis and the four seeds first, then every check of their results
RELEASE_CHECKS  := utilization pack timing-check crossings bitstream placement-picture

# The long runs and the soak share one harness, so one make builds it once
tb-long-runs:
	$(MAKE) --no-print-directory -j2 tb-long tb-soak

release-flow: release-pnr
	@+$(call run_stages,serial,$(RELEASE_CHECKS),$(RELEASE_LOGS)/flow)

# ============================================================================
# Planted faults
# ============================================================================

mutants:
	python3 scripts/mutants.py run --table tests/mutants.tsv --build $(BUILD)/mutants --timeout 300

# ============================================================================
# Self-test of the flow checks
# ============================================================================

# Each check must pass the two-clock test design and fail each planted fault
FLOW_SELFTEST := $(BUILD)/flow/selftest
FLOW_CASE_RTL := rtl/common/sync_reset.v rtl/common/sync_bit.v rtl/common/async_fifo.v \
                 rtl/park/park_cells.v tests/cases/flow/crossing_top.v

flow_synth = yosys -q -l $(FLOW_SELFTEST)/$(1).log -p "read_verilog -sv $(2) $(FLOW_CASE_RTL); \
    hierarchy -top crossing_top; setattr -mod -set keep_hierarchy 1 A:hdlname=async_fifo; \
    synth_ecp5 -top crossing_top -nowidelut -json $(FLOW_SELFTEST)/$(1).json; \
    tee -q -o $(FLOW_SELFTEST)/$(1).stat stat"

flow_expect_fail = \
	if $(2) > $(FLOW_SELFTEST)/$(1).out 2>&1; then \
	    echo "flow-selftest $(1): the check passed a bad input"; exit 1; fi; \
	grep -q '$(3)' $(FLOW_SELFTEST)/$(1).out || { \
	    cat $(FLOW_SELFTEST)/$(1).out; echo "flow-selftest $(1): message '$(3)' missing"; exit 1; }; \
	echo "flow-selftest $(1): failed as expected"

FLOW_CROSSINGS := python3 scripts/crossings.py --top crossing_top --lpf tests/cases/flow/crossing.lpf
FLOW_TIMING    := python3 scripts/timing_check.py --skew $(HOLD_SKEW_NS) --database $(FLOW_TIMING_DB)

flow-selftest:
	rm -rf $(FLOW_SELFTEST)
	mkdir -p $(FLOW_SELFTEST)/good
	$(call flow_synth,good,)
	$(call flow_synth,unsynchronized,-DUNSYNCHRONIZED)
	$(call flow_synth,glitch,-DGLITCH)
	$(call flow_synth,park_glitch,-DPARK_GLITCH)
	$(call flow_synth,ram_unordered,-DRAM_UNORDERED)
	printf '# endpoint\tsource\tdestination\tbound\treason\n' > $(FLOW_SELFTEST)/none.tsv
	printf 'nothing.*\t*\t*\tdestination\tmatches no register\n' > $(FLOW_SELFTEST)/stale.tsv

	# Utilization
	python3 scripts/utilization.py --require async_fifo $(FLOW_SELFTEST)/good.stat
	sed 's/^\( *[0-9][0-9]*\)   TRELLIS_FF$$/\1   PFUMX/' $(FLOW_SELFTEST)/good.stat > $(FLOW_SELFTEST)/widelut.stat
	@$(call flow_expect_fail,utilization-widelut,python3 scripts/utilization.py --require async_fifo $(FLOW_SELFTEST)/widelut.stat,does not expect: PFUMX)
	sed '/=== design hierarchy ===/,$$d' $(FLOW_SELFTEST)/good.stat > $(FLOW_SELFTEST)/cut.stat
	@$(call flow_expect_fail,utilization-cut,python3 scripts/utilization.py --require async_fifo $(FLOW_SELFTEST)/cut.stat,hierarchy section is missing)
	@$(call flow_expect_fail,utilization-absent,python3 scripts/utilization.py $(FLOW_SELFTEST)/good.stat,unit steer is absent)

	# Registered unit outputs
	yosys -q -p "read_verilog -sv rtl/common/sync_bit.v; synth_ecp5 -top sync_bit -nowidelut \
	    -json $(FLOW_SELFTEST)/sync_bit.json"
	python3 scripts/boundaries.py $(FLOW_SELFTEST)/sync_bit.json --module sync_bit
	@$(call flow_expect_fail,boundaries-logic,python3 scripts/boundaries.py $(FLOW_SELFTEST)/good.json --top crossing_top,outputs are not registered)
	printf 'nothing\tnone\tmatches no unit\n' > $(FLOW_SELFTEST)/boundaries_stale.tsv
	@$(call flow_expect_fail,boundaries-stale,python3 scripts/boundaries.py $(FLOW_SELFTEST)/sync_bit.json --module sync_bit --allowed $(FLOW_SELFTEST)/boundaries_stale.tsv,matches nothing)

	# Crossings in the netlist
	$(FLOW_CROSSINGS) $(FLOW_SELFTEST)/good.json --allowed $(FLOW_SELFTEST)/none.tsv
	@$(call flow_expect_fail,crossing-unsynchronized,$(FLOW_CROSSINGS) $(FLOW_SELFTEST)/unsynchronized.json --allowed $(FLOW_SELFTEST)/none.tsv,without a synchronizer)
	@$(call flow_expect_fail,crossing-glitch,$(FLOW_CROSSINGS) $(FLOW_SELFTEST)/glitch.json --allowed $(FLOW_SELFTEST)/none.tsv,can glitch)
	@$(call flow_expect_fail,crossing-park-glitch,$(FLOW_CROSSINGS) $(FLOW_SELFTEST)/park_glitch.json --allowed $(FLOW_SELFTEST)/none.tsv,park_sync synchronizer can glitch)
	@$(call flow_expect_fail,crossing-ram-unordered,$(FLOW_CROSSINGS) $(FLOW_SELFTEST)/ram_unordered.json --allowed $(FLOW_SELFTEST)/none.tsv,without a synchronizer)
	@$(call flow_expect_fail,crossing-stale-entry,$(FLOW_CROSSINGS) $(FLOW_SELFTEST)/good.json --allowed $(FLOW_SELFTEST)/stale.tsv,matches nothing)

	# Place and route of the test design with the floorplan's block RAM row
	# rule, then planted faults in its results. The rule's own fault places
	# every block RAM driver on the rows above block RAM, where the wide
	# FIFO's write pointer misses hold.
	nextpnr-ecp5 $(FLOW_DEVICE) --lpf tests/cases/flow/crossing.lpf --json $(FLOW_SELFTEST)/good.json \
	    --seed 1 --placer static --pre-place tests/cases/flow/hold_rows.py --report $(FLOW_SELFTEST)/good/report.json --detailed-timing-report \
	    --write $(FLOW_SELFTEST)/good/routed.json --log $(FLOW_SELFTEST)/good/pnr.log --quiet; \
	    echo $$? > $(FLOW_SELFTEST)/good/status
	python3 tests/cases/flow/plant_faults.py $(FLOW_SELFTEST)
	mkdir -p $(FLOW_SELFTEST)/rows_forced $(FLOW_SELFTEST)/rows_cleared
	nextpnr-ecp5 $(FLOW_DEVICE) --lpf tests/cases/flow/crossing.lpf --json $(FLOW_SELFTEST)/good.json \
	    --seed 1 --placer static --pre-place tests/cases/flow/hold_rows_bad.py \
	    --report $(FLOW_SELFTEST)/rows_forced/report.json --detailed-timing-report \
	    --write $(FLOW_SELFTEST)/rows_forced/routed.json --log $(FLOW_SELFTEST)/rows_forced/pnr.log --quiet; \
	    echo $$? > $(FLOW_SELFTEST)/rows_forced/status

	# The same forced placement with the move before routing must meet hold
	nextpnr-ecp5 $(FLOW_DEVICE) --lpf tests/cases/flow/crossing.lpf --json $(FLOW_SELFTEST)/good.json \
	    --seed 1 --placer static --pre-place tests/cases/flow/hold_rows_bad.py --pre-route $(HOLD_CLEAR) \
	    --report $(FLOW_SELFTEST)/rows_cleared/report.json --detailed-timing-report \
	    --write $(FLOW_SELFTEST)/rows_cleared/routed.json --log $(FLOW_SELFTEST)/rows_cleared/pnr.log --quiet \
	    > $(FLOW_SELFTEST)/rows_cleared/hooks.log; echo $$? > $(FLOW_SELFTEST)/rows_cleared/status
	grep "hold_clear: [1-9][0-9]* block RAM drivers moved" $(FLOW_SELFTEST)/rows_cleared/hooks.log
	$(FLOW_TIMING) $(FLOW_SELFTEST)/rows_cleared $(FLOW_SELFTEST)/good
	$(FLOW_CROSSINGS) $(FLOW_SELFTEST)/good.json --allowed $(FLOW_SELFTEST)/none.tsv --report $(FLOW_SELFTEST)/good/report.json
	@$(call flow_expect_fail,crossing-slow,$(FLOW_CROSSINGS) $(FLOW_SELFTEST)/good.json --allowed $(FLOW_SELFTEST)/none.tsv --report $(FLOW_SELFTEST)/slow/report.json,over its bound)
	$(FLOW_TIMING) $(FLOW_SELFTEST)/good $(FLOW_SELFTEST)/good
	@$(call flow_expect_fail,timing-slow,$(FLOW_TIMING) $(FLOW_SELFTEST)/slow $(FLOW_SELFTEST)/good,committed seed)
	@$(call flow_expect_fail,timing-hold,$(FLOW_TIMING) $(FLOW_SELFTEST)/hold $(FLOW_SELFTEST)/good,hold fails)
	@$(call flow_expect_fail,timing-no-min-delays,$(FLOW_TIMING) $(FLOW_SELFTEST)/bare $(FLOW_SELFTEST)/good,hold unchecked)
	@$(call flow_expect_fail,timing-double-count,$(FLOW_TIMING) $(FLOW_SELFTEST)/double_count $(FLOW_SELFTEST)/good,hold fails)
	@$(call flow_expect_fail,timing-other-event,$(FLOW_TIMING) $(FLOW_SELFTEST)/other_event $(FLOW_SELFTEST)/good,hold fails)
	@$(call flow_expect_fail,timing-block-ram-row,$(FLOW_TIMING) $(FLOW_SELFTEST)/rows_forced $(FLOW_SELFTEST)/good,hold fails)
	@$(call flow_expect_fail,timing-no-hold-result,$(FLOW_TIMING) $(FLOW_SELFTEST)/no_hold_result $(FLOW_SELFTEST)/good,no hold result)
	@$(call flow_expect_fail,timing-others,$(FLOW_TIMING) $(FLOW_SELFTEST)/good $(FLOW_SELFTEST)/slow,none of the other seeds)

	# Pin clock constraints
	sed 's/^FREQUENCY PORT "fab1_rx_clk" .*/FREQUENCY PORT "fab1_rx_clk" 80 MHZ;/' $(FLOW_LPF) > $(FLOW_SELFTEST)/slow.lpf
	@$(call flow_expect_fail,clock-changed,python3 scripts/timing_check.py --lpf $(FLOW_SELFTEST)/slow.lpf,the clock plan gives)
	@echo "flow-selftest: every planted fault was caught"
