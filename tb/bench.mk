include tools/sim.mk

# TOP-LEVEL TESTBENCH
BENCH_DIR := build/bench
BENCH_TOP := tavua_ssa_tb
BENCH_PERIOD_NS := 1
BENCH_SEED := 1
BENCH_JOBS := 2

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The sources of the bench in design.json, and the internal probes, which only these targets build.
BENCH_SOURCES := \
	tb/ssa_bench_pkg.sv \
	model/ssa_model.sv \
	tb/apb_master.sv \
	tb/emu_model.sv \
	tb/sata_host.sv \
	tb/tavua_ssa_tb.sv \
	tb/internal_probes.sv

BENCH_TESTS := \
	workload \
	long_frames \
	errors \
	many_commands \
	seq_events \
	hold_one_port \
	turnaround \
	reset_phy \
	reset_core \
	reset_emu \
	abort_cases \
	apb

# Kit cells and memories, the memories as run-time copies that overwrite on a write instead of ORing.
BENCH_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS := \
	$(BENCH_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(BENCH_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(BENCH_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(BENCH_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	$(BENCH_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v
BENCH_RAMS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
BENCH_MODELS := $(BENCH_RAMS:%=$(BENCH_DIR)/models/%.v) macros/fakeregfile_64x64.v

$(BENCH_DIR)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

BENCH_LIBRARY_ARGS := $(addprefix -v ,$(BENCH_CELLS) $(BENCH_MODELS))
BENCH_ARGS := --timescale 1ns/1ps -Itb -Imodel $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_LIBRARY_ARGS)

BENCH_BIN := $(BENCH_DIR)/vl/V$(BENCH_TOP)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/vl $(BENCH_ARGS) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# A run passes with a BENCH PASS line and no BENCH FAIL; the simulators print their own lines after it.
# The wall time of each run is printed beside it.
.PHONY: bench bench-sim
bench: $(BENCH_BIN)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s%N); \
		$(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
		status=$$?; \
		wall=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.2f", (end - start) / 1e9 }'); \
		if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then verdict=PASS; else verdict=FAIL; failed="$$failed $$test"; fi; \
		printf '%-14s %-5s %6.2f s  %s\n' $$test $$verdict $$wall "$$(grep -h '^test .*simulated' $(BENCH_DIR)/$$test.log | sed 's/.*simulated/simulated/')"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed (logs in $(BENCH_DIR))"; exit 1; fi

bench-sim: $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)/sim
	@printf '%s\n' -Itb -Imodel $(BENCH_RTL) $(BENCH_SOURCES) $(addprefix $(SIM_LIB) ,$(BENCH_CELLS) $(BENCH_MODELS)) > $(BENCH_DIR)/sim/bench.f
	@failed=""; \
	for test in $(BENCH_TESTS); do \
		$(SIM_RUN) $(SIM_TIMESCALE) -f $(BENCH_DIR)/sim/bench.f $(SIM_TOP) $(BENCH_TOP) $(SIM_SEED) $(BENCH_SEED) \
			+test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/sim/$$test.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH_DIR)/sim/$$test.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/sim/$$test.log; then verdict=PASS; else verdict=FAIL; failed="$$failed $$test"; fi; \
		printf '%-14s %s\n' $$test $$verdict; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-sim: failed:$$failed (logs in $(BENCH_DIR)/sim)"; exit 1; fi

# FOUR-STATE MUTANT RUN
# The M8 mutant of the design review leaves closing of port 0's receive packer out of its clear. It
# survives the two-state runs, because the flag then starts at 0. In four states it stays unknown from
# power-up, so the workload must fail on it and pass on the RTL.
MUTANT_XSTATE_DIR := build/mutant_xstate

.PHONY: mutant-xstate
mutant-xstate:
	@mkdir -p $(MUTANT_XSTATE_DIR)
	python3 tb/closing_mutant.py --out $(MUTANT_XSTATE_DIR)/rtl
	@$(MAKE) --no-print-directory bench-sim BENCH_DIR=$(MUTANT_XSTATE_DIR)/original BENCH_TESTS=workload
	@if $(MAKE) --no-print-directory bench-sim BENCH_DIR=$(MUTANT_XSTATE_DIR)/mutant BENCH_TESTS=workload \
	    BENCH_RTL="$$(cat $(MUTANT_XSTATE_DIR)/rtl/rtl.list)"; then \
	  echo "the workload passed on the closing mutant"; exit 1; fi
	@grep -qx 'BENCH FAIL' $(MUTANT_XSTATE_DIR)/mutant/sim/workload.log || \
	  { echo "the closing mutant run ended without a bench verdict"; exit 1; }
	@echo "closing mutant killed: $$(grep -m1 'CHECK FAILED' $(MUTANT_XSTATE_DIR)/mutant/sim/workload.log | cut -c1-120)"
