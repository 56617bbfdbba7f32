# Kopje-VXP build

include tools/tools.mk
-include tools/synth.mk
-include tools/sim.mk
-include flow/scan.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

LEVELS := vxp_bank vxp_keysort kopje_vxp
PARTITIONS := vxp_bank vxp_keysort
STAMP := python3 scripts/stamp.py
PROGRESS := { grep --line-buffered -E '^(constraints|floorplan|scan|grid|macros|supplies|size|place|cts|route|finish|abstract|gds|Error):' || true; }
ABSTRACTS := $(foreach p,$(PARTITIONS),build/$p/abstract/views.sha)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: FORCE all pictures routed-pictures check-floorplan ci-place
.DEFAULT_GOAL := all
all: $(addprefix gds-,$(LEVELS))

# stage targets
floorplan-%: build/%/floorplan/floorplan.odb ;
scan-%: build/%/scan/scan.odb ;
grid-%: build/%/grid/grid.odb ;
place-%: build/%/place/place.odb ;
cts-%: build/%/cts/cts.odb ;
route-%: build/%/route/route.odb ;
finish-%: build/%/final.odb ;
gds-%: build/%/final.gds ;
abstract-%: build/%/abstract/views.sha ;

# Each stamp holds the hash of a stage's inputs, script and settings, and changes only with them.
build/%/floorplan/inputs.sha: build/%/synth/netlist.v constraints/%.func.sdc flow/floorplan.tcl flow/config.tcl flow/%.tcl \
		flow/pins/%.pins FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/scan/inputs.sha: build/%/floorplan/floorplan.odb flow/scan.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/grid/inputs.sha: build/%/scan/scan.odb flow/grid.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/place/inputs.sha: build/%/grid/grid.odb constraints/%.func.sdc flow/place.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/cts/inputs.sha: build/%/place/place.odb constraints/%.func.sdc flow/cts.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/route/inputs.sha: build/%/cts/cts.odb constraints/%.func.sdc constraints/%.shift.sdc flow/route.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/finish/inputs.sha: build/%/route/route.odb constraints/%.func.sdc flow/finish.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/gds/inputs.sha: build/%/final.def flow/gds.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(KLAYOUT_PYTHON)" --word "$(PLATFORM_DIR)"

build/%/abstract/inputs.sha: build/%/final.odb build/%/final.spef constraints/%.func.sdc flow/abstract.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

# The top reads the routed partitions' abstracts. Its GDS takes the partitions' own.
build/kopje_vxp/floorplan/inputs.sha: $(ABSTRACTS)
build/kopje_vxp/place/inputs.sha: $(ABSTRACTS)
build/kopje_vxp/cts/inputs.sha: $(ABSTRACTS)
build/kopje_vxp/route/inputs.sha: $(ABSTRACTS)
build/kopje_vxp/finish/inputs.sha: $(ABSTRACTS)
build/kopje_vxp/gds/inputs.sha: $(foreach p,$(PARTITIONS),build/$p/final.gds)

# layout stages
build/%/floorplan/floorplan.odb: build/%/floorplan/inputs.sha
	@echo "layout: floorplan of $*"
	LEVEL=$* $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee build/$*/floorplan/floorplan.log | $(PROGRESS)

build/%/scan/scan.odb: build/%/scan/inputs.sha
	@echo "layout: scan swap of $*"
	LEVEL=$* $(PNR_RUN) flow/scan.tcl 2>&1 | tee build/$*/scan/scan.log | $(PROGRESS)

build/%/grid/grid.odb: build/%/grid/inputs.sha
	@echo "layout: taps and power grid of $*"
	LEVEL=$* $(PNR_RUN) flow/grid.tcl 2>&1 | tee build/$*/grid/grid.log | $(PROGRESS)

build/%/place/place.odb: build/%/place/inputs.sha
	@echo "layout: placement of $*"
	LEVEL=$* $(PNR_RUN) flow/place.tcl 2>&1 | tee build/$*/place/place.log | $(PROGRESS)

build/%/cts/cts.odb: build/%/cts/inputs.sha
	@echo "layout: clock tree of $*"
	LEVEL=$* $(PNR_RUN) flow/cts.tcl 2>&1 | tee build/$*/cts/cts.log | $(PROGRESS)

build/%/route/route.odb: build/%/route/inputs.sha
	@echo "layout: routing of $*"
	LEVEL=$* $(PNR_RUN) flow/route.tcl 2>&1 | tee build/$*/route/route.log | $(PROGRESS)

build/%/final.odb: build/%/finish/inputs.sha
	@echo "layout: fill and final database of $*"
	LEVEL=$* $(PNR_RUN) flow/finish.tcl 2>&1 | tee build/$*/finish/finish.log | $(PROGRESS)

# The GDS takes each cell from the first file that holds it. The SRAM has no layout in the
# platform and stays an empty cell.
CELL_TAGS := L SL
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach t,$(CELL_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$t_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
LAYOUT_GDS = $(foreach t,$(CELL_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$t_220121a.gds)
PARTITION_LEFS = $(foreach p,$(PARTITIONS),build/$p/abstract/$p.lef)
PARTITION_GDS = $(foreach p,$(PARTITIONS),build/$p/final.gds)

build/%/final.gds: build/%/gds/inputs.sha
	@echo "layout: GDS of $*"
	$(KLAYOUT_PYTHON) flow/gds.py --def build/$*/final.def --out $@ \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --black-box fakeram_256x128 \
		$(addprefix --lef ,$(LAYOUT_LEFS) $(if $(filter kopje_vxp,$*),$(PARTITION_LEFS))) \
		$(addprefix --gds ,$(if $(filter kopje_vxp,$*),$(PARTITION_GDS)) $(LAYOUT_GDS)) \
		2>&1 | tee build/$*/gds/gds.log | $(PROGRESS)

# Each timing view is written in a session of its own corner, and the LEF beside the first.
# The hashes of the views stand for them, so that the top follows their content.
build/%/abstract/views.sha: build/%/abstract/inputs.sha
	@echo "layout: abstract of $*"
	LEVEL=$* CORNER=ss $(PNR_RUN) flow/abstract.tcl 2>&1 | tee build/$*/abstract/ss.log | $(PROGRESS)
	LEVEL=$* CORNER=ff $(PNR_RUN) flow/abstract.tcl 2>&1 | tee build/$*/abstract/ff.log | $(PROGRESS)
	LEVEL=$* CORNER=tt $(PNR_RUN) flow/abstract.tcl 2>&1 | tee build/$*/abstract/tt.log | $(PROGRESS)
	cd build/$*/abstract && sha256sum $*.lef ss.lib ff.lib tt.lib > views.sha

build/%/floorplan/floorplan.def: build/%/floorplan/floorplan.odb ;
build/%/place/place.def: build/%/place/place.odb ;
build/%/final.def: build/%/final.odb ;
build/%/final.v: build/%/final.odb ;
build/%/final.spef: build/%/final.odb ;

# layout pictures
pictures: $(foreach l,$(LEVELS),runs/img/$l.png)

runs/img/%.png: build/%/place/place.def flow/picture.tcl
	@echo "picture: $*"
	LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
		> build/$*/place/picture.log 2>&1

# pictures of the routed levels
routed-pictures: $(foreach l,$(LEVELS),runs/img/$l_routed.png)

runs/img/%_routed.png: build/%/final.def flow/routed_picture.tcl
	@echo "picture: $* routed"
	LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/routed_picture.tcl \
		> build/$*/finish/picture.log 2>&1

# floorplan and scan checks
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

check-floorplan-%: build/%/floorplan/floorplan.def build/%/place/place.def
	python3 scripts/check_floorplan.py $*

# continuous integration: the bank through placement
ci-place: synth-vxp_bank place-vxp_bank check-floorplan-vxp_bank

FORCE:

# the project's own checks beside the sign-off
-include flow/checks.mk

# A2, layout revision 2 of revision A, and revisions B2 and C2 built on it
-include flow/a2.mk
-include flow/revb.mk
-include flow/revc.mk

# A3, B3 and C3, power recovery in place on A2, B2 and C2
-include flow/power.mk

# A4, B4 and C4, the overflow mark on A3, B3 and C3, and A5, B5 and C5, the mark and the commit and
# reset mends on A3, B2 and C2
-include flow/overflow.mk

# hand-off views
-include flow/handoff.mk

# continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Whole sign-off of every level of the delivered layouts, A5, B5 and C5, one at a time because a run
# needs up to 36 GB, then the project's own checks on each. The top's run reads the partitions'
# verdicts, so they go first. The key-and-sort partition is delivered as A3's, and as C2's in B5
# and C5, and is signed off under A3's, B5's and C2's configurations. Releases 1.0 to 1.5 are built and signed off at their own
# commits (README).
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
DELIVERED := a5 b5 c5
DELIVERED_KEYSORT := a3 b5 revc
.PHONY: signoff
signoff: all revb revc a3 $(DELIVERED) $(addprefix flush-final-,$(DELIVERED))
	status=0; \
	for revision in $(DELIVERED_KEYSORT); do $(MAKE) signoff-$$revision-vxp_keysort || status=1; done; \
	for revision in $(DELIVERED); do \
	  for level in $(OVERFLOW_LEVELS); do $(MAKE) signoff-$$revision-$$level || status=1; done; \
	done; \
	$(MAKE) power-split POWER_SPLIT_LAYOUTS="$(DELIVERED)" || status=1; \
	for revision in $(DELIVERED); do $(MAKE) -k checks-$$revision || status=1; done; \
	$(MAKE) check-pins || status=1; \
	exit $$status
