# LAYOUT BACK END
# Clock trees, routing, the ECO round, finishing and the hand-off views, from the placed database onwards.
# Like the stages before it, each stage runs again only when the content of one of its inputs changes.
include tools/backend.mk

BACKEND_BUILD := build/tavua_ssa
BACKEND_STAMPS := $(BACKEND_BUILD)/stamps
BACKEND_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BACKEND_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

backend_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
	if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

# STAGES
# stage name, database written, inputs besides the stage's own script and settings
BACKEND_STAGES := cts capture route eco finish

cts_inputs := $(BACKEND_BUILD)/place_repair/placed.odb flow/clock_report.tcl $(BACKEND_CONSTRAINTS)
capture_inputs := $(BACKEND_BUILD)/cts/cts.odb $(BACKEND_CONSTRAINTS)
route_inputs := $(BACKEND_BUILD)/capture/capture.odb $(BACKEND_CONSTRAINTS) $(ROUTE_CHECK_HOOK)
eco_inputs := $(BACKEND_BUILD)/route/route.odb flow/clock_report.tcl $(BACKEND_CONSTRAINTS)
finish_inputs := $(BACKEND_BUILD)/eco/eco.odb

cts_output := $(BACKEND_BUILD)/cts/cts.odb
capture_output := $(BACKEND_BUILD)/capture/capture.odb
route_output := $(BACKEND_BUILD)/route/route.odb
eco_output := $(BACKEND_BUILD)/eco/eco.odb
finish_output := $(BACKEND_BUILD)/final/final.odb

define backend_stage
$(BACKEND_STAMPS)/$(1).sha: flow/$(1).tcl flow/settings.tcl $($(1)_inputs) FORCE
	@$$(call backend_stamp,$$@,$$(filter-out FORCE,$$^))

$($(1)_output): $(BACKEND_STAMPS)/$(1).sha
	@mkdir -p $(BACKEND_BUILD)/$(1)
	$$(BACKEND_RUN) flow/$(1).tcl > $(BACKEND_BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BACKEND_BUILD)/$(1)/$(1).log; exit 1; }
	@$$(call backend_log_check,$(BACKEND_BUILD)/$(1)/$(1).log)
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

# The ECO stage reads a sign-off run's parasitics of the routed layout when ECO_SPEF_DIR names them.
ECO_SPEF_DIR ?=
export ECO_SPEF_DIR

# The finishing stage writes the DEF and netlist beside its database.
$(BACKEND_BUILD)/final/final.def $(BACKEND_BUILD)/final/final.v: $(finish_output)

# CAPTURE AFTER ROUTING
# The routed layout is timed once more in capture, alone in its session, with extracted parasitics.
CAPTURE_REPORT := $(BACKEND_BUILD)/capture/capture_eco.rpt

$(BACKEND_STAMPS)/capture_report.sha: $(eco_output) flow/capture.tcl flow/settings.tcl $(BACKEND_CONSTRAINTS) FORCE
	@$(call backend_stamp,$@,$(filter-out FORCE,$^))

$(CAPTURE_REPORT): $(BACKEND_STAMPS)/capture_report.sha
	@mkdir -p $(BACKEND_BUILD)/capture
	CAPTURE_STAGE=eco $(BACKEND_RUN) flow/capture.tcl > $(BACKEND_BUILD)/capture/capture_eco.log 2>&1 \
		|| { tail -20 $(BACKEND_BUILD)/capture/capture_eco.log; exit 1; }
	@$(call backend_log_check,$(BACKEND_BUILD)/capture/capture_eco.log)

.PHONY: cts capture route eco final capture_report
cts: $(cts_output)
capture: $(capture_output)
capture_report: $(CAPTURE_REPORT)
route: $(route_output)
eco: $(eco_output)
final: $(finish_output)

# GDS
# The cells' own layouts are merged in. The SRAM and register-file abstracts have no layout and stay
# black boxes.
BACKEND_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(BACKEND_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
BACKEND_CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BACKEND_STAMPS)/gds.sha: $(BACKEND_BUILD)/final/final.def flow/gds.py FORCE
	@$(call backend_stamp,$@,$(filter-out FORCE,$^))

$(BACKEND_BUILD)/final/final.gds: $(BACKEND_STAMPS)/gds.sha
	python3 flow/gds.py --def $(BACKEND_BUILD)/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(BACKEND_LEFS)) $(addprefix --gds ,$(BACKEND_CELL_GDS)) \
		--black-box '^fake(ram|regfile)' --output $@ > $(BACKEND_BUILD)/final/gds.log 2>&1 \
		|| { tail -20 $(BACKEND_BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BACKEND_BUILD)/final/gds.log

.PHONY: gds
gds: $(BACKEND_BUILD)/final/final.gds

# PICTURE
$(BACKEND_STAMPS)/picture.sha: $(BACKEND_BUILD)/final/final.def flow/picture.tcl flow/settings.tcl FORCE
	@$(call backend_stamp,$@,$(filter-out FORCE,$^))

$(BACKEND_BUILD)/final/layout.png: $(BACKEND_STAMPS)/picture.sha
	PICTURE_DEF=$(BACKEND_BUILD)/final/final.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl \
		> $(BACKEND_BUILD)/final/picture.log 2>&1 || { tail -20 $(BACKEND_BUILD)/final/picture.log; exit 1; }

.PHONY: picture
picture: $(BACKEND_BUILD)/final/layout.png

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own.
BACKEND_VIEWS := $(BACKEND_BUILD)/views

$(BACKEND_STAMPS)/views.sha: $(finish_output) flow/views.tcl flow/settings.tcl $(BACKEND_CONSTRAINTS) FORCE
	@$(call backend_stamp,$@,$(filter-out FORCE,$^))

$(BACKEND_VIEWS)/tavua_ssa_%.lib: $(BACKEND_STAMPS)/views.sha
	@mkdir -p $(BACKEND_VIEWS)
	VIEW_CORNER=$* $(BACKEND_RUN) flow/views.tcl > $(BACKEND_VIEWS)/views_$*.log 2>&1 \
		|| { tail -20 $(BACKEND_VIEWS)/views_$*.log; exit 1; }
	@$(call backend_log_check,$(BACKEND_VIEWS)/views_$*.log)

.PHONY: views
views: $(BACKEND_VIEWS)/tavua_ssa_SS.lib $(BACKEND_VIEWS)/tavua_ssa_FF.lib macro_views $(CAPTURE_REPORT)

# MACRO VIEWS FOR SIGN-OFF POWER
# Run-time copies of the SRAM and register-file Liberty without internal and leakage power, so that the
# power check counts the specified macro powers alone. Timing groups are copied as they are.
MACRO_VIEWS := build/views/macros

$(MACRO_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/backend.mk
	@mkdir -p $(MACRO_VIEWS)
	awk '/^[ \t]*(internal_power|leakage_power)[ \t]*\(/ { skip = 1; depth = 0 } \
		skip { opened = gsub(/\{/, "{"); closed = gsub(/\}/, "}"); depth += opened - closed; \
			if (depth <= 0 && opened + closed > 0) skip = 0; next } \
		/^[ \t]*cell_leakage_power[ \t]*:/ { next } \
		{ print }' $< > $@
	@if grep -Eq '^[[:space:]]*((internal|leakage)_power[[:space:]]*\(|cell_leakage_power[[:space:]]*:)' $@; then echo "$@: power left" >&2; exit 1; fi
	@test $$(grep -c 'timing *(' $<) -eq $$(grep -c 'timing *(' $@) || { echo "$@: timing groups lost" >&2; exit 1; }

.PHONY: macro_views
macro_views: $(foreach macro,$(BACKEND_MACROS),$(MACRO_VIEWS)/$(macro).lib)

# LAYOUT TARGETS
# Insertion delay and skew of core_clk and phy_clk at SS, and the SLVT share of the final netlist.
CLOCK_REPORT := $(BACKEND_BUILD)/eco/clocks.rpt

.PHONY: check-layout check-layout-selftest
check-layout: $(CLOCK_REPORT) $(BACKEND_BUILD)/final/final.v
	python3 flow/check_clocks.py $(CLOCK_REPORT)
	python3 flow/threshold_share.py $(BACKEND_BUILD)/final/final.v

# A report with core_clk's latest register 60 ps later, and one with a line cut short.
check-layout-selftest: $(CLOCK_REPORT) $(BACKEND_BUILD)/final/final.v
	@mkdir -p build/checks/selftest
	@python3 -c 'import re, sys; print(re.sub(r"^(SS  core_clk .* to +)([0-9.]+)( ps, skew +)([0-9.]+)", \
		lambda m: "%s%.1f%s%.1f" % (m[1], float(m[2]) + 60, m[3], float(m[4]) + 60), open(sys.argv[1]).read(), flags=re.M), end="")' \
		$(CLOCK_REPORT) > build/checks/selftest/clocks_late.rpt
	@if python3 flow/check_clocks.py build/checks/selftest/clocks_late.rpt --pending /dev/null > build/checks/selftest/clocks_late.out; \
	then echo "FAIL check-layout-selftest late: $$(cat build/checks/selftest/clocks_late.out)"; exit 1; \
	else echo "PASS check-layout-selftest late: $$(grep '^FAIL' build/checks/selftest/clocks_late.out | head -1)"; fi
	@sed -E '1s/ skew .*//' $(CLOCK_REPORT) > build/checks/selftest/clocks_cut.rpt
	@if python3 flow/check_clocks.py build/checks/selftest/clocks_cut.rpt --pending /dev/null > build/checks/selftest/clocks_cut.out; \
	then echo "FAIL check-layout-selftest cut: $$(cat build/checks/selftest/clocks_cut.out)"; exit 1; \
	else echo "PASS check-layout-selftest cut: $$(head -1 build/checks/selftest/clocks_cut.out)"; fi
	@if python3 flow/threshold_share.py $(BACKEND_BUILD)/final/final.v 0.01 > build/checks/selftest/slvt.out 2>&1; \
	then echo "FAIL check-layout-selftest SLVT: $$(cat build/checks/selftest/slvt.out)"; exit 1; \
	else echo "PASS check-layout-selftest SLVT: $$(tail -1 build/checks/selftest/slvt.out)"; fi
