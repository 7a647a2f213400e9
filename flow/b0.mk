# revision B0: the patched RTL, its synthesis and its function sign-off

B0_BUILD := build/$(DESIGN)_b0
B0_RTL := $(B0_BUILD)/rtl
B0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_b0.json"))["files"]))')

.PHONY: b0-rtl b0-synth b0-function

# a copy of rtl/ with the patch applied; rtl/ itself stays A0
b0-rtl: $(B0_BUILD)/rtl.stamp
$(B0_BUILD)/rtl.hash: $(sort $(wildcard rtl/*.sv)) eco/b0_rtl.patch FORCE
	$(call stamp,)
$(B0_BUILD)/rtl.stamp: $(B0_BUILD)/rtl.hash
	rm -rf $(B0_RTL)
	mkdir -p $(B0_RTL)
	cp rtl/*.sv $(B0_RTL)/
	patch -p2 -d $(B0_RTL) --no-backup-if-mismatch --quiet < eco/b0_rtl.patch
	sha256sum $(B0_RTL)/*.sv > $@

# A0's synthesis rule and settings on the patched copy
b0-synth: b0-rtl
	$(MAKE) --no-print-directory synth BUILD=$(B0_BUILD) NUM_CORES=3 RTL_FILES="$(B0_RTL_FILES)"

b0-function: b0-rtl
	@mkdir -p build/signoff
	signoff run signoff/$(DESIGN)_b0.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out build/signoff/$(DESIGN)_b0.function 2>&1 | tee build/signoff/$(DESIGN)_b0.function.log
	! grep -q "^FAIL" build/signoff/$(DESIGN)_b0.function.log

# B0's rounding carry timed on A0's placed database, each lane's carry-in
# loads moved to p[7] on a copy in memory
.PHONY: b0-carry-trial
b0-carry-trial: $(BUILD)/place.odb
	cd $(CURDIR) && BUILD=$(BUILD) NUM_CORES=2 $(OPENROAD) -no_init -no_splash -threads 2 -exit eco/b0_carry_trial.tcl

# The metal-only ECO on A0's final database: spares rewired, the touched
# nets routed again alone (eco/b0_eco.tcl), then the nets of any routing
# violation left routed again in a session of their own and every new li1
# via moved inside its pin (eco/b0_clean.tcl, eco/b0_vias.tcl), which
# writes B0's final database. It adds, moves or resizes no cell.
.PHONY: b0-eco b0-gds b0-spare-gates b0-base-layers b0-checks-selftest signoff-b0
b0-eco: $(B0_BUILD)/final.odb
$(B0_BUILD)/eco.hash: $(BUILD)/final.odb eco/b0_eco.tcl eco/b0_clean.tcl eco/b0_wires.tcl eco/b0_vias.tcl flow/route_alone.tcl flow/cell_record.tcl \
		flow/setup.tcl constraints/func.sdc FORCE
	$(call stamp,)
$(B0_BUILD)/final.odb: $(B0_BUILD)/eco.hash
	rm -f $(B0_BUILD)/eco_route.odb $(B0_BUILD)/final.odb $(B0_BUILD)/b0_clean_drc.rpt $(B0_BUILD)/b0_clean_retry*
	cd $(CURDIR) && BUILD=$(B0_BUILD) A0_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit eco/b0_eco.tcl 2>&1 | tee $(B0_BUILD)/eco.log
	test -s $(B0_BUILD)/eco_route.odb
	cd $(CURDIR) && BUILD=$(B0_BUILD) A0_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit eco/b0_clean.tcl 2>&1 | tee $(B0_BUILD)/b0_clean.log
	test -s $(B0_BUILD)/final.odb

b0-gds: $(B0_BUILD)/final.gds
$(B0_BUILD)/final.gds: $(B0_BUILD)/final.odb
	$(call stream_gds,$(B0_BUILD))

# B0's own targets: spare gates a change (at most 30), layers below mcon
b0-spare-gates: $(B0_BUILD)/final.odb $(BUILD)/final.odb
	scripts/b0_spare_gates.sh $(BUILD)/final.v $(B0_BUILD)/final.v $(B0_BUILD)/b0_spares_used.txt 30

b0-base-layers: $(B0_BUILD)/final.gds $(BUILD)/final.gds
	scripts/b0_base_layers.sh $(BUILD)/final.gds $(B0_BUILD)/final.gds

# both checks on inputs made bad on purpose; each must fail
b0-checks-selftest: $(B0_BUILD)/final.gds $(BUILD)/final.gds
	scripts/b0_checks_selftest.sh $(BUILD) $(B0_BUILD) $(B0_BUILD)/selftest

B0_OWN_CHECKS := b0-spare-gates b0-base-layers b0-checks-selftest
signoff-b0: $(B0_BUILD)/final.gds b0-synth
	@failed=0; \
	signoff run signoff/$(DESIGN)_b0.toml -j $(NUM_CORES) --out build/signoff/$(DESIGN)_b0 2>&1 \
	  | tee build/signoff_b0.log || failed=1; \
	for target in $(B0_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { failed=1; echo "FAILED: $$target"; }; \
	done; \
	test $$failed -eq 0
