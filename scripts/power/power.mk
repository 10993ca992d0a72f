.PHONY: power-breakdown power-breakdown-faults

# Each level's sign-off output folder, with the build that it judged for the Liberty and the spare lists. Give
# POWER_BUILD and the two folders to read a release build kept elsewhere; the tables go to $(BUILD)/power.
POWER_BUILD ?= $(BUILD)
POWER_BEAM ?= $(POWER_BUILD)/signoff/nsb_beam
POWER_TOP ?= $(POWER_BUILD)/signoff/nsb_top
POWER_LIBERTY ?= $(POWER_BUILD)/grade/typ_1p20V_25C/sg13g2_stdcell.lib
POWER_BEAM_SPARES ?= $(POWER_BUILD)/nsb_beam/spares.txt
POWER_TOP_SPARES ?= $(POWER_BUILD)/nsb_top/spares.txt
POWER := $(BUILD)/power

power-breakdown:
	@mkdir -p $(POWER)
	python3 scripts/power/breakdown.py --signoff $(POWER_BEAM) --liberty $(POWER_LIBERTY) \
		--spares $(POWER_BEAM_SPARES) > $(POWER)/nsb_beam.txt || { rm -f $(POWER)/nsb_beam.txt; exit 1; }
	python3 scripts/power/breakdown.py --signoff $(POWER_TOP) --partition $(POWER_BEAM) --liberty $(POWER_LIBERTY) \
		--spares $(POWER_TOP_SPARES) > $(POWER)/nsb_top.txt || { rm -f $(POWER)/nsb_top.txt; exit 1; }
	@cat $(POWER)/nsb_beam.txt $(POWER)/nsb_top.txt

# the breakdown must stop on each damaged copy of the partition's inputs, and on the top given another run as
# its partition
power-breakdown-faults:
	scripts/power/faults.sh $(POWER_BEAM) $(POWER_LIBERTY) $(POWER_BEAM_SPARES) $(POWER)/faults $(POWER_TOP) \
		$(POWER_TOP_SPARES)
