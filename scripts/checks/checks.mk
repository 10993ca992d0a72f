CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_LEVELS := $(PARTITION) $(TOP)
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LIBERTY := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SRAMS := $(foreach sram,$(SRAMS),$(CHECK_KIT)/sg13g2_sram/verilog/$(sram).v) \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_KIT_CELLS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
NULL_LIMIT_DB := 3.0

.PHONY: checks scan-shift reset-x null-netlist

checks: scan-shift reset-x null-netlist

# cells built from the kit's Liberty
# The netlists run on cells that Yosys builds from the kit's Liberty, whose flops update as RTL registers do, so that
# a clock tree without delays cannot race the data behind it. The kit's own cell models are used in four states only,
# since their flops never clock in Verilator (they read copies of their pins that only the timing checks drive).
CHECK_CELLS := $(CHECKS)/cells.v scripts/checks/sg13g2_slgcp_1.v
$(CHECKS)/cells.v: $(CHECK_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(CHECKS)/cells.log 2>&1 \
		|| { cat $(CHECKS)/cells.log; rm -f $@; exit 1; }

# The netlists are named through a key of their content and not as prerequisites, so that these checks take
# what the flow left in the build folder and never start a flow step: $(call check_key,KEY,FILES)
check_key = $(call key,$(1),$(wildcard $(2)))

# scan shift
# $(call scan_rules,LEVEL,PARTITION_NETLIST)
define scan_rules
$(CHECKS)/$(1)/scan_tb.sv: $(call check_key,$(CHECKS)/$(1)/scan.key,$(BUILD)/$(1)/final.v $(BUILD)/$(1)/scan_chains.txt \
		$(if $(2),$(2) $(BUILD)/$(PARTITION)/scan_chains.txt)) $(CHECK_CELLS) scripts/checks/scan_bench.py scripts/checks/netlist.py
	@mkdir -p $$(@D)
	python3 scripts/checks/scan_bench.py $(1) --build $(BUILD) --partition $(PARTITION) --cells $(CHECK_CELLS) \
		--output $$@ > $(CHECKS)/$(1)/chains.log 2>&1 || { cat $(CHECKS)/$(1)/chains.log; rm -f $$@; exit 1; }
	tail -2 $(CHECKS)/$(1)/chains.log

$(CHECKS)/$(1)/scan.f: $(CHECKS)/$(1)/scan_tb.sv
	printf "%s\n" $(SIM_NETLIST) $(CHECK_CELLS) $(CHECK_SRAMS) $(BUILD)/$(1)/final.v $(2) $$< > $$@
endef

$(eval $(call scan_rules,$(PARTITION),))
$(eval $(call scan_rules,$(TOP),$(BUILD)/$(PARTITION)/final.v))

scan-shift: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/$(level)/scan.f)
	@$(if $(value simulate),true,echo "tools/tools.mk gives no simulate command"; exit 1)
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  $(call simulate,$(CHECKS)/$$level/scan.f,scan_tb,,$(CHECKS)/$$level/scan.log); \
	  status=$$?; \
	  verdict=$$(grep -E '^SCAN (PASS|FAIL)' $(CHECKS)/$$level/scan.log | tail -1); \
	  grep -v '^chain .*bits out after' $(CHECKS)/$$level/scan.log | grep '^chain' | sed "s/^/$$level /"; \
	  echo "$$level: $${verdict:-no verdict, see $(CHECKS)/$$level/scan.log} (exit $$status)"; \
	  case "$$verdict" in "SCAN PASS"*) test $$status -eq 0 || failed=1;; *) failed=1;; esac; \
	done; \
	exit $$failed

# four-state reset
# The netlist runs on the kit's cell models, which the simulator takes without their timing.
RESET_BENCH := scripts/checks/reset_partition_check.sv scripts/checks/reset_tb.sv

$(CHECKS)/reset/rtl.f: $(RTL_LIST) $(RESET_BENCH) scripts/checks/checks.mk
	@mkdir -p $(@D)
	printf "%s\n" +define+FUNCTIONAL $(CHECK_SRAMS) $(CHECK_KIT_CELLS) -f $(RTL_LIST) $(RESET_BENCH) > $@

$(CHECKS)/reset/synth.f: $(RESET_BENCH) scripts/checks/checks.mk
	@mkdir -p $(@D)
	printf "%s\n" $(SIM_NETLIST) $(CHECK_SRAMS) $(CHECK_KIT_CELLS) $(BUILD)/$(TOP)/synth.v $(BUILD)/$(PARTITION)/synth.v \
		$(RESET_BENCH) > $@

reset-x: $(CHECKS)/reset/rtl.f $(CHECKS)/reset/synth.f
	@$(if $(value simulate),true,echo "tools/tools.mk gives no simulate command"; exit 1)
	@failed=0; \
	for design in rtl synth; do \
	  $(call simulate,$(CHECKS)/reset/$$design.f,reset_tb,,$(CHECKS)/reset/$$design.log); \
	  status=$$?; \
	  verdict=$$(grep -E '^RESET-X (PASS|FAIL)' $(CHECKS)/reset/$$design.log | tail -1); \
	  partitions=$$(grep -c 'partition_check: .* 0 with an unknown output' $(CHECKS)/reset/$$design.log); \
	  grep -E 'clocks checked' $(CHECKS)/reset/$$design.log | sed "s/^/$$design: /"; \
	  grep -m 3 -E 'clock [0-9]+( after release)?: .*(tvalid|beam_valid)' $(CHECKS)/reset/$$design.log | sed "s/^/$$design: /"; \
	  echo "$$design: $${verdict:-no verdict} (exit $$status, $$partitions of 4 partitions checked clean)"; \
	  test "$$verdict" = "RESET-X PASS" -a $$status -eq 0 -a $$partitions -eq 4 || failed=1; \
	done; \
	exit $$failed

# null depth on the netlists
CHECK_VERILATOR = $(VERILATOR) --binary --timing --x-initial unique -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style

# $(call null_rules,NAME,NETLISTS)
define null_rules
$(CHECKS)/null_$(1)/Vnsb_tb: $(call check_key,$(CHECKS)/null_$(1).key,$(2)) $(BENCH_TB) $(CHECK_CELLS)
	@mkdir -p $(CHECKS)/null_$(1)
	$(CHECK_VERILATOR) --top-module nsb_tb --Mdir $(CHECKS)/null_$(1) $(CHECK_CELLS) $(CHECK_SRAMS) $(2) $(BENCH_TB) \
		> $(CHECKS)/null_$(1)_build.log 2>&1 || { tail -30 $(CHECKS)/null_$(1)_build.log; exit 1; }
endef

# the routed netlists are run once both levels have one
ROUTED := $(wildcard $(BUILD)/$(TOP)/final.v $(BUILD)/$(PARTITION)/final.v)
NULL_NETLISTS := $(strip synth $(if $(filter 2,$(words $(ROUTED))),final))
$(eval $(call null_rules,synth,$(BUILD)/$(TOP)/synth.v $(BUILD)/$(PARTITION)/synth.v))
$(eval $(call null_rules,final,$(BUILD)/$(TOP)/final.v $(BUILD)/$(PARTITION)/final.v))

null-netlist: $(foreach netlist,$(NULL_NETLISTS),$(CHECKS)/null_$(netlist)/Vnsb_tb)
	@failed=0; \
	test "$(NULL_NETLISTS)" = "synth" && echo "final: not run, the routed netlists of both levels are not built"; \
	for netlist in $(NULL_NETLISTS); do \
	  $(CHECKS)/null_$$netlist/Vnsb_tb +test=null +period_ns=$(PERIOD_NS) > $(CHECKS)/null_$$netlist.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -v '^- ' $(CHECKS)/null_$$netlist.log | tail -1); \
	  figure=$$(sed -n 's/^FIGURE null_shortfall_db //p' $(CHECKS)/null_$$netlist.log); \
	  result=PASS; \
	  test "$$verdict" = "BENCH PASS" -a $$status -eq 0 -a -n "$$figure" || result=FAIL; \
	  test -n "$$figure" && awk -v figure=$$figure -v limit=$(NULL_LIMIT_DB) 'BEGIN { exit !(figure <= limit) }' || result=FAIL; \
	  echo "$$netlist: $$verdict (exit $$status), null_shortfall_db $${figure:-missing} against $(NULL_LIMIT_DB): NULL $$result"; \
	  test $$result = PASS || failed=1; \
	done; \
	exit $$failed
