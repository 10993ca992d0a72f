# hand-off folder of each level: layout, views, netlist, parasitics, constraints, pins, scan chains and spare
# cells, with the grade that both levels were built on.
# $(call handoff_rules,LEVEL,FOLDER)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_MODES := func shift

define handoff_rules
$(HANDOFF)/$(1)/final.gds: $(2)/final.gds
	mkdir -p $$(@D) && cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/,final.v $(CORNERS:%=final.%.spef)): $(2)/final.odb
	mkdir -p $$(@D) && cp $(2)/$$(@F) $$@

$(addprefix $(HANDOFF)/$(1)/$(1).,lef $(CORNERS:%=%.lib)): $(2)/abstract/$(1).lef
	mkdir -p $$(@D) && cp $(2)/abstract/$$(@F) $$@

# each mode's SDC with every value resolved on the routed layout, so that it needs no file outside the folder
$(HANDOFF)/$(1)/$(1).%.sdc: $(2)/abstract/$(1).lef \
		$(call key,$(2)/handoff_sdc.key,flow/handoff_sdc.tcl $(HANDOFF_MODES:%=constraints/$(1).%.sdc))
	mkdir -p $$(@D) && MODE=$$* OUTPUT=$$@ BUILD_DIR=$(2) $$(call layout,$(1),flow/handoff_sdc.tcl,$(2)/handoff_sdc.$$*.log) \
		|| { tail -20 $(2)/handoff_sdc.$$*.log; rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/$(1).pins.txt: $(2)/final.odb $(call key,$(2)/pin_order.key,flow/pin_order.py)
	mkdir -p $$(@D) && python3 flow/pin_order.py --def $(2)/final.def --output $$@

$(HANDOFF)/$(1)/$(1).supply.txt: $(2)/final.odb scripts/handoff/supply_pins.py flow/pin_order.py
	mkdir -p $$(@D) && python3 scripts/handoff/supply_pins.py --def $(2)/final.def --output $$@

# the chains as the stitching left them
$(HANDOFF)/$(1)/$(1).scan_chains.txt: $(2)/final.odb
	mkdir -p $$(@D) && cp $(2)/scan_chains.txt $$@

# the spare list, which the final stage held the routed layout to, and the picture of its groups
$(HANDOFF)/$(1)/$(1).spares.txt: $(2)/final.odb
	mkdir -p $$(@D) && cp $(2)/spares.txt $$@

$(HANDOFF)/$(1)/$(1).spares.png: $(2)/spares.png
	mkdir -p $$(@D) && cp $$< $$@

handoff: $(addprefix $(HANDOFF)/$(1)/,final.gds final.v $(CORNERS:%=final.%.spef) $(1).lef $(CORNERS:%=$(1).%.lib) \
	$(HANDOFF_MODES:%=$(1).%.sdc) $(1).pins.txt $(1).supply.txt $(1).scan_chains.txt $(1).spares.txt $(1).spares.png)
endef

.PHONY: handoff
$(eval $(call handoff_rules,$(PARTITION),$(BUILD)/$(PARTITION)))
$(eval $(call handoff_rules,$(TOP),$(BUILD)/$(TOP)))

# grade
GRADE_VIEWS := $(foreach corner,$(CORNERS),$(foreach view,sg13g2_stdcell $(SRAMS),$(corner)/$(view).lib))

$(addprefix $(HANDOFF)/grade/,$(GRADE_VIEWS)): $(HANDOFF)/grade/%: $(GRADE)
	mkdir -p $(@D) && cp $(BUILD)/grade/$* $@

$(HANDOFF)/grade/grade.py: scripts/grade/grade.py $(GRADE)
	mkdir -p $(@D) && cp $< $@

# checksums of everything gathered, for the integrator to compare against
handoff: $(HANDOFF)/grade/grade.py $(addprefix $(HANDOFF)/grade/,$(GRADE_VIEWS))
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# The hand-off SDC of each mode has to give the same slack at every endpoint of every corner as the project's SDC
# that it was written from, on the routed layout.
HANDOFF_CHECK := $(BUILD)/handoff_check
define handoff_check_rules
handoff-check-$(1)-$(2): $(HANDOFF)/$(1)/$(1).$(2).sdc
	mkdir -p $(HANDOFF_CHECK)
	SDC_FILE=constraints/$(1).$(2).sdc OUTPUT=$(HANDOFF_CHECK)/$(1).$(2).project.txt BUILD_DIR=$(3) \
		$$(call layout,$(1),scripts/handoff/sdc_slack.tcl,$(HANDOFF_CHECK)/$(1).$(2).project.log)
	SDC_FILE=$(HANDOFF)/$(1)/$(1).$(2).sdc OUTPUT=$(HANDOFF_CHECK)/$(1).$(2).handoff.txt BUILD_DIR=$(3) \
		$$(call layout,$(1),scripts/handoff/sdc_slack.tcl,$(HANDOFF_CHECK)/$(1).$(2).handoff.log)
	test -s $(HANDOFF_CHECK)/$(1).$(2).project.txt || { echo "handoff-check $(1) $(2): no slack written"; exit 1; }
	cmp -s $(HANDOFF_CHECK)/$(1).$(2).project.txt $(HANDOFF_CHECK)/$(1).$(2).handoff.txt \
		&& echo "handoff-check $(1) $(2): PASS, $$$$(wc -l < $(HANDOFF_CHECK)/$(1).$(2).project.txt) slack lines equal" \
		|| { echo "handoff-check $(1) $(2): FAIL, the hand-off SDC's slack differs"; \
		     diff $(HANDOFF_CHECK)/$(1).$(2).project.txt $(HANDOFF_CHECK)/$(1).$(2).handoff.txt | head -5; exit 1; }
handoff-check: handoff-check-$(1)-$(2)
endef

.PHONY: handoff-check
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check_rules,$(PARTITION),$(mode),$(BUILD)/$(PARTITION))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check_rules,$(TOP),$(mode),$(BUILD)/$(TOP))))
