# Whole sign-off

SIGNOFF_CORES := 8
SIGNOFF_FLAGS :=

.PHONY: check-clocks check-clocks-fault check-crosstalk-fault signoff signoff-all

# Clock tree targets from the clock report of the final layout
check-clocks: clock-report
	python3 scripts/check_clocks.py $(BUILD)/$(REPORT_STAGE)/clocks

check-clocks-fault:
	@if python3 scripts/check_clocks.py tests/cases/clocks > $(BUILD)/check_clocks_fault.log 2>&1; then \
		cat $(BUILD)/check_clocks_fault.log; echo "check_clocks passed a bad clock report"; exit 1; fi
	@grep -q "FAIL ref_clk: insertion 3.691 ns over 3.5 ns; spread 0.909 ns over 0.7 ns" $(BUILD)/check_clocks_fault.log \
		|| { cat $(BUILD)/check_clocks_fault.log; echo "check_clocks failed without the expected lines"; exit 1; }
	@echo "check_clocks failed the bad clock report as expected"

# Bad case of the crosstalk summary, from the layout of run 009
check-crosstalk-fault:
	@mkdir -p $(BUILD)
	@if python3 scripts/crosstalk_summary.py --folder tests/cases/crosstalk --scenes run009_slow \
		--output $(BUILD)/check_crosstalk_fault.rpt > $(BUILD)/check_crosstalk_fault.log 2>&1; then \
		cat $(BUILD)/check_crosstalk_fault.log; echo "the crosstalk summary passed a bad report"; exit 1; fi
	@grep -q "crosstalk: FAILED, 6 endpoints below zero with coupling" $(BUILD)/check_crosstalk_fault.log \
		|| { cat $(BUILD)/check_crosstalk_fault.log; echo "the crosstalk summary failed without the expected line"; exit 1; }
	@echo "the crosstalk summary failed the bad report as expected"

# The releases to integrate, 1.5 and 2.5, from the RTL to the GDS and views,
# with every layout that their ECOs stand on, then the sign-off command and
# the project's own checks of each; every step runs, and the target fails if
# any fails
signoff: burst-1-5-views burst-2-5-views
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for step in "signoff run signoff/fcsa_chip_burst_1_5.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory burst-1-5-checks" \
		"signoff run signoff/fcsa_chip_burst_2_5.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory burst-2-5-checks"; do \
		echo "signoff: $$step"; \
		if $$step; then echo "signoff: passed: $$step"; else echo "signoff: FAILED: $$step"; status=1; fi; \
	done; \
	exit $$status

# Every release: release 1.0, the release 1.1 ECO on its layout, the release
# 1.2 DRC ECO on release 1.1's layout, the release 2.0 compact derivative, its
# release 2.1 with clock gating and the release 2.2 ECO on release 2.1's
# layout, the release 1.3 ECO on release 1.2's layout, the releases 1.4 and
# 2.4 ECOs on the layouts of releases 1.3 and 2.2 and the releases 1.5 and 2.5
# ECOs on theirs, then the sign-off command and the project's own checks of
# each; every step runs, and the target fails if any fails
signoff-all: final views eco-final eco-views drc-views compact-views lp-views ceco-views deco-views \
		drain-1-4-views drain-2-4-views burst-1-5-views burst-2-5-views
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for step in "signoff run signoff/fcsa_chip.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory check-clocks" \
		"$(MAKE) --no-print-directory check-crosstalk" \
		"$(MAKE) --no-print-directory lane-table" \
		"$(MAKE) --no-print-directory check-topmetal2" \
		"$(MAKE) --no-print-directory check-utilization CHECK_PLACED_DEF=$(FINAL_DEF)" \
		"$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v" \
		"$(MAKE) --no-print-directory xcheck" \
		"signoff run signoff/fcsa_chip_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory eco-checks" \
		"signoff run signoff/fcsa_chip_drc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory drc-checks" \
		"signoff run signoff/fcsa_chip_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory compact-checks" \
		"signoff run signoff/fcsa_chip_compact_lp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory lp-checks" \
		"signoff run signoff/fcsa_chip_compact_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory ceco-checks" \
		"signoff run signoff/fcsa_chip_drc_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory deco-checks" \
		"signoff run signoff/fcsa_chip_drain_1_4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory drain-1-4-checks" \
		"signoff run signoff/fcsa_chip_drain_2_4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory drain-2-4-checks" \
		"signoff run signoff/fcsa_chip_burst_1_5.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory burst-1-5-checks" \
		"signoff run signoff/fcsa_chip_burst_2_5.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)" \
		"$(MAKE) --no-print-directory burst-2-5-checks"; do \
		echo "signoff: $$step"; \
		if $$step; then echo "signoff: passed: $$step"; else echo "signoff: FAILED: $$step"; status=1; fi; \
	done; \
	exit $$status
