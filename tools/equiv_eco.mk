# The ECO's routed netlist against the patched RTL, under the top's job. The spare flop that holds
# u_config.carrier_fault keeps its spare's name, which the job never needs, since its registers are free and
# pair by function. The hints are the stages of the patched RTL's synthesis.
ECO_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' $(ECO_SOURCE)/files.f)
$(eval $(call equiv_rules,$(ECO),clk_core clk_link,$(PARTITION),$(TOP),$$(ECO_RTL)))
equiv-$(ECO): $(ECO_SOURCE)/applied $(ECO_BUILD)/synth.v

.PHONY: equiv-$(ECO) equiv-fault-$(ECO)
equiv: equiv-$(ECO)
