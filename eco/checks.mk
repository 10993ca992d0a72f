# The project's own checks on the ECO's layout, with the partition as release 1.3 left it. Like the main
# levels' checks they read what the flow left in the build folder and never start a flow step.
ECO_CHECKS := $(BUILD)/checks_eco
ECO_CHECK_TARGETS := eco-scan-shift eco-floorplan eco-reset-x eco-flat-timing eco-clock-tree eco-clock-slew \
	eco-clock-rule eco-ir-drop eco-null

.PHONY: eco-checks $(ECO_CHECK_TARGETS)

eco-checks:
	@$(call run_checks,$(ECO_CHECK_TARGETS))

# chain list
# The metal-only ECO keeps the start's chains, and the spare flop that it takes stays where the stitching put
# it, so the level's chain list is the start's.
$(ECO_BUILD)/scan_chains.txt: $(ECO_START)/scan_chains.txt
	mkdir -p $(@D) && cp $< $@

# scan shift
$(eval $(call scan_rules,$(ECO),$(BUILD)/$(PARTITION)/final.v))
$(CHECKS)/$(ECO)/scan_tb.sv: $(ECO_BUILD)/scan_chains.txt

eco-scan-shift: $(CHECKS)/$(ECO)/scan.f
	@$(if $(value simulate),true,echo "tools/tools.mk gives no simulate command"; exit 1)
	@tail -1 $(CHECKS)/$(ECO)/chains.log | grep '^CHAINS PASS' > /dev/null || { cat $(CHECKS)/$(ECO)/chains.log; exit 1; }
	@grep ' chains, .* flops, the longest ' $(CHECKS)/$(ECO)/chains.log
	@$(call simulate,$(CHECKS)/$(ECO)/scan.f,scan_tb,,$(CHECKS)/$(ECO)/scan.log); \
	status=$$?; \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)' $(CHECKS)/$(ECO)/scan.log | tail -1); \
	grep -v '^chain .*bits out after' $(CHECKS)/$(ECO)/scan.log | grep '^chain'; \
	echo "$(ECO): $${verdict:-no verdict, see $(CHECKS)/$(ECO)/scan.log} (exit $$status)"; \
	case "$$verdict" in "SCAN PASS"*) test $$status -eq 0;; *) exit 1;; esac

# floorplan and scan, on the routed database
# The rows of a routed database are fuller than the plan's figure for placement, so the check reports its
# utilization, and a metal-only ECO, which keeps every cell of its start, has to report the start's.
eco-floorplan: $(ECO_BUILD)/scan_chains.txt
	@mkdir -p $(ECO_CHECKS)
	@CHECK_DB=$(ECO_START)/final.odb CHECK_ROUTED=1 BUILD_DIR=$(ECO_START) \
		$(call layout,$(TOP),scripts/check_floorplan.tcl,$(ECO_CHECKS)/check_floorplan.start.log); \
	CHECK_DB=$(ECO_BUILD)/final.odb CHECK_ROUTED=1 BUILD_DIR=$(ECO_BUILD) \
		$(call layout,$(TOP),scripts/check_floorplan.tcl,$(ECO_CHECKS)/check_floorplan.log); \
	status=$$?; \
	grep '^check' $(ECO_CHECKS)/check_floorplan.log || tail -5 $(ECO_CHECKS)/check_floorplan.log; \
	start=$$(grep '^check utilization' $(ECO_CHECKS)/check_floorplan.start.log); \
	utilization=$$(grep '^check utilization' $(ECO_CHECKS)/check_floorplan.log); \
	if [ -n "$$utilization" ] && [ "$$utilization" = "$$start" ]; then echo "utilization: the start's"; \
	else echo "utilization: FAIL, the start's line is '$${start:-missing}'"; status=1; fi; \
	test $$status -eq 0 && grep -q '^check_floorplan: 0 failed' $(ECO_CHECKS)/check_floorplan.log

# four-state reset
# The patched RTL, the patched synthesis netlist and the ECO's routed netlist, each with the partition's of
# the same kind, on the kit's cell models. The stimulus is the patched copy's.
ECO_RESET := $(ECO_CHECKS)/reset
ECO_RESET_DESIGNS := rtl synth final

$(ECO_RESET)/rtl.f: $(ECO_SOURCE)/applied $(RESET_BENCH) eco/checks.mk
	@mkdir -p $(@D)
	printf "%s\n" +define+FUNCTIONAL $(CHECK_SRAMS) $(CHECK_KIT_CELLS) -f $(ECO_SOURCE)/files.f $(RESET_BENCH) > $@

$(ECO_RESET)/synth.f $(ECO_RESET)/final.f: $(ECO_RESET)/%.f: $(RESET_BENCH) eco/checks.mk
	@mkdir -p $(@D)
	printf "%s\n" $(SIM_NETLIST) $(CHECK_SRAMS) $(CHECK_KIT_CELLS) $(ECO_BUILD)/$*.v $(BUILD)/$(PARTITION)/$*.v \
		$(RESET_BENCH) > $@

eco-reset-x: $(ECO_RESET_DESIGNS:%=$(ECO_RESET)/%.f) $(ECO_SOURCE)/applied
	@$(if $(value simulate),true,echo "tools/tools.mk gives no simulate command"; exit 1)
	@failed=0; \
	for design in $(ECO_RESET_DESIGNS); do \
	  $(call simulate,$(ECO_RESET)/$$design.f,reset_tb,+stimulus=$(ECO_SOURCE)/tests/cases/workload/stim.hex,$(ECO_RESET)/$$design.log); \
	  status=$$?; \
	  verdict=$$(grep -E '^RESET-X (PASS|FAIL)' $(ECO_RESET)/$$design.log | tail -1); \
	  partitions=$$(grep -c 'partition_check: .* 0 with an unknown output' $(ECO_RESET)/$$design.log); \
	  grep -E 'clocks checked' $(ECO_RESET)/$$design.log | sed "s/^/$$design: /"; \
	  grep -m 3 -E 'clock [0-9]+( after release)?: .*(tvalid|beam_valid)' $(ECO_RESET)/$$design.log | sed "s/^/$$design: /"; \
	  echo "$(ECO) $$design: $${verdict:-no verdict} (exit $$status, $$partitions of 4 partitions checked clean)"; \
	  test "$$verdict" = "RESET-X PASS" -a $$status -eq 0 -a $$partitions -eq 4 || failed=1; \
	done; \
	exit $$failed

# flat timing, clock tree and clock slew across both levels
# The scripts take the top's layout from TOP_BUILD and write their reports to LAYOUT_OUTPUT.
eco_layout_check = export TOP_BUILD=$(ECO_BUILD) LAYOUT_OUTPUT=$(ECO_CHECKS); $(call layout_check,$(TOP),$(1),$(2),$(3))

eco-flat-timing:
	@failed=0; \
	for mode in func shift; do \
	  export MODE=$$mode; \
	  $(call eco_layout_check,scripts/layout_checks/flat_timing.tcl,$(ECO_CHECKS)/flat_timing.$$mode.log,flat_timing) || failed=1; \
	done; \
	exit $$failed

eco-clock-tree:
	@$(call eco_layout_check,scripts/layout_checks/clock_tree.tcl,$(ECO_CHECKS)/clock_tree.log,clock_tree)

eco-clock-slew:
	@$(call eco_layout_check,scripts/layout_checks/clock_slew.tcl,$(ECO_CHECKS)/clock_slew.log,clock_slew)

# the clock rule on the ECO's top, with the nets that it routed again counted among any wire near a trunk
eco-clock-rule:
	@mkdir -p $(ECO_CHECKS)
	@export BUILD_DIR=$(ECO_BUILD) LAYOUT_OUTPUT=$(ECO_CHECKS) REROUTED_NETS=$(ECO_BUILD)/eco_nets.txt; \
	$(call layout_check,$(TOP),scripts/layout_checks/clock_rule.tcl,$(ECO_CHECKS)/clock_rule.log,clock_rule)

# IR drop of both levels added, from the whole sign-off runs of the partition and of the ECO's level
eco-ir-drop:
	@python3 scripts/layout_checks/ir_drop.py --reports $(BUILD)/signoff --build $(BUILD) \
		--level $(PARTITION) 1.5 --level $(ECO) 1.0

# null depth of the routed netlists, with the patched testbench and cases
$(ECO_CHECKS)/null/Vnsb_tb: $(call check_key,$(ECO_CHECKS)/null.key,$(ECO_BUILD)/final.v $(BUILD)/$(PARTITION)/final.v) \
		$(ECO_SOURCE)/applied $(CHECK_CELLS)
	@mkdir -p $(@D)
	$(CHECK_VERILATOR) --top-module nsb_tb --Mdir $(@D) $(CHECK_CELLS) $(CHECK_SRAMS) $(ECO_BUILD)/final.v \
		$(BUILD)/$(PARTITION)/final.v $(ECO_SOURCE)/tb/nsb_tb_monitor.sv $(ECO_SOURCE)/tb/nsb_tb.sv \
		> $(ECO_CHECKS)/null_build.log 2>&1 || { tail -30 $(ECO_CHECKS)/null_build.log; exit 1; }

eco-null: $(ECO_CHECKS)/null/Vnsb_tb
	@$(ECO_CHECKS)/null/Vnsb_tb +cases=$(ECO_SOURCE)/tests/cases +test=null +period_ns=$(PERIOD_NS) > $(ECO_CHECKS)/null.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -v '^- ' $(ECO_CHECKS)/null.log | tail -1); \
	figure=$$(sed -n 's/^FIGURE null_shortfall_db //p' $(ECO_CHECKS)/null.log); \
	result=PASS; \
	test "$$verdict" = "BENCH PASS" -a $$status -eq 0 -a -n "$$figure" || result=FAIL; \
	test -n "$$figure" && awk -v figure=$$figure -v limit=$(NULL_LIMIT_DB) 'BEGIN { exit !(figure <= limit) }' || result=FAIL; \
	echo "$(ECO) final: $$verdict (exit $$status), null_shortfall_db $${figure:-missing} against $(NULL_LIMIT_DB): NULL $$result"; \
	test $$result = PASS

include tools/equiv_eco.mk
