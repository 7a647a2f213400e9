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
	signoff run signoff/$(DESIGN)_b0.toml --only lock,design,bench,coverage,mutants -j 3 \
	  --out build/signoff/$(DESIGN)_b0.function 2>&1 | tee build/signoff/$(DESIGN)_b0.function.log
	! grep -q "^FAIL" build/signoff/$(DESIGN)_b0.function.log
