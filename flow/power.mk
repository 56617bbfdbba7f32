# A3, B3 and C3: power recovery in place on the routed layouts of A2, B2 and C2

# The stage keeps 10 ps of setup slack at SS after extraction. It works to 10 ps more, because the
# sign-off read endpoints of the bank's first A3 layout up to 9.3 ps worse than the layout's timer
# (runs/power.rst).
POWER_SETUP_MARGIN := 10.0
POWER_SETUP_GUARD := 10.0
POWER_REVISIONS := a3 b3 c3
POWER_PROGRESS := { grep --line-buffered -E '^(constraints|power|supplies|abstract|gds|Error):' || true; }

# start, constraints and clock of each revision
power_start = $(if $(filter b3,$(1)),$(REVB),$(if $(filter c3,$(1)),$(REVC),build))
power_constraints = $(if $(filter b3,$(1)),constraints/revb,$(if $(filter c3,$(1)),constraints/revc,constraints))
power_env = VT_TAGS="L SL R" BUILD_ROOT=build/$(1) START_ROOT=$(call power_start,$(1)) \
	CONSTRAINT_DIR=$(call power_constraints,$(1)) POWER_SETUP_MARGIN=$(POWER_SETUP_MARGIN) \
	POWER_SETUP_GUARD=$(POWER_SETUP_GUARD)

# The GDS adds the RVT cells' layouts to the platform's others.
POWER_LAYOUT_LEFS = $(LAYOUT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
POWER_LAYOUT_GDS = $(LAYOUT_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

define power_revision
.PHONY: $(1) checks-$(1) flush-final-$(1) $(addprefix power-$(1)-,$(LEVELS)) $(addprefix gds-$(1)-,$(LEVELS)) \
	$(addprefix signoff-$(1)-,$(LEVELS)) $(addprefix flush-final-$(1)-,$(SCAN_LEVELS))
$(1): $(addprefix gds-$(1)-,$(LEVELS))
$(addprefix power-$(1)-,$(LEVELS)): power-$(1)-%: build/$(1)/%/final.odb ;
$(addprefix gds-$(1)-,$(LEVELS)): gds-$(1)-%: build/$(1)/%/final.gds ;

# The stage starts from the revision's routed database and its parasitics. The top's reads the
# partitions' views of the same revision.
build/$(1)/%/power/inputs.sha: $(call power_start,$(1))/%/final.odb $(call power_start,$(1))/%/final.spef \
		$(call power_constraints,$(1))/%.func.sdc $(call power_constraints,$(1))/%.shift.sdc \
		flow/power.tcl flow/power_fix.tcl flow/power_common.tcl flow/config.tcl flow/%.tcl FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) --word "$$(PNR_RUN)" --word "$(POWER_SETUP_MARGIN) $(POWER_SETUP_GUARD)"
build/$(1)/kopje_vxp/power/inputs.sha: $(foreach p,$(PARTITIONS),build/$(1)/$(p)/abstract/views.sha)

build/$(1)/%/final.odb: build/$(1)/%/power/inputs.sha
	@echo "layout: power recovery of $$* in $(1)"
	$(call power_env,$(1)) LEVEL=$$* $$(PNR_RUN) flow/power.tcl 2>&1 | tee build/$(1)/$$*/power/power.log | $$(POWER_PROGRESS)
	$(call power_env,$(1)) LEVEL=$$* $$(PNR_RUN) flow/power_fix.tcl 2>&1 | tee build/$(1)/$$*/power/fix.log | $$(POWER_PROGRESS)

build/$(1)/%/final.def: build/$(1)/%/final.odb ;
build/$(1)/%/final.v: build/$(1)/%/final.odb ;
build/$(1)/%/final.spef: build/$(1)/%/final.odb ;

# views of the partitions, each corner in a session of its own
build/$(1)/%/abstract/inputs.sha: build/$(1)/%/final.odb build/$(1)/%/final.spef \
		$(call power_constraints,$(1))/%.func.sdc flow/abstract.tcl flow/config.tcl flow/%.tcl FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) --word "$$(PNR_RUN)"

build/$(1)/%/abstract/views.sha: build/$(1)/%/abstract/inputs.sha
	@echo "layout: abstract of $$* in $(1)"
	$(call power_env,$(1)) LEVEL=$$* CORNER=ss $$(PNR_RUN) flow/abstract.tcl 2>&1 | tee $$(@D)/ss.log | $$(POWER_PROGRESS)
	$(call power_env,$(1)) LEVEL=$$* CORNER=ff $$(PNR_RUN) flow/abstract.tcl 2>&1 | tee $$(@D)/ff.log | $$(POWER_PROGRESS)
	$(call power_env,$(1)) LEVEL=$$* CORNER=tt $$(PNR_RUN) flow/abstract.tcl 2>&1 | tee $$(@D)/tt.log | $$(POWER_PROGRESS)
	cd $$(@D) && sha256sum $$*.lef ss.lib ff.lib tt.lib > views.sha

# The top's views, for the hand-off, follow the partitions' views of the same revision.
build/$(1)/kopje_vxp/abstract/inputs.sha: $(foreach p,$(PARTITIONS),build/$(1)/$(p)/abstract/views.sha)

# GDS, the top's with the partitions' layouts of the same revision
build/$(1)/%/gds/inputs.sha: build/$(1)/%/final.def flow/gds.py FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) --word "$$(KLAYOUT_PYTHON)" --word "$$(PLATFORM_DIR)"
build/$(1)/kopje_vxp/gds/inputs.sha: $(foreach p,$(PARTITIONS),build/$(1)/$(p)/final.gds build/$(1)/$(p)/abstract/views.sha)

build/$(1)/%/final.gds: build/$(1)/%/gds/inputs.sha
	@echo "layout: GDS of $$* in $(1)"
	$$(KLAYOUT_PYTHON) flow/gds.py --def build/$(1)/$$*/final.def --out $$@ \
		--tech $$(PLATFORM_DIR)/KLayout/asap7.lyt --black-box fakeram_256x128 \
		$$(addprefix --lef ,$$(POWER_LAYOUT_LEFS) $$(if $$(filter kopje_vxp,$$*),$(foreach p,$(PARTITIONS),build/$(1)/$(p)/abstract/$(p).lef))) \
		$$(addprefix --gds ,$$(if $$(filter kopje_vxp,$$*),$(foreach p,$(PARTITIONS),build/$(1)/$(p)/final.gds)) $$(POWER_LAYOUT_GDS)) \
		2>&1 | tee build/$(1)/$$*/gds/gds.log | $$(POWER_PROGRESS)

# whole sign-off of one level
$(addprefix signoff-$(1)-,$(LEVELS)): signoff-$(1)-%: gds-$(1)-% $$(PATCHED_SOURCE)
	signoff run signoff/$$*.$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out build/signoff/$$*-$(1)

# the project's own checks
checks-$(1): $(1)
	$(call power_env,$(1)) $$(MAKE) -k checks CHECK_DIR=build/$(1)/checks LEVEL_BUILD=build/$(1)

# scan flush of the final netlists, against the chain lists of the A2 placement
flush-final-$(1): $(addprefix flush-final-$(1)-,$(SCAN_LEVELS))
$(addprefix flush-final-$(1)-,$(SCAN_LEVELS)): flush-final-$(1)-%: build/$(1)/%/flush/final/passed

build/$(1)/kopje_vxp/flush/final/passed: $(foreach p,$(PARTITIONS),build/$(1)/$(p)/final.odb build/$(p)/place/scan_chains.txt)

build/$(1)/%/flush/final/passed: build/$(1)/%/final.odb build/%/place/scan_chains.txt scripts/scan_flush.py \
		rtl/models/fakeram_256x128.sv
	@echo "flush: scan chains of $$* in the $(1) netlist"
	python3 scripts/scan_flush.py $$* --stage final --build build/$(1) --chains-build build \
		--simulator "$$(call SIM_BENCH,$$(SCAN_THREADS))"
	touch $$@
endef
$(foreach revision,$(POWER_REVISIONS),$(eval $(call power_revision,$(revision))))

# The sign-off's power check alone on A2, B2 and C2, the stage's starts, and on A3, B3 and C3, the
# starts of the overflow mark. Its folder is the one that a whole run would write.
POWER_STARTS := a2 revb revc a3 b3 c3
define power_start_signoff
.PHONY: $(addprefix power-$(1)-start-,$(LEVELS))
$(addprefix power-$(1)-start-,$(LEVELS)): power-$(1)-start-%: $(if $(filter a2,$(1)),gds-%,gds-$(1)-%) $$(PATCHED_SOURCE)
	signoff run signoff/$$*.$(1).toml --only power -j $$(SIGNOFF_JOBS) --out build/signoff/$$*-$(1)
endef
$(foreach start,$(POWER_STARTS),$(eval $(call power_start_signoff,$(start))))

# Power of each level by class and kind, from the power table of its last sign-off run, with each
# cell's threshold and its setup slack in both modes. The sign-off runs come first. A4, B4 and C4
# take the key-and-sort partition of A3, B3 and C3.
POWER_SPLIT := build/power_split
POWER_SPLIT_LAYOUTS ?= a2 revb revc a3 b3 c3

.PHONY: power-split
power-split:
	@mkdir -p $(POWER_SPLIT)
	status=0; \
	for layout in $(POWER_SPLIT_LAYOUTS); do \
	  case $$layout in a2) root=build;; *) root=build/$$layout;; esac; \
	  case $$layout in revb|b3) sdc=constraints/revb;; revc|c3) sdc=constraints/revc;; [abc][45]) sdc=constraints/$$layout;; \
	    *) sdc=constraints;; esac; \
	  name=$$(echo $$layout | sed 's/^a2$$/A2/; s/^revb$$/B2/; s/^revc$$/C2/; s/^\([abc][345]\)$$/\U\1/'); \
	  keysort=$$(echo $$layout | sed 's/4$$/3/; s/^a5$$/a3/; s/^c5$$/revc/'); \
	  for level in $(LEVELS); do \
	    if [ $$keysort != $$layout ] && [ $$level = vxp_keysort ]; then \
	      echo "power: $$level $$name is that of its start"; \
	      continue; \
	    fi; \
	    echo "power: $$level $$name"; \
	    VT_TAGS="L SL R" BUILD_ROOT=$$root CONSTRAINT_DIR=$$sdc LEVEL=$$level SLACK_TABLE=$(POWER_SPLIT)/$$level-$$layout.tsv \
	      $(PNR_RUN) scripts/cell_slack.tcl > $(POWER_SPLIT)/$$level-$$layout.log 2>&1 || status=1; \
	    partitions=""; \
	    if [ $$level = kopje_vxp ]; then \
	      partitions="--partition-run vxp_bank=build/signoff/vxp_bank-$$layout --partition-run vxp_keysort=build/signoff/vxp_keysort-$$keysort"; \
	    fi; \
	    python3 scripts/power_split.py --level $$level --layout $$name --run build/signoff/$$level-$$layout \
	      --slack $(POWER_SPLIT)/$$level-$$layout.tsv $$partitions --out $(POWER_SPLIT)/$$level-$$layout.json || status=1; \
	  done; \
	done; \
	exit $$status

# Picture of the partitions' cells of A3 by threshold
.PHONY: threshold-picture
threshold-picture: runs/img/threshold_a3.png
runs/img/threshold_a3.png: build/a3/vxp_bank/final.def build/a3/vxp_keysort/final.def scripts/vt_picture.py
	$(KLAYOUT_PYTHON) scripts/vt_picture.py --def "bank=build/a3/vxp_bank/final.def" \
		--def "key-and-sort=build/a3/vxp_keysort/final.def" \
		$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(POWER_LAYOUT_LEFS))) --out $@
