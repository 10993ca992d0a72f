.PHONY: congestion-pictures

CONGESTION_LEFS := --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAMS),--lef $(KIT)/sg13g2_sram/lef/$(sram).lef)
PICTURE_COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

# global route congestion over the placed outline: $(call congestion_rules,LEVEL,OUTPUT,EXTRA_INPUTS,EXTRA_ARGS)
define congestion_rules
$(BUILD)/$(1)/$(2): $(BUILD)/$(1)/8_global_route.odb $(3) flow/congestion_picture.py
	$(PYTHON_EXE) flow/congestion_picture.py --def $(BUILD)/$(1)/7_placed.def \
		--report $(BUILD)/$(1)/reports/8_global_route.congestion.rpt $(CONGESTION_LEFS) $(4) \
		--title "$(1) global route congestion, drawn at $$(PICTURE_COMMIT) by make congestion-pictures" --output $$@

congestion-pictures: $(BUILD)/$(1)/$(2)
endef

TOP_PICTURE_ARGS := --lef $(ABSTRACT) --partition $(PARTITION)
$(eval $(call congestion_rules,$(PARTITION),8_global_route.congestion.png,,))
$(eval $(call congestion_rules,$(TOP),8_global_route.congestion.png,$(ABSTRACT),$(TOP_PICTURE_ARGS)))
$(eval $(call congestion_rules,$(TOP),8_global_route.congestion.band.png,$(ABSTRACT),$(TOP_PICTURE_ARGS) --band))
