BENCH_BUILD ?= build/tb
BENCH_JOBS ?= 4
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk
PERIOD_NS ?= 6.666

KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_RTL ?= -f rtl/files.f
BENCH_RTL_DEPS ?= rtl/files.f $(wildcard rtl/*.sv)
BENCH_TB := tb/nsb_tb_monitor.sv tb/nsb_tb.sv
BENCH_RUNS := workload null solver core_reset link_reset init_random config reads errors overflow stall_limit look_window second_carrier carrier_fault \
              forget_low forget_window load_commit low_carrier look_jump
BENCH_PLUSARGS_init_random := +verilator+rand+reset+2
# plusargs of every run, such as the folder of another set of cases
BENCH_PLUSARGS ?=

BENCH_BINARY := $(BENCH_BUILD)/obj/Vnsb_tb

.PHONY: bench bench-build bench-sim bench-cases hold-mutants flag-mutants gate-faults

ifndef simulate
-include tools/tools.mk
endif

$(BENCH_BINARY): $(BENCH_RTL_DEPS) $(BENCH_TB) tb/bench.mk
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing --assert -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module nsb_tb --Mdir $(BENCH_BUILD)/obj \
	  $(KIT_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# every run, each judged by its last line
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in init_random) extra="$(BENCH_PLUSARGS_init_random)";; *) extra="";; esac; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $(BENCH_PLUSARGS) +test=$$run $$extra +period_ns=$(PERIOD_NS) > $(BENCH_BUILD)/logs/$$run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(BENCH_BUILD)/logs/$$run.log | tail -1); \
	  if [ $$status -ne 0 ] || grep -q -i -E 'assertion failed|^%Error|^ERROR' $(BENCH_BUILD)/logs/$$run.log; then verdict="$$verdict (exit $$status, see its log)"; fi; \
	  printf "%-14s %6.1f s  %s\n" $$run $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  grep -h '^FIGURE' $(BENCH_BUILD)/logs/$$run.log | sed 's/^/               /'; \
	  test "$$verdict" = "BENCH PASS" || failed=1; \
	done; \
	exit $$failed

# the same runs in the team's simulator, whose command tools/tools.mk gives as
# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG), with SIM_RANDOM_START for init_random
$(BENCH_BUILD)/sim.f: $(BENCH_RTL_DEPS) $(BENCH_TB) tb/bench.mk
	@mkdir -p $(BENCH_BUILD)
	printf "%s\n" +define+FUNCTIONAL $(KIT_MODELS) $(BENCH_RTL) $(BENCH_TB) > $@

bench-sim: $(BENCH_BUILD)/sim.f
	@test -n "$(value simulate)" || { echo "tools/tools.mk gives no simulate command"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/sim_logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in init_random) extra="$(SIM_RANDOM_START)";; *) extra="";; esac; \
	  $(call simulate,$(BENCH_BUILD)/sim.f,nsb_tb,$(BENCH_PLUSARGS) +test=$$run $$extra +period_ns=$(PERIOD_NS),$(BENCH_BUILD)/sim_logs/$$run.log); \
	  status=$$?; \
	  verdict=$$(grep -v '^- ' $(BENCH_BUILD)/sim_logs/$$run.log | tail -1); \
	  if [ $$status -ne 0 ] || grep -q -i -E 'assertion failed|^%Error|^ERROR' $(BENCH_BUILD)/sim_logs/$$run.log; then verdict="$$verdict (exit $$status, see its log)"; fi; \
	  printf "%-14s %s\n" $$run "$$verdict"; \
	  test "$$verdict" = "BENCH PASS" || failed=1; \
	done; \
	exit $$failed

# Mutants of the weight hold, each of which some run must fail unless the list names it a survivor. Each
# mutant's testbench builds on one thread, so that the workers set the load.
HOLD_MUTANTS_BUILD ?= build/mutants/hold
HOLD_MUTANTS_WORKERS ?= 4
hold-mutants:
	python3 tests/mutants/hold.py --list tests/mutants/hold.txt --output $(HOLD_MUTANTS_BUILD) \
	  --runs "$(BENCH_RUNS)" --workers $(HOLD_MUTANTS_WORKERS)

# mutants of CARRIER_FAULT, judged the same way
# Planted faults of the clock gates, each of which must make a run fail, most with the gate's own assertion
GATE_FAULTS_BUILD ?= build/mutants/gates
GATE_FAULTS_WORKERS ?= 4
gate-faults:
	python3 tests/mutants/hold.py --list tests/mutants/gates.txt --title "gate fault" \
	  --output $(GATE_FAULTS_BUILD) --runs "$(BENCH_RUNS)" --workers $(GATE_FAULTS_WORKERS)

FLAG_MUTANTS_BUILD ?= build/mutants/carrier_fault
FLAG_MUTANTS_WORKERS ?= 4
flag-mutants:
	python3 tests/mutants/hold.py --list tests/mutants/carrier_fault.txt --title "carrier fault" \
	  --output $(FLAG_MUTANTS_BUILD) --runs "$(BENCH_RUNS)" --workers $(FLAG_MUTANTS_WORKERS)

# stimulus of every run but null, then the expected files of every run from the model
bench-cases:
	python3 tests/gen_cases.py
	for run in $(BENCH_RUNS); do python3 -m model.run tests/cases/$$run || exit 1; done
