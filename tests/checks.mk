# Scan flush and unknown-output checks

# Scan shift simulation
# Flushes patterns through every chain of a stitched netlist in shift mode.
# The placed netlist is the default. For the routed one give
# SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v and, if the design was placed again
# since, SCAN_CHAIN_REPORT of the placement that it was routed from.
SCAN_NETLIST := $(BUILD)/place/$(DESIGN)_logic.v
SCAN_CHAIN_REPORT := $(BUILD)/place/scan_chains.rpt
SCAN_NAME = $(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))
SCAN_FAULT_NETLIST := build/scan/crossed_inputs.v

.PHONY: scan-flush scan-flush-fault xcheck xcheck-synth xcheck-fault
scan-flush:
	@tests/scan/run_flush.sh $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(SCAN_NAME)

# Bad case with two scan inputs crossed
scan-flush-fault:
	@mkdir -p build/scan
	@python3 tests/cases/scan/swap_scan_inputs.py $(SCAN_NETLIST) $(SCAN_FAULT_NETLIST)
	@if tests/scan/run_flush.sh $(SCAN_FAULT_NETLIST) $(SCAN_CHAIN_REPORT) fault > build/scan/fault.log 2>&1; then \
		sed 's/^/    /' build/scan/fault.log; echo "scan flush passed crossed scan inputs"; echo "0 passed, 1 failed"; exit 1; fi
	@grep -E '^chain |passed, ' build/scan/fault.log | sed 's/^/    /'
	@while read -r expected; do grep -qF "$$expected" build/scan/fault.log \
		|| { echo "missing failure: $$expected"; echo "0 passed, 1 failed"; exit 1; }; done < tests/cases/scan/expected_failures.txt
	@echo "scan flush failed the crossed scan inputs as expected"
	@echo "1 passed, 0 failed"

# Unknown outputs after reset
# Four-state runs of the RTL, the synthesized netlist, and the RTL with one
# register's reset removed, which must fail.
XCHECK_SIM := tools/xcheck.sh

xcheck:
	@tests/xcheck/file_list.sh rtl
	@$(XCHECK_SIM) build/xcheck/rtl/files.f rtl

xcheck-synth:
	@tests/xcheck/file_list.sh synth --netlist $(SYNTH_NETLIST)
	@$(XCHECK_SIM) build/xcheck/synth/files.f synth

xcheck-fault:
	@tests/xcheck/file_list.sh fault --patch tests/cases/xcheck/register_file_open_without_reset.patch
	@if $(XCHECK_SIM) build/xcheck/fault/files.f fault > build/xcheck/fault.log 2>&1; then \
		sed 's/^/    /' build/xcheck/fault.log; echo "xcheck passed a register without reset"; echo "0 passed, 1 failed"; exit 1; fi
	@grep -E ': pass|: FAIL|passed, ' build/xcheck/fault.log | sed 's/^/    /'
	@while read -r expected; do grep -qF "$$expected" build/xcheck/fault.log \
		|| { echo "missing failure: $$expected"; echo "0 passed, 1 failed"; exit 1; }; done < tests/cases/xcheck/expected_failures.txt
	@echo "xcheck found the register without reset as expected"
	@echo "1 passed, 0 failed"

# Long bench runs
# timeout_max runs outside the sign-off bench and CI, about half an hour each.
LONG_BUILD := build/verif_long
LONG_FAULT_PATCH := tests/cases/exchange_timer_aged_early.patch

.PHONY: bench-long bench-long-fault
bench-long:
	@BENCH_BUILD=$(LONG_BUILD)/rtl tb/run_bench.sh timeout_max

# Bad case with a slot marked aged two units early
bench-long-fault:
	@mkdir -p $(LONG_BUILD)
	@if BENCH_BUILD=$(LONG_BUILD)/fault BENCH_PATCH=$(LONG_FAULT_PATCH) tb/run_bench.sh timeout_max \
		> $(LONG_BUILD)/fault.log 2>&1; then \
		sed 's/^/    /' $(LONG_BUILD)/fault.log; echo "timeout_max passed a timer that ages a slot early"; echo "0 passed, 1 failed"; exit 1; fi
	@sed 's/^/    /' $(LONG_BUILD)/fault.log
	@grep -q 'RTL patched with' $(LONG_BUILD)/fault.log \
		|| { echo "the patch was not applied"; echo "0 passed, 1 failed"; exit 1; }
	@grep -qE 'ERROR the timed-out record started .* not more than TIMEOUT' $(LONG_BUILD)/fault/timeout_max.log \
		|| { echo "timeout_max failed, but not on the early timeout"; echo "0 passed, 1 failed"; exit 1; }
	@grep -E 'ERROR|BENCH FAIL' $(LONG_BUILD)/fault/timeout_max.log | sed 's/^/    /'
	@echo "timeout_max failed the early timeout as expected"
	@echo "1 passed, 0 failed"
