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
	cd $(ECO_SOURCE).new && runs=$$(sed -n 's/^BENCH_RUNS := //p' tb/bench.mk) && test -n "$$runs" && \
		for run in $$runs; do python3 -m model.run tests/cases/$$run > ../model.$$run.log 2>&1 \
		|| { tail ../model.$$run.log; exit 1; }; done
	find $(ECO_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	if [ -f $@ ] && diff -r -q -x applied -x __pycache__ -x build $(ECO_SOURCE).new $(ECO_SOURCE) > /dev/null; then \
		rm -rf $(ECO_SOURCE).new; touch -r $@ $(BUILD)/eco/source.key; echo "$(ECO_SOURCE): unchanged in content, kept"; \
	else rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE) && touch $@; fi

eco-sources: $(ECO_SOURCE)/applied

# the patched RTL, synthesized as the top was: sign-off's synthesis netlist of the ECO's level
$(ECO_BUILD)/synth.v: $(call key,$(BUILD)/eco/synth.key,eco/rtl.patch $(RTL) tools/synth.tcl constraints/$(TOP).func.sdc) $(GRADE) | $(ECO_SOURCE)/applied
	mkdir -p $(ECO_BUILD)
	$(call synthesize,$(TOP),$(ECO_SOURCE)/files.f,constraints/$(TOP).func.sdc,$(ECO_BUILD),$(PARTITION))

eco-synth: $(ECO_BUILD)/synth.v

# Metal-only stage. The patch's ports are found on the start's routed netlist, the patch is synthesized with the
# spare groups' cell types alone, and flow/eco_metal.tcl maps its gates and flop onto the start's spares.
ECO_START := $(BUILD)/$(TOP)
ECO_LIBERTY := $(BUILD)/grade/slow_1p08V_125C/sg13g2_stdcell.lib

$(ECO_BUILD)/eco_taps.tcl: $(ECO_START)/final.v $(ECO_START)/final.def eco/taps.txt flow/eco_metal.py flow/eco_cones.py $(GRADE)
	mkdir -p $(ECO_BUILD)/reports
	python3 flow/eco_metal.py taps --routed $(ECO_START)/final.v --def $(ECO_START)/final.def --liberty $(ECO_LIBERTY) \
		--taps eco/taps.txt --wrapper $(ECO_BUILD)/eco_wrapper.sv --output $@ --report $(ECO_BUILD)/reports/eco.taps.txt

$(ECO_BUILD)/eco_barred.txt: $(ECO_START)/final.odb flow/eco_metal.py $(GRADE)
	mkdir -p $(ECO_BUILD)
	python3 flow/eco_metal.py barred --liberty $(ECO_LIBERTY) --spares $(ECO_START)/spares.txt --output $@

$(ECO_BUILD)/eco_gates.tcl: $(ECO_BUILD)/eco_taps.tcl $(ECO_BUILD)/eco_barred.txt eco/patch.sv
	$(call synthesize_cells,nsb_carrier_fault_eco,$(ECO_BUILD)/eco_barred.txt,$(ECO_LIBERTY),$(ECO_BUILD)/eco_patch.v,$(ECO_BUILD)/eco_patch.log,eco/patch.sv $(ECO_BUILD)/eco_wrapper.sv) \
		|| { tail -5 $(ECO_BUILD)/eco_patch.log; exit 1; }
	python3 flow/eco_metal.py cells --netlist $(ECO_BUILD)/eco_patch.v --liberty $(ECO_LIBERTY) \
		--barred $(ECO_BUILD)/eco_barred.txt --output $@

ECO_FLOW := $(FLOW) flow/eco_check.tcl

# The changed nets are routed in a session where every other net holds its wires, and their wiring is spliced
# into the patched DEF. A spare whose pins the held wires shut in, or beside which the router left a violation, is
# left out and the patch mapped again.
ECO_TRIES := 6
$(ECO_BUILD)/eco_routed.def: $(ECO_BUILD)/eco_gates.tcl $(ECO_START)/final.odb \
		$(call key,$(ECO_BUILD)/eco.key,flow/eco_metal.tcl flow/eco_route.tcl flow/eco_splice.py $(ECO_FLOW))
	rm -f $(ECO_BUILD)/eco_excluded.txt $@
	mkdir -p $(ECO_BUILD)/route
	for try in $$(seq $(ECO_TRIES)); do \
	  BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_EXCLUDED=$(ECO_BUILD)/eco_excluded.txt \
	    $(call layout,$(TOP),flow/eco_metal.tcl,$(ECO_BUILD)/eco_metal.log) || { tail -20 $(ECO_BUILD)/eco_metal.log; exit 1; }; \
	  grep '^eco:' $(ECO_BUILD)/eco_metal.log; \
	  if BUILD_DIR=$(ECO_BUILD) ECO_DEF=$(ECO_BUILD)/eco_patched.def ECO_NETS=$(ECO_BUILD)/eco_nets.txt ECO_OUTPUT=$(ECO_BUILD)/route \
	    $(call layout,$(TOP),flow/eco_route.tcl,$(ECO_BUILD)/route/eco_route.log); then break; fi; \
	  shut=$$(grep -o 'No access point for spare_[^/ ]*' $(ECO_BUILD)/route/eco_route.log | sed 's/No access point for //' | sort -u); \
	  if [ -z "$$shut" ] && grep -q 'violation type' $(ECO_BUILD)/route/eco_route.drc.rpt; then \
	    shut=$$(python3 flow/eco_metal.py near --drc $(ECO_BUILD)/route/eco_route.drc.rpt --used $(ECO_BUILD)/spares_used.txt); fi; \
	  test -n "$$shut" -a $$try -lt $(ECO_TRIES) || { tail -20 $(ECO_BUILD)/route/eco_route.log; exit 1; }; \
	  echo "eco: try $$try left out" $$shut; printf "%s\n" $$shut >> $(ECO_BUILD)/eco_excluded.txt; \
	done
	grep '^eco_route:' $(ECO_BUILD)/route/eco_route.log | tail -3
	python3 flow/eco_splice.py --lef $(PLATFORM)/lef/sg13g2_tech.lef --start $(ECO_START)/final.def splice \
		$(ECO_BUILD)/eco_patched.def $(ECO_BUILD)/route/eco_route.def $(ECO_BUILD)/eco_nets.txt $@ > $(ECO_BUILD)/route/splice.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/route/splice.log; rm -f $@; exit 1; }
	tail -3 $(ECO_BUILD)/route/splice.log

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco_routed.def $(call key,$(ECO_BUILD)/final.key,flow/eco_final.tcl flow/extract.tcl flow/final_timing.tcl $(ECO_FLOW))
	BUILD_DIR=$(ECO_BUILD) $(call layout,$(TOP),flow/eco_final.tcl,$(ECO_BUILD)/final.log) || { tail -20 $(ECO_BUILD)/final.log; rm -f $@; exit 1; }
	BUILD_DIR=$(ECO_BUILD) $(call extract,$(TOP),flow/extract.tcl,$(ECO_BUILD)/extract.log) || { rm -f $@; exit 1; }
	BUILD_DIR=$(ECO_BUILD) $(call layout,$(TOP),flow/final_timing.tcl,$(ECO_BUILD)/final_timing.log) || { rm -f $@; exit 1; }

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py $(BUILD)/$(PARTITION)/final.gds
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final.def --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
		--lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
		$(foreach sram,$(SRAMS),--lef $(KIT)/sg13g2_sram/lef/$(sram).lef) --lef $(ABSTRACT) \
		--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),--gds $(KIT)/sg13g2_sram/gds/$(sram).gds) \
		--gds $(BUILD)/$(PARTITION)/final.gds --output $@ > $(ECO_BUILD)/gds.log 2>&1 || { cat $(ECO_BUILD)/gds.log; rm -f $@; exit 1; }

$(ECO_BUILD)/abstract/$(TOP).lef: $(ECO_BUILD)/final.odb $(ABSTRACT) $(call key,$(ECO_BUILD)/abstract.key,flow/abstract.tcl $(FLOW))
	for corner in $(CORNERS); do \
		CORNER=$$corner BUILD_DIR=$(ECO_BUILD) $(call layout,$(TOP),flow/abstract.tcl,$(ECO_BUILD)/abstract.$$corner.log) || exit 1; \
	done

# what the level's sign-off reads: the patched copy, its synthesis, and the ECO's layout and views
eco: $(ECO_SOURCE)/applied $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/abstract/$(TOP).lef
eco-route: $(ECO_BUILD)/final.odb

# The ECO's databases hold the spares left to the level's new list and the spares taken to the list of their
# roles, and the planted faults, with one pin of a taken spare moved off its net, are all found.
ECO_SPARE_STAGES := eco_patched final
spare-check-eco: $(ECO_BUILD)/final.odb scripts/spares/check.tcl $(ECO_FLOW)
	@failed=0; for stage in $(ECO_SPARE_STAGES); do \
	  STAGE=$$stage BUILD_DIR=$(ECO_BUILD) $(call layout,$(TOP),scripts/spares/check.tcl,$(ECO_BUILD)/spares.check.$$stage.log) || failed=1; \
	  printf "%s %-16s %s, %s\n" $(ECO) $$stage "$$(grep -h '^spares:' $(ECO_BUILD)/spares.check.$$stage.log | head -1)" \
	    "$$(grep -h '^used spares:' $(ECO_BUILD)/spares.check.$$stage.log | head -1)"; \
	  grep -h '^spares: spare_' $(ECO_BUILD)/spares.check.$$stage.log | head -5; \
	done; exit $$failed

ECO_SPARE_FAULTS := $(BUILD)/spare_faults_eco
spare-check-faults-eco: $(ECO_BUILD)/final.odb scripts/spares/plant.tcl scripts/spares/check.tcl $(ECO_FLOW)
	@mkdir -p $(ECO_SPARE_FAULTS)
	PLANT_FROM=$(ECO_BUILD) BUILD_DIR=$(ECO_SPARE_FAULTS) $(call layout,$(TOP),scripts/spares/plant.tcl,$(ECO_SPARE_FAULTS)/plant.log) \
		|| { tail $(ECO_SPARE_FAULTS)/plant.log; exit 1; }
	@grep '^planted' $(ECO_SPARE_FAULTS)/plant.log
	@if STAGE=final BUILD_DIR=$(ECO_SPARE_FAULTS) SPARE_LIST=$(ECO_BUILD)/spares.txt \
		$(call layout,$(TOP),scripts/spares/check.tcl,$(ECO_SPARE_FAULTS)/check.log); then \
		echo "spare check passed a database with planted faults"; exit 1; fi
	@grep '^spares:\|^used spares:' $(ECO_SPARE_FAULTS)/check.log
	@test "$$(grep -c '^spares: spare_' $(ECO_SPARE_FAULTS)/check.log)" -eq 5 || { echo "spare check missed a planted fault"; exit 1; }
	@echo "spare check: every planted fault found, the taken spare's among them"

spare-check: spare-check-eco
spare-check-faults: spare-check-faults-eco

# the patched model's tests and testbench, and the solver's unit testbench, on the patched copy
ECO_BENCH_RUNS = $(shell sed -n 's/^BENCH_RUNS := //p' $(ECO_SOURCE)/tb/bench.mk 2>/dev/null)

eco-model: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && NSB_REQUIRE_BIT_ACCURATE=1 python3 -m model.tests.run > ../model_tests.log 2>&1; \
		status=$$?; tail -3 ../model_tests.log; exit $$status

eco-bench: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_BUILD=../tb

eco-unit: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && sh tests/unit/solver/run.sh

# mutants of the flag, each of which some run of the patched testbench must fail unless the list names it a
# survivor
ECO_MUTANTS_WORKERS ?= 4
eco-mutants: $(ECO_SOURCE)/applied eco/mutants.txt tests/mutants/hold.py
	python3 tests/mutants/hold.py --source $(ECO_SOURCE) --list eco/mutants.txt --output $(BUILD)/eco/mutants \
		--runs "$(ECO_BENCH_RUNS)" --workers $(ECO_MUTANTS_WORKERS) --title "carrier fault"

include eco/checks.mk

# the worst paths through the spares taken, in each mode at each corner, for the release record
eco-paths: $(ECO_BUILD)/final.odb flow/eco_paths.tcl
	@for mode in func shift; do \
	  MODE=$$mode BUILD_DIR=$(ECO_BUILD) $(call layout,$(TOP),flow/eco_paths.tcl,$(ECO_BUILD)/eco_paths.$$mode.log) \
	    || { tail $(ECO_BUILD)/eco_paths.$$mode.log; exit 1; }; \
	  grep '^eco_paths:' $(ECO_BUILD)/eco_paths.$$mode.log; \
	done

# the routed ECO's picture
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb flow/picture.tcl
	STAGE=final BUILD_DIR=$(ECO_BUILD) $(call picture,$(TOP),flow/picture.tcl,$(ECO_BUILD)/picture.final.log)

eco-pictures: $(ECO_BUILD)/final.png $(ECO_BUILD)/spares.png
