# ----------------------------------------------------------------------------
# link.mk  Link, FIFO and register block targets
# ----------------------------------------------------------------------------

LINK_BUILD := $(BUILD)/link

# Unit testbenches
.PHONY: link-unit-test link-unit-plant
link-unit-test:
	tests/unit/link/run.sh $(LINK_BUILD)/unit

# Each planted fault must make its testbench fail
link-unit-plant:
	tests/unit/link/plant.sh $(LINK_BUILD)/plant

# Out-of-context timing of each link module, and every output leaving a
# register
LINK_COMMON := rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/sync_reset.v \
               rtl/common/sync_pulse.v rtl/common/sync_gray.v rtl/common/sync_event.v \
               rtl/common/crc32_40.v

.PHONY: link-ooc
link-ooc:
	flow/ooc.sh fabric_rx 114 $(LINK_BUILD)/ooc/fabric_rx 1 -- $(LINK_COMMON) rtl/link/fabric_rx.v
	flow/ooc.sh fabric_tx 114 $(LINK_BUILD)/ooc/fabric_tx 1 -- $(LINK_COMMON) rtl/link/fabric_tx.v
	flow/ooc.sh port_control 100 $(LINK_BUILD)/ooc/port_control 1 -- $(LINK_COMMON) rtl/link/port_control.v
	flow/ooc.sh host_tx 114 $(LINK_BUILD)/ooc/host_tx 1 -- $(LINK_COMMON) rtl/link/host_tx.v
	flow/ooc.sh host_rx 114 $(LINK_BUILD)/ooc/host_rx 1 -- $(LINK_COMMON) rtl/link/host_rx.v
	flow/ooc.sh regs 100 $(LINK_BUILD)/ooc/regs 1 -- rtl/common/sync_bit.v rtl/core/regs.v
	for unit in fabric_rx fabric_tx port_control host_tx host_rx regs; do \
	    python3 scripts/boundaries.py $(LINK_BUILD)/ooc/$$unit/$$unit.json --module $$unit || exit 1; \
	done

# host_tx alone on several seeds, side by side. Both clocks are placed at
# 114 MHz, and core_clk is judged against 100 MHz.
HOST_TX_SEEDS ?= 1 2 3

.PHONY: host-tx-ooc
host-tx-ooc:
	mkdir -p $(LINK_BUILD)/ooc
	for seed in $(HOST_TX_SEEDS); do \
	    flow/ooc.sh host_tx 114 $(LINK_BUILD)/ooc/host_tx_seed$$seed $$seed -- $(LINK_COMMON) rtl/link/host_tx.v \
	        > $(LINK_BUILD)/ooc/host_tx_seed$$seed.txt 2>&1 & \
	done; wait
	status=0; \
	for seed in $(HOST_TX_SEEDS); do \
	    log=$(LINK_BUILD)/ooc/host_tx_seed$$seed/pnr.log; \
	    core=$$(sed -n "s/.*Max frequency for clock *'core_clk': \([0-9.]*\) MHz.*/\1/p" $$log | tail -1); \
	    link=$$(sed -n "s/.*Max frequency for clock *'host_tx_clk': \([0-9.]*\) MHz.*/\1/p" $$log | tail -1); \
	    echo "seed $$seed  core_clk $${core:-none} MHz  host_tx_clk $${link:-none} MHz"; \
	    awk -v c="$$core" -v l="$$link" 'BEGIN { exit !(c >= 100 && l >= 114) }' || status=1; \
	    python3 scripts/boundaries.py $(LINK_BUILD)/ooc/host_tx_seed$$seed/host_tx.json --module host_tx || status=1; \
	done; exit $$status

# Share of host words with data for back-to-back maximum writes at three
# admission limits and six phases of the two clocks. The 420-byte limit
# must keep every word busy.
.PHONY: link-admission-table
link-admission-table:
	JOBS=3 tests/unit/link/admission.sh $(LINK_BUILD)/admission
