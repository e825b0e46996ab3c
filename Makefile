# ----------------------------------------------------------------------------
# Makefile  Build, test and release targets
# ----------------------------------------------------------------------------

SHELL := /bin/bash
BUILD ?= build

# Stages of the test command, in three lanes that run side by side. Each
# lane runs its stages in order and stops at the first that fails.
CHECK_STAGES   := lint pincheck pincheck-selftest clock-check ecp5-models-test flow-selftest \
                  stats-unit-test steer-unit-test match-unit-test park-unit-test link-unit-test \
                  tb-selftest tb-cells tb-short-listed
NETLIST_STAGES := synth utilization boundaries crossings-netlist pack
MUTANT_STAGES  := mutants
TEST_LOGS      := $(BUILD)/test

.PHONY: all test test-lane lint
all: test

test-lane:
	@set -e; for stage in $(STAGES); do \
	    echo "==== $$stage"; \
	    $(MAKE) --no-print-directory $$stage; \
	done

test:
	@rm -rf $(TEST_LOGS); mkdir -p $(TEST_LOGS)
	@$(MAKE) --no-print-directory test-lane STAGES="$(CHECK_STAGES)" > $(TEST_LOGS)/checks.log 2>&1 & checks=$$!; \
	 $(MAKE) --no-print-directory test-lane STAGES="$(NETLIST_STAGES)" > $(TEST_LOGS)/netlist.log 2>&1 & netlist=$$!; \
	 $(MAKE) --no-print-directory test-lane STAGES="$(MUTANT_STAGES)" > $(TEST_LOGS)/mutants.log 2>&1 & mutants=$$!; \
	 failed=""; \
	 wait $$checks || failed="$$failed checks"; \
	 wait $$netlist || failed="$$failed netlist"; \
	 wait $$mutants || failed="$$failed mutants"; \
	 for lane in checks netlist mutants; do \
	     echo "######## lane $$lane"; cat $(TEST_LOGS)/$$lane.log; \
	 done; \
	 if [ -n "$$failed" ]; then echo "==== test failed in lanes:$$failed"; exit 1; fi; \
	 echo "==== test passed"

# Each area adds its own targets
include $(sort $(wildcard mk/*.mk))
