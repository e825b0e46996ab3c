# ----------------------------------------------------------------------------
# tb.mk  Top-level testbench: build, short, long, coverage, gate, four-state
# ----------------------------------------------------------------------------

TB_BUILD     := $(BUILD)/tb
TB_CXXFLAGS  := -std=c++17 -O2 -Wall -Wextra
TB_CPP       := tb/common/formats.cpp tb/model/ref_model.cpp tb/agents/serdes.cpp \
                tb/agents/fabric_sender.cpp tb/agents/host_agent.cpp tb/bench/bench.cpp \
                tb/bench/registers.cpp tb/bench/directed.cpp
TB_HEADERS   := $(wildcard tb/*/*.h)
TB_TOP       := rtl/lockyer_top.v
TB_RTL        = $(shell find rtl -name '*.v' ! -name '*_ooc.v' ! -name '*_ring_top.v' | sort)
TB_MODELS     = $(sort $(wildcard sim/ecp5/*.v))
TB_HARNESS   := tb/top/tb_harness.v tb/top/sram_nobl.v tb/top/reset_port_check.v
TB_PUBLIC    := tb/top/public.vlt
TB_JOBS      ?= 8
TB_SHORT_WALL ?= 240
TB_LONG_WALL  ?= 14400

TB_SHORT_CASES = $(sort $(wildcard tests/cases/tb_short_*.txt))
TB_MODEL_CASES = $(sort $(wildcard tests/cases/model_*.txt))
TB_LOOP_CASES  = $(sort $(wildcard tests/cases/tb_loop_*.txt))

TB_RESET_MONITOR ?= 1
TB_RESET_PORTS   ?= 1
TB_VERILATOR := verilator --cc --exe --build --timing --vpi -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                $(if $(TB_RESET_MONITOR),+define+TB_RESET_MONITOR) \
                $(if $(TB_RESET_PORTS),+define+TB_RESET_PORTS) \
                --top-module tb_harness -Irtl/common --x-assign unique --x-initial unique \
                -CFLAGS "-std=c++17 -O2" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: tb-build tb-selftest tb-short tb-long tb-coverage tb-gate tb-x tb-cells tb-require-top match-wrap-test

# ============================================================================
# Builds
# ============================================================================

$(TB_BUILD)/loopback: $(TB_CPP) tb/selftest/loopback_device.cpp tb/selftest/loopback_main.cpp $(TB_HEADERS)
	mkdir -p $(TB_BUILD)
	g++ $(TB_CXXFLAGS) -o $@ $(filter %.cpp,$^)

# The top-level run cannot start without the integrated top
tb-require-top:
	@test -f $(TB_TOP) || { echo "tb: $(TB_TOP) is missing, the top-level testbench cannot run"; exit 1; }

$(TB_BUILD)/obj/Vtb_harness: $(TB_CPP) tb/top/harness_main.cpp $(TB_HEADERS) $(TB_HARNESS) $(TB_PUBLIC) $(TB_RTL) $(TB_MODELS) | tb-require-top
	mkdir -p $(TB_BUILD)/obj
	$(TB_VERILATOR) --Mdir $(TB_BUILD)/obj -o Vtb_harness \
	    $(TB_PUBLIC) $(TB_HARNESS) $(TB_MODELS) $(TB_RTL) $(abspath $(TB_CPP) tb/top/harness_main.cpp) \
	    > $(TB_BUILD)/verilator.log 2>&1 || { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

$(TB_BUILD)/cov/Vtb_harness: $(TB_CPP) tb/top/harness_main.cpp $(TB_HEADERS) $(TB_HARNESS) $(TB_PUBLIC) $(TB_RTL) $(TB_MODELS) | tb-require-top
	mkdir -p $(TB_BUILD)/cov
	$(TB_VERILATOR) --coverage-line +define+TB_BYPASS_MONITOR --Mdir $(TB_BUILD)/cov -o Vtb_harness \
	    $(TB_PUBLIC) $(TB_HARNESS) $(TB_MODELS) $(TB_RTL) $(abspath $(TB_CPP) tb/top/harness_main.cpp) \
	    > $(TB_BUILD)/verilator_cov.log 2>&1 || { tail -40 $(TB_BUILD)/verilator_cov.log; exit 1; }

tb-build: $(TB_BUILD)/loopback $(TB_BUILD)/obj/Vtb_harness

# ============================================================================
# Self-test of the testbench against its own stand-in device
# ============================================================================

# Each planted fault must make a passing case fail
tb_expect_fail = \
	if $(TB_BUILD)/loopback --case tests/cases/$(or $(4),tb_loop_random).txt $(2) > $(TB_BUILD)/selftest/$(1).log 2>&1; then \
	    echo "tb-selftest $(1): the checks passed a bad input"; exit 1; fi; \
	grep -q '$(3)' $(TB_BUILD)/selftest/$(1).log || { echo "tb-selftest $(1): message '$(3)' missing"; exit 1; }; \
	echo "tb-selftest $(1): failed as expected"

tb-selftest: $(TB_BUILD)/loopback
	mkdir -p $(TB_BUILD)/selftest
	$(TB_BUILD)/loopback
	tb/scripts/run_cases.sh $(TB_BUILD)/loopback $(TB_BUILD)/selftest $(TB_JOBS) 120 $(TB_LOOP_CASES)
	@$(call tb_expect_fail,corrupt-write,--inject write,wrong data)
	@$(call tb_expect_fail,corrupt-completion,--inject completion,expected ctx)
	@$(call tb_expect_fail,dropped-write,--fault drop-write,write missing)
	@$(call tb_expect_fail,ignored-xoff,--fault skip-xoff,after XOFF)
	@$(call tb_expect_fail,xoff-start,--fault skip-xoff,transaction started under XOFF)
	@$(call tb_expect_fail,withheld-credit,--fault hold-credit,data credits at the end)
	@$(call tb_expect_fail,timer-done-lost,--fault done-lost,no message-done,tb_loop_directed)
	@$(call tb_expect_fail,clock-edge,--fault clock-bit6,rises at the start of bit 6)

# ============================================================================
# Top-level runs
# ============================================================================

tb-short: tb-selftest $(TB_BUILD)/obj/Vtb_harness
	tb/scripts/run_cases.sh $(TB_BUILD)/obj/Vtb_harness $(TB_BUILD)/short $(TB_JOBS) $(TB_SHORT_WALL) \
	    $(TB_SHORT_CASES) $(TB_MODEL_CASES)

# Full line rate on both ports, a quarter parked; the record is kept in runs/
tb-long: $(TB_BUILD)/obj/Vtb_harness
	mkdir -p runs/tb_long
	tb/scripts/run_cases.sh $(TB_BUILD)/obj/Vtb_harness $(TB_BUILD)/long 2 $(TB_LONG_WALL) \
	    tests/cases/tb_long_full_rate.txt tests/cases/tb_long_single_packet.txt; \
	status=$$?; cp $(TB_BUILD)/long/*.report runs/tb_long/; exit $$status

tb-coverage: $(TB_BUILD)/cov/Vtb_harness
	rm -f $(TB_BUILD)/coverage/*.dat
	mkdir -p $(TB_BUILD)/coverage runs/tb_coverage
	-printf '%s\n' $(TB_SHORT_CASES) $(TB_MODEL_CASES) | xargs -P $(TB_JOBS) -I{} sh -c \
	    '$(TB_BUILD)/cov/Vtb_harness --case {} --wall 600 --coverage $(TB_BUILD)/coverage/$$(basename {} .txt).dat > /dev/null'
	verilator_coverage --write $(TB_BUILD)/coverage/merged.dat $(TB_BUILD)/coverage/*.dat
	verilator_coverage --annotate $(TB_BUILD)/coverage/annotated --annotate-all --annotate-min 1 \
	    $(TB_BUILD)/coverage/merged.dat > $(TB_BUILD)/coverage/annotate.log
	python3 tb/scripts/coverage_summary.py $(TB_BUILD)/coverage/annotated rtl 90 \
	    | tee runs/tb_coverage/summary.txt

# ============================================================================
# Gate-level smoke test, cell models and the four-state run
# ============================================================================

TB_CELLS := $(sort $(wildcard sim/ecp5_cells/*.v))

# The cell models must reproduce the RTL of a probe through its netlist
tb-cells:
	mkdir -p $(TB_BUILD)/gate
	yosys -q -l $(TB_BUILD)/gate/cell_probe.log -p "read_verilog tb/gate/cell_probe.v; \
	    synth_ecp5 -top cell_probe; rename cell_probe cell_probe_gate; \
	    write_verilog -noattr $(TB_BUILD)/gate/cell_probe_gate.v"
	iverilog -g2012 -o $(TB_BUILD)/gate/cell_check.vvp tb/gate/cell_check.v tb/gate/cell_probe.v \
	    $(TB_BUILD)/gate/cell_probe_gate.v $(TB_CELLS)
	vvp -n $(TB_BUILD)/gate/cell_check.vvp | tee $(TB_BUILD)/gate/cell_check.log
	grep -q '^PASS cell_check' $(TB_BUILD)/gate/cell_check.log

# The netlist's code is cut into functions of at most 5,000 statements and
# compiled file by file at -O1. In the few large units that Verilator
# forms by default, at -O2, one unit took 46 minutes.
TB_GATE_JOBS      ?= $(TB_JOBS)
TB_GATE_VERILATOR  = verilator --cc --exe --build --timing --vpi -j $(TB_GATE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                     $(if $(TB_RESET_MONITOR),+define+TB_RESET_MONITOR) \
                     --top-module tb_harness -Irtl/common --x-assign unique --x-initial unique \
                     --output-split 20000 --output-split-cfuncs 5000 --output-groups 0 \
                     -CFLAGS -std=c++17 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O2"

$(TB_BUILD)/gate/obj/Vtb_harness: $(PNR_GATE_NETLIST) $(TB_CPP) tb/top/harness_main.cpp $(TB_HEADERS) $(TB_HARNESS) $(TB_MODELS) $(TB_CELLS)
	mkdir -p $(TB_BUILD)/gate/obj
	$(TB_GATE_VERILATOR) --Mdir $(TB_BUILD)/gate/obj -o Vtb_harness \
	    $(TB_HARNESS) $(TB_MODELS) $(TB_CELLS) $(PNR_GATE_NETLIST) \
	    $(abspath $(TB_CPP) tb/top/harness_main.cpp) \
	    > $(TB_BUILD)/gate/verilator.log 2>&1 || { tail -40 $(TB_BUILD)/gate/verilator.log; exit 1; }

tb-gate: tb-cells $(TB_BUILD)/gate/obj/Vtb_harness
	tb/scripts/run_cases.sh $(TB_BUILD)/gate/obj/Vtb_harness $(TB_BUILD)/gate/run 1 3600 \
	    tests/cases/tb_gate_smoke.txt

# Icarus keeps four states, so an output left unknown by reset shows as x
tb-x: | tb-require-top
	mkdir -p $(TB_BUILD)/x
	iverilog -g2012 -Irtl/common -o $(TB_BUILD)/x/tb_x.vvp -s tb_x tb/x/tb_x.v $(TB_HARNESS) $(TB_MODELS) $(TB_RTL) \
	    > $(TB_BUILD)/x/iverilog.log 2>&1 || { tail -40 $(TB_BUILD)/x/iverilog.log; exit 1; }
	timeout 3600 vvp -n $(TB_BUILD)/x/tb_x.vvp | tee $(TB_BUILD)/x/tb_x.log
	grep -q '^PASS tb_x' $(TB_BUILD)/x/tb_x.log

# ============================================================================
# Directed match engine case across the ring wrap
# ============================================================================

# The match engine's own bench stays its owner's; this case runs beside it
match-wrap-test:
	mkdir -p $(TB_BUILD)/match_wrap
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module match_wrap_tb \
	    --Mdir $(TB_BUILD)/match_wrap/obj -o match_wrap_tb tests/unit/match/match_wrap_tb.v $(MATCH_RTL) \
	    > $(TB_BUILD)/match_wrap/build.log 2>&1 || { tail -20 $(TB_BUILD)/match_wrap/build.log; exit 1; }
	timeout 600 $(TB_BUILD)/match_wrap/obj/match_wrap_tb | tee $(TB_BUILD)/match_wrap/match_wrap_tb.log
	grep -q '^PASS match_wrap_tb' $(TB_BUILD)/match_wrap/match_wrap_tb.log
