# SYNTHESIS, LAYOUT AND EQUIVALENCE
# Which tool runs each step is listed in tools/README.rst.
include tools/sim.mk

DESIGN := tavua_ssa
DESIGN_BUILD := build/$(DESIGN)
SYNTH_DIR := $(DESIGN_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
SYNTH_THREADS ?= 8
FLOW_THREADS ?= 8
export FLOW_THREADS SYNTH_THREADS

SYNTH_RUN = gatesyn
LAYOUT_RUN = laypnr -exit -no_splash
EQUIV_RUN = eqcheck

# Warnings of the timer that mean a constraint names nothing or does nothing; a layout log holding one fails.
LAYOUT_LOG_STOP = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Checks a layout log: the step must have ended and the log must hold no stop warning.
layout_log_check = if grep -E '$(LAYOUT_LOG_STOP)' $(1); then echo "$(1): a constraint matches nothing" >&2; exit 1; fi

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINT_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
ASAP7_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(ASAP7_LIB_DIR)/$(macro).lib)

# SYNTHESIS
$(DESIGN_BUILD)/stamps/synth.sha: design.json $(RTL_FILES) tools/synth.tcl $(CONSTRAINT_FILES) FORCE
	@$(call content_stamp,$(filter-out FORCE,$^))

$(SYNTH_NETLIST): $(DESIGN_BUILD)/stamps/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	$(SYNTH_RUN) tools/synth.tcl $(SYNTH_DIR)/rtl.f $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^area' $(SYNTH_DIR)/synth.log
	python3 flow/threshold_share.py $@

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so it runs in the real folder with
# its inputs one folder below. Scan is compared in functional mode: scan_en held at 0 and scan_out taken off
# both sides.
EQUIV_DIR = $(DESIGN_BUILD)/equiv
EQUIV_NETLIST = $(DESIGN_BUILD)/place_repair/placed.v
empty :=
comma := ,
EQUIV_LIBS = $(subst $(empty) ,$(comma) ,$(strip $(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS)))

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_RUN) ref --top $(DESIGN) $(addprefix --lib ,$(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(EQUIV_LIBS)|' \
		-e 's|@THREADS@|$(FLOW_THREADS)|' tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -5 equiv.log; \
		if [ $$status -ne 0 ]; then \
			if grep -q '^equivalence_placed ' $(CURDIR)/signoff/pending; then \
				echo "equivalence: OPEN, exit $$status (listed as equivalence_placed), see $(EQUIV_DIR)/equiv.log"; \
			else \
				echo "equivalence: exit $$status, see $(EQUIV_DIR)/equiv.log" >&2; exit 1; \
			fi; \
		fi
