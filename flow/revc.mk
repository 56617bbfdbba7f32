# Revision C2: timing ECO on the A2 databases (layout revision 2 of revision A)

REVC := build/revc
# The ECO repairs setup to 10 ps on the layout stages' own timing, which reads like flat timing
# across the hierarchy and up to 22 ps worse than the sign-off (runs/eco_revc.rst).
REVC_SETUP_MARGIN := 10.0
REVC_ENV = BUILD_ROOT=$(REVC) START_ROOT=build CONSTRAINT_DIR=constraints/revc ECO_SETUP_MARGIN=$(REVC_SETUP_MARGIN)
REVC_ABSTRACTS := $(foreach p,$(PARTITIONS),$(REVC)/$p/abstract/views.sha)
REVC_PROGRESS := { grep --line-buffered -E '^(constraints|eco|supplies|abstract|gds|Error):' || true; }

.PHONY: revc $(addprefix eco-revc-,$(LEVELS)) $(addprefix gds-revc-,$(LEVELS)) $(addprefix abstract-revc-,$(LEVELS))
revc: $(addprefix gds-revc-,$(LEVELS))
$(addprefix eco-revc-,$(LEVELS)): eco-revc-%: $(REVC)/%/final.odb ;
$(addprefix gds-revc-,$(LEVELS)): gds-revc-%: $(REVC)/%/final.gds ;
$(addprefix abstract-revc-,$(LEVELS)): abstract-revc-%: $(REVC)/%/abstract/views.sha ;

# The ECO starts from A2's final database and its parasitics. The top's round reads the
# partitions' revision C views.
$(REVC)/%/eco/inputs.sha: build/%/final.odb build/%/final.spef constraints/revc/%.func.sdc \
		constraints/revc/%.shift.sdc flow/eco.tcl flow/eco_timing.tcl flow/config.tcl flow/%.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)" --word "$(REVC_SETUP_MARGIN)"
$(REVC)/kopje_vxp/eco/inputs.sha: $(REVC_ABSTRACTS)

$(REVC)/%/final.odb: $(REVC)/%/eco/inputs.sha
	@echo "layout: timing ECO of $* for revision C"
	$(REVC_ENV) LEVEL=$* ECO_TAG=before $(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee $(REVC)/$*/eco/before.log | $(REVC_PROGRESS)
	$(REVC_ENV) LEVEL=$* $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(REVC)/$*/eco/eco.log | $(REVC_PROGRESS)
	$(REVC_ENV) LEVEL=$* ECO_TAG=after $(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee $(REVC)/$*/eco/after.log | $(REVC_PROGRESS)

$(REVC)/%/final.def: $(REVC)/%/final.odb ;
$(REVC)/%/final.v: $(REVC)/%/final.odb ;
$(REVC)/%/final.spef: $(REVC)/%/final.odb ;

# views of the partitions, each corner in a session of its own
$(REVC)/%/abstract/inputs.sha: $(REVC)/%/final.odb $(REVC)/%/final.spef constraints/revc/%.func.sdc \
		flow/abstract.tcl flow/config.tcl flow/%.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

$(REVC)/%/abstract/views.sha: $(REVC)/%/abstract/inputs.sha
	@echo "layout: abstract of $* for revision C"
	$(REVC_ENV) LEVEL=$* CORNER=ss $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(REVC)/$*/abstract/ss.log | $(REVC_PROGRESS)
	$(REVC_ENV) LEVEL=$* CORNER=ff $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(REVC)/$*/abstract/ff.log | $(REVC_PROGRESS)
	$(REVC_ENV) LEVEL=$* CORNER=tt $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(REVC)/$*/abstract/tt.log | $(REVC_PROGRESS)
	cd $(REVC)/$*/abstract && sha256sum $*.lef ss.lib ff.lib tt.lib > views.sha

# GDS, the top's with the partitions' revision C layouts
REVC_PARTITION_LEFS = $(foreach p,$(PARTITIONS),$(REVC)/$p/abstract/$p.lef)
REVC_PARTITION_GDS = $(foreach p,$(PARTITIONS),$(REVC)/$p/final.gds)

$(REVC)/%/gds/inputs.sha: $(REVC)/%/final.def flow/gds.py FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(KLAYOUT_PYTHON)" --word "$(PLATFORM_DIR)"
$(REVC)/kopje_vxp/gds/inputs.sha: $(REVC_PARTITION_GDS) $(REVC_ABSTRACTS)

$(REVC)/%/final.gds: $(REVC)/%/gds/inputs.sha
	@echo "layout: GDS of $* for revision C"
	$(KLAYOUT_PYTHON) flow/gds.py --def $(REVC)/$*/final.def --out $@ \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --black-box fakeram_256x128 \
		$(addprefix --lef ,$(LAYOUT_LEFS) $(if $(filter kopje_vxp,$*),$(REVC_PARTITION_LEFS))) \
		$(addprefix --gds ,$(if $(filter kopje_vxp,$*),$(REVC_PARTITION_GDS)) $(LAYOUT_GDS)) \
		2>&1 | tee $(REVC)/$*/gds/gds.log | $(REVC_PROGRESS)

# whole sign-off of one level of revision C
$(addprefix signoff-revc-,$(LEVELS)): signoff-revc-%: gds-revc-% $(PATCHED_SOURCE)
	signoff run signoff/$*.revc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$*-revc

# the project's own checks on revision C
.PHONY: checks-revc check-frozen-revc
checks-revc: revc check-frozen-revc
	$(REVC_ENV) $(MAKE) -k checks CHECK_DIR=$(REVC)/checks LEVEL_BUILD=$(REVC)

# Compare the ECO result of each level that the ECO left unchanged with its start. It stands in
# for the sign-off's frozen check, which stops on such a layout; the sign-off judges the others.
REVC_FROZEN_STANDIN := vxp_bank kopje_vxp
check-frozen-revc: revc
	status=0; \
	for level in $(REVC_FROZEN_STANDIN); do \
	  python3 scripts/eco_frozen.py build/$$level/final.def $(REVC)/$$level/final.def || status=1; \
	done; \
	exit $$status

# Scan flush of revision C's final netlists, against the chain lists of the A2 placement
# that the ECO starts from
.PHONY: flush-final-revc $(addprefix flush-final-revc-,$(SCAN_LEVELS))
flush-final-revc: $(addprefix flush-final-revc-,$(SCAN_LEVELS))
$(addprefix flush-final-revc-,$(SCAN_LEVELS)): flush-final-revc-%: $(REVC)/%/flush/final/passed

$(REVC)/kopje_vxp/flush/final/passed: $(foreach partition,vxp_bank vxp_keysort,\
	$(REVC)/$(partition)/final.odb build/$(partition)/place/scan_chains.txt)

$(REVC)/%/flush/final/passed: $(REVC)/%/final.odb build/%/place/scan_chains.txt scripts/scan_flush.py \
		rtl/models/fakeram_256x128.sv
	@echo "flush: scan chains of $* in the revision C netlist"
	python3 scripts/scan_flush.py $* --stage final --build $(REVC) --chains-build build \
		--simulator "$(call SIM_BENCH,$(SCAN_THREADS))"
	touch $@
