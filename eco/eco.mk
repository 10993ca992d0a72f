# Release 1.4: STATUS bit 6 CARRIER_FAULT, a metal-only ECO on release 1.3's routed top made from its spare
# cells. The release's sources stay as they are; the patches here apply to a copy under build/eco/src, whose RTL
# is synthesized with the same script (sign-off's synthesis netlist of the level nsb_top_eco2) and whose new
# logic the metal-only stage maps onto the start's spares.
ECO := nsb_top_eco2
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SOURCE := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/unit.patch)
ECO_COPIED := $(shell find rtl model tb tests -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | sort)

.PHONY: eco eco-sources eco-synth eco-model eco-bench eco-unit eco-mutants

# Patched copy of the RTL, model and testbench, with every run's expected files from the patched model. A copy
# equal to the one before is kept with its date, so that nothing after it is made again.
$(ECO_SOURCE)/applied: $(call key,$(BUILD)/eco/source.key,$(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk)
	rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SOURCE).new
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE).new -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE).new/rtl/files.f > $(ECO_SOURCE).new/files.f
	cd $(ECO_SOURCE).new && python3 tests/gen_cases.py > ../gen_cases.log 2>&1 || { tail ../gen_cases.log; exit 1; }
	cd $(ECO_SOURCE).new && for run in $(BENCH_RUNS); do python3 -m model.run tests/cases/$$run > ../model.$$run.log 2>&1 \
		|| { tail ../model.$$run.log; exit 1; }; done
	find $(ECO_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	if [ -f $@ ] && diff -r -q -x applied -x __pycache__ -x build $(ECO_SOURCE).new $(ECO_SOURCE) > /dev/null; then \
		rm -rf $(ECO_SOURCE).new; touch -r $@ $(BUILD)/eco/source.key; echo "$(ECO_SOURCE): unchanged in content, kept"; \
	else rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE) && touch $@; fi

eco-sources: $(ECO_SOURCE)/applied

# the patched RTL, synthesized as the top was: sign-off's synthesis netlist of the ECO's level
$(ECO_BUILD)/synth.v: $(ECO_SOURCE)/applied tools/synth.tcl constraints/$(TOP).func.sdc $(GRADE)
	mkdir -p $(ECO_BUILD)
	$(call synthesize,$(TOP),$(ECO_SOURCE)/files.f,constraints/$(TOP).func.sdc,$(ECO_BUILD),$(PARTITION))

eco-synth: $(ECO_BUILD)/synth.v
