# A1: metal-only ECO on revision A's routed databases

A1 := build/a1
A1_ENV = BUILD_ROOT=$(A1) START_ROOT=build
A1_ABSTRACTS := $(foreach p,$(PARTITIONS),$(A1)/$p/abstract/views.sha)
A1_PROGRESS := { grep --line-buffered -E '^(constraints|eco|supplies|abstract|gds|Error):' || true; }

.PHONY: a1 $(addprefix trim-a1-,$(LEVELS)) $(addprefix gds-a1-,$(LEVELS)) $(addprefix abstract-a1-,$(LEVELS))
a1: $(addprefix gds-a1-,$(LEVELS))
$(addprefix trim-a1-,$(LEVELS)): trim-a1-%: $(A1)/%/final.odb ;
$(addprefix gds-a1-,$(LEVELS)): gds-a1-%: $(A1)/%/final.gds ;
$(addprefix abstract-a1-,$(LEVELS)): abstract-a1-%: $(A1)/%/abstract/views.sha ;

# The stage starts from revision A's final database, and the top reads the partitions' A1 views.
# Its timing before and after comes from the timing ECOs' script.
$(A1)/%/trim/inputs.sha: build/%/final.odb build/%/final.spef constraints/%.func.sdc constraints/%.shift.sdc \
		flow/trim_supply.tcl flow/eco_timing.tcl flow/config.tcl flow/%.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"
$(A1)/kopje_vxp/trim/inputs.sha: $(A1_ABSTRACTS)

$(A1)/%/final.odb: $(A1)/%/trim/inputs.sha
	@echo "layout: supply shapes of $* cut to the die for A1"
	$(A1_ENV) LEVEL=$* ECO_TAG=before $(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee $(A1)/$*/trim/before.log | $(A1_PROGRESS)
	$(A1_ENV) LEVEL=$* $(PNR_RUN) flow/trim_supply.tcl 2>&1 | tee $(A1)/$*/trim/trim.log | $(A1_PROGRESS)
	$(A1_ENV) LEVEL=$* ECO_TAG=after $(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee $(A1)/$*/trim/after.log | $(A1_PROGRESS)

$(A1)/%/final.def: $(A1)/%/final.odb ;
$(A1)/%/final.v: $(A1)/%/final.odb ;
$(A1)/%/final.spef: $(A1)/%/final.odb ;

# views of the partitions, each corner in a session of its own
$(A1)/%/abstract/inputs.sha: $(A1)/%/final.odb $(A1)/%/final.spef constraints/%.func.sdc \
		flow/abstract.tcl flow/config.tcl flow/%.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

$(A1)/%/abstract/views.sha: $(A1)/%/abstract/inputs.sha
	@echo "layout: abstract of $* for A1"
	$(A1_ENV) LEVEL=$* CORNER=ss $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(A1)/$*/abstract/ss.log | $(A1_PROGRESS)
	$(A1_ENV) LEVEL=$* CORNER=ff $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(A1)/$*/abstract/ff.log | $(A1_PROGRESS)
	$(A1_ENV) LEVEL=$* CORNER=tt $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(A1)/$*/abstract/tt.log | $(A1_PROGRESS)
	cd $(A1)/$*/abstract && sha256sum $*.lef ss.lib ff.lib tt.lib > views.sha

# GDS, the top's with the partitions' A1 layouts
A1_PARTITION_LEFS = $(foreach p,$(PARTITIONS),$(A1)/$p/abstract/$p.lef)
A1_PARTITION_GDS = $(foreach p,$(PARTITIONS),$(A1)/$p/final.gds)

$(A1)/%/gds/inputs.sha: $(A1)/%/final.def flow/gds.py FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(KLAYOUT_PYTHON)" --word "$(PLATFORM_DIR)"
$(A1)/kopje_vxp/gds/inputs.sha: $(A1_PARTITION_GDS) $(A1_ABSTRACTS)

$(A1)/%/final.gds: $(A1)/%/gds/inputs.sha
	@echo "layout: GDS of $* for A1"
	$(KLAYOUT_PYTHON) flow/gds.py --def $(A1)/$*/final.def --out $@ \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --black-box fakeram_256x128 \
		$(addprefix --lef ,$(LAYOUT_LEFS) $(if $(filter kopje_vxp,$*),$(A1_PARTITION_LEFS))) \
		$(addprefix --gds ,$(if $(filter kopje_vxp,$*),$(A1_PARTITION_GDS)) $(LAYOUT_GDS)) \
		2>&1 | tee $(A1)/$*/gds/gds.log | $(A1_PROGRESS)

# RTL of the delivered revisions' sign-off: a copy of the frozen RTL with the patches in eco/rtl/
# applied. They change assertions only, so the netlists of revision A stay its implementation.
PATCHED_RTL := build/patched
PATCHED_SOURCE := $(PATCHED_RTL)/rtl/patched
$(PATCHED_SOURCE): $(shell find rtl -type f) $(wildcard eco/rtl/*.patch)
	rm -rf $(PATCHED_RTL)
	mkdir -p $(PATCHED_RTL)
	cp -r rtl $(PATCHED_RTL)/rtl
	for patch in $(sort $(wildcard eco/rtl/*.patch)); do patch -d $(PATCHED_RTL) -p1 < $$patch || exit 1; done
	touch $@

# whole sign-off of one level of A1
$(addprefix signoff-a1-,$(LEVELS)): signoff-a1-%: gds-a1-% $(PATCHED_SOURCE)
	signoff run signoff/$*.a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$*-a1

# the project's own checks on A1
.PHONY: checks-a1 check-frozen-a1
checks-a1: a1 check-frozen-a1
	$(A1_ENV) $(MAKE) -k checks CHECK_DIR=$(A1)/checks LEVEL_BUILD=$(A1)

# Compare the A1 result of each level that the stage left unchanged with revision A. It stands in
# for the sign-off's frozen check, which stops on such a layout; the sign-off judges the top.
A1_FROZEN_STANDIN := vxp_bank vxp_keysort
check-frozen-a1: a1
	status=0; \
	for level in $(A1_FROZEN_STANDIN); do \
	  python3 scripts/eco_frozen.py build/$$level/final.def $(A1)/$$level/final.def || status=1; \
	done; \
	exit $$status

# Every shape of each level's GDS and LEF within its die: make check-die-shapes for the delivered
# layouts, DIE_SHAPES_BUILD=build for revision A's
DIE_SHAPES_BUILD ?= $(A1) $(REVB) $(REVC)
.PHONY: check-die-shapes
check-die-shapes:
	status=0; \
	for root in $(DIE_SHAPES_BUILD); do for level in $(LEVELS); do \
	  $(KLAYOUT_PYTHON) scripts/check_die_shapes.py --def $$root/$$level/final.def --gds $$root/$$level/final.gds \
	    --lef $$root/$$level/abstract/$$level.lef --macro $$level || status=1; \
	done; done; \
	exit $$status

# Scan flush of A1's final netlists, against the chain lists of the revision A placement
.PHONY: flush-final-a1 $(addprefix flush-final-a1-,$(SCAN_LEVELS))
flush-final-a1: $(addprefix flush-final-a1-,$(SCAN_LEVELS))
$(addprefix flush-final-a1-,$(SCAN_LEVELS)): flush-final-a1-%: $(A1)/%/flush/final/passed

$(A1)/kopje_vxp/flush/final/passed: $(foreach partition,vxp_bank vxp_keysort,\
	$(A1)/$(partition)/final.odb build/$(partition)/place/scan_chains.txt)

$(A1)/%/flush/final/passed: $(A1)/%/final.odb build/%/place/scan_chains.txt scripts/scan_flush.py \
		rtl/models/fakeram_256x128.sv
	@echo "flush: scan chains of $* in the A1 netlist"
	python3 scripts/scan_flush.py $* --stage final --build $(A1) --chains-build build \
		--simulator "$(call SIM_BENCH,$(SCAN_THREADS))"
	touch $@
