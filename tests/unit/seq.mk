ifndef SIM_RUN
include tools/sim.mk
endif

# SEQUENCER AND EMULATOR LINK UNIT BENCHES
SEQ_UNIT_DIR := build/unit/seq
SEQ_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEQ_SEEDS := 1 2 3

SEQ_LIBRARIES := \
	$(SEQ_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(SEQ_CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(SEQ_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

FIS_SEQ_SOURCES := \
	rtl/clock_gate.sv \
	rtl/sram_256x128.sv \
	rtl/sram_256x64.sv \
	rtl/sram_256x32.sv \
	rtl/fis_seq.sv \
	tests/unit/seq_memory_models.sv \
	tests/unit/fis_seq_tb.sv

EMU_IF_SOURCES := \
	rtl/clock_gate.sv \
	rtl/sync_2ff.sv \
	rtl/regfile_64x64.sv \
	rtl/fifo_read_stage.sv \
	rtl/reset_sync.sv \
	rtl/emu_if.sv \
	macros/fakeregfile_64x64.v \
	tests/unit/emu_if_tb.sv

APB_REGS_SOURCES := \
	rtl/sync_2ff.sv \
	rtl/apb_regs.sv \
	tests/unit/apb_regs_tb.sv

SEQ_LINT_SOURCES := \
	rtl/sync_2ff.sv \
	rtl/reset_sync.sv \
	rtl/clock_gate.sv \
	rtl/regfile_64x64.sv \
	rtl/sram_256x128.sv \
	rtl/sram_256x64.sv \
	rtl/sram_256x32.sv \
	rtl/fifo_read_stage.sv

SEQ_UNITS := fis_seq emu_if apb_regs

# Each bench runs once a seed; the last line of its log must be BENCH PASS.
define seq_bench
	@mkdir -p $(SEQ_UNIT_DIR)
	@printf '%s\n' $(2) $(addprefix $(SIM_LIB) ,$(SEQ_LIBRARIES)) > $(SEQ_UNIT_DIR)/$(1).f
	@for seed in $(SEQ_SEEDS); do \
		$(SIM_RUN) $(SIM_TIMESCALE) -f $(SEQ_UNIT_DIR)/$(1).f $(SIM_TOP) $(1) $(SIM_SEED) $$seed > $(SEQ_UNIT_DIR)/$(1).$$seed.log 2>&1; \
		status=$$?; \
		tail -n 1 $(SEQ_UNIT_DIR)/$(1).$$seed.log | sed "s/^/$(1) seed $$seed: /"; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SEQ_UNIT_DIR)/$(1).$$seed.log)" != "BENCH PASS" ]; then \
			echo "unit-seq: $(1) failed with seed $$seed, see $(SEQ_UNIT_DIR)/$(1).$$seed.log"; \
			exit 1; \
		fi; \
	done
endef

.PHONY: unit-seq unit-seq-fis unit-seq-emu unit-seq-apb lint-seq

unit-seq: lint-seq unit-seq-fis unit-seq-emu unit-seq-apb

unit-seq-fis: $(FIS_SEQ_SOURCES)
	$(call seq_bench,fis_seq_tb,$(FIS_SEQ_SOURCES))

unit-seq-emu: $(EMU_IF_SOURCES)
	$(call seq_bench,emu_if_tb,$(EMU_IF_SOURCES))

unit-seq-apb: $(APB_REGS_SOURCES)
	$(call seq_bench,apb_regs_tb,$(APB_REGS_SOURCES))

# The kit's cells and macros are black boxes for lint, declared here at run time.
$(SEQ_UNIT_DIR)/kit_black_boxes.sv:
	@mkdir -p $(SEQ_UNIT_DIR)
	@printf '%s\n' \
		'(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule' \
		'(* blackbox *) module INVx1_ASAP7_75t_R (output Y, input A); endmodule' \
		'(* blackbox *) module AO22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2); endmodule' \
		'(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule' \
		'(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule' \
		'(* blackbox *) module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in); endmodule' \
		'(* blackbox *) module fakeregfile_64x64 (input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out); endmodule' \
		> $@
	@printf '%s\n' '`verilator_config' 'lint_off -file "*/kit_black_boxes.sv"' > $(SEQ_UNIT_DIR)/kit_black_boxes.vlt

lint-seq: $(SEQ_UNIT_DIR)/kit_black_boxes.sv
	@for unit in $(SEQ_UNITS); do \
		verilator --lint-only -Wall $(SEQ_UNIT_DIR)/kit_black_boxes.vlt $(SEQ_UNIT_DIR)/kit_black_boxes.sv $(SEQ_LINT_SOURCES) rtl/$$unit.sv \
			--top-module $$unit > $(SEQ_UNIT_DIR)/lint_$$unit.log 2>&1 || { cat $(SEQ_UNIT_DIR)/lint_$$unit.log; exit 1; }; \
		yosys -q -l $(SEQ_UNIT_DIR)/slang_$$unit.log \
			-p "read_slang $(SEQ_UNIT_DIR)/kit_black_boxes.sv $(SEQ_LINT_SOURCES) rtl/$$unit.sv --top $$unit; hierarchy -check -top $$unit; proc; check -assert" \
			> /dev/null 2>&1 || { cat $(SEQ_UNIT_DIR)/slang_$$unit.log; exit 1; }; \
		echo "lint-seq: $$unit clean"; \
	done
