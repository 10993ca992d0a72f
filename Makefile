BUILD := build
RTL_LIST ?= rtl/files.f
RTL := $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST))
PARTITION := nsb_beam
TOP := nsb_top

include tools/tools.mk
include model/model.mk
include tb/bench.mk

.PHONY: all grade synth place global-route abstract pictures check-floorplan ci clean
all: place

# A target's key holds the hash of its inputs and is rewritten only when that changes, so stages rerun on
# content, not on dates: $(call key,NAME,FILES)
key = $(shell mkdir -p $(dir $(1)) && cat $(2) | sha1sum > $(1).new && \
	(cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)); echo $(1))

# grade
GRADE := $(BUILD)/grade/slow_1p08V_125C/sg13g2_stdcell.lib
grade: $(GRADE)
$(GRADE): $(call key,$(BUILD)/grade/grade.key,scripts/grade/grade.py)
	python3 scripts/grade/grade.py --output $(BUILD)/grade

FLOW := flow/open.tcl flow/settings.tcl

# $(call level_rules,LEVEL,BLACK_BOXES,EXTRA_FLOOR_INPUTS)
define level_rules
$(BUILD)/$(1)/synth.v: $(call key,$(BUILD)/$(1)/synth.key,$(RTL) tools/synth.tcl constraints/$(1).func.sdc) $(GRADE)
	$$(call synthesize,$(1),$(RTL_LIST),constraints/$(1).func.sdc,$(BUILD)/$(1),$(2))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth.v $(3) $(call key,$(BUILD)/$(1)/floorplan.key,flow/floorplan.tcl $(FLOW))
	$$(call layout,$(1),flow/floorplan.tcl,$(BUILD)/$(1)/1_floorplan.log)

$(BUILD)/$(1)/2_macros.odb: $(BUILD)/$(1)/1_floorplan.odb $(call key,$(BUILD)/$(1)/macros.key,flow/$(1).macros.tcl $(FLOW))
	$$(call layout,$(1),flow/$(1).macros.tcl,$(BUILD)/$(1)/2_macros.log)

$(BUILD)/$(1)/3_pins.odb: $(BUILD)/$(1)/2_macros.odb $(call key,$(BUILD)/$(1)/pins.key,flow/$(1).pins.tcl $(FLOW))
	$$(call layout,$(1),flow/$(1).pins.tcl,$(BUILD)/$(1)/3_pins.log)

$(BUILD)/$(1)/4_pdn.odb: $(BUILD)/$(1)/3_pins.odb $(call key,$(BUILD)/$(1)/pdn.key,flow/$(1).pdn.tcl $(FLOW))
	$$(call layout,$(1),flow/$(1).pdn.tcl,$(BUILD)/$(1)/4_pdn.log)

$(BUILD)/$(1)/5_scan.odb: $(BUILD)/$(1)/4_pdn.odb $(call key,$(BUILD)/$(1)/scan.key,flow/scan.tcl $(FLOW))
	$$(call layout,$(1),flow/scan.tcl,$(BUILD)/$(1)/5_scan.log)

$(BUILD)/$(1)/6_global_place.odb: $(BUILD)/$(1)/5_scan.odb $(call key,$(BUILD)/$(1)/global_place.key,flow/global_place.tcl $(FLOW))
	$$(call layout,$(1),flow/global_place.tcl,$(BUILD)/$(1)/6_global_place.log)

$(BUILD)/$(1)/7_placed.odb: $(BUILD)/$(1)/6_global_place.odb $(call key,$(BUILD)/$(1)/detail_place.key,flow/detail_place.tcl $(FLOW))
	$$(call layout,$(1),flow/detail_place.tcl,$(BUILD)/$(1)/7_placed.log)

$(BUILD)/$(1)/8_global_route.odb: $(BUILD)/$(1)/7_placed.odb $(call key,$(BUILD)/$(1)/global_route.key,flow/global_route.tcl $(FLOW))
	$$(call layout,$(1),flow/global_route.tcl,$(BUILD)/$(1)/8_global_route.log)

$(BUILD)/$(1)/7_placed.png: $(BUILD)/$(1)/7_placed.odb flow/picture.tcl
	$$(call picture,$(1),flow/picture.tcl,$(BUILD)/$(1)/picture.log)

$(1)-check: $(BUILD)/$(1)/7_placed.odb scripts/check_floorplan.tcl $(FLOW)
	$$(call layout,$(1),scripts/check_floorplan.tcl,$(BUILD)/$(1)/check_floorplan.log) || \
		{ cat $(BUILD)/$(1)/check_floorplan.log; exit 1; }
	grep '^check' $(BUILD)/$(1)/check_floorplan.log
endef

ABSTRACT := $(BUILD)/$(PARTITION)/abstract/$(PARTITION).lef
$(eval $(call level_rules,$(PARTITION),,))
$(eval $(call level_rules,$(TOP),$(PARTITION),$(ABSTRACT)))

# partition views for the top
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
$(ABSTRACT): $(BUILD)/$(PARTITION)/7_placed.odb $(call key,$(BUILD)/$(PARTITION)/abstract.key,flow/abstract.tcl $(FLOW))
	for corner in $(CORNERS); do \
		CORNER=$$corner $(call layout,$(PARTITION),flow/abstract.tcl,$(BUILD)/$(PARTITION)/abstract.$$corner.log) || exit 1; \
	done

synth: $(BUILD)/$(PARTITION)/synth.v $(BUILD)/$(TOP)/synth.v
abstract: $(ABSTRACT)
place: $(BUILD)/$(PARTITION)/7_placed.odb $(BUILD)/$(TOP)/7_placed.odb
global-route: $(BUILD)/$(PARTITION)/8_global_route.odb $(BUILD)/$(TOP)/8_global_route.odb
pictures: $(BUILD)/$(PARTITION)/7_placed.png $(BUILD)/$(TOP)/7_placed.png
check-floorplan: $(PARTITION)-check $(TOP)-check

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(BUILD)/grade

# every check of a landing, which CI runs; scripts/ci.sh lists them
ci:
	scripts/ci.sh
