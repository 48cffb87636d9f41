# Equivalence of a functional ECO release's netlist
# The same proof as release 2.2's, on the ECO's logic netlist against the
# reference that synthesis wrote for its patched RTL. The arguments are those
# of the release template in flow/fcsa_chip_eco/release_eco.mk.
define release_equivalence
REL_$(1)_LOGIC := $$(REL_$(1)_BUILD)/eco/$(DESIGN)_logic.v
REL_$(1)_REAL_BUILD = $$(shell mkdir -p $$(REL_$(1)_BUILD) && readlink -f $$(REL_$(1)_BUILD))

.PHONY: $(4)-$(2)-equivalence
$(4)-$(2)-equivalence: $$(REL_$(1)_ECO_DB)
	@python3 tools/eqcheck_job.py --stages $$(REL_$(1)_BUILD)/synth/stages --threads $$(THREADS) --wall 1200 \
		--pad-lib $$(PAD_LIB) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) --netlist $$(REL_$(1)_LOGIC) \
		--reference $$(REL_$(1)_BUILD)/synth/reference.v --constant scan_en=0 --constant test_mode=0 \
		--folder $$(REL_$(1)_REAL_BUILD)/equivalence/rtl
	@cd $$(REL_$(1)_REAL_BUILD)/equivalence/rtl && $$(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; echo "eqcheck: release $(3)'s ECO netlist is not proven equal to its RTL"; exit 1; }
	@grep -m1 'Verdict' $$(REL_$(1)_REAL_BUILD)/equivalence/rtl/run.log
endef

