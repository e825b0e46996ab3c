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

# Runs the make targets $(2) each to its end, side by side when $(1) is
# parallel and one after another when it is serial, with the variables
# $(4), each target's log in $(3). Every log is printed, then one line per
# target, and the recipe fails if any target failed.
run_stages = \
	rm -rf $(3); mkdir -p $(3); \
	for stage in $(2); do \
	    echo "==== $$stage started at $$(date +%T)"; \
	    { $(MAKE) --no-print-directory $$stage $(4) > $(3)/$$stage.log 2>&1; \
	      echo $$? > $(3)/$$stage.status; \
	      echo "==== $$stage ended at $$(date +%T), exit $$(cat $(3)/$$stage.status)"; } & \
	    [ $(1) = parallel ] || wait; \
	done; \
	wait; \
	failed=""; \
	for stage in $(2); do \
	    echo "======== $$stage log"; cat $(3)/$$stage.log; \
	done; \
	for stage in $(2); do \
	    status=$$(cat $(3)/$$stage.status 2>/dev/null || echo none); \
	    if [ "$$status" = 0 ]; then echo "==== $$stage passed"; \
	    else echo "==== $$stage failed, exit $$status"; failed="$$failed $$stage"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "==== failed:$$failed"; exit 1; fi

# Each area adds its own targets
include $(sort $(wildcard mk/*.mk))
