.PHONY: spare-check spare-check-faults

# Every database from the spares' stage to the final one is read again and its spares held to the level's list.
SPARE_STAGES := 6_spares 6_scan_chains 7_placed 8_global_route 9_clock_tree 10_routed final

# $(call spare_check_rules,LEVEL)
define spare_check_rules
spare-check-$(1): $(foreach stage,$(SPARE_STAGES),$(BUILD)/$(1)/$(stage).odb) scripts/spares/check.tcl $(FLOW)
	@failed=0; for stage in $(SPARE_STAGES); do \
	  STAGE=$$$$stage $$(call layout,$(1),scripts/spares/check.tcl,$(BUILD)/$(1)/spares.check.$$$$stage.log) || failed=1; \
	  printf "%s %-16s %s\n" $(1) $$$$stage "$$$$(grep -h '^spares:' $(BUILD)/$(1)/spares.check.$$$$stage.log | head -1)"; \
	  grep -h '^spares: spare_' $(BUILD)/$(1)/spares.check.$$$$stage.log | head -5; \
	done; exit $$$$failed

spare-check: spare-check-$(1)
endef

$(eval $(call spare_check_rules,$(PARTITION)))
$(eval $(call spare_check_rules,$(TOP)))

# The check must find each fault planted in a copy of the partition's final database.
SPARE_FAULTS := $(BUILD)/spare_faults
spare-check-faults: $(BUILD)/$(PARTITION)/final.odb scripts/spares/plant.tcl scripts/spares/check.tcl $(FLOW)
	@mkdir -p $(SPARE_FAULTS)
	BUILD_DIR=$(SPARE_FAULTS) $(call layout,$(PARTITION),scripts/spares/plant.tcl,$(SPARE_FAULTS)/plant.log) \
		|| { tail $(SPARE_FAULTS)/plant.log; exit 1; }
	@grep '^planted' $(SPARE_FAULTS)/plant.log
	@if STAGE=final BUILD_DIR=$(SPARE_FAULTS) SPARE_LIST=$(BUILD)/$(PARTITION)/spares.txt \
		$(call layout,$(PARTITION),scripts/spares/check.tcl,$(SPARE_FAULTS)/check.log); then \
		echo "spare check passed a database with planted faults"; exit 1; fi
	@grep '^spares:' $(SPARE_FAULTS)/check.log
	@test "$$(grep -c '^spares: spare_' $(SPARE_FAULTS)/check.log)" -eq 4 || { echo "spare check missed a planted fault"; exit 1; }
	@echo "spare check: every planted fault found"
