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
