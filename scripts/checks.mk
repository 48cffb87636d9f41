# Project checks of the layout

CHECKS_DIR := build/checks
CHECKS_THREADS := 4
TIMER := openroad -exit -no_init -threads $(CHECKS_THREADS)
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
CHECK_LAYOUT_DEF := $(or $(FINAL_DEF),build/fcsa_chip/final/fcsa_chip.def)
CHECK_LAYOUT_GDS := $(or $(FINAL_GDS),build/fcsa_chip/final/fcsa_chip.gds)
CHECK_PLACED_DEF := $(or $(PLACED_DEF),build/fcsa_chip/place/fcsa_chip.def)
LANE_RUN :=
LANE_TABLE_DOC := doc/lane_table.rst
UTILIZATION_LIMIT := 0.60
CHECK_LEFS = $(shell echo 'source flow/fcsa_chip/setup.tcl; puts [join [concat $$tech_lef $$cell_lefs]]' | tclsh)

.PHONY: lane-table check-topmetal2 check-utilization checks-fault

# Per-lane table at both corners
# Both corners always run and the document is always written, so that a miss
# shows in the table before the target fails.
lane-table:
	@test -f $(CHECK_LAYOUT_DEF) || { echo "lane-table: no layout at $(CHECK_LAYOUT_DEF)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/lane_table
	@status=0; for corner in slow fast; do \
		echo "lane-table: $$corner corner on $(CHECK_LAYOUT_DEF)"; \
		LANE_CORNER=$$corner LANE_DEF=$(CHECK_LAYOUT_DEF) LANE_OUT=$(CHECKS_DIR)/lane_table \
			$(TIMER) scripts/lane_table.tcl > $(CHECKS_DIR)/lane_table/$$corner.log 2>&1 || status=1; \
		grep '^lane_table: ' $(CHECKS_DIR)/lane_table/$$corner.log | grep -v ': pass: ' || true; \
	done; \
	tclsh scripts/lane_table_doc.tcl $(CHECKS_DIR)/lane_table $(LANE_TABLE_DOC) "$(LANE_RUN)" || status=1; \
	exit $$status

# TopMetal2 spacing on the final GDS
check-topmetal2:
	@test -f $(CHECK_LAYOUT_GDS) || { echo "check-topmetal2: no layout at $(CHECK_LAYOUT_GDS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(CHECK_LAYOUT_GDS) --report $(CHECKS_DIR)/topmetal2.rpt

# Utilization of the placed core
check-utilization:
	python3 scripts/check_utilization.py $(CHECK_PLACED_DEF) --limit $(UTILIZATION_LIMIT) \
		$(foreach lef,$(CHECK_LEFS),--lef $(lef))

# Bad cases
# Each case must fail and print its expected lines. The loaded lanes run at
# the slow corner alone, on the final layout.
FAULT_DIR := $(CHECKS_DIR)/faults
comma := ,

define expect_failure
	@echo "checks-fault: $(1)"
	@if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then \
		sed 's/^/    /' $(FAULT_DIR)/$(1).log; echo "checks-fault: $(1) passed a bad input"; exit 1; fi
	@for expected in $(3); do grep -qF -- "$$expected" $(FAULT_DIR)/$(1).log \
		|| { sed 's/^/    /' $(FAULT_DIR)/$(1).log | tail -20; echo "checks-fault: $(1) failed without '$$expected'"; exit 1; }; done
	@grep -h 'FAIL: \|cannot run: \| passed, .* failed' $(FAULT_DIR)/$(1).log | sed 's/^/    /'
endef

checks-fault:
	@mkdir -p $(FAULT_DIR)/lane_loaded $(FAULT_DIR)/lane_no_pads
	$(call expect_failure,lane_loaded,\
		LANE_CORNER=slow LANE_DEF=$(CHECK_LAYOUT_DEF) LANE_SDC=tests/cases/lane_table/loaded_lanes.sdc \
		LANE_OUT=$(FAULT_DIR)/lane_loaded $(TIMER) scripts/lane_table.tcl,\
		"FAIL: rx_data[7] inside the receive window" "FAIL: receive spread$(comma) rising and falling" \
		"pass: tx_data[12] inside the transmit window" "FAIL: transmit spread$(comma) rising and falling")
	$(call expect_failure,lane_no_pads,\
		LANE_CORNER=slow LANE_DEF=tests/cases/utilization/crowded.def \
		LANE_OUT=$(FAULT_DIR)/lane_no_pads $(TIMER) scripts/lane_table.tcl,\
		"lane_table: cannot run")
	$(call expect_failure,lane_doc_missing_corner,\
		tclsh scripts/lane_table_doc.tcl $(FAULT_DIR)/lane_no_pads $(FAULT_DIR)/lane_table.rst "",\
		"no figures for the slow corner")
	@$(KLAYOUT_PYTHON) tests/cases/topmetal2/close_lines.py $(FAULT_DIR)/close_lines.gds
	$(call expect_failure,topmetal2_close_lines,\
		$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(FAULT_DIR)/close_lines.gds,\
		"FAIL: 2 places" "at (10.00, 0.00)" "at (110.00, 0.00)")
	$(call expect_failure,topmetal2_unreadable,\
		$(KLAYOUT_PYTHON) scripts/check_topmetal2.py tests/cases/lane_table/loaded_lanes.sdc,\
		"check_topmetal2: cannot read")
	$(call expect_failure,utilization_crowded,\
		python3 scripts/check_utilization.py tests/cases/utilization/crowded.def $(foreach lef,$(CHECK_LEFS),--lef $(lef)),\
		"FAIL: utilization 80.0% against a limit of 60.0%")
	$(call expect_failure,utilization_no_rows,\
		python3 scripts/check_utilization.py tests/cases/utilization/no_rows.def $(foreach lef,$(CHECK_LEFS),--lef $(lef)),\
		"cannot run: tests/cases/utilization/no_rows.def: no ROW statements")
	@echo "checks-fault: every bad case failed as expected"

# Pin list for hand-off
PIN_LIST_DIR := build/pin_list
PIN_LIST_THREADS := 4
PIN_LIST_DEF ?= $(BUILD)/final/$(DESIGN).def
PIN_LIST_GDS ?= $(BUILD)/final/$(DESIGN).gds
PIN_LIST_PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def
PIN_LIST_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
PIN_LIST_COMMIT ?=
PIN_LIST_RUN ?=
PIN_LIST_STEM ?= doc/pin_list
PIN_LIST_FAULTS := swapped_pads moved_row wrong_ports short_row
CHECK_PIN_LIST = python3 scripts/check_pin_list.py --pads doc/pads.rst --netlist $(PIN_LIST_NETLIST) \
	--top $(DESIGN) --def $(PIN_LIST_PLACED_DEF) $(foreach lef,$(CHECK_LEFS),--lef $(lef))

.PHONY: pin-list check-pin-list check-pin-list-fault

# Pin list from the final layout
# PIN_LIST_COMMIT names the commit that the layout was built from, when that
# is not the checkout's.
pin-list:
	@mkdir -p $(PIN_LIST_DIR)
	@PIN_LIST_DEF=$(PIN_LIST_DEF) PIN_LIST_GDS=$(PIN_LIST_GDS) PIN_LIST_DOC=$(PIN_LIST_STEM) \
		PIN_LIST_COMMIT="$(PIN_LIST_COMMIT)" PIN_LIST_RUN="$(PIN_LIST_RUN)" PIN_LIST_PYTHON=$(KLAYOUT_PYTHON) \
		openroad -exit -no_init -threads $(PIN_LIST_THREADS) scripts/pin_list.tcl > $(PIN_LIST_DIR)/pin_list.log 2>&1 \
		|| { tail -20 $(PIN_LIST_DIR)/pin_list.log; exit 1; }
	@grep '^pin_list:' $(PIN_LIST_DIR)/pin_list.log

# Committed pin list against the pad ring, the netlist and the placed pads
check-pin-list:
	$(CHECK_PIN_LIST) --list $(PIN_LIST_STEM).csv --document $(PIN_LIST_STEM).rst

# Bad pin lists
# Each list must fail and print its expected lines.
check-pin-list-fault:
	@mkdir -p $(PIN_LIST_DIR)/faults
	@for case in $(PIN_LIST_FAULTS); do \
		log=$(PIN_LIST_DIR)/faults/$$case.log; \
		echo "check-pin-list-fault: $$case"; \
		if $(CHECK_PIN_LIST) --list tests/cases/pin_list/$$case.csv > $$log 2>&1; then \
			sed 's/^/    /' $$log; echo "check-pin-list-fault: $$case passed a bad list"; exit 1; fi; \
		grep -h '^FAIL \|^cannot run: \| passed, .* failed' $$log | sed 's/^/    /'; \
		grep "^$$case	" tests/cases/pin_list/expected_failures.txt | cut -f2- > $$log.expected; \
		test -s $$log.expected || { echo "check-pin-list-fault: no expected lines for $$case"; exit 1; }; \
		while IFS= read -r expected; do \
			grep -qF -- "$$expected" $$log || { echo "check-pin-list-fault: $$case failed without '$$expected'"; exit 1; }; \
			echo "    found: $$expected"; \
		done < $$log.expected; \
	done
	@echo "check-pin-list-fault: every bad list failed as expected"
