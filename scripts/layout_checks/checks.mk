LAYOUT_CHECKS := $(BUILD)/layout_checks
LAYOUT_CHECK_TARGETS := flat-timing flat-clock-tree hold-share flat-clock-slew clock-rule layout-floorplan ir-drop

.PHONY: layout-checks $(LAYOUT_CHECK_TARGETS) clock-gates

# These read what the flow left in the build folder and never start a flow step. Each session uses the
# flow's four threads, so the checks run one after another.
layout-checks:
	@$(call run_checks,$(LAYOUT_CHECK_TARGETS))

# $(call run_checks,TARGETS): each target to its end with its time, then the count; fails if any failed
run_checks = passed=0; failed=0; \
	for check in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  echo "$$check: $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call layout_check,LEVEL,SCRIPT,LOG,PREFIX): runs a check and prints its result lines
layout_check = { mkdir -p $(LAYOUT_CHECKS); $(call layout,$(1),$(2),$(3)); status=$$?; \
	grep '^$(4):' $(3) || tail -5 $(3); test $$status -eq 0; }

# setup and hold across the hierarchy, in each mode
flat-timing:
	@failed=0; \
	for mode in func shift; do \
	  export MODE=$$mode; $(call layout_check,$(TOP),scripts/layout_checks/flat_timing.tcl,$(LAYOUT_CHECKS)/flat_timing.$$mode.log,flat_timing) || failed=1; \
	done; \
	exit $$failed

flat-clock-tree:
	@$(call layout_check,$(TOP),scripts/layout_checks/clock_tree.tcl,$(LAYOUT_CHECKS)/clock_tree.log,clock_tree)

flat-clock-slew:
	@$(call layout_check,$(TOP),scripts/layout_checks/clock_slew.tcl,$(LAYOUT_CHECKS)/clock_slew.log,clock_slew)

hold-share:
	@python3 scripts/layout_checks/hold_share.py --build $(BUILD) $(PARTITION) $(TOP)

clock-rule:
	@failed=0; \
	for level in $(PARTITION) $(TOP); do \
	  $(call layout_check,$$level,scripts/layout_checks/clock_rule.tcl,$(LAYOUT_CHECKS)/clock_rule.$$level.log,clock_rule) || failed=1; \
	done; \
	exit $$failed

layout-floorplan:
	@failed=0; \
	for level in $(PARTITION) $(TOP); do \
	  $(call layout_check,$$level,scripts/layout_checks/floorplan.tcl,$(LAYOUT_CHECKS)/floorplan.$$level.log,floorplan) || failed=1; \
	done; \
	exit $$failed

# The specification's 2.5% per rail is shared as 1.5% in a partition and 1.0% at the top.
ir-drop:
	@python3 scripts/layout_checks/ir_drop.py --reports $(BUILD)/signoff --build $(BUILD) \
		--level $(PARTITION) 1.5 --level $(TOP) 1.0

# each clock gate's branch: the tree cells above and below it and the levels that its sinks need
clock-gates:
	@failed=0; \
	for level in $(PARTITION) $(TOP); do \
	  $(call layout_check,$$level,scripts/layout_checks/clock_gates.tcl,$(LAYOUT_CHECKS)/clock_gates.$$level.log,clock_gates) || failed=1; \
	done; \
	exit $$failed
