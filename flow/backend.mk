# scan chains and spares, clock trees, routing and the streamed layout

.PHONY: dft cts route eco finish final gds
dft: $(BUILD)/dft.odb
$(BUILD)/dft.hash: $(BUILD)/place.odb flow/dft.tcl flow/setup.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/dft.odb: $(BUILD)/dft.hash
	$(call STAGE,dft)

cts: $(BUILD)/cts.odb
$(BUILD)/cts.hash: $(BUILD)/dft.odb flow/cts.tcl flow/setup.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call STAGE,cts)

route: $(BUILD)/route.odb
$(BUILD)/route.hash: $(BUILD)/cts.odb flow/route.tcl flow/setup.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call STAGE,route)

# parasitics of the detailed routes, in a session of their own
$(BUILD)/%.spef: $(BUILD)/%.odb flow/extract.tcl
	cd $(CURDIR) && BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) EXTRACT=$* \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl 2>&1 | tee $(BUILD)/extract_$*.log

# last repairs on the extracted routes
eco: $(BUILD)/eco.odb
$(BUILD)/eco.hash: $(BUILD)/route.odb $(BUILD)/route.spef flow/eco.tcl flow/setup.tcl flow/run_stage.tcl \
		constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(call STAGE,eco)

# fill and supply connections on the routes alone, without the eco repairs
finish: $(BUILD)/finish.odb
$(BUILD)/finish.hash: $(BUILD)/route.odb flow/finish.tcl flow/setup.tcl flow/run_stage.tcl FORCE
	$(call stamp,)
$(BUILD)/finish.odb: $(BUILD)/finish.hash
	$(call STAGE,finish)

# The eco stage stops in its detailed route (DRT-1231), so the database of
# the finish stage is signed off unless FINAL_STAGE=eco is given.
FINAL_STAGE ?= finish
final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/$(FINAL_STAGE).odb
	cp $(BUILD)/$(FINAL_STAGE).odb $@.partial
	mv $@.partial $@
	cp $(BUILD)/$(FINAL_STAGE).v $(BUILD)/final.v
	cp $(BUILD)/$(FINAL_STAGE).def $(BUILD)/final.def

# The layer file finds its LEFs relative to the DEF's folder, so both lie in
# the build folder.
KLAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(SRAM_MACROS),$(abspath $(SRAM_VIEWS))/$(macro).lef)
LAYOUT_GDS = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	$(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(BUILD))
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(BUILD))/final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" -rd out_file=$(abspath $(BUILD))/final.partial.gds \
	  -rd tech_file=$(abspath $(BUILD))/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/gds.log
	mv $(BUILD)/final.partial.gds $@
