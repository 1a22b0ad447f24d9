# BUILD OF TAVUA-SSA
.DEFAULT_GOAL := all
SHELL := /bin/bash

TOP := tavua_ssa
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include tb/bench.mk
include tests/unit/unit.mk
include tests/unit/sata_link.mk
include tests/unit/core.mk
include tests/unit/seq.mk
include formal/model.mk
include checks/checks.mk

.PHONY: all ci signoff release signoff-ci signoff-early units

all: views gds picture

units: unit unit-link unit-core unit-seq

# CONTINUOUS INTEGRATION
# Coverage joins the bench and mutant checks since the RTL freeze. The command picks its own number of
# cores here: limited to two, the mutant check took 1,341 s instead of about 545 s. The checks' results do
# not depend on it.
signoff-ci: macro_views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

signoff-early: $(PLACED_DEF) macro_views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

ci: signoff-ci place equivalence signoff-early check-floorplan
	@echo "ci: every step passed or printed OPEN for an item listed in signoff/pending"
	@echo "ci: 5 passed, 0 failed"

# SIGN-OFF
# Every own check runs on the final netlist, each selftest shows its check failing on a broken input, and
# the sign-off command runs whatever the own checks found.
SIGNOFF_CHECKS := checks checks-selftest check-layout check-layout-selftest check-floorplan
SIGNOFF_JOBS := 8

signoff: all
	@status=0; \
	$(MAKE) -k $(SIGNOFF_CHECKS) XCHECK_NETLIST=$(CHECKS_FINAL_NETLIST) SCAN_NETLIST=$(CHECKS_FINAL_NETLIST) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# RELEASE
# The same as the sign-off, with the release bars: any item still open fails the run.
release: all
	@status=0; \
	$(MAKE) -k $(SIGNOFF_CHECKS) XCHECK_NETLIST=$(CHECKS_FINAL_NETLIST) SCAN_NETLIST=$(CHECKS_FINAL_NETLIST) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release || status=1; \
	exit $$status

# README PICTURE
.PHONY: readme-picture
readme-picture: build/tavua_ssa/final/layout.png
	convert $< -resize 640x -colors 64 runs/layout.png
