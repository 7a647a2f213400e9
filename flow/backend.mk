# scan chains and spares, clock trees, routing and the streamed layout

.PHONY: dft cts route rehang repair repair-reroute rebuffer timing-eco timing-eco2 timing-eco3 eco finish final gds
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

# last repairs on the extracted routes
eco: $(BUILD)/eco.odb
$(BUILD)/eco.hash: $(BUILD)/route.odb $(BUILD)/route.parasitics flow/eco.tcl flow/setup.tcl flow/routed.tcl flow/kept_cells.tcl flow/names.tcl flow/run_stage.tcl \
		constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(call STAGE,eco)

# clock pins moved to other leaves on the routed database, metal only
rehang: $(BUILD)/rehang.odb
$(BUILD)/rehang.hash: $(BUILD)/route.odb $(BUILD)/route.parasitics flow/rehang.tcl flow/route_alone.tcl \
		flow/setup.tcl flow/routed.tcl flow/names.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/rehang.odb: $(BUILD)/rehang.hash
	$(call STAGE,rehang)

# the nets of the repair stage's routing violations routed again alone, in
# a session of their own; an experiment, not in the flow
repair-reroute: $(BUILD)/repair_reroute.odb
$(BUILD)/repair_reroute.hash: $(BUILD)/repair.odb flow/repair_reroute.tcl flow/route_alone.tcl flow/cell_record.tcl \
		flow/setup.tcl flow/routed.tcl flow/names.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/repair_reroute.odb: $(BUILD)/repair_reroute.hash
	$(call STAGE,repair_reroute)

# buffers for the nets over the slew and capacitance limits, routed alone
rebuffer: $(BUILD)/rebuffer.odb
$(BUILD)/rebuffer.hash: $(BUILD)/rehang.odb $(BUILD)/route.parasitics flow/rebuffer.tcl flow/route_alone.tcl flow/cell_record.tcl \
		flow/setup.tcl flow/routed.tcl flow/names.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/rebuffer.odb: $(BUILD)/rebuffer.hash
	$(call STAGE,rebuffer)

# diodes, buffers and resized cells on the extracted routes, their nets
# routed alone; an experiment, not in the flow (runs/repair_stage.rst)
repair: $(BUILD)/repair.odb
$(BUILD)/repair.hash: $(BUILD)/rehang.odb $(BUILD)/route.parasitics flow/repair.tcl flow/route_alone.tcl flow/cell_record.tcl \
		flow/setup.tcl flow/routed.tcl flow/names.tcl flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(BUILD)/repair.odb: $(BUILD)/repair.hash
	$(call STAGE,repair)

# setup by sizing and hold on the extracted routes of the rehang stage,
# the changed cells' nets routed alone, then fill (FINAL_STAGE=timing_eco)
timing-eco: $(BUILD)/timing_eco.odb
# ECO_DIODES=0: both passes without their antenna diodes and buffers;
# ECO_SLEW=1: both with the slew sizing experiment (flow/timing_eco.tcl)
ECO_DIODES ?= 1
ECO_SLEW ?= 0
ECO_SLEW_LIMIT ?= 0.74
export ECO_DIODES ECO_SLEW ECO_SLEW_LIMIT
$(BUILD)/timing_eco.hash: $(BUILD)/rehang.odb $(BUILD)/rehang.parasitics flow/timing_eco.tcl flow/route_alone.tcl \
		flow/cell_record.tcl flow/kept_cells.tcl flow/setup.tcl flow/routed.tcl flow/names.tcl flow/run_stage.tcl \
		constraints/func.sdc FORCE
	$(call stamp,ECO_DIODES=$(ECO_DIODES) ECO_SLEW=$(ECO_SLEW) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT))
$(BUILD)/timing_eco.odb: $(BUILD)/timing_eco.hash
	$(call STAGE,timing_eco)

# the second pass: antennas, sizing and hold again on the first pass's
# extracted routes (FINAL_STAGE=timing_eco2)
timing-eco2: $(BUILD)/timing_eco2.odb
$(BUILD)/timing_eco2.hash: $(BUILD)/timing_eco.odb $(BUILD)/timing_eco.parasitics flow/timing_eco2.tcl flow/timing_eco.tcl \
		flow/route_alone.tcl flow/cell_record.tcl flow/kept_cells.tcl flow/setup.tcl flow/routed.tcl flow/names.tcl \
		flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,ECO_DIODES=$(ECO_DIODES) ECO_SLEW=$(ECO_SLEW) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT))
$(BUILD)/timing_eco2.odb: $(BUILD)/timing_eco2.hash
	$(call STAGE,timing_eco2)

# the third pass: sizing and hold again on the second pass's extracted
# routes, which time its buffers' and diodes' nets (FINAL_STAGE=timing_eco3,
# the default)
timing-eco3: $(BUILD)/timing_eco3.odb
$(BUILD)/timing_eco3.hash: $(BUILD)/timing_eco2.odb $(BUILD)/timing_eco2.parasitics flow/timing_eco3.tcl flow/timing_eco.tcl \
		flow/route_alone.tcl flow/cell_record.tcl flow/kept_cells.tcl flow/setup.tcl flow/routed.tcl flow/names.tcl \
		flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,ECO_SLEW=$(ECO_SLEW) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT))
$(BUILD)/timing_eco3.odb: $(BUILD)/timing_eco3.hash
	$(call STAGE,timing_eco3)

# the fourth pass: antenna diodes on sites that other nets' met1 crosses
# with two met1 tracks free over the diode, sizing and hold again on the
# third pass's extracted routes (the final stage)
timing-eco4: $(BUILD)/timing_eco4.odb
$(BUILD)/timing_eco4.hash: $(BUILD)/timing_eco3.odb $(BUILD)/timing_eco3.parasitics flow/timing_eco4.tcl flow/timing_eco.tcl \
		flow/route_alone.tcl flow/cell_record.tcl flow/kept_cells.tcl flow/setup.tcl flow/routed.tcl flow/names.tcl \
		flow/run_stage.tcl constraints/func.sdc FORCE
	$(call stamp,ECO_DIODES=$(ECO_DIODES) ECO_SLEW=$(ECO_SLEW) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT))
$(BUILD)/timing_eco4.odb: $(BUILD)/timing_eco4.hash
	$(call STAGE,timing_eco4)

# fill and supply connections on the routes, without the eco repairs
finish: $(BUILD)/finish.odb
$(BUILD)/finish.hash: $(BUILD)/rehang.odb flow/finish.tcl flow/setup.tcl flow/routed.tcl flow/names.tcl flow/run_stage.tcl FORCE
	$(call stamp,)
$(BUILD)/finish.odb: $(BUILD)/finish.hash
	$(call STAGE,finish)

# The final database is the timing ECO's fourth pass: the first puts in
# antenna diodes and sizes on the rehang stage's extracted routes, the
# second puts buffers in front of gates beyond a diode and more diodes on
# the first's, and sizes; the third sizes again on the second's; the
# fourth puts diodes on sites under other nets' met1 and sizes again. On
# the rebuild of the clean checkout's routes the third pass left 95 nets
# over the antenna ratio (from 529) and the fourth 66, with lane A's
# recurrence at 1.032 ns (runs/eco_antennas.rst).
# FINAL_STAGE=timing_eco, timing_eco2 or timing_eco3 takes the first passes alone,
# FINAL_STAGE=finish the route stage's database with fill alone. The eco
# stage stays a target: its detailed route reroutes the whole block, and
# on the third routed run it ended with 5,016 violations
# (runs/eco_stage.rst), so FINAL_STAGE=eco is for experiments only.
FINAL_STAGE ?= timing_eco4
final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/$(FINAL_STAGE).odb flow/final.tcl
	cd $(CURDIR) && BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) FINAL_STAGE=$(FINAL_STAGE) \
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
