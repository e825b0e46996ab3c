# ----------------------------------------------------------------------------
# soak.mk  Message ID reuse soak across generation wraps
# ----------------------------------------------------------------------------

# tb.mk is read after this file, so the harness path is spelled out here
SOAK_HARNESS   := $(BUILD)/tb/obj/Vtb_harness
SOAK_CASES      = $(sort $(wildcard tests/cases/tb_soak_*.txt))
TB_SOAK_WALL   ?= 1800

.PHONY: tb-soak

# One core per case, outside CI; the reports are kept in runs/
tb-soak: $(SOAK_HARNESS)
	mkdir -p runs/tb_soak
	tb/scripts/run_cases.sh $(SOAK_HARNESS) $(BUILD)/soak 1 $(TB_SOAK_WALL) $(SOAK_CASES); \
	status=$$?; cp $(BUILD)/soak/*.report runs/tb_soak/; exit $$status
