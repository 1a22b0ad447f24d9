# LINK LAYER UNIT TEST
include tools/sim.mk

UNIT_DIR ?= build/unit
UNIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
UNIT_SEEDS ?= 1 2 3

LINK_UNIT_DIR := $(UNIT_DIR)/link

LINK_RTL := \
	rtl/sync_2ff.sv \
	rtl/clock_gate.sv \
	rtl/link_scrambler.sv \
	rtl/link_crc32.sv \
	rtl/sata_link.sv

LINK_CELL_MODEL := $(UNIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
LINK_CELL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: unit-link unit-link-lint

unit-link: $(LINK_RTL) tests/unit/sata_link_tb.sv
	@mkdir -p $(LINK_UNIT_DIR)
	@printf '%s\n' $(LINK_RTL) tests/unit/sata_link_tb.sv $(SIM_LIB) $(LINK_CELL_MODEL) > $(LINK_UNIT_DIR)/sata_link_tb.f
	@for seed in $(UNIT_SEEDS); do \
		$(SIM_RUN) $(SIM_TIMESCALE) -f $(LINK_UNIT_DIR)/sata_link_tb.f $(SIM_TOP) sata_link_tb $(SIM_SEED) $$seed > $(LINK_UNIT_DIR)/sata_link_tb.$$seed.log 2>&1; \
		status=$$?; \
		tail -n 1 $(LINK_UNIT_DIR)/sata_link_tb.$$seed.log | sed "s/^/seed $$seed: /"; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(LINK_UNIT_DIR)/sata_link_tb.$$seed.log)" != "BENCH PASS" ]; then \
			echo "unit-link: sata_link_tb failed with seed $$seed, see $(LINK_UNIT_DIR)/sata_link_tb.$$seed.log"; \
			exit 1; \
		fi; \
	done

# Warnings from the cell model itself are not ours, so only those in rtl/ fail the lint.
# The slang frontend cannot parse the cell model's specify blocks, so it gets the Liberty view.
unit-link-lint: $(LINK_RTL)
	@mkdir -p $(LINK_UNIT_DIR)
	@verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module sata_link \
		$(LINK_RTL) -v $(LINK_CELL_MODEL) > $(LINK_UNIT_DIR)/lint.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^%.*rtl/' $(LINK_UNIT_DIR)/lint.log; then \
		grep '^%.*rtl/' $(LINK_UNIT_DIR)/lint.log; \
		echo "unit-link-lint: verilator lint failed, see $(LINK_UNIT_DIR)/lint.log"; \
		exit 1; \
	fi
	@yosys -q -l $(LINK_UNIT_DIR)/read_slang.log -p 'read_liberty -lib $(LINK_CELL_LIBERTY); read_slang $(LINK_RTL) --top sata_link; hierarchy -check -top sata_link' > /dev/null 2>&1 || \
		{ echo "unit-link-lint: read_slang failed, see $(LINK_UNIT_DIR)/read_slang.log"; exit 1; }
	@echo "unit-link-lint: clean"
