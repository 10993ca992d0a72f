BUILD := build
RTL_LIST ?= rtl/files.f
RTL := $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST))
PARTITION := nsb_beam
TOP := nsb_top
.DEFAULT_GOAL := all

include tools/tools.mk
include model/model.mk
include tb/bench.mk

.PHONY: all grade synth place global-route route views abstract pictures check-floorplan ci signoff clean
all: place

# A target's key holds the hash of its inputs and is rewritten only when that changes, so stages rerun on
# content, not on dates: $(call key,NAME,FILES). Each reading of the makefile hashes into a file of its own, so
# that makes started side by side cannot rewrite a key with a hash cut short.
key = $(shell mkdir -p $(dir $(1)) && cat $(2) | sha1sum > $(1).new.$$$$ && \
	(cmp -s $(1).new.$$$$ $(1) && rm $(1).new.$$$$ || mv $(1).new.$$$$ $(1)); echo $(1))

# grade
GRADE := $(BUILD)/grade/slow_1p08V_125C/sg13g2_stdcell.lib
grade: $(GRADE)
$(GRADE): $(call key,$(BUILD)/grade/grade.key,scripts/grade/grade.py)
	python3 scripts/grade/grade.py --output $(BUILD)/grade

FLOW := flow/open.tcl flow/settings.tcl flow/spare_check.tcl

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# $(call level_rules,LEVEL,BLACK_BOXES,EXTRA_FLOOR_INPUTS,EXTRA_GDS_INPUTS,EXTRA_LEF_ARGS,EXTRA_GDS_ARGS)
# A netlist equal in content to the one before is put back with its old date, and its key takes that date, so that
# a change of the sources that leaves the netlist as it was keeps every later stage.
define level_rules
$(BUILD)/$(1)/synth.v: $(call key,$(BUILD)/$(1)/synth.key,$(RTL) tools/synth.tcl constraints/$(1).func.sdc) $(GRADE)
	if [ -f $$@ ]; then mv $$@ $$@.before; fi
	$$(call synthesize,$(1),$(RTL_LIST),constraints/$(1).func.sdc,$(BUILD)/$(1),$(2)) || { rm -f $$@.before; exit 1; }
	if [ -f $$@.before ] && cmp -s $$@ $$@.before; then \
		mv $$@.before $$@; touch -r $$@ $(BUILD)/$(1)/synth.key; echo "$$@: netlist unchanged in content, later stages kept"; \
	else rm -f $$@.before; fi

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

$(BUILD)/$(1)/6_spares.odb: $(BUILD)/$(1)/6_global_place.odb $(call key,$(BUILD)/$(1)/spares.key,flow/spares.tcl $(FLOW))
	$$(call layout,$(1),flow/spares.tcl,$(BUILD)/$(1)/6_spares.log)

$(BUILD)/$(1)/6_scan_chains.odb: $(BUILD)/$(1)/6_spares.odb $(call key,$(BUILD)/$(1)/scan_chains.key,flow/scan_chains.tcl $(FLOW))
	$$(call layout,$(1),flow/scan_chains.tcl,$(BUILD)/$(1)/6_scan_chains.log)

$(BUILD)/$(1)/7_placed.odb: $(BUILD)/$(1)/6_scan_chains.odb $(call key,$(BUILD)/$(1)/detail_place.key,flow/detail_place.tcl $(FLOW))
	$$(call layout,$(1),flow/detail_place.tcl,$(BUILD)/$(1)/7_placed.log)

$(BUILD)/$(1)/8_global_route.odb: $(BUILD)/$(1)/7_placed.odb $(call key,$(BUILD)/$(1)/global_route.key,flow/global_route.tcl $(FLOW))
	$$(call layout,$(1),flow/global_route.tcl,$(BUILD)/$(1)/8_global_route.log)

# the tree starts from the placement, once global routing has shown the level routable
$(BUILD)/$(1)/9_clock_tree.odb: $(BUILD)/$(1)/8_global_route.odb $(call key,$(BUILD)/$(1)/clock_tree.key,flow/clock_tree.tcl $(FLOW))
	$$(call layout,$(1),flow/clock_tree.tcl,$(BUILD)/$(1)/9_clock_tree.log)

$(BUILD)/$(1)/10_routed.odb: $(BUILD)/$(1)/9_clock_tree.odb $(call key,$(BUILD)/$(1)/route.key,flow/route.tcl tools/post_route.tcl $(FLOW))
	$$(call layout,$(1),flow/route.tcl,$(BUILD)/$(1)/10_routed.log)

# A net whose extracted resistances leave its pins apart has its wiring written again in the DEF, in another
# order of the same shapes, and the level is extracted again.
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/10_routed.odb $(call key,$(BUILD)/$(1)/final.key,flow/final.tcl flow/extract.tcl flow/def_paths.py flow/final_timing.tcl $(FLOW))
	$$(call layout,$(1),flow/final.tcl,$(BUILD)/$(1)/final.log)
	$$(call extract,$(1),flow/extract.tcl,$(BUILD)/$(1)/extract.log) || { rm -f $$@; exit 1; }
	python3 flow/def_paths.py $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef > $(BUILD)/$(1)/def_paths.log 2>&1 || \
		{ $$(call extract,$(1),flow/extract.tcl,$(BUILD)/$(1)/extract.again.log) && \
		  python3 flow/def_paths.py $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef >> $(BUILD)/$(1)/def_paths.log 2>&1; } || \
		{ cat $(BUILD)/$(1)/def_paths.log; rm -f $$@; exit 1; }
	cat $(BUILD)/$(1)/def_paths.log
	$$(call layout,$(1),flow/final_timing.tcl,$(BUILD)/$(1)/final_timing.log) || { rm -f $$@; exit 1; }

# The GDS is written again only when the content of its DEF, its script or the partition's GDS changed, and
# the writer leaves no timestamps, so that an unchanged layout keeps the very file that sign-off judged.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(4)
	cat $(BUILD)/$(1)/final.def flow/gds.py $(4) | sha1sum > $(BUILD)/$(1)/gds.key.new
	if [ -f $$@ ] && cmp -s $(BUILD)/$(1)/gds.key.new $(BUILD)/$(1)/gds.key; then \
		echo "$$@: inputs unchanged, kept"; rm $(BUILD)/$(1)/gds.key.new; touch $$@; exit 0; fi; \
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/$(1)/final.def --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
		--lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
		$(foreach sram,$(SRAMS),--lef $(KIT)/sg13g2_sram/lef/$(sram).lef) $(5) \
		--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),--gds $(KIT)/sg13g2_sram/gds/$(sram).gds) $(6) \
		--output $$@ > $(BUILD)/$(1)/gds.log 2>&1 || { cat $(BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }; \
	mv $(BUILD)/$(1)/gds.key.new $(BUILD)/$(1)/gds.key

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/picture.tcl
	STAGE=final $$(call picture,$(1),flow/picture.tcl,$(BUILD)/$(1)/picture.final.log)

$(BUILD)/$(1)/7_placed.png: $(BUILD)/$(1)/7_placed.odb flow/picture.tcl
	$$(call picture,$(1),flow/picture.tcl,$(BUILD)/$(1)/picture.log)

$(1)-check: $(BUILD)/$(1)/7_placed.odb scripts/check_floorplan.tcl $(FLOW)
	$$(call layout,$(1),scripts/check_floorplan.tcl,$(BUILD)/$(1)/check_floorplan.log) || \
		{ cat $(BUILD)/$(1)/check_floorplan.log; exit 1; }
	grep '^check' $(BUILD)/$(1)/check_floorplan.log
endef

ABSTRACT := $(BUILD)/$(PARTITION)/abstract/$(PARTITION).lef
$(eval $(call level_rules,$(PARTITION),,,,,))
$(eval $(call level_rules,$(TOP),$(PARTITION),$(ABSTRACT),$(BUILD)/$(PARTITION)/final.gds,--lef $(ABSTRACT),--gds $(BUILD)/$(PARTITION)/final.gds))

CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# a level's LEF and Liberty views, one corner a session: $(call view_rules,LEVEL,EXTRA_INPUTS)
define view_rules
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/final.odb $(2) $(call key,$(BUILD)/$(1)/abstract.key,flow/abstract.tcl $(FLOW))
	for corner in $(CORNERS); do \
		CORNER=$$$$corner $$(call layout,$(1),flow/abstract.tcl,$(BUILD)/$(1)/abstract.$$$$corner.log) || exit 1; \
	done
endef

TOP_ABSTRACT := $(BUILD)/$(TOP)/abstract/$(TOP).lef
$(eval $(call view_rules,$(PARTITION),))
$(eval $(call view_rules,$(TOP),$(ABSTRACT)))

synth: $(BUILD)/$(PARTITION)/synth.v $(BUILD)/$(TOP)/synth.v
abstract: $(ABSTRACT)
views: $(ABSTRACT) $(TOP_ABSTRACT)
route: $(BUILD)/$(PARTITION)/final.gds $(BUILD)/$(TOP)/final.gds
place: $(BUILD)/$(PARTITION)/7_placed.odb $(BUILD)/$(TOP)/7_placed.odb
global-route: $(BUILD)/$(PARTITION)/8_global_route.odb $(BUILD)/$(TOP)/8_global_route.odb
pictures: $(BUILD)/$(PARTITION)/7_placed.png $(BUILD)/$(TOP)/7_placed.png
route-pictures: $(BUILD)/$(PARTITION)/final.png $(BUILD)/$(TOP)/final.png
check-floorplan: $(PARTITION)-check $(TOP)-check

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(BUILD)/grade $(BUILD)/handoff $(BUILD)/handoff_check

# every check of a landing, which CI runs; scripts/ci.sh lists them
ci:
	scripts/ci.sh

# every level from the sources to GDS, the whole sign-off of each, the project's own checks and the mutants of
# the hold and of the carrier fault flag; each part runs to its end, and the target fails if any failed
# The partition's run comes first and judges the very GDS, LEF and Liberty that the top's run then reads, so
# that the top can take the partition as signed off.
# The sub-make has a line of its own, since make -n runs every line that names $(MAKE) and would otherwise start
# both sign-off runs. A failed part leaves a mark that the last line reads.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
SIGNOFF_FAILED := $(BUILD)/signoff.failed
signoff: route views
	@rm -f $(SIGNOFF_FAILED)
	@signoff run signoff/nsb_beam.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED); \
	signoff run signoff/nsb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	@$(MAKE) checks layout-checks hold-mutants flag-mutants gate-faults spare-check spare-check-faults || touch $(SIGNOFF_FAILED)
	@if [ -f $(SIGNOFF_FAILED) ]; then rm -f $(SIGNOFF_FAILED); exit 1; fi

include scripts/checks/checks.mk
include scripts/spares/spares.mk
include scripts/layout_checks/checks.mk
include scripts/handoff/handoff.mk
include scripts/risks/risks.mk
include scripts/power/power.mk
include flow/pictures.mk
