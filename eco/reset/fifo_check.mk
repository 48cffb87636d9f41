# Receive FIFO check, bad case
#
# Release 2.2's patched source with a receive FIFO whose write side misses the
# core side's reset request while rx_clk is held. The reset_crossing run must
# fail with the check's error line.

RX_FIFO_FAULT_BUILD := build/rx_fifo_check/fault
RX_FIFO_FAULT_PATCH := tests/cases/rx_fifo_check/write_clear_acknowledge_only.patch
RX_FIFO_FAULT_RUN := reset_crossing
RX_FIFO_FAULT_LOG := $(RX_FIFO_FAULT_BUILD)/bench/$(RX_FIFO_FAULT_RUN).log

.PHONY: rx-fifo-check-fault
rx-fifo-check-fault: $(CECO_DESIGN)
	@rm -rf $(RX_FIFO_FAULT_BUILD)
	@mkdir -p $(RX_FIFO_FAULT_BUILD)/src
	@cp -r $(CECO_SOURCE)/rtl $(CECO_SOURCE)/tb $(RX_FIFO_FAULT_BUILD)/src/
	@echo "rx-fifo-check: applying $(RX_FIFO_FAULT_PATCH) to a copy of release 2.2's source"
	@patch -s -p1 --no-backup-if-mismatch -d $(RX_FIFO_FAULT_BUILD)/src < $(RX_FIFO_FAULT_PATCH) \
		|| { echo "the bad case does not apply"; echo "0 passed, 1 failed"; exit 1; }
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(RX_FIFO_FAULT_BUILD)/bench \
		$(RX_FIFO_FAULT_BUILD)/src/tb/run_bench.sh $(RX_FIFO_FAULT_RUN) > $(RX_FIFO_FAULT_BUILD)/runs.log 2>&1 || true
	@sed 's/^/    /' $(RX_FIFO_FAULT_BUILD)/runs.log
	@grep -q '^all runs took' $(RX_FIFO_FAULT_BUILD)/runs.log \
		|| { echo "the bench did not run"; echo "0 passed, 1 failed"; exit 1; }
	@grep -q '^$(RX_FIFO_FAULT_RUN) *FAIL ' $(RX_FIFO_FAULT_BUILD)/runs.log \
		|| { echo "$(RX_FIFO_FAULT_RUN) passed with the bad FIFO"; echo "0 passed, 1 failed"; exit 1; }
	@grep '^rx_fifo: checking ' $(RX_FIFO_FAULT_LOG) \
		|| { echo "the check did not start"; echo "0 passed, 1 failed"; exit 1; }
	@grep 'rx_fifo: ERROR ' $(RX_FIFO_FAULT_LOG) > $(RX_FIFO_FAULT_BUILD)/error_lines.txt \
		|| { echo "$(RX_FIFO_FAULT_RUN) failed without the check's error line"; echo "0 passed, 1 failed"; exit 1; }
	@echo "first error lines of the check:"
	@head -5 $(RX_FIFO_FAULT_BUILD)/error_lines.txt | sed 's/^/    /'
	@grep '^rx_fifo: check failed' $(RX_FIFO_FAULT_LOG) | sed 's/^/    /'
	@echo "$(RX_FIFO_FAULT_RUN) failed on the bad FIFO with the check's error lines"
	@echo "1 passed, 0 failed"
