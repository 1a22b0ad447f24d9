include tools/checks.mk

# INPUTS
CHECKS_BUILD ?= build/checks
CHECKS_TOP ?= tavua_ssa
CHECKS_SYNTH_NETLIST ?= build/tavua_ssa/synth/synth.v
CHECKS_FINAL_NETLIST ?= build/tavua_ssa/final/final.v
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_TIMEOUT ?= 900
export PYTHONDONTWRITEBYTECODE := 1

OCC_NETLIST ?= $(CHECKS_SYNTH_NETLIST)
XCHECK_NETLIST ?= $(CHECKS_SYNTH_NETLIST)
SCAN_DB ?= build/tavua_ssa/scan_stitch/scan_stitch.odb
SCAN_NETLIST ?= $(CHECKS_BUILD)/scan_sim/scan_stitch.v
SCAN_CHAINS ?= 16
SCAN_MAX_LENGTH ?= 1200

# MODELS
CHECKS_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MEMORY_MODELS := \
	$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
	$(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v
CHECKS_MACRO_MODELS := macros/fakeregfile_64x64.v

$(CHECKS_BUILD)/models/models.list: checks/common/models.py $(CHECKS_MACRO_MODELS)
	@python3 checks/common/models.py --cells $(CHECKS_CELL_MODELS) --memories $(CHECKS_MEMORY_MODELS) \
		--macros $(CHECKS_MACRO_MODELS) --out $(CHECKS_BUILD)/models

CHECKS_MODELS := $(CHECKS_BUILD)/models/models.list

# OCC SIMULATION
OCC_UNIT_RTL := rtl/clock_gate.sv rtl/test_clock_mux.sv rtl/occ.sv checks/occ_sim/occ_pair.sv
OCC_RUN := python3 checks/occ_sim/occ_sim.py --build $(CHECKS_BUILD) --timeout $(CHECKS_TIMEOUT)

.PHONY: occ-sim occ-sim-unit occ-sim-rtl occ-sim-netlist occ-sim-final occ-sim-selftest
occ-sim: occ-sim-unit occ-sim-rtl occ-sim-netlist

occ-sim-unit: $(CHECKS_MODELS)
	@$(OCC_RUN) --name unit --top occ_pair --rtl $(OCC_UNIT_RTL)

occ-sim-rtl: $(CHECKS_MODELS)
	@$(OCC_RUN) --name rtl --top $(CHECKS_TOP) --rtl $(CHECKS_RTL)

occ-sim-netlist: $(CHECKS_MODELS)
	@$(OCC_RUN) --name $(basename $(notdir $(OCC_NETLIST))) --top $(CHECKS_TOP) --netlist $(OCC_NETLIST)

occ-sim-final: $(CHECKS_MODELS)
	@$(OCC_RUN) --name $(basename $(notdir $(CHECKS_FINAL_NETLIST))) --top $(CHECKS_TOP) --netlist $(CHECKS_FINAL_NETLIST)

# One controller that gives a single pulse, and one netlist whose core gate is always open.
occ-sim-selftest: $(CHECKS_MODELS)
	@mkdir -p $(CHECKS_BUILD)/selftest
	@sed 's/pulse_shift <= 2.b11;/pulse_shift <= 2'"'"'b01;/' rtl/occ.sv > $(CHECKS_BUILD)/selftest/occ_one_pulse.sv
	@! cmp -s rtl/occ.sv $(CHECKS_BUILD)/selftest/occ_one_pulse.sv || { echo "FAIL occ-sim-selftest: no broken controller made"; exit 1; }
	@$(OCC_RUN) --name selftest-unit --top occ_pair \
		--rtl $(filter-out rtl/occ.sv,$(OCC_UNIT_RTL)) $(CHECKS_BUILD)/selftest/occ_one_pulse.sv \
		> $(CHECKS_BUILD)/selftest/occ_unit.out; \
	if grep -q "^FAIL .*1 pulses, expected 2" $(CHECKS_BUILD)/selftest/occ_unit.out; \
	then echo "PASS occ-sim-selftest unit: $$(cut -c1-150 $(CHECKS_BUILD)/selftest/occ_unit.out)"; \
	else echo "FAIL occ-sim-selftest unit: $$(cat $(CHECKS_BUILD)/selftest/occ_unit.out)"; exit 1; fi
	@python3 checks/common/break_netlist.py --input $(OCC_NETLIST) --output $(CHECKS_BUILD)/selftest/occ_gate_open.v \
		--top $(CHECKS_TOP) --cell 'ICG*' --tie 'u_occ_core.*' ENA "1'b1"
	@$(OCC_RUN) --name selftest-netlist --top $(CHECKS_TOP) --netlist $(CHECKS_BUILD)/selftest/occ_gate_open.v \
		> $(CHECKS_BUILD)/selftest/occ_netlist.out; \
	if grep -q "^FAIL .*u_occ_core .*pulses, expected 2" $(CHECKS_BUILD)/selftest/occ_netlist.out; \
	then echo "PASS occ-sim-selftest netlist: $$(cut -c1-150 $(CHECKS_BUILD)/selftest/occ_netlist.out)"; \
	else echo "FAIL occ-sim-selftest netlist: $$(cat $(CHECKS_BUILD)/selftest/occ_netlist.out)"; exit 1; fi

# FOUR-STATE RESET CHECK
XCHECK_RUN := python3 checks/xcheck/xcheck.py --build $(CHECKS_BUILD) --timeout $(CHECKS_TIMEOUT) --top $(CHECKS_TOP)

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-selftest
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CHECKS_MODELS)
	@$(XCHECK_RUN) --name rtl $(CHECKS_RTL)

xcheck-netlist: $(CHECKS_MODELS)
	@$(XCHECK_RUN) --name $(basename $(notdir $(XCHECK_NETLIST))) $(XCHECK_NETLIST)

# A netlist whose apb_pslverr is left undriven.
xcheck-selftest: $(CHECKS_MODELS)
	@mkdir -p $(CHECKS_BUILD)/selftest
	@python3 checks/common/break_netlist.py --input $(XCHECK_NETLIST) --output $(CHECKS_BUILD)/selftest/xcheck_open_port.v \
		--top $(CHECKS_TOP) --cut-port apb_pslverr
	@$(XCHECK_RUN) --name selftest $(CHECKS_BUILD)/selftest/xcheck_open_port.v > $(CHECKS_BUILD)/selftest/xcheck.out; \
	if grep -q "^FAIL .*apb_pslverr unknown" $(CHECKS_BUILD)/selftest/xcheck.out; \
	then echo "PASS xcheck-selftest: $$(cut -c1-150 $(CHECKS_BUILD)/selftest/xcheck.out)"; \
	else echo "FAIL xcheck-selftest: $$(cat $(CHECKS_BUILD)/selftest/xcheck.out)"; exit 1; fi

# SCAN SHIFT SIMULATION
SCAN_RUN := python3 checks/scan_sim/scan_sim.py --build $(CHECKS_BUILD) --timeout $(CHECKS_TIMEOUT) \
	--chains $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH)

.PHONY: scan-sim scan-sim-selftest
scan-sim: $(CHECKS_MODELS) $(filter $(CHECKS_BUILD)/%,$(SCAN_NETLIST))
	@$(SCAN_RUN) --name $(basename $(notdir $(SCAN_NETLIST))) --top $(CHECKS_TOP) --netlist $(SCAN_NETLIST)

# The netlist is rewritten whenever the stitched database is newer. The database is no
# prerequisite, so that a check never starts the layout flow.
$(CHECKS_BUILD)/scan_sim/scan_stitch.v: FORCE
	@test -f $(SCAN_DB) || { echo "FAIL scan-sim: missing $(SCAN_DB)"; exit 1; }
	@mkdir -p $(dir $@)
	@if [ ! -f $@ ] || [ $(SCAN_DB) -nt $@ ] || [ checks/scan_sim/write_netlist.tcl -nt $@ ]; then \
		CHECKS_DB=$(SCAN_DB) CHECKS_NETLIST=$@.part $(CHECKS_LAYOUT) checks/scan_sim/write_netlist.tcl \
			> $(CHECKS_BUILD)/scan_sim/write_netlist.log 2>&1 && mv $@.part $@ \
			|| { echo "FAIL scan-sim: no netlist from $(SCAN_DB), see $(CHECKS_BUILD)/scan_sim/write_netlist.log"; exit 1; }; \
	fi

.PHONY: FORCE
FORCE:

# The small block is synthesized and stitched here and must pass. It is then broken three times:
# the scan clock kept from the apb domain by its test clock mux, one flop with its scan enable
# tied low, and two flops of different domains with their scan inputs exchanged. The first two
# breaks also work on the block's own stitched netlist (SCAN_SELFTEST_NETLIST and _TOP).
SMALL_DIR := $(CHECKS_BUILD)/small
SMALL_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
	asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz)
SMALL_RTL := rtl/clock_gate.sv rtl/test_clock_mux.sv rtl/occ.sv rtl/reset_sync.sv checks/common/small_block.sv

$(SMALL_DIR)/small_synth.v: $(SMALL_RTL)
	@mkdir -p $(SMALL_DIR)
	@$(CHECKS_SYNTH) $(CHECKS_SYNTH_TOP) small_block $(addprefix $(CHECKS_SYNTH_LIB) ,$(SMALL_LIBS)) \
		$(CHECKS_SYNTH_DONT_USE) 'SDF*' $(CHECKS_SYNTH_OUTPUT) $@ $(SMALL_RTL) > $(SMALL_DIR)/synth.log 2>&1 \
		|| { echo "FAIL small block synthesis, see $(SMALL_DIR)/synth.log"; exit 1; }

$(SMALL_DIR)/small_stitched.v: $(SMALL_DIR)/small_synth.v checks/scan_sim/stitch_small.py
	@python3 checks/scan_sim/stitch_small.py --input $< --output $@ --top small_block --chains $(SCAN_CHAINS) \
		> $(SMALL_DIR)/stitch.log

SCAN_SELFTEST_NETLIST ?= $(SMALL_DIR)/small_stitched.v
SCAN_SELFTEST_TOP ?= small_block

scan-sim-selftest: $(CHECKS_MODELS) $(SMALL_DIR)/small_stitched.v
	@mkdir -p $(CHECKS_BUILD)/selftest
	@$(SCAN_RUN) --name small --top small_block --netlist $(SMALL_DIR)/small_stitched.v \
		> $(CHECKS_BUILD)/selftest/scan_good.out; \
	status=$$?; sed 's/^/scan-sim-selftest good input: /' $(CHECKS_BUILD)/selftest/scan_good.out; exit $$status
	@python3 checks/common/break_netlist.py --input $(SCAN_SELFTEST_NETLIST) --output $(CHECKS_BUILD)/selftest/scan_no_clock.v \
		--top $(SCAN_SELFTEST_TOP) --cell 'AO22*' --tie 'u_tcm_apb.*' B2 "1'b0"
	@$(SCAN_RUN) --name selftest-clock --top $(SCAN_SELFTEST_TOP) --netlist $(CHECKS_BUILD)/selftest/scan_no_clock.v \
		> $(CHECKS_BUILD)/selftest/scan_clock.out; \
	if grep -q "^FAIL .*mismatches" $(CHECKS_BUILD)/selftest/scan_clock.out; \
	then echo "PASS scan-sim-selftest clock: $$(cut -c1-150 $(CHECKS_BUILD)/selftest/scan_clock.out)"; \
	else echo "FAIL scan-sim-selftest clock: $$(cat $(CHECKS_BUILD)/selftest/scan_clock.out)"; exit 1; fi
	@python3 checks/common/break_netlist.py --input $(SCAN_SELFTEST_NETLIST) --output $(CHECKS_BUILD)/selftest/scan_enable_low.v \
		--top $(SCAN_SELFTEST_TOP) --cell 'SDF*' --tie '*' SE "1'b0"
	@$(SCAN_RUN) --name selftest-enable --top $(SCAN_SELFTEST_TOP) --netlist $(CHECKS_BUILD)/selftest/scan_enable_low.v \
		> $(CHECKS_BUILD)/selftest/scan_enable.out; \
	if grep -q "^FAIL .*SE not buffered from scan_en" $(CHECKS_BUILD)/selftest/scan_enable.out; \
	then echo "PASS scan-sim-selftest enable: $$(cut -c1-150 $(CHECKS_BUILD)/selftest/scan_enable.out)"; \
	else echo "FAIL scan-sim-selftest enable: $$(cat $(CHECKS_BUILD)/selftest/scan_enable.out)"; exit 1; fi
	@python3 checks/common/break_netlist.py --input $(SMALL_DIR)/small_stitched.v --output $(CHECKS_BUILD)/selftest/scan_crossed.v \
		--top small_block --cell 'SDF*' --swap 'phy_tx_data*' 'apb_prdata*' SI
	@$(SCAN_RUN) --name selftest-crossed --top small_block --netlist $(CHECKS_BUILD)/selftest/scan_crossed.v \
		> $(CHECKS_BUILD)/selftest/scan_crossed.out; \
	if grep -q "^FAIL .*crosses clock domains\|^FAIL .*ends at scan_out" $(CHECKS_BUILD)/selftest/scan_crossed.out; \
	then echo "PASS scan-sim-selftest crossed: $$(cut -c1-150 $(CHECKS_BUILD)/selftest/scan_crossed.out)"; \
	else echo "FAIL scan-sim-selftest crossed: $$(cat $(CHECKS_BUILD)/selftest/scan_crossed.out)"; exit 1; fi

# A limit of two flops a chain on the small block, with no open items.
scan-sim-selftest-length: $(CHECKS_MODELS) $(SMALL_DIR)/small_stitched.v
	@mkdir -p $(CHECKS_BUILD)/selftest
	@$(SCAN_RUN) --name selftest-length --top small_block --netlist $(SMALL_DIR)/small_stitched.v \
		--max-length 2 --pending /dev/null > $(CHECKS_BUILD)/selftest/scan_length.out; \
	if grep -q "^FAIL .*flops, more than 2" $(CHECKS_BUILD)/selftest/scan_length.out; \
	then echo "PASS scan-sim-selftest length: $$(cut -c1-150 $(CHECKS_BUILD)/selftest/scan_length.out)"; \
	else echo "FAIL scan-sim-selftest length: $$(cat $(CHECKS_BUILD)/selftest/scan_length.out)"; exit 1; fi

# ALL
.PHONY: checks checks-selftest scan-sim-selftest-length
checks: occ-sim occ-sim-final xcheck scan-sim
checks-selftest: occ-sim-selftest xcheck-selftest scan-sim-selftest scan-sim-selftest-length
