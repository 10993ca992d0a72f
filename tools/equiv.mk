# equivalence of each level's last layout netlist with its RTL
EQUIV := eqcheck
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_STAGE := final
EQUIV_LIBS := $(addprefix $(BUILD)/grade/slow_1p08V_125C/,sg13g2_stdcell.lib \
	RM_IHPSG13_1P_256x32_c2_bm_bist.lib RM_IHPSG13_1P_256x64_c2_bm_bist.lib)
EQUIV_BUDGET := 1800
EQUIV_THREADS := 8
EQUIV_FAULT := 1000

# The flow may rewire the scan outputs when it stitches the chains, so they are taken off both designs, and
# scan_en and scan_mode are held low. The checker refuses inputs reached through a symbolic link or lying in
# its working folder, so it runs in the real build folder with the inputs one folder below.
# $(call equiv_rules,LEVEL,CLOCKS,BLACK_BOXES[,TOP,SOURCES]): a level of a metal-only fix names the top module
# that it lays out and the changed sources
ifndef equiv_rules
define equiv_rules
$(BUILD)/$(1)/$(EQUIV_STAGE).v: $(BUILD)/$(1)/$(EQUIV_STAGE).odb ;

equiv-$(1): $(BUILD)/$(1)/$(EQUIV_STAGE).v tools/equiv_job.py
	test $$< -nt $(BUILD)/$(1)/$(EQUIV_STAGE).odb || { echo "$$< is older than its layout"; exit 1; }
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/in
	$(SYNTH) ref --top $(or $(4),$(1)) $(EQUIV_LIBS:%=--lib %) $(3:%=--blackbox %) --remove-port scan_out \
		-o $(EQUIV_BUILD)/$(1)/in/ref.v --findings $(EQUIV_BUILD)/$(1)/in/ref.findings $(or $(5),$(RTL)) \
		> $(EQUIV_BUILD)/$(1)/ref.log 2>&1 || { cat $(EQUIV_BUILD)/$(1)/ref.log; exit 1; }
	python3 tools/equiv_job.py --top $(or $(4),$(1)) --netlist $$< --folder $(EQUIV_BUILD)/$(1) \
		--findings $(EQUIV_BUILD)/$(1)/in/ref.findings --stages $(BUILD)/$(1)/stages $(EQUIV_LIBS:%=--lib %) \
		$(2:%=--clock %) --hold scan_en=0 --hold scan_mode=0 --remove-port scan_out \
		--budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS)
	cd $$$$(realpath $(EQUIV_BUILD)/$(1)) || exit 1; \
	start=$$$$(date +%s); \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	status=$$$$?; \
	grep -h 'Verdict' eqcheck.out | cut -c 1-400; \
	echo "equiv-$(1): exit $$$$status after $$$$(($$$$(date +%s) - start)) s" | tee result.txt; \
	exit $$$$status

# The same job on a copy of the netlist with one NAND gate made a NOR has to end in exit 1.
equiv-fault-$(1):
	test -f $(EQUIV_BUILD)/$(1)/job.yaml || { echo "equiv-$(1) has not run"; exit 1; }
	rm -rf $(EQUIV_BUILD)/$(1)-fault
	cp -r $(EQUIV_BUILD)/$(1) $(EQUIV_BUILD)/$(1)-fault
	cd $$$$(realpath $(EQUIV_BUILD)/$(1)-fault) || exit 1; \
	rm -f eqcheck.out eqcheck.log report.json result.txt; \
	awk '/^ *sg13g2_nand2_1 / && ++count == $(EQUIV_FAULT) { sub("sg13g2_nand2_1", "sg13g2_nor2_1"); print "changed:" $$$$0 > "/dev/stderr" } { print }' \
		in/net.v > in/fault.v && mv in/fault.v in/net.v; \
	start=$$$$(date +%s); \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	status=$$$$?; \
	grep -h 'Verdict\|suspect' eqcheck.out | cut -c 1-200; \
	echo "equiv-fault-$(1): exit $$$$status after $$$$(($$$$(date +%s) - start)) s" | tee result.txt; \
	test $$$$status = 1
endef

# the levels, once, and only where the makefile names them; rules here must not take its default goal
ifdef PARTITION
equiv_goal := $(.DEFAULT_GOAL)
$(eval $(call equiv_rules,$(PARTITION),clk_core,))
$(eval $(call equiv_rules,$(TOP),clk_core clk_link,$(PARTITION)))

.PHONY: equiv equiv-$(PARTITION) equiv-$(TOP) equiv-fault-$(PARTITION) equiv-fault-$(TOP)
.NOTPARALLEL: equiv
equiv: equiv-$(PARTITION) equiv-$(TOP)
.DEFAULT_GOAL := $(equiv_goal)
endif
endif
