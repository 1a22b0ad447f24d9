include tools/sim.mk

# CORE DATAPATH UNIT TESTBENCHES
CORE_DIR := build/unit/core
CORE_SEEDS := 1 2 3
CORE_BANK_COUNTS := 8 7 6
SIM_PARAM ?= -G

CORE_RTL := \
	rtl/sync_2ff.sv \
	rtl/clock_gate.sv \
	rtl/regfile_64x64.sv \
	rtl/sram_256x128.sv \
	rtl/pair_fifo.sv \
	rtl/port_rx.sv \
	rtl/port_tx.sv \
	rtl/stage_ctrl.sv \
	rtl/stage_xbar.sv

CORE_LIBRARIES := \
	macros/fakeregfile_64x64.v \
	$(CORE_DIR)/fakeram_256x128.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The kit's bank model ORs each write into the old word, so the benches run on a
# copy that stores the written word.
$(CORE_DIR)/fakeram_256x128.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	@mkdir -p $(CORE_DIR)
	@sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	@grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "unit-core: bank model write not corrected"; rm -f $@; exit 1; }

$(CORE_DIR)/%.f: tests/unit/%.sv $(CORE_RTL) $(CORE_DIR)/fakeram_256x128.v
	@printf '%s\n' $(CORE_RTL) $< $(addprefix $(SIM_LIB) ,$(CORE_LIBRARIES)) > $@

# run one bench: name, log tag, extra arguments
define core_run
	$(SIM_RUN) $(SIM_TIMESCALE) -f $(CORE_DIR)/$(1).f $(SIM_TOP) $(1) $(3) > $(CORE_DIR)/$(1).$(2).log 2>&1; \
	status=$$?; \
	last="$$(tail -n 1 $(CORE_DIR)/$(1).$(2).log)"; \
	echo "$(1) $(2): $$last"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
		echo "unit-core: $(1) failed, see $(CORE_DIR)/$(1).$(2).log"; \
		failed=1; \
	fi;
endef

.PHONY: unit-core
unit-core: $(CORE_DIR)/pair_fifo_tb.f $(CORE_DIR)/stage_tb.f
	@failed=0; \
	for seed in $(CORE_SEEDS); do \
		$(call core_run,pair_fifo_tb,seed$$seed,$(SIM_SEED) $$seed) \
		$(call core_run,pair_fifo_tb,rx1_seed$$seed,$(SIM_PARAM) RX_READ_ENTRIES=1 $(SIM_SEED) $$seed) \
	done; \
	for banks in $(CORE_BANK_COUNTS); do \
		$(call core_run,stage_tb,banks$$banks,$(SIM_PARAM) STAGE_BANKS=$$banks $(SIM_SEED) $$banks) \
	done; \
	exit $$failed
