# Equivalence of the ECO netlists of releases 1.4 and 2.4
# The same proof as release 2.2's, on each ECO's logic netlist against the
# reference that synthesis wrote for its patched RTL.
define drain_equivalence
DRAIN_$(1)_LOGIC := $$(DRAIN_$(1)_BUILD)/eco/$(DESIGN)_logic.v
DRAIN_$(1)_REAL_BUILD = $$(shell mkdir -p $$(DRAIN_$(1)_BUILD) && readlink -f $$(DRAIN_$(1)_BUILD))

.PHONY: drain-$(2)-equivalence
drain-$(2)-equivalence: $$(DRAIN_$(1)_ECO_DB)
	@python3 tools/eqcheck_job.py --stages $$(DRAIN_$(1)_BUILD)/synth/stages --threads $$(THREADS) --wall 1200 \
		--pad-lib $$(PAD_LIB) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) --netlist $$(DRAIN_$(1)_LOGIC) \
		--reference $$(DRAIN_$(1)_BUILD)/synth/reference.v --constant scan_en=0 --constant test_mode=0 \
		--folder $$(DRAIN_$(1)_REAL_BUILD)/equivalence/rtl
	@cd $$(DRAIN_$(1)_REAL_BUILD)/equivalence/rtl && $$(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; echo "eqcheck: release $(3)'s ECO netlist is not proven equal to its RTL"; exit 1; }
	@grep -m1 'Verdict' $$(DRAIN_$(1)_REAL_BUILD)/equivalence/rtl/run.log
endef

$(eval $(call drain_equivalence,1_4,1-4,1.4))
$(eval $(call drain_equivalence,2_4,2-4,2.4))
