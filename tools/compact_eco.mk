# Equivalence of release 2.2's ECO netlist
# The same proof as release 1.1's, on the ECO's logic netlist against the
# reference that synthesis wrote for release 2.2's patched RTL.
CECO_LOGIC := $(CECO_BUILD)/eco/$(DESIGN)_logic.v
CECO_REAL_BUILD = $(shell mkdir -p $(CECO_BUILD) && readlink -f $(CECO_BUILD))
CECO_JOB = python3 tools/eqcheck_job.py --stages $(CECO_BUILD)/synth/stages --threads $(THREADS) --wall 1200 \
	--pad-lib $(PAD_LIB) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --netlist $(CECO_LOGIC)

.PHONY: ceco-equivalence ceco-equivalence-2-1 ceco-equivalence-2-1-fault
ceco-equivalence: $(CECO_BUILD)/eco/$(DESIGN).odb
	@$(CECO_JOB) --reference $(CECO_BUILD)/synth/reference.v --constant scan_en=0 --constant test_mode=0 \
		--folder $(CECO_REAL_BUILD)/equivalence/rtl
	@cd $(CECO_REAL_BUILD)/equivalence/rtl && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; echo "eqcheck: release 2.2's ECO netlist is not proven equal to its RTL"; exit 1; }
	@grep -m1 'Verdict' $(CECO_REAL_BUILD)/equivalence/rtl/run.log

# Release 2.2 against release 2.1's RTL in test mode
# The change reaches only the functional mode, where a register bit resets
# the emulator domain. With test_mode held at 1 the bits are ignored, so
# release 2.2's synthesized netlist must equal release 2.1's RTL. The layout's
# netlist is left out here, since in test mode its emulator outputs carry the
# scan chains, which the RTL lacks; it is proved equal to its own RTL above.
# The bad case is the same proof on a copy of the netlist with one gate of the
# transmit output stage swapped, which must end in a difference found.
CECO_AGAINST_2_1 = --reference $(LP_BUILD)/synth/reference.v --stages $(LP_BUILD)/synth/stages \
	--constant scan_en=0 --constant test_mode=1
ceco-equivalence-2-1: $(CECO_NETLIST) lp-synth
	@$(CECO_JOB) $(CECO_AGAINST_2_1) --netlist $(CECO_NETLIST) --folder $(CECO_REAL_BUILD)/equivalence/against_2_1
	@cd $(CECO_REAL_BUILD)/equivalence/against_2_1 && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; echo "eqcheck: release 2.2 in test mode is not proven equal to release 2.1's RTL"; exit 1; }
	@grep -m1 'Verdict' $(CECO_REAL_BUILD)/equivalence/against_2_1/run.log

ceco-equivalence-2-1-fault: $(CECO_NETLIST) lp-synth
	@mkdir -p $(CECO_BUILD)/equivalence
	@python3 tests/cases/equivalence/swap_gate.py $(CECO_NETLIST) $(CECO_BUILD)/equivalence/swapped_gate.v
	@$(CECO_JOB) $(CECO_AGAINST_2_1) --netlist $(CECO_BUILD)/equivalence/swapped_gate.v \
		--folder $(CECO_REAL_BUILD)/equivalence/against_2_1_fault
	@cd $(CECO_REAL_BUILD)/equivalence/against_2_1_fault && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -m1 'Verdict' run.log || tail -5 run.log; \
		if [ $$status -ne 1 ]; then echo "eqcheck: exit $$status on the swapped gate, not 1"; exit 1; fi; }
	@echo "ceco-equivalence-2-1-fault: the swapped gate was found in test mode as expected"

# Crosstalk report of release 2.2's final layout
.PHONY: ceco-crosstalk
ceco-crosstalk: $(CECO_FINAL_GDS)
	@mkdir -p $(CECO_BUILD)/crosstalk
	@for scene in $(CROSSTALK_SCENES); do \
		mode=$${scene%_*}; corner=$${scene#*_}; \
		FCSA_BUILD=$(CECO_BUILD) FCSA_SETTINGS=$(LP_SETTINGS) FCSA_CORNER=$$corner FCSA_SDC=constraints/$$mode.sdc \
			$(LAYOUT_TOOL) -threads 8 -exit tools/crosstalk.tcl > $(CECO_BUILD)/crosstalk/$$scene.log 2>&1 \
			|| { tail -20 $(CECO_BUILD)/crosstalk/$$scene.log; exit 1; }; \
		grep '^crosstalk:\|^worst' $(CECO_BUILD)/crosstalk/$$scene.log; \
	done
	@python3 scripts/crosstalk_summary.py --folder $(CECO_BUILD)/crosstalk --scenes $(CROSSTALK_SCENES) \
		--output $(CECO_BUILD)/crosstalk/summary.rpt
