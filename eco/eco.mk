# Release 1.2: the weight hold, as a functional ECO on release 1.1's routed top. The release's sources stay as
# they are; the patches here apply to a copy under build/eco/src, whose RTL is synthesized with the same script
# and whose changed cones flow/eco.tcl copies into the routed top.
ECO := nsb_top_eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SOURCE := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/unit.patch
ECO_COPIED := $(shell find rtl model tb tests -type f ! -name '*.pyc' | sort)
ECO_PARASITICS := $(BUILD)/signoff/$(TOP)/parasitics

.PHONY: eco eco-sources eco-model eco-bench eco-unit eco-checks

# Patched copy of the RTL, model and testbench, with every run's expected files from the patched model. A copy
# equal to the one before is kept with its date, so that nothing after it is made again.
$(ECO_SOURCE)/applied: $(call key,$(BUILD)/eco/source.key,$(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk)
	rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SOURCE).new
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE).new -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE).new/rtl/files.f > $(ECO_SOURCE).new/files.f
	cd $(ECO_SOURCE).new && python3 tests/gen_cases.py > ../gen_cases.log 2>&1 || { tail $(BUILD)/eco/gen_cases.log; exit 1; }
	cd $(ECO_SOURCE).new && for run in $(BENCH_RUNS); do python3 -m model.run tests/cases/$$run > ../model.$$run.log 2>&1 \
		|| { tail ../model.$$run.log; exit 1; }; done
	find $(ECO_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	if [ -f $@ ] && diff -r -q -x applied -x __pycache__ -x build $(ECO_SOURCE).new $(ECO_SOURCE) > /dev/null; then \
		rm -rf $(ECO_SOURCE).new; touch -r $@ $(BUILD)/eco/source.key; echo "$(ECO_SOURCE): unchanged in content, kept"; \
	else rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE) && touch $@; fi

eco-sources: $(ECO_SOURCE)/applied

# the patched RTL, synthesized as the top was
$(ECO_BUILD)/synth.v: $(ECO_SOURCE)/applied tools/synth.tcl constraints/$(TOP).func.sdc $(GRADE)
	mkdir -p $(ECO_BUILD)
	$(call synthesize,$(TOP),$(ECO_SOURCE)/files.f,constraints/$(TOP).func.sdc,$(ECO_BUILD),$(PARTITION))

# the cones to copy, against the released top's routed netlist
$(ECO_BUILD)/eco_patch.tcl: $(ECO_BUILD)/synth.v $(BUILD)/$(TOP)/final.odb flow/eco_cones.py
	mkdir -p $(ECO_BUILD)/reports
	python3 flow/eco_cones.py --routed $(BUILD)/$(TOP)/final.v --new $(ECO_BUILD)/synth.v \
		--liberty $(BUILD)/grade/slow_1p08V_125C/sg13g2_stdcell.lib --hold scan_en=0 --hold scan_mode=0 \
		--output $@ --report $(ECO_BUILD)/reports/eco.cones.txt

# The ECO reads sign-off's parasitics of the start, so the top's sign-off runs first.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco_patch.tcl $(call key,$(ECO_BUILD)/eco.key,flow/eco.tcl $(FLOW))
	test -f $(ECO_PARASITICS)/slow_1p08V_125C.spef || { echo "eco: no sign-off parasitics of $(TOP) in $(ECO_PARASITICS)"; exit 1; }
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(BUILD)/$(TOP) ECO_PARASITICS=$(ECO_PARASITICS) \
		$(call layout,$(TOP),flow/eco.tcl,$(ECO_BUILD)/eco.log) || { tail -20 $(ECO_BUILD)/eco.log; rm -f $@; exit 1; }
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

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/abstract/$(TOP).lef

# the patched testbench on the patched RTL
eco-bench: $(ECO_SOURCE)/applied
	$(MAKE) bench BENCH_BUILD=$(BUILD)/eco/tb BENCH_RTL="-f $(ECO_SOURCE)/files.f" BENCH_RTL_DEPS="$(ECO_SOURCE)/applied" \
		BENCH_TB="$(ECO_SOURCE)/tb/nsb_tb_monitor.sv $(ECO_SOURCE)/tb/nsb_tb.sv" BENCH_PLUSARGS=+cases=$(ECO_SOURCE)/tests/cases

# the project's own checks on the ECO's layout: the floorplan and scan check, flat timing, the clock tree and its
# slew across both levels, the chain flush and the null depth of the routed netlists
ECO_CHECKS := $(BUILD)/checks_eco
$(eval $(call scan_rules,$(ECO),$(BUILD)/$(PARTITION)/final.v))

$(ECO_CHECKS)/null/Vnsb_tb: $(call check_key,$(ECO_CHECKS)/null.key,$(ECO_BUILD)/final.v $(BUILD)/$(PARTITION)/final.v) \
		$(ECO_SOURCE)/applied $(CHECK_CELLS)
	@mkdir -p $(@D)
	$(CHECK_VERILATOR) --top-module nsb_tb --Mdir $(@D) $(CHECK_CELLS) $(CHECK_SRAMS) $(ECO_BUILD)/final.v \
		$(BUILD)/$(PARTITION)/final.v $(ECO_SOURCE)/tb/nsb_tb_monitor.sv $(ECO_SOURCE)/tb/nsb_tb.sv \
		> $(ECO_CHECKS)/null_build.log 2>&1 || { tail -30 $(ECO_CHECKS)/null_build.log; exit 1; }

eco-checks: $(CHECKS)/$(ECO)/scan.f $(ECO_CHECKS)/null/Vnsb_tb
	@mkdir -p $(ECO_CHECKS); failed=0; \
	export TOP_BUILD=$(ECO_BUILD) LAYOUT_OUTPUT=$(ECO_CHECKS) BUILD_DIR=$(ECO_BUILD) CHECK_DB=$(ECO_BUILD)/final.odb; \
	$(call layout,$(TOP),scripts/check_floorplan.tcl,$(ECO_CHECKS)/check_floorplan.log); \
	grep '^check' $(ECO_CHECKS)/check_floorplan.log; grep -q '^check_floorplan: 0 failed' $(ECO_CHECKS)/check_floorplan.log || failed=1; \
	for mode in func shift; do \
	  export MODE=$$mode; $(call layout_check,$(TOP),scripts/layout_checks/flat_timing.tcl,$(ECO_CHECKS)/flat_timing.$$mode.log,flat_timing) || failed=1; \
	done; \
	$(call layout_check,$(TOP),scripts/layout_checks/clock_tree.tcl,$(ECO_CHECKS)/clock_tree.log,clock_tree) || failed=1; \
	$(call layout_check,$(TOP),scripts/layout_checks/clock_slew.tcl,$(ECO_CHECKS)/clock_slew.log,clock_slew) || failed=1; \
	$(call simulate,$(CHECKS)/$(ECO)/scan.f,scan_tb,,$(CHECKS)/$(ECO)/scan.log); status=$$?; \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)' $(CHECKS)/$(ECO)/scan.log | tail -1); \
	echo "$(ECO): $${verdict:-no verdict, see $(CHECKS)/$(ECO)/scan.log} (exit $$status)"; \
	case "$$verdict" in "SCAN PASS"*) test $$status -eq 0 || failed=1;; *) failed=1;; esac; \
	$(ECO_CHECKS)/null/Vnsb_tb +cases=$(ECO_SOURCE)/tests/cases +test=null +period_ns=$(PERIOD_NS) > $(ECO_CHECKS)/null.log 2>&1; \
	status=$$?; verdict=$$(grep -v '^- ' $(ECO_CHECKS)/null.log | tail -1); \
	figure=$$(sed -n 's/^FIGURE null_shortfall_db //p' $(ECO_CHECKS)/null.log); result=PASS; \
	test "$$verdict" = "BENCH PASS" -a $$status -eq 0 -a -n "$$figure" || result=FAIL; \
	test -n "$$figure" && awk -v figure=$$figure -v limit=$(NULL_LIMIT_DB) 'BEGIN { exit !(figure <= limit) }' || result=FAIL; \
	echo "$(ECO) final: $$verdict (exit $$status), null_shortfall_db $${figure:-missing} against $(NULL_LIMIT_DB): NULL $$result"; \
	test $$result = PASS || failed=1; \
	exit $$failed

# the patched model's tests, the hold's among them
eco-model: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && NSB_REQUIRE_BIT_ACCURATE=1 python3 -m model.tests.run > ../model_tests.log 2>&1; \
		status=$$?; tail -3 ../model_tests.log; exit $$status

# the solver's unit testbench with the hold's vectors
eco-unit: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && sh tests/unit/solver/run.sh

