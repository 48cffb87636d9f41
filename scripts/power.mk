# Power breakdown of a sign-off run

POWER_SIGNOFF ?= build/signoff/fcsa_chip_compact
POWER_BREAKDOWN_DIR ?= build/power_breakdown/$(notdir $(POWER_SIGNOFF))
POWER_BREAKDOWN_TIMER := openroad -exit -no_init -threads 4

.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	@test -f $(POWER_SIGNOFF)/report.json || { echo "power-breakdown: no sign-off run at $(POWER_SIGNOFF)"; exit 1; }
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@rm -f $(POWER_BREAKDOWN_DIR)/power_workload.tsv $(POWER_BREAKDOWN_DIR)/power_clock_only.tsv
	@echo "power-breakdown: timing $(POWER_SIGNOFF) with and without register data toggles"
	@POWER_BREAKDOWN_SIGNOFF=$(POWER_SIGNOFF) POWER_BREAKDOWN_OUT=$(POWER_BREAKDOWN_DIR) \
		$(POWER_BREAKDOWN_TIMER) scripts/power_breakdown.tcl > $(POWER_BREAKDOWN_DIR)/timer.log 2>&1; \
		status=$$?; grep '^power_breakdown: ' $(POWER_BREAKDOWN_DIR)/timer.log; \
		if [ $$status -ne 0 ]; then tail -5 $(POWER_BREAKDOWN_DIR)/timer.log; exit 1; fi
	@python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --split $(POWER_BREAKDOWN_DIR) \
		--output $(POWER_BREAKDOWN_DIR)

# Bad case
# A made-up run whose instances do not add up to its power_mw, with a latch
# that no class takes and a clock gate whose enable has no activity, and a
# run folder that does not exist. The made-up run has no database, so the
# timer's register split is skipped there (--no-split).
POWER_BREAKDOWN_FAULT_DIR := build/power_breakdown/fault
POWER_BREAKDOWN_FAULT_RUN := tests/cases/power_breakdown/fault
power-breakdown-fault:
	@mkdir -p $(POWER_BREAKDOWN_FAULT_DIR)
	@if python3 scripts/power_breakdown.py --signoff $(POWER_BREAKDOWN_FAULT_RUN) --no-split \
		--output $(POWER_BREAKDOWN_FAULT_DIR) > $(POWER_BREAKDOWN_FAULT_DIR)/run.log 2>&1; then \
		cat $(POWER_BREAKDOWN_FAULT_DIR)/run.log; \
		echo "power-breakdown-fault: the breakdown passed a run that does not add up"; exit 1; fi
	@grep 'FAIL' $(POWER_BREAKDOWN_FAULT_DIR)/run.log | sed 's/^/    /'
	@for expected in "no class takes instance u_core/u_spare_latch (cell sg13g2_dlhq_1" \
		"the instances of power/instances.tsv come to 0.627304 mW, but the sign-off's power_mw is 0.640000 mW" \
		"no activity for the GATE pin of clock gate u_core/u_gate/u_cell"; do \
		grep -qF "$$expected" $(POWER_BREAKDOWN_FAULT_DIR)/run.log \
			|| { echo "power-breakdown-fault: failed without '$$expected'"; exit 1; }; done
	@if python3 scripts/power_breakdown.py --signoff $(POWER_BREAKDOWN_FAULT_DIR)/no_such_run --no-split \
		--output $(POWER_BREAKDOWN_FAULT_DIR) > $(POWER_BREAKDOWN_FAULT_DIR)/missing.log 2>&1; then \
		echo "power-breakdown-fault: the breakdown passed without a run folder"; exit 1; fi
	@grep -F "missing input file" $(POWER_BREAKDOWN_FAULT_DIR)/missing.log | sed 's/^/    /' \
		|| { echo "power-breakdown-fault: failed without naming the missing file"; exit 1; }
	@echo "power-breakdown-fault: the breakdown failed on the bad case as expected"
