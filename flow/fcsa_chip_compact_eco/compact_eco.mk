# Release 2.2: functional ECO on release 2.1's layout
#
# Release 2.1's source (build/fcsa_chip_compact_lp/src) with the patches of
# eco/reset/rtl and eco/reset/tb, applied in name order to a copy in
# build/fcsa_chip_compact_eco/src. Release 2.1's RTL, scripts and database stay
# as they are, so that make rebuilds it; the ECO stage starts from its final
# database.

CECO_BUILD := build/fcsa_chip_compact_eco
CECO_SOURCE := $(CECO_BUILD)/src
CECO_RTL_PATCHES := $(sort $(wildcard eco/reset/rtl/*.patch))
CECO_TB_PATCHES := $(sort $(wildcard eco/reset/tb/*.patch))
CECO_DESIGN := $(CECO_SOURCE)/design.json
CECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CECO_DESIGN)"))["files"]))')

# Patched copy of release 2.1's source
$(CECO_BUILD)/source.sha256: $(LP_DESIGN) FORCE
	$(call write_stamp,$(LP_DESIGN) $(LP_RTL_FILES) $(sort $(wildcard $(LP_SOURCE)/tb/*)) \
		$(CECO_RTL_PATCHES) $(CECO_TB_PATCHES) scripts/eco_design.py)

$(CECO_DESIGN): $(CECO_BUILD)/source.sha256
	@rm -rf $(CECO_SOURCE)
	@mkdir -p $(CECO_SOURCE)
	@cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(CECO_SOURCE)/
	@for patch in $(CECO_RTL_PATCHES) $(CECO_TB_PATCHES); do \
		echo "compact-eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(CECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --source design.json --prefix $(CECO_SOURCE) --output $@

.PHONY: ceco-source
ceco-source: $(CECO_DESIGN)

# Patched bench on release 2.2's RTL, every run
CECO_BENCH_BUILD := build/ceco_bench
.PHONY: ceco-bench ceco-bench-fault
ceco-bench: $(CECO_DESIGN)
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(CECO_BENCH_BUILD)/ceco $(CECO_SOURCE)/tb/run_bench.sh all

# Bad case: the patched bench on release 2.1's RTL. The runs that hold the new
# sweeps must fail with exactly the lines in $(CECO_FAULT_LINES), and every
# other run must pass.
CECO_FAULT_BUILD := $(CECO_BENCH_BUILD)/fault
CECO_FAULT_RUNS := reset_min
CECO_FAULT_LINES := eco/reset/bench_fault_lines.txt
ceco-bench-fault: $(CECO_DESIGN)
	@rm -rf $(CECO_FAULT_BUILD)
	@mkdir -p $(CECO_FAULT_BUILD)/src
	@cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(CECO_FAULT_BUILD)/src/
	@for patch in $(CECO_TB_PATCHES); do \
		echo "compact-eco: applying $$patch to a copy of release 2.1's RTL and bench"; \
		patch -s -p1 --no-backup-if-mismatch -d $(CECO_FAULT_BUILD)/src < $$patch || exit 1; \
	done
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(CECO_FAULT_BUILD) $(CECO_FAULT_BUILD)/src/tb/run_bench.sh all \
		> $(CECO_FAULT_BUILD)/runs.log 2>&1 || true
	@sed 's/^/    /' $(CECO_FAULT_BUILD)/runs.log
	@grep -q '^all runs took' $(CECO_FAULT_BUILD)/runs.log \
		|| { echo "the bench did not run"; echo "0 passed, 1 failed"; exit 1; }
	@failed=$$(awk '$$2 == "FAIL" {print $$1}' $(CECO_FAULT_BUILD)/runs.log | xargs); \
		if [ "$$failed" != "$(CECO_FAULT_RUNS)" ]; then \
			echo "failed runs: $${failed:-none}, expected $(CECO_FAULT_RUNS)"; echo "0 passed, 1 failed"; exit 1; fi
	@for run in $(CECO_FAULT_RUNS); do \
		grep ' ERROR ' $(CECO_FAULT_BUILD)/$$run.log | sed -E "s/^\[[0-9.]+\] /$$run: /"; \
	done > $(CECO_FAULT_BUILD)/fault_lines.txt
	@echo "failing lines on release 2.1's RTL:"
	@sed 's/^/    /' $(CECO_FAULT_BUILD)/fault_lines.txt
	@grep -v '^#' $(CECO_FAULT_LINES) | diff -u - $(CECO_FAULT_BUILD)/fault_lines.txt \
		|| { echo "the failing lines differ from $(CECO_FAULT_LINES)"; echo "0 passed, 1 failed"; exit 1; }
	@echo "$(CECO_FAULT_RUNS) failed on release 2.1's RTL with the expected lines"
	@echo "1 passed, 0 failed"
