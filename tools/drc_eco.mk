# Equivalence of release 1.3's ECO netlist
# The same proofs as release 2.2's, on the ECO's logic netlist against the
# reference that synthesis wrote for release 1.3's patched RTL.
DECO_LOGIC := $(DECO_BUILD)/eco/$(DESIGN)_logic.v
DECO_REAL_BUILD = $(shell mkdir -p $(DECO_BUILD) && readlink -f $(DECO_BUILD))
DECO_JOB = python3 tools/eqcheck_job.py --stages $(DECO_BUILD)/synth/stages --threads $(THREADS) --wall 1200 \
	--pad-lib $(PAD_LIB) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --netlist $(DECO_LOGIC)

.PHONY: deco-equivalence deco-equivalence-1-2 deco-equivalence-1-2-fault
deco-equivalence: $(DECO_BUILD)/eco/$(DESIGN).odb
	@$(DECO_JOB) --reference $(DECO_BUILD)/synth/reference.v --constant scan_en=0 --constant test_mode=0 \
		--folder $(DECO_REAL_BUILD)/equivalence/rtl
	@cd $(DECO_REAL_BUILD)/equivalence/rtl && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; echo "eqcheck: release 1.3's ECO netlist is not proven equal to its RTL"; exit 1; }
	@grep -m1 'Verdict' $(DECO_REAL_BUILD)/equivalence/rtl/run.log

# Release 1.3 against release 1.2's RTL in test mode
# As for release 2.2: with test_mode held at 1 the register bits are ignored,
# so release 1.3's synthesized netlist must equal release 1.2's RTL, which is
# release 1.1's. The bad case is the same proof on a copy of the netlist with
# one gate of the transmit output stage swapped, which must end in a
# difference found.
DECO_AGAINST_1_2 = --reference $(ECO_BUILD)/synth/reference.v --stages $(ECO_BUILD)/synth/stages \
	--constant scan_en=0 --constant test_mode=1
deco-equivalence-1-2: $(DECO_NETLIST) eco-synth
	@$(DECO_JOB) $(DECO_AGAINST_1_2) --netlist $(DECO_NETLIST) --folder $(DECO_REAL_BUILD)/equivalence/against_1_2
	@cd $(DECO_REAL_BUILD)/equivalence/against_1_2 && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; echo "eqcheck: release 1.3 in test mode is not proven equal to release 1.2's RTL"; exit 1; }
	@grep -m1 'Verdict' $(DECO_REAL_BUILD)/equivalence/against_1_2/run.log

deco-equivalence-1-2-fault: $(DECO_NETLIST) eco-synth
	@mkdir -p $(DECO_BUILD)/equivalence
	@python3 tests/cases/equivalence/swap_gate.py $(DECO_NETLIST) $(DECO_BUILD)/equivalence/swapped_gate.v
	@$(DECO_JOB) $(DECO_AGAINST_1_2) --netlist $(DECO_BUILD)/equivalence/swapped_gate.v \
		--folder $(DECO_REAL_BUILD)/equivalence/against_1_2_fault
	@cd $(DECO_REAL_BUILD)/equivalence/against_1_2_fault && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -m1 'Verdict' run.log || tail -5 run.log; \
		if [ $$status -ne 1 ]; then echo "eqcheck: exit $$status on the swapped gate, not 1"; exit 1; fi; }
	@echo "deco-equivalence-1-2-fault: the swapped gate was found in test mode as expected"
