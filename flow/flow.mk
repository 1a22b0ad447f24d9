# LAYOUT FLOW
# One script per stage, each reading the previous stage's database. A stage runs again only when the content
# of one of its inputs changes: each stage has a stamp of its inputs' hashes, rewritten only on a change.
FLOW_BUILD := build/tavua_ssa
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# Pictures are drawn by OpenROAD's GUI without a display.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads 2

content_stamp = mkdir -p $(dir $@) && sha256sum $(1) > $@.new && \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# STAGES
# stage name, database written, inputs besides the stage's own script
FLOW_STAGES := floorplan macros pins tapcell pdn scan_swap global_place scan_stitch place_repair

floorplan_inputs := $(FLOW_BUILD)/synth/synth.v $(FLOW_CONSTRAINTS)
macros_inputs := $(FLOW_BUILD)/floorplan/floorplan.odb flow/geometry.tcl
pins_inputs := $(FLOW_BUILD)/macros/macros.odb flow/geometry.tcl
tapcell_inputs := $(FLOW_BUILD)/pins/pins.odb
pdn_inputs := $(FLOW_BUILD)/tapcell/tapcell.odb
scan_swap_inputs := $(FLOW_BUILD)/pdn/pdn.odb
global_place_inputs := $(FLOW_BUILD)/scan_swap/scan_swap.odb $(FLOW_CONSTRAINTS)
scan_stitch_inputs := $(FLOW_BUILD)/global_place/global_place.odb
place_repair_inputs := $(FLOW_BUILD)/scan_stitch/scan_stitch.odb $(FLOW_CONSTRAINTS)

floorplan_output := $(FLOW_BUILD)/floorplan/floorplan.odb
macros_output := $(FLOW_BUILD)/macros/macros.odb
pins_output := $(FLOW_BUILD)/pins/pins.odb
tapcell_output := $(FLOW_BUILD)/tapcell/tapcell.odb
pdn_output := $(FLOW_BUILD)/pdn/pdn.odb
scan_swap_output := $(FLOW_BUILD)/scan_swap/scan_swap.odb
global_place_output := $(FLOW_BUILD)/global_place/global_place.odb
scan_stitch_output := $(FLOW_BUILD)/scan_stitch/scan_stitch.odb
place_repair_output := $(FLOW_BUILD)/place_repair/placed.odb

define flow_stage
$(FLOW_STAMPS)/$(1).sha: flow/$(1).tcl $(FLOW_COMMON) $($(1)_inputs) FORCE
	@$$(call content_stamp,$$(filter-out FORCE,$$^))

$($(1)_output): $(FLOW_STAMPS)/$(1).sha
	@mkdir -p $(FLOW_BUILD)/$(1)
	$$(LAYOUT_RUN) flow/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }
	@$$(call layout_log_check,$(FLOW_BUILD)/$(1)/$(1).log)

.PHONY: $(1)
$(1): $($(1)_output)
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# REPORTS AND CHECKS
# Timing at SS in func and capture from the placed layout, and the region densities.
$(FLOW_BUILD)/report/%.rpt: $(place_repair_output) flow/report.tcl flow/geometry.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)
	@mkdir -p $(FLOW_BUILD)/report
	REPORT_MODE=$* $(LAYOUT_RUN) flow/report.tcl > $(FLOW_BUILD)/report/$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/report/$*.log; exit 1; }
	@$(call layout_log_check,$(FLOW_BUILD)/report/$*.log)

# The placement repair stage writes the DEF and netlist beside its database.
PLACED_DEF := $(FLOW_BUILD)/place_repair/placed.def
PLACED_NETLIST := $(FLOW_BUILD)/place_repair/placed.v
$(PLACED_DEF) $(PLACED_NETLIST): $(place_repair_output)

# PLACEMENT PICTURE
# Drawn from the placed DEF, apart from the picture of the finished layout.
$(FLOW_STAMPS)/placed_picture.sha: $(FLOW_BUILD)/place_repair/placed.def flow/picture.tcl flow/settings.tcl FORCE
	@$(call content_stamp,$(filter-out FORCE,$^))

$(FLOW_BUILD)/report/placed.png: $(FLOW_STAMPS)/placed_picture.sha
	@mkdir -p $(FLOW_BUILD)/report
	PICTURE_DEF=$(FLOW_BUILD)/place_repair/placed.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl \
		> $(FLOW_BUILD)/report/placed_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/report/placed_picture.log; exit 1; }

.PHONY: place place_report place_picture check-floorplan
place_picture: $(FLOW_BUILD)/report/placed.png

place: $(place_repair_output)
	python3 flow/threshold_share.py $(PLACED_NETLIST)

place_report: $(FLOW_BUILD)/report/func.rpt $(FLOW_BUILD)/report/capture.rpt
	@cat $^

check-floorplan: $(PLACED_DEF)
	python3 flow/check_floorplan.py --placed $(PLACED_DEF)
