RISKS ?= $(BUILD)/risks
RISK_THREADS ?= 3
RISK_LATENCY := $(RISKS)/latency
RISK_TARGETS := risk-bus risk-timing risk-latency

.PHONY: risks $(RISK_TARGETS)

# These read what the flow left in the build folder and never start a flow step. Each prints its figures
# and keeps them in a short file in $(RISKS).
risks:
	@passed=0; failed=0; \
	for risk in $(RISK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$risk; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$risk: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call risk_layout,SCRIPT,LOG,PREFIX): a session of the layout tool on the top, with its result lines
risk_layout = { mkdir -p $(RISKS); RISKS=$(RISKS) $(call layout,$(TOP),$(1),$(2)); status=$$?; \
	grep '^$(3):' $(2) || tail -5 $(2); test $$status -eq 0; }

# the input bus along the band: layers, tracks past the band SRAMs, the supply grid and clock trunks beside it,
# the longest bit and the router's congestion along it
risk-bus:
	@$(call risk_layout,scripts/risks/bus_route.tcl,$(RISKS)/bus_route.log,bus_route)
	@python3 scripts/risks/congestion.py --reports $(BUILD)/$(TOP)/reports --wires $(RISKS)/bus_wires.txt \
		--output $(RISKS)/congestion.txt

# slack from the input port to the lanes, and the lanes and adder tree under aging, across the hierarchy
risk-timing:
	@$(call risk_layout,scripts/risks/timing.tcl,$(RISKS)/timing.log,timing)

# the bench's workload run with a probe that follows each start of frame through the pipeline
$(RISK_LATENCY)/obj/Vnsb_tb: $(BENCH_RTL_DEPS) $(BENCH_TB) scripts/risks/latency_probe.sv
	@mkdir -p $(RISK_LATENCY)
	$(VERILATOR) --binary --timing --assert -j $(RISK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module nsb_tb --Mdir $(RISK_LATENCY)/obj \
	  $(KIT_MODELS) $(BENCH_RTL) $(BENCH_TB) scripts/risks/latency_probe.sv > $(RISK_LATENCY)/build.log 2>&1 \
	  || { tail -30 $(RISK_LATENCY)/build.log; exit 1; }

risk-latency: $(RISK_LATENCY)/obj/Vnsb_tb
	@$< +test=workload +period_ns=$(PERIOD_NS) > $(RISK_LATENCY)/workload.log 2>&1; \
	status=$$?; \
	bench=$$(grep -v -e '^- ' -e '^LATENCY' $(RISK_LATENCY)/workload.log | tail -1); \
	grep '^LATENCY' $(RISK_LATENCY)/workload.log > $(RISKS)/latency.txt; \
	grep -E '^LATENCY (frame 1 |PASS|FAIL)' $(RISKS)/latency.txt; \
	echo "latency: bench $${bench:-no verdict} (exit $$status)"; \
	test $$status -eq 0 -a "$$bench" = "BENCH PASS" && grep -q '^LATENCY PASS' $(RISKS)/latency.txt
