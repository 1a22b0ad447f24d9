include tools/sim.mk

# UNIT TESTBENCH
UNIT_DIR := build/unit
UNIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
UNIT_SEEDS := 1 2 3

UNIT_SOURCES := \
	rtl/clock_gate.sv \
	rtl/test_clock_mux.sv \
	rtl/occ.sv \
	rtl/pass_pipe.sv \
	tests/unit/occ_tb.sv

UNIT_LIBRARIES := \
	$(UNIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(UNIT_CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(UNIT_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: unit
unit: $(UNIT_SOURCES)
	@mkdir -p $(UNIT_DIR)
	@printf '%s\n' $(UNIT_SOURCES) $(addprefix $(SIM_LIB) ,$(UNIT_LIBRARIES)) > $(UNIT_DIR)/occ_tb.f
	@for seed in $(UNIT_SEEDS); do \
		$(SIM_RUN) $(SIM_TIMESCALE) -f $(UNIT_DIR)/occ_tb.f $(SIM_TOP) occ_tb $(SIM_SEED) $$seed > $(UNIT_DIR)/occ_tb.$$seed.log 2>&1; \
		status=$$?; \
		tail -n 1 $(UNIT_DIR)/occ_tb.$$seed.log | sed "s/^/seed $$seed: /"; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(UNIT_DIR)/occ_tb.$$seed.log)" != "BENCH PASS" ]; then \
			echo "unit: occ_tb failed with seed $$seed, see $(UNIT_DIR)/occ_tb.$$seed.log"; \
			exit 1; \
		fi; \
	done
