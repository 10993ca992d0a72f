.PHONY: congestion-pictures spare-pictures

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

# spare groups over the routed outline: $(call spare_picture_rules,LEVEL,EXTRA_INPUTS,EXTRA_ARGS)
define spare_picture_rules
$(BUILD)/$(1)/spares.png: $(BUILD)/$(1)/final.odb $(2) flow/spare_picture.py flow/congestion_picture.py
	$(PYTHON_EXE) flow/spare_picture.py --def $(BUILD)/$(1)/final.def --spares $(BUILD)/$(1)/spares.txt \
		$(CONGESTION_LEFS) $(3) \
		--title "$(1) spare groups on the routed layout, drawn at $$(PICTURE_COMMIT) by make spare-pictures" --output $$@

spare-pictures: $(BUILD)/$(1)/spares.png
endef

$(eval $(call spare_picture_rules,$(PARTITION),,))
$(eval $(call spare_picture_rules,$(TOP),$(ABSTRACT),$(TOP_PICTURE_ARGS)))
