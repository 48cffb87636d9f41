# Equivalence of the functional ECO's netlist
# eqcheck proves the ECO's logic netlist equal to the patched RTL, through the
# reference that synthesis wrote for it, with scan_en and test_mode held at 0
# as for the release's placed netlist.
ECO_LOGIC := $(ECO_BUILD)/eco/$(DESIGN)_logic.v
ECO_EQUIVALENCE_FOLDER = $(shell mkdir -p $(ECO_BUILD) && readlink -f $(ECO_BUILD))/equivalence

.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/eco/$(DESIGN).odb
	@python3 tools/eqcheck_job.py --reference $(ECO_BUILD)/synth/reference.v --stages $(ECO_BUILD)/synth/stages \
		--threads $(THREADS) --wall 1200 --pad-lib $(PAD_LIB) --constant scan_en=0 --constant test_mode=0 \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --folder $(ECO_EQUIVALENCE_FOLDER) --netlist $(ECO_LOGIC)
	@cd $(ECO_EQUIVALENCE_FOLDER) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; echo "eqcheck: the ECO's netlist is not proven equal to the patched RTL"; exit 1; }
	@grep -m1 'Verdict' $(ECO_EQUIVALENCE_FOLDER)/run.log

# Crosstalk report of the ECO's final layout
# The same laypnr timing without and with coupling as for the release, on the
# ECO's final database.
.PHONY: eco-crosstalk
eco-crosstalk: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_BUILD)/crosstalk
	@for scene in $(CROSSTALK_SCENES); do \
		mode=$${scene%_*}; corner=$${scene#*_}; \
		FCSA_BUILD=$(ECO_BUILD) FCSA_CORNER=$$corner FCSA_SDC=constraints/$$mode.sdc $(LAYOUT_TOOL) \
			-threads $(LAYOUT_THREADS) -exit tools/crosstalk.tcl > $(ECO_BUILD)/crosstalk/$$scene.log 2>&1 \
			|| { tail -20 $(ECO_BUILD)/crosstalk/$$scene.log; exit 1; }; \
		grep '^crosstalk:\|^worst' $(ECO_BUILD)/crosstalk/$$scene.log; \
	done
	@python3 scripts/crosstalk_summary.py --folder $(ECO_BUILD)/crosstalk --scenes $(CROSSTALK_SCENES) \
		--output $(ECO_BUILD)/crosstalk/summary.rpt
