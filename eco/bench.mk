# Patched bench and its bad case

ECO_BENCH_BUILD := build/eco_bench
ECO_FAULT_BUILD := $(ECO_BENCH_BUILD)/fault
ECO_FAULT_RUNS := reset_crossing short_reads
ECO_FAULT_LINES := eco/bench_fault_lines.txt

.PHONY: eco-bench eco-bench-fault

# Run every run of the patched bench on the patched RTL
eco-bench: $(ECO_DESIGN)
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(ECO_BENCH_BUILD)/eco $(ECO_SOURCE)/tb/run_bench.sh all

# Run the patched bench on the release 1.0 RTL. The runs that hold the new sweeps must fail
# with exactly the lines in $(ECO_FAULT_LINES), and every other run must pass.
# Build the patched copy first, so that a patch that no longer applies fails here and the
# ECO's sign-off run after this step in CI finds its design.
eco-bench-fault: $(ECO_DESIGN)
	@rm -rf $(ECO_FAULT_BUILD)
	@mkdir -p $(ECO_FAULT_BUILD)/src
	@cp -r rtl tb $(ECO_FAULT_BUILD)/src/
	@for patch in $(ECO_TB_PATCHES); do \
		echo "eco: applying $$patch to a copy of the release 1.0 RTL and bench"; \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO_FAULT_BUILD)/src < $$patch || exit 1; \
	done
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(ECO_FAULT_BUILD) $(ECO_FAULT_BUILD)/src/tb/run_bench.sh all \
		> $(ECO_FAULT_BUILD)/runs.log 2>&1 || true
	@sed 's/^/    /' $(ECO_FAULT_BUILD)/runs.log
	@grep -q '^all runs took' $(ECO_FAULT_BUILD)/runs.log \
		|| { echo "the bench did not run"; echo "0 passed, 1 failed"; exit 1; }
	@failed=$$(awk '$$2 == "FAIL" {print $$1}' $(ECO_FAULT_BUILD)/runs.log | xargs); \
		if [ "$$failed" != "$(ECO_FAULT_RUNS)" ]; then \
			echo "failed runs: $${failed:-none}, expected $(ECO_FAULT_RUNS)"; echo "0 passed, 1 failed"; exit 1; fi
	@for run in $(ECO_FAULT_RUNS); do \
		grep ' ERROR ' $(ECO_FAULT_BUILD)/$$run.log | sed -E "s/^\[[0-9.]+\] /$$run: /"; \
	done > $(ECO_FAULT_BUILD)/fault_lines.txt
	@echo "failing lines on the release 1.0 RTL:"
	@sed 's/^/    /' $(ECO_FAULT_BUILD)/fault_lines.txt
	@grep -v '^#' $(ECO_FAULT_LINES) | diff -u - $(ECO_FAULT_BUILD)/fault_lines.txt \
		|| { echo "the failing lines differ from $(ECO_FAULT_LINES)"; echo "0 passed, 1 failed"; exit 1; }
	@echo "$(ECO_FAULT_RUNS) failed on the release 1.0 RTL with the expected lines"
	@echo "1 passed, 0 failed"
