# Weser-VR physical design: ORFS synthesis, then the flow/ stages in openroad

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := weser_vr
LANES ?= 2
NUM_CORES ?= 8
OPENROAD ?= openroad
BUILD := build/$(DESIGN)
ifneq ($(LANES),2)
BUILD := build/$(DESIGN)_lanes$(LANES)
endif
SRAM_VIEWS := build/sram
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD))/orfs \
	BUILD_ROOT=$(CURDIR)/build LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))"
ORFS_RESULTS = $(BUILD)/orfs/results/sky130hd/$(DESIGN)/base

# A stage reruns when the content of its inputs changes. Each stamp holds a
# hash of the inputs and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum | cmp -s - $@ \
	  || { sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@
endef

STAGE = cd $(CURDIR) && BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) STAGE=$(1) \
	$(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/run_stage.tcl \
	2>&1 | tee $(BUILD)/$(1).log

.PHONY: all views synth floorplan place check-floorplan picture early ci-flow lane-count clean FORCE
all: place

# run-time SRAM views
views: $(SRAM_VIEWS)/views.stamp
$(SRAM_VIEWS)/inputs.hash: flow/sram_views.tcl FORCE
	$(call stamp,$(SRAM_MACROS) $(PDK_ROOT))
$(SRAM_VIEWS)/views.stamp: $(SRAM_VIEWS)/inputs.hash
	tclsh flow/sram_views.tcl $(SRAM_VIEWS) $(SRAM_MACROS)
	sha256sum $(SRAM_VIEWS)/*.lef $(SRAM_VIEWS)/*.lib > $@

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.hash: $(RTL_FILES) flow/config.mk $(SRAM_VIEWS)/views.stamp FORCE
	$(call stamp,LANES=$(LANES))
$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys 2>&1 | tee $(BUILD)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -A3 "Chip area" $(BUILD)/orfs/reports/sky130hd/$(DESIGN)/base/synth_stat.txt | tail -4

# floorplan: outline, macros, pins, scan replacement, taps and power grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.hash: $(BUILD)/synth.v flow/floorplan.tcl flow/setup.tcl flow/run_stage.tcl \
		constraints/func.sdc $(SRAM_VIEWS)/views.stamp FORCE
	$(call stamp,)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call STAGE,floorplan)

# placement: timing-driven global placement, repair and legalisation
place: $(BUILD)/place.odb
$(BUILD)/place.hash: $(BUILD)/floorplan.odb flow/place.tcl flow/mirror.tcl flow/setup.tcl flow/run_stage.tcl \
		constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call STAGE,place)

check-floorplan: $(BUILD)/place.odb
	BUILD=$(BUILD) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.tcl flow/picture.py
	PICTURE_DB=$< PICTURE_DEF=$(BUILD)/place.def $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/picture.tcl
	klayout -zz -r flow/picture.py -rd layout=$(abspath $(BUILD))/place.def -rd image=$@ \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach macro,$(SRAM_MACROS),$(abspath $(SRAM_VIEWS))/$(macro).lef)" 2>&1 | grep -v "No mapping" || true

early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.odb

ci-flow: check-floorplan early

# cell count of the one-lane fallback
lane-count:
	$(MAKE) --no-print-directory synth LANES=1
	grep -H "cells$$" $(BUILD)/orfs/reports/sky130hd/$(DESIGN)/base/synth_stat.txt \
	  build/$(DESIGN)_lanes1/orfs/reports/sky130hd/$(DESIGN)/base/synth_stat.txt | tail -2

clean:
	rm -rf $(BUILD) build/$(DESIGN)_lanes1 $(SRAM_VIEWS)

include flow/backend.mk
include flow/b0.mk flow/handoff.mk

# the project's own checks
CASES := $(notdir $(patsubst %/,%,$(wildcard tests/cases/*/)))
.PHONY: ci ci-model ci-function ci-four-state four-state reset-crossing scan-flush sram-skew recurrence targets internal-checks signoff
ci-model:
	python3 model/test_model.py
	test -n "$(CASES)"
	for case in $(CASES); do python3 model/weser_vr_model.py --case tests/cases/$$case || exit 1; done

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out build/signoff/$(DESIGN).function 2>&1 | tee build/function.log
	! grep -q "^FAIL" build/function.log

ci-four-state four-state: $(BUILD)/synth.v
	scripts/four_state.sh $(BUILD)/synth.v

# the hand-off between clk and axil_clk with each reset's effect skewed by a
# fraction of a nanosecond
reset-crossing:
	scripts/reset_crossing.sh

scan-flush: $(BUILD)/final.odb
	scripts/scan_flush.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt

sram-skew: $(BUILD)/final.parasitics
	DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final BUILD=$(BUILD) NUM_CORES=2 $(OPENROAD) -no_init -no_splash -exit scripts/sram_capture_skew.tcl

recurrence: $(BUILD)/final.parasitics
	DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final BUILD=$(BUILD) NUM_CORES=2 $(OPENROAD) -no_init -no_splash -exit scripts/recurrence_slack.tcl

# continuous integration: function, model, flow through placement, own checks
CI_TARGETS := ci-model ci-function ci-flow ci-four-state reset-crossing internal-checks
ci:
	@mkdir -p build; passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

internal-checks:
	scripts/internal_checks.sh build/internal_checks

targets: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb BUILD=$(BUILD) NUM_CORES=2 $(OPENROAD) -no_init -no_splash -exit scripts/targets.tcl

# The whole sign-off: every stage to GDS, the command, and the own scripts.
# Every own script runs even when the command or another script fails.
OWN_CHECKS := four-state reset-crossing scan-flush sram-skew recurrence targets internal-checks
# Both revisions: A0, then B0 on A0's final database.
signoff: $(BUILD)/final.gds
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --out build/signoff/$(DESIGN) 2>&1 \
	  | tee build/signoff.log || failed=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { failed=1; echo "FAILED: $$target"; }; \
	done; \
	$(MAKE) --no-print-directory signoff-b0 || { failed=1; echo "FAILED: signoff-b0"; }; \
	test $$failed -eq 0
