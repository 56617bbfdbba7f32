# Hand-off views

HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_PROGRESS := { grep --line-buffered -E '^(abstract|handoff|lef|model|Error):' || true; }
# The delivered layouts: A5, B5 and C5, the overflow mark and the commit and reset mends added to
# A3, the power recovery of A2, and to the timing ECOs B2 and C2 on A2. HANDOFF_REVISIONS=C5 limits
# the views and their checks to one revision, and A4 B4 C4 gives those of release 1.5's layouts.
HANDOFF_REVISIONS ?= A5 B5 C5

# build folder, settings and constraints of each revision
revision_tag = $(call lowercase,$(1))
lowercase = $(subst A,a,$(subst B,b,$(subst C,c,$(1))))
revision_build = $(if $(filter B2,$(1)),$(REVB),$(if $(filter C2,$(1)),$(REVC),$(if $(filter A2,$(1)),build,build/$(call revision_tag,$(1)))))
revision_env = $(if $(filter B2,$(1)),$(REVB_ENV),$(if $(filter C2,$(1)),$(REVC_ENV),$(if $(filter A2,$(1)),,\
	$(if $(filter A4 B4 C4 A5 B5 C5,$(1)),$(call overflow_env,$(call revision_tag,$(1)),),$(call power_env,$(call revision_tag,$(1)))))))
revision_constraints = $(if $(filter A4 B4 C4 A5 B5 C5,$(1)),constraints/$(call revision_tag,$(1)),\
	$(if $(filter B2 B3,$(1)),constraints/revb,$(if $(filter C2 C3,$(1)),constraints/revc,constraints)))
revision_views = $(foreach level,$(LEVELS),$(call revision_build,$(1))/$(level)/abstract/views.sha)

# The top's views come from its routed layout and the partitions' views of the same revision,
# each corner in a session of its own. The SoC times the top at SS and FF only.
build/kopje_vxp/abstract/inputs.sha: $(ABSTRACTS)
$(REVB)/kopje_vxp/abstract/inputs.sha: $(REVB_ABSTRACTS)
$(REVC)/kopje_vxp/abstract/inputs.sha: $(REVC_ABSTRACTS)

# Run these sessions on the check thread count, even with THREADS on the command line. The
# variable is private, so that the layout stages below keep the command line that their stamps
# hold.
build/kopje_vxp/abstract/views.sha $(REVB)/kopje_vxp/abstract/views.sha \
		$(REVC)/kopje_vxp/abstract/views.sha: \
	private override THREADS = $(CHECK_THREADS)

build/kopje_vxp/abstract/views.sha: build/kopje_vxp/abstract/inputs.sha
	@echo "layout: abstract of kopje_vxp"
	LEVEL=kopje_vxp CORNER=ss $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(@D)/ss.log | $(HANDOFF_PROGRESS)
	LEVEL=kopje_vxp CORNER=ff $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(@D)/ff.log | $(HANDOFF_PROGRESS)
	cd $(@D) && sha256sum kopje_vxp.lef ss.lib ff.lib > views.sha

$(REVB)/kopje_vxp/abstract/views.sha: $(REVB)/kopje_vxp/abstract/inputs.sha
	@echo "layout: abstract of kopje_vxp for revision B"
	$(REVB_ENV) LEVEL=kopje_vxp CORNER=ss $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(@D)/ss.log | $(HANDOFF_PROGRESS)
	$(REVB_ENV) LEVEL=kopje_vxp CORNER=ff $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(@D)/ff.log | $(HANDOFF_PROGRESS)
	cd $(@D) && sha256sum kopje_vxp.lef ss.lib ff.lib > views.sha

$(REVC)/kopje_vxp/abstract/views.sha: $(REVC)/kopje_vxp/abstract/inputs.sha
	@echo "layout: abstract of kopje_vxp for revision C"
	$(REVC_ENV) LEVEL=kopje_vxp CORNER=ss $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(@D)/ss.log | $(HANDOFF_PROGRESS)
	$(REVC_ENV) LEVEL=kopje_vxp CORNER=ff $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(@D)/ff.log | $(HANDOFF_PROGRESS)
	cd $(@D) && sha256sum kopje_vxp.lef ss.lib ff.lib > views.sha

# Hand-off folders of every revision: routed database, GDS, LEF, Liberty, netlist, SPEF and the
# standalone SDC of every level. The views are then read back and timed.
.PHONY: handoff handoff-sdc handoff-check handoff-check-sdc handoff-check-lef handoff-check-model handoff-check-die-shapes
handoff: all revb revc $(DELIVERED) $(foreach revision,$(HANDOFF_REVISIONS),$(call revision_views,$(revision)))
	@$(foreach revision,$(HANDOFF_REVISIONS),source=$(call revision_build,$(revision)); revision=$(revision); \
	  for level in $(LEVELS); do \
	    folder=$(HANDOFF)/rev$$revision/$$level; \
	    rm -rf $$folder; \
	    mkdir -p $$folder; \
	    for kind in odb def gds v; do cp $$source/$$level/final.$$kind $$folder/$$level.$$kind; done; \
	    for corner in ss ff; do cp $$source/$$level/final.spef $$folder/$$level.$$corner.spef; done; \
	    cp $$source/$$level/abstract/$$level.lef $$folder/; \
	    corners=$$([ $$level = kopje_vxp ] && echo "ss ff" || echo "ss tt ff"); \
	    for corner in $$corners; do cp $$source/$$level/abstract/$$corner.lib $$folder/$$level.$$corner.lib; done; \
	    echo "handoff: revision $$revision, $$level"; \
	  done;)
	$(MAKE) handoff-sdc
	$(MAKE) handoff-check

handoff-sdc handoff-check handoff-check-sdc handoff-check-lef handoff-check-model: override THREADS = $(CHECK_THREADS)

# settings of a revision's sessions
handoff_env = $(call revision_env,$(1)) CHECK_DIR=$(call revision_build,$(1))/checks HANDOFF_DIR=$(HANDOFF)/rev$(1)
handoff_flat = $(call revision_build,$(1))/checks/flat
handoff_logs = $(HANDOFF)/rev$(1)/checks/logs

# One standalone SDC session: revision, level, mode, corner and step
define handoff_sdc_session
	@mkdir -p $(call handoff_logs,$(1))
	$(call handoff_env,$(1)) LEVEL=$(2) MODE=$(3) CORNER=$(4) STEP=$(5) $(PNR_RUN) scripts/handoff_sdc.tcl 2>&1 \
		| tee $(call handoff_logs,$(1))/sdc_$(2)_$(3)_$(4)_$(5).log | $(HANDOFF_PROGRESS)

endef
handoff_sdc_sessions = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_session,$(revision),$(level),$(mode),$(corner),$(1))))))

# Write the standalone SDC of every level, mode and corner from the final layout. The top is
# read flat, so the parasitics of every level are written first.
handoff-sdc:
	$(foreach revision,$(HANDOFF_REVISIONS),$(call revision_env,$(revision)) $(MAKE) check-parasitics \
	  CHECK_DIR=$(call revision_build,$(revision))/checks || exit 1;)
	$(call handoff_sdc_sessions,write)

# Read each view back: the standalone SDC against the project's constraints, the top's LEF in a
# scratch floorplan, the top's models against flat timing, the top from the partitions' views, and
# the die shapes of every level
# The sessions run one after the other, because the flat check writes the parasitics that the
# top's SDC sessions read.
handoff-check:
	$(MAKE) handoff-check-model
	$(MAKE) handoff-check-sdc
	$(MAKE) handoff-check-lef
	$(foreach revision,$(HANDOFF_REVISIONS),for corner in ss ff; do \
	  HANDOFF_DIR=$(HANDOFF)/rev$(revision) CORNER=$$corner FLAT_FIGURES=$(call handoff_flat,$(revision))/func_$$corner/figures.txt \
	    $(PNR_RUN) scripts/model_timing.tcl 2>&1 | tee $(HANDOFF)/rev$(revision)/model_$$corner.log \
	    | $(HANDOFF_PROGRESS) || exit 1; \
	done;)
	$(MAKE) handoff-check-die-shapes

handoff-check-sdc:
	$(call handoff_sdc_sessions,read)

handoff-check-lef:
	$(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_lef_session,$(revision)))

define handoff_lef_session
	@mkdir -p $(call handoff_logs,$(1))
	HANDOFF_DIR=$(HANDOFF)/rev$(1) TOP_LEF=$(HANDOFF)/rev$(1)/kopje_vxp/kopje_vxp.lef $(PNR_RUN) scripts/handoff_lef.tcl 2>&1 \
		| tee $(call handoff_logs,$(1))/lef.log | $(HANDOFF_PROGRESS)

endef

# The top's models against flat timing of the same paths, whose port figures come from the
# functional sessions of the flat check
handoff-check-model:
	$(foreach revision,$(HANDOFF_REVISIONS),$(call revision_env,$(revision)) $(MAKE) check-flat \
	  CHECK_DIR=$(call revision_build,$(revision))/checks || exit 1;)
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,ss ff,$(call handoff_model_session,$(revision),$(corner))))

define handoff_model_session
	@mkdir -p $(call handoff_logs,$(1))
	HANDOFF_DIR=$(HANDOFF)/rev$(1) CORNER=$(2) \
		PROJECT_SDC=$(call revision_constraints,$(1))/kopje_vxp.func.sdc \
		FLAT_FIGURES=$(call handoff_flat,$(1))/func_$(2)/figures.txt $(PNR_RUN) scripts/handoff_model.tcl 2>&1 \
		| tee $(call handoff_logs,$(1))/model_$(2).log | $(HANDOFF_PROGRESS)

endef

# Every shape of each level's hand-off GDS and LEF within its die. Each level is checked, and the
# target fails if any shape stands outside.
handoff-check-die-shapes:
	status=0; \
	$(foreach revision,$(HANDOFF_REVISIONS),for level in $(LEVELS); do \
	  folder=$(HANDOFF)/rev$(revision)/$$level; \
	  echo "handoff: die shapes of revision $(revision), $$level"; \
	  $(KLAYOUT_PYTHON) scripts/check_die_shapes.py --def $$folder/$$level.def --gds $$folder/$$level.gds \
	    --lef $$folder/$$level.lef --macro $$level || status=1; \
	done;) \
	exit $$status
