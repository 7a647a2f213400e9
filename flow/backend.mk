# scan chains and spares, clock trees, routing and the streamed layout

.PHONY: dft cts route rehang diodes antenna-buffers sizing met1-diodes final gds final-picture
dft: $(BUILD)/dft.odb
$(BUILD)/dft.hash: $(BUILD)/place.odb flow/dft.tcl flow/setup.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/dft.odb: $(BUILD)/dft.hash
	$(call STAGE,dft)

cts: $(BUILD)/cts.odb
$(BUILD)/cts.hash: $(BUILD)/dft.odb flow/cts.tcl flow/setup.tcl flow/routed.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call STAGE,cts)

route: $(BUILD)/route.odb
$(BUILD)/route.hash: $(BUILD)/cts.odb flow/route.tcl flow/setup.tcl flow/routed.tcl flow/kept_cells.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call STAGE,route)

# parasitics of the detailed routes at each corner, in sessions of their own
EXTRACT_CORNERS = slow fast typical
$(BUILD)/%.parasitics: $(BUILD)/%.odb flow/extract.tcl flow/names.tcl
	cd $(CURDIR) && for corner in $(EXTRACT_CORNERS); do \
	  BUILD=$(BUILD) NUM_CORES=2 EXTRACT=$* CORNER=$$corner \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit flow/extract.tcl > $(BUILD)/extract_$*_$$corner.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; test $$failed -eq 0
	for corner in $(EXTRACT_CORNERS); do test -s $(BUILD)/$*.$$corner.spef; done
	cat $(foreach corner,$(EXTRACT_CORNERS),$(BUILD)/$*.$(corner).spef) | sha256sum > $@

# the route stage's router violations, written with its database
$(BUILD)/route_drc.rpt: $(BUILD)/route.odb
	test -f $@

# clock pins moved to other leaves on the routed database, metal only
rehang: $(BUILD)/rehang.odb
$(BUILD)/rehang.hash: $(BUILD)/route.odb $(BUILD)/route_drc.rpt $(BUILD)/route.parasitics flow/rehang.tcl flow/route_alone.tcl flow/route_retry.tcl flow/room.tcl flow/cell_record.tcl \
		flow/setup.tcl flow/routed.tcl flow/names.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/rehang.odb: $(BUILD)/rehang.hash
	$(call STAGE,rehang)

# Repairs on the routed database, each on the extracted routes of the
# stage before it, the changed cells' nets routed alone, then fill
# (flow/routed_repair.tcl). On the rebuild of the clean checkout's routes
# the sizing stage left 95 nets over the antenna ratio (from 529) and the
# met1 diode stage 66, with lane A's recurrence at 1.032 ns
# (runs/eco_antennas.rst).
REPAIR_SCRIPTS = flow/routed_repair.tcl flow/route_alone.tcl flow/route_retry.tcl flow/room.tcl flow/cell_record.tcl flow/kept_cells.tcl \
	flow/setup.tcl flow/routed.tcl flow/names.tcl flow/run_stage.tcl constraints/func.sdc

# antenna diodes beside the gates over the ratio, sizing and hold
diodes: $(BUILD)/diodes.odb
$(BUILD)/diodes.hash: $(BUILD)/rehang.odb $(BUILD)/rehang.parasitics flow/diodes.tcl $(REPAIR_SCRIPTS) FORCE
	$(call stamp,)
$(BUILD)/diodes.odb: $(BUILD)/diodes.hash
	$(call STAGE,diodes)

# buffers in front of SRAM inputs and of gates beyond a diode, more diodes, sizing
antenna-buffers: $(BUILD)/antenna_buffers.odb
$(BUILD)/antenna_buffers.hash: $(BUILD)/diodes.odb $(BUILD)/diodes.parasitics flow/antenna_buffers.tcl $(REPAIR_SCRIPTS) FORCE
	$(call stamp,)
$(BUILD)/antenna_buffers.odb: $(BUILD)/antenna_buffers.hash
	$(call STAGE,antenna_buffers)

# sizing and hold on the routes of the antenna buffers and diodes
sizing: $(BUILD)/sizing.odb
$(BUILD)/sizing.hash: $(BUILD)/antenna_buffers.odb $(BUILD)/antenna_buffers.parasitics flow/sizing.tcl $(REPAIR_SCRIPTS) FORCE
	$(call stamp,)
$(BUILD)/sizing.odb: $(BUILD)/sizing.hash
	$(call STAGE,sizing)

# antenna diodes on sites that other nets' met1 crosses, sizing and hold
met1-diodes: $(BUILD)/met1_diodes.odb
$(BUILD)/met1_diodes.hash: $(BUILD)/sizing.odb $(BUILD)/sizing.parasitics flow/met1_diodes.tcl $(REPAIR_SCRIPTS) FORCE
	$(call stamp,)
$(BUILD)/met1_diodes.odb: $(BUILD)/met1_diodes.hash
	$(call STAGE,met1_diodes)

# the signed-off database: the last repair stage with its cells named apart from its nets
final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/met1_diodes.odb flow/final.tcl
	cd $(CURDIR) && BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/final.tcl 2>&1 | tee $(BUILD)/final.log

# The layer file finds its LEFs relative to the DEF's folder, so both lie in
# the build folder.
KLAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(SRAM_MACROS),$(abspath $(SRAM_VIEWS))/$(macro).lef)
LAYOUT_GDS = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	$(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# stream_gds(build folder): that folder's final.def to its final.gds
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(1)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(1))
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(1))/final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" -rd out_file=$(abspath $(1))/final.partial.gds \
	  -rd tech_file=$(abspath $(1))/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds.log
	mv $(1)/final.partial.gds $(1)/final.gds
endef

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb
	$(call stream_gds,$(BUILD))

# picture of the final layout, metals and power grid
final-picture: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.gds flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd layout=$(abspath $<) -rd image=$(abspath $@)
