# Kopje-VXP build

include tools/tools.mk
-include tools/synth.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

LEVELS := vxp_bank vxp_keysort kopje_vxp
PARTITIONS := vxp_bank vxp_keysort
STAMP := python3 scripts/stamp.py
PROGRESS := { grep --line-buffered -E '^(constraints|floorplan|scan|grid|macros|supplies|size|place|abstract|Error):' || true; }
ABSTRACTS := $(foreach p,$(PARTITIONS),build/$p/abstract/views.sha)

.PHONY: FORCE all pictures check-floorplan ci-place
.DEFAULT_GOAL := all
all: $(addprefix place-,$(LEVELS))

# stage targets
floorplan-%: build/%/floorplan/floorplan.odb ;
scan-%: build/%/scan/scan.odb ;
grid-%: build/%/grid/grid.odb ;
place-%: build/%/place/place.odb ;
abstract-%: build/%/abstract/views.sha ;

# Each stamp holds the hash of a stage's inputs, script and settings, and changes only with them.
build/%/floorplan/inputs.sha: build/%/synth/netlist.v constraints/%.func.sdc flow/floorplan.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/scan/inputs.sha: build/%/floorplan/floorplan.odb flow/scan.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/grid/inputs.sha: build/%/scan/scan.odb flow/grid.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/place/inputs.sha: build/%/grid/grid.odb constraints/%.func.sdc flow/place.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

build/%/abstract/inputs.sha: build/%/place/place.odb constraints/%.func.sdc flow/abstract.tcl flow/config.tcl flow/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --word "$(PNR_RUN)"

# The top reads the partition abstracts and places its stream pins from a list.
build/kopje_vxp/floorplan/inputs.sha: flow/stream_pins.txt $(ABSTRACTS)
build/kopje_vxp/place/inputs.sha: $(ABSTRACTS)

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

# Each timing view is written in a session of its own corner, and the LEF beside the first.
# The hashes of the views stand for them, so that the top follows their content.
build/%/abstract/views.sha: build/%/abstract/inputs.sha
	@echo "layout: abstract of $*"
	LEVEL=$* CORNER=ss $(PNR_RUN) flow/abstract.tcl 2>&1 | tee build/$*/abstract/ss.log | $(PROGRESS)
	LEVEL=$* CORNER=ff $(PNR_RUN) flow/abstract.tcl 2>&1 | tee build/$*/abstract/ff.log | $(PROGRESS)
	cd build/$*/abstract && sha256sum $*.lef ss.lib ff.lib > views.sha

build/%/floorplan/floorplan.def: build/%/floorplan/floorplan.odb ;
build/%/place/place.def: build/%/place/place.odb ;

# layout pictures
pictures: $(foreach l,$(LEVELS),runs/img/$l.png)

runs/img/%.png: build/%/place/place.def flow/picture.tcl
	@echo "picture: $*"
	LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
		> build/$*/place/picture.log 2>&1

# floorplan and scan checks
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

check-floorplan-%: build/%/floorplan/floorplan.def build/%/place/place.def
	python3 scripts/check_floorplan.py $*

# continuous integration: the bank through placement
ci-place: synth-vxp_bank place-vxp_bank check-floorplan-vxp_bank

FORCE:
