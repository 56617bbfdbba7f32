# Revision B2: timing ECO on the A2 databases (layout revision 2 of revision A)

REVB := build/revb
REVB_ENV = BUILD_ROOT=$(REVB) START_ROOT=build CONSTRAINT_DIR=constraints/revb
REVB_ABSTRACTS := $(foreach p,$(PARTITIONS),$(REVB)/$p/abstract/views.sha)
REVB_PROGRESS := { grep --line-buffered -E '^(constraints|eco|supplies|abstract|gds|Error):' || true; }

.PHONY: revb $(addprefix eco-,$(LEVELS)) $(addprefix gds-revb-,$(LEVELS)) $(addprefix abstract-revb-,$(LEVELS))
revb: $(addprefix gds-revb-,$(LEVELS))
$(addprefix eco-,$(LEVELS)): eco-%: $(REVB)/%/final.odb ;
$(addprefix gds-revb-,$(LEVELS)): gds-revb-%: $(REVB)/%/final.gds ;
$(addprefix abstract-revb-,$(LEVELS)): abstract-revb-%: $(REVB)/%/abstract/views.sha ;

# The ECO starts from A2's final database and its parasitics. The top's round reads the
# partitions' revision B views.
$(REVB)/%/eco/inputs.sha: build/%/final.odb build/%/final.spef constraints/revb/%.func.sdc \
		constraints/revb/%.shift.sdc flow/eco.tcl flow/eco_timing.tcl flow/config.tcl flow/%.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"
$(REVB)/kopje_vxp/eco/inputs.sha: $(REVB_ABSTRACTS)

$(REVB)/%/final.odb: $(REVB)/%/eco/inputs.sha
	@echo "layout: timing ECO of $* for revision B"
	$(REVB_ENV) LEVEL=$* ECO_TAG=before $(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee $(REVB)/$*/eco/before.log | $(REVB_PROGRESS)
	$(REVB_ENV) LEVEL=$* $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(REVB)/$*/eco/eco.log | $(REVB_PROGRESS)
	$(REVB_ENV) LEVEL=$* ECO_TAG=after $(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee $(REVB)/$*/eco/after.log | $(REVB_PROGRESS)

$(REVB)/%/final.def: $(REVB)/%/final.odb ;
$(REVB)/%/final.v: $(REVB)/%/final.odb ;
$(REVB)/%/final.spef: $(REVB)/%/final.odb ;

# views of the partitions, each corner in a session of its own
$(REVB)/%/abstract/inputs.sha: $(REVB)/%/final.odb $(REVB)/%/final.spef constraints/revb/%.func.sdc \
		flow/abstract.tcl flow/config.tcl flow/%.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

$(REVB)/%/abstract/views.sha: $(REVB)/%/abstract/inputs.sha
	@echo "layout: abstract of $* for revision B"
	$(REVB_ENV) LEVEL=$* CORNER=ss $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(REVB)/$*/abstract/ss.log | $(REVB_PROGRESS)
	$(REVB_ENV) LEVEL=$* CORNER=ff $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(REVB)/$*/abstract/ff.log | $(REVB_PROGRESS)
	$(REVB_ENV) LEVEL=$* CORNER=tt $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(REVB)/$*/abstract/tt.log | $(REVB_PROGRESS)
	cd $(REVB)/$*/abstract && sha256sum $*.lef ss.lib ff.lib tt.lib > views.sha

# GDS, the top's with the partitions' revision B layouts
REVB_PARTITION_LEFS = $(foreach p,$(PARTITIONS),$(REVB)/$p/abstract/$p.lef)
REVB_PARTITION_GDS = $(foreach p,$(PARTITIONS),$(REVB)/$p/final.gds)

$(REVB)/%/gds/inputs.sha: $(REVB)/%/final.def flow/gds.py FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(KLAYOUT_PYTHON)" --word "$(PLATFORM_DIR)"
$(REVB)/kopje_vxp/gds/inputs.sha: $(REVB_PARTITION_GDS) $(REVB_ABSTRACTS)

$(REVB)/%/final.gds: $(REVB)/%/gds/inputs.sha
	@echo "layout: GDS of $* for revision B"
	$(KLAYOUT_PYTHON) flow/gds.py --def $(REVB)/$*/final.def --out $@ \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --black-box fakeram_256x128 \
		$(addprefix --lef ,$(LAYOUT_LEFS) $(if $(filter kopje_vxp,$*),$(REVB_PARTITION_LEFS))) \
		$(addprefix --gds ,$(if $(filter kopje_vxp,$*),$(REVB_PARTITION_GDS)) $(LAYOUT_GDS)) \
		2>&1 | tee $(REVB)/$*/gds/gds.log | $(REVB_PROGRESS)

# whole sign-off of one level of revision B
$(addprefix signoff-revb-,$(LEVELS)): signoff-revb-%: gds-revb-% $(PATCHED_SOURCE)
	signoff run signoff/$*.revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$*-revb

# the project's own checks on revision B
.PHONY: checks-revb check-frozen-revb
checks-revb: revb check-frozen-revb
	$(REVB_ENV) $(MAKE) -k checks CHECK_DIR=$(REVB)/checks LEVEL_BUILD=$(REVB)

# Compare the ECO result of each level that the ECO left unchanged with its start. It stands in
# for the sign-off's frozen check, which stops on such a layout; the sign-off judges the others.
REVB_FROZEN_STANDIN := vxp_bank vxp_keysort kopje_vxp
check-frozen-revb: revb
	status=0; \
	for level in $(REVB_FROZEN_STANDIN); do \
	  python3 scripts/eco_frozen.py build/$$level/final.def $(REVB)/$$level/final.def || status=1; \
	done; \
	exit $$status

# Scan flush of revision B's final netlists, against the chain lists of the A2 placement
# that the ECO starts from
.PHONY: flush-final-revb $(addprefix flush-final-revb-,$(SCAN_LEVELS))
flush-final-revb: $(addprefix flush-final-revb-,$(SCAN_LEVELS))
$(addprefix flush-final-revb-,$(SCAN_LEVELS)): flush-final-revb-%: $(REVB)/%/flush/final/passed

$(REVB)/kopje_vxp/flush/final/passed: $(foreach partition,vxp_bank vxp_keysort,\
	$(REVB)/$(partition)/final.odb build/$(partition)/place/scan_chains.txt)

$(REVB)/%/flush/final/passed: $(REVB)/%/final.odb build/%/place/scan_chains.txt scripts/scan_flush.py \
		rtl/models/fakeram_256x128.sv
	@echo "flush: scan chains of $* in the revision B netlist"
	python3 scripts/scan_flush.py $* --stage final --build $(REVB) --chains-build build \
		--simulator "$(call SIM_BENCH,$(SCAN_THREADS))"
	touch $@
