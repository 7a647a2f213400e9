# views of a revision's final database for the SoC integrator

HANDOFF_BUILD ?= $(BUILD)
HANDOFF_THREADS ?= 2
HANDOFF := $(HANDOFF_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v .pg.v _spares.txt \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc)

# B0 is a metal-only change of A0, so its spares and chains are A0's
# unless its own build folder has them.
SPARE_LIST ?= $(firstword $(wildcard $(HANDOFF_BUILD)/spare_cells.txt) $(BUILD)/spare_cells.txt)
SCAN_CHAINS ?= $(firstword $(wildcard $(HANDOFF_BUILD)/scan_chains.txt) $(BUILD)/scan_chains.txt)
B0_SPARES ?= $(wildcard build/$(DESIGN)_b0/b0_spares_used.txt)

RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RCX_ss_100C_1v60 := max
RCX_tt_025C_1v80 := nom
RCX_ff_n40C_1v95 := min

HANDOFF_SESSION = cd $(CURDIR) && BUILD=$(HANDOFF_BUILD) NUM_CORES=$(HANDOFF_THREADS) \
	DATABASE=$(HANDOFF_BUILD)/final.odb
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_check = VIEW=$(1) FILE=$(2) SUMMARY=$(HANDOFF_WORK)/database.txt $(3) \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/handoff_check.tcl

.PHONY: handoff handoff-b0 handoff-figures
handoff: $(HANDOFF_VIEWS)
	@ls -l $^

handoff-b0:
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=build/$(DESIGN)_b0

# rows of the tables in doc/integration.rst that follow the database
handoff-figures: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF_WORK)/clocks_$(corner).txt) \
		$(HANDOFF)/$(DESIGN)_spares.txt $(SCAN_CHAINS) flow/handoff_figures.tcl
	$(HANDOFF_SESSION) HANDOFF_WORK=$(HANDOFF_WORK) CORNERS="$(HANDOFF_CORNERS)" \
	  SPARES=$(HANDOFF)/$(DESIGN)_spares.txt SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(HANDOFF_OPENROAD) flow/handoff_figures.tcl

# abstract, and the counts that every check compares against
$(HANDOFF)/$(DESIGN).lef $(HANDOFF_WORK)/database.txt &: $(HANDOFF_BUILD)/final.odb flow/handoff_abstract.tcl \
		flow/handoff_check.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_SESSION) OUTPUT=$(HANDOFF)/$(DESIGN).lef SUMMARY=$(HANDOFF_WORK)/database.txt \
	  $(HANDOFF_OPENROAD) flow/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log
	$(call handoff_check,lef,$(HANDOFF)/$(DESIGN).lef)

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_BUILD)/final.gds $(HANDOFF_WORK)/database.txt
	cp $< $@
	$(call handoff_check,gds,$@,SOURCE=$<)

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v &: $(HANDOFF_BUILD)/final.odb flow/handoff_netlist.tcl \
		$(HANDOFF_WORK)/database.txt
	$(HANDOFF_SESSION) OUTPUT=$(HANDOFF)/$(DESIGN).v OUTPUT_SUPPLIES=$(HANDOFF)/$(DESIGN).pg.v \
	  $(HANDOFF_OPENROAD) flow/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_WORK)/netlist.log
	$(call handoff_check,netlist,$(HANDOFF)/$(DESIGN).v,SUPPLIES=0)
	$(call handoff_check,netlist,$(HANDOFF)/$(DESIGN).pg.v,SUPPLIES=1)

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_BUILD)/final.odb flow/handoff_extract.tcl $(HANDOFF_WORK)/database.txt
	$(HANDOFF_SESSION) RULES=$(RCX_RULES).$(RCX_$*).calibre OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_extract.tcl 2>&1 | tee $(HANDOFF_WORK)/extract_$*.log
	$(call handoff_check,spef,$@)

# The models leave the drive of the inputs to the integrator, so they are
# made from the functional SDC without its driving cells.
$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@.partial
	! grep -q set_driving_cell $@.partial
	! cmp -s $< $@.partial
	mv $@.partial $@

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF_WORK)/clocks_%.txt: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF_WORK)/func_model.sdc \
		flow/handoff_model.tcl $(SRAM_VIEWS)/views.stamp
	$(HANDOFF_SESSION) CORNER=$* SPEF=$< SDC=$(HANDOFF_WORK)/func_model.sdc OUTPUT=$(HANDOFF)/$(DESIGN)_$*.lib \
	  LATENCY=$(HANDOFF_WORK)/clocks_$*.txt $(HANDOFF_OPENROAD) flow/handoff_model.tcl 2>&1 | tee $(HANDOFF_WORK)/model_$*.log
	$(call handoff_check,lib,$(HANDOFF)/$(DESIGN)_$*.lib,CORNER=$*)

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
		flow/handoff_sdc.tcl flow/setup.tcl $(SRAM_VIEWS)/views.stamp
	$(HANDOFF_SESSION) MODE=$* SPEF_SLOW=$(word 2,$^) SPEF_TYPICAL=$(word 3,$^) SPEF_FAST=$(word 4,$^) OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_$*.log
	$(call handoff_check,sdc,$@,MODE=$*)

$(HANDOFF)/$(DESIGN)_spares.txt: $(HANDOFF_BUILD)/final.odb $(SPARE_LIST) $(SCAN_CHAINS) $(B0_SPARES) \
		flow/handoff_spares.tcl $(HANDOFF_WORK)/database.txt
	$(HANDOFF_SESSION) SPARE_LIST=$(SPARE_LIST) SCAN_CHAINS=$(SCAN_CHAINS) B0_SPARES=$(B0_SPARES) OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_spares.tcl 2>&1 | tee $(HANDOFF_WORK)/spares.log
	$(call handoff_check,spares,$@)
