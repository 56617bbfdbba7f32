# A4, B4 and C4: the overflow mark as a functional ECO on the routed layouts of A3, B3 and C3. A5,
# B5 and C5: the overflow mark and the commit and reset mends on A3, B2 and C2, in one ECO stage.

# The RTL with the mark alone, which synthesis reads
OVERFLOW_ROOT := build/overflow
OVERFLOW_RTL := $(OVERFLOW_ROOT)/rtl/patched

$(OVERFLOW_RTL): $(shell find rtl -type f) eco/overflow/rtl.patch
	rm -rf $(OVERFLOW_ROOT)/rtl
	mkdir -p $(OVERFLOW_ROOT)
	cp -r rtl $(OVERFLOW_ROOT)/rtl
	patch -d $(OVERFLOW_ROOT) -p1 < eco/overflow/rtl.patch
	touch $@

# The sign-off's copy of RTL, bench and model: the RTL gets the assertion patches of eco/rtl as well,
# like the delivered revisions' sign-off. The patched bench reads the generated cases in
# eco/overflow/cases from the project's root.
OVERFLOW_SOURCE := $(OVERFLOW_ROOT)/source/patched
OVERFLOW_PATCHES := $(sort $(wildcard eco/rtl/*.patch)) eco/overflow/rtl.patch eco/overflow/model.patch \
	eco/overflow/tb.patch

$(OVERFLOW_SOURCE): $(shell find rtl tb model -type f) $(OVERFLOW_PATCHES)
	rm -rf $(OVERFLOW_ROOT)/source
	mkdir -p $(OVERFLOW_ROOT)/source
	cp -r rtl tb model $(OVERFLOW_ROOT)/source/
	for patch in $(OVERFLOW_PATCHES); do patch -d $(OVERFLOW_ROOT)/source -p1 < $$patch || exit 1; done
	touch $@

.PHONY: overflow-source
overflow-source: $(OVERFLOW_RTL) $(OVERFLOW_SOURCE)

# The RTL, bench and model with the commit and reset mends as well, for the top of A5, B5 and C5
COMMIT_RESET_ROOT := build/commit_reset
COMMIT_RESET_RTL := $(COMMIT_RESET_ROOT)/rtl/patched
COMMIT_RESET_SOURCE := $(COMMIT_RESET_ROOT)/source/patched
COMMIT_RESET_PATCHES := $(OVERFLOW_PATCHES) eco/commit_reset/rtl.patch eco/commit_reset/tb.patch

$(COMMIT_RESET_RTL): $(shell find rtl -type f) eco/overflow/rtl.patch eco/commit_reset/rtl.patch
	rm -rf $(COMMIT_RESET_ROOT)/rtl
	mkdir -p $(COMMIT_RESET_ROOT)
	cp -r rtl $(COMMIT_RESET_ROOT)/rtl
	for patch in eco/overflow/rtl.patch eco/commit_reset/rtl.patch; do \
	  patch -d $(COMMIT_RESET_ROOT) -p1 < $$patch || exit 1; \
	done
	touch $@

$(COMMIT_RESET_SOURCE): $(shell find rtl tb model -type f) $(COMMIT_RESET_PATCHES)
	rm -rf $(COMMIT_RESET_ROOT)/source
	mkdir -p $(COMMIT_RESET_ROOT)/source
	cp -r rtl tb model $(COMMIT_RESET_ROOT)/source/
	for patch in $(COMMIT_RESET_PATCHES); do patch -d $(COMMIT_RESET_ROOT)/source -p1 < $$patch || exit 1; done
	touch $@

.PHONY: commit-reset-source
commit-reset-source: $(COMMIT_RESET_RTL) $(COMMIT_RESET_SOURCE)

# The ECO stage on each changed level, the bank and the top. The key-and-sort partition stays the
# start's, and its folder in each revision links to the start's.
OVERFLOW_REVISIONS := a4 b4 c4 a5 b5 c5
MEND_REVISIONS := a5 b5 c5
OVERFLOW_LEVELS := vxp_bank kopje_vxp
OVERFLOW_PROGRESS := { grep --line-buffered -E '^(eco|abstract|gds|Error):' || true; }
# The bank's new pin, on a free M5 track of its drain edge beside drn_data[52]
OVERFLOW_PIN := M5 48780 - drn_data[52]

reset_sources = $(1)/rtl/vxp_pkg.sv \
	$(filter-out $(1)/rtl/vxp_pkg.sv,$(patsubst rtl/%,$(1)/rtl/%,$(wildcard rtl/*.sv))) \
	rtl/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/reset_x_tb.sv
OVERFLOW_RESET_SOURCES := $(call reset_sources,$(OVERFLOW_ROOT))

overflow_start = $(or $(if $(filter b4,$(1)),b3),$(if $(filter c4,$(1)),c3),$(if $(filter b5,$(1)),revb),\
	$(if $(filter c5,$(1)),revc),a3)
# B5 takes C2's key-and-sort partition, the timing ECO on A2's that closes at the faster clock, so
# that the partition of revision B is a judged ECO of A2's and not A2's own layout unchanged.
overflow_keysort = $(if $(filter b5,$(1)),revc,$(call overflow_start,$(1)))
# The top of A5, B5 and C5 is judged against the RTL with the mends, its bank against the mark's.
overflow_root = $(if $(and $(filter $(MEND_REVISIONS),$(1)),$(filter kopje_vxp,$(2))),$(COMMIT_RESET_ROOT),$(OVERFLOW_ROOT))
# Each revision's constraint folder links the top's and the key-and-sort partition's files of its start.
overflow_constraints = constraints/$(1)
overflow_env = VT_TAGS="L SL R" BUILD_ROOT=build/$(1) START_ROOT=build/$(call overflow_start,$(1)) \
	CONSTRAINT_DIR=$(call overflow_constraints,$(1),$(2)) ECO_PIN="$(OVERFLOW_PIN)"

define overflow_revision
.PHONY: $(1) checks-$(1) flush-final-$(1) $(addprefix eco-$(1)-,$(OVERFLOW_LEVELS)) \
	$(addprefix gds-$(1)-,$(LEVELS)) $(addprefix signoff-$(1)-,$(OVERFLOW_LEVELS))
$(1): $(addprefix gds-$(1)-,$(LEVELS))
$(addprefix eco-$(1)-,$(OVERFLOW_LEVELS)): eco-$(1)-%: build/$(1)/%/final.odb ;
$(addprefix gds-$(1)-,$(LEVELS)): gds-$(1)-%: build/$(1)/%/final.gds ;

build/$(1)/vxp_keysort/final.gds: build/$(call overflow_keysort,$(1))/vxp_keysort/final.gds build/vxp_keysort/place/scan_chains.txt
	rm -rf build/$(1)/vxp_keysort
	mkdir -p build/$(1)/vxp_keysort/place
	for file in final.odb final.def final.v final.spef final.gds abstract; do \
	  ln -sfn ../../$(call overflow_keysort,$(1))/vxp_keysort/$$$$file build/$(1)/vxp_keysort/$$$$file; \
	done
	ln -sfn ../../../vxp_keysort/place/scan_chains.txt build/$(1)/vxp_keysort/place/scan_chains.txt

build/$(1)/vxp_keysort/final.odb build/$(1)/vxp_keysort/abstract/views.sha: build/$(1)/vxp_keysort/final.gds ;

# the patch, from the resynthesized netlist against the start's
build/$(1)/%/eco/patch.tcl: build/overflow/%/synth/netlist.v build/$(call overflow_start,$(1))/%/final.v scripts/eco_patch.py
	@mkdir -p $$(@D)
	python3 scripts/eco_patch.py --synth $$< --start build/$(call overflow_start,$(1))/$$*/final.v --out $$@ \
		> $$(@D)/patch.log
	tail -n 4 $$(@D)/patch.log

ifneq ($(filter $(1),$(MEND_REVISIONS)),)
# the top's patch with the commit and reset mends after the mark
build/$(1)/kopje_vxp/eco/patch.tcl: build/overflow/kopje_vxp/synth/netlist.v build/$(call overflow_start,$(1))/kopje_vxp/final.v \
		scripts/eco_patch.py scripts/mend_patch.py $(COMMIT_RESET_ROOT)/kopje_vxp/synth/netlist.v
	@mkdir -p $$(@D)
	python3 scripts/eco_patch.py --synth $$< --start build/$(call overflow_start,$(1))/kopje_vxp/final.v \
		--out $$(@D)/mark.tcl > $$(@D)/patch.log
	tail -n 4 $$(@D)/patch.log
	python3 scripts/mend_patch.py --start build/$(call overflow_start,$(1))/kopje_vxp/final.v \
		--synth $(COMMIT_RESET_ROOT)/kopje_vxp/synth/netlist.v --out $$(@D)/mend.tcl > $$(@D)/mend.log
	tail -n 4 $$(@D)/mend.log
	cat $$(@D)/mark.tcl $$(@D)/mend.tcl > $$@
endif

build/$(1)/%/eco/inputs.sha: build/$(1)/%/eco/patch.tcl build/$(call overflow_start,$(1))/%/final.odb \
		build/$(call overflow_start,$(1))/%/final.def flow/overflow.tcl flow/config.tcl flow/%.tcl FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) --word "$$(PNR_RUN)" --word "$(OVERFLOW_PIN)"
build/$(1)/kopje_vxp/eco/inputs.sha: build/$(1)/vxp_bank/abstract/views.sha build/$(1)/vxp_keysort/final.gds

build/$(1)/vxp_bank/final.odb: build/$(1)/vxp_bank/eco/inputs.sha
	@echo "layout: overflow mark on vxp_bank in $(1)"
	$(call overflow_env,$(1),vxp_bank) LEVEL=vxp_bank $$(PNR_RUN) flow/overflow.tcl 2>&1 \
		| tee build/$(1)/vxp_bank/eco/eco.log | $$(OVERFLOW_PROGRESS)
build/$(1)/kopje_vxp/final.odb: build/$(1)/kopje_vxp/eco/inputs.sha
	@echo "layout: overflow mark on kopje_vxp in $(1)"
	$(call overflow_env,$(1),kopje_vxp) LEVEL=kopje_vxp $$(PNR_RUN) flow/overflow.tcl 2>&1 \
		| tee build/$(1)/kopje_vxp/eco/eco.log | $$(OVERFLOW_PROGRESS)

build/$(1)/%/final.def: build/$(1)/%/final.odb ;
build/$(1)/%/final.v: build/$(1)/%/final.odb ;
build/$(1)/%/final.spef: build/$(1)/%/final.odb ;

# chains with the new registers
build/$(1)/%/place/scan_chains.txt: build/$(1)/%/final.odb build/%/place/scan_chains.txt scripts/eco_chains.py
	@mkdir -p $$(@D)
	python3 scripts/eco_chains.py --start build/$$*/place/scan_chains.txt \
		--inserts build/$(1)/$$*/eco/chain_inserts.txt --out $$@

# the bank's views, each corner in a session of its own
build/$(1)/vxp_bank/abstract/inputs.sha: build/$(1)/vxp_bank/final.odb build/$(1)/vxp_bank/final.spef \
		constraints/$(1)/vxp_bank.func.sdc flow/abstract.tcl flow/config.tcl flow/vxp_bank.tcl FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) --word "$$(PNR_RUN)"
build/$(1)/kopje_vxp/abstract/inputs.sha: build/$(1)/kopje_vxp/final.odb build/$(1)/kopje_vxp/final.spef \
		$(call overflow_constraints,$(1),kopje_vxp)/kopje_vxp.func.sdc flow/abstract.tcl flow/config.tcl \
		flow/kopje_vxp.tcl build/$(1)/vxp_bank/abstract/views.sha build/$(1)/vxp_keysort/abstract/views.sha FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) --word "$$(PNR_RUN)"

$(foreach level,$(OVERFLOW_LEVELS),build/$(1)/$(level)/abstract/views.sha): build/$(1)/%/abstract/views.sha: build/$(1)/%/abstract/inputs.sha
	@echo "layout: abstract of $$* in $(1)"
	$$(call overflow_env,$(1),$$*) LEVEL=$$* CORNER=ss $$(PNR_RUN) flow/abstract.tcl 2>&1 | tee $$(@D)/ss.log | $$(OVERFLOW_PROGRESS)
	$$(call overflow_env,$(1),$$*) LEVEL=$$* CORNER=ff $$(PNR_RUN) flow/abstract.tcl 2>&1 | tee $$(@D)/ff.log | $$(OVERFLOW_PROGRESS)
	$$(call overflow_env,$(1),$$*) LEVEL=$$* CORNER=tt $$(PNR_RUN) flow/abstract.tcl 2>&1 | tee $$(@D)/tt.log | $$(OVERFLOW_PROGRESS)
	cd $$(@D) && sha256sum $$*.lef ss.lib ff.lib tt.lib > views.sha

# GDS, the top's with the partitions' layouts of the same revision
build/$(1)/%/gds/inputs.sha: build/$(1)/%/final.def flow/gds.py FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) --word "$$(KLAYOUT_PYTHON)" --word "$$(PLATFORM_DIR)"
build/$(1)/kopje_vxp/gds/inputs.sha: build/$(1)/vxp_bank/final.gds build/$(1)/vxp_bank/abstract/views.sha \
	build/$(1)/vxp_keysort/final.gds

$(foreach level,$(OVERFLOW_LEVELS),build/$(1)/$(level)/final.gds): build/$(1)/%/final.gds: build/$(1)/%/gds/inputs.sha
	@echo "layout: GDS of $$* in $(1)"
	$$(KLAYOUT_PYTHON) flow/gds.py --def build/$(1)/$$*/final.def --out $$@ \
		--tech $$(PLATFORM_DIR)/KLayout/asap7.lyt --black-box fakeram_256x128 \
		$$(addprefix --lef ,$$(POWER_LAYOUT_LEFS) $$(if $$(filter kopje_vxp,$$*),$(foreach p,$(PARTITIONS),build/$(1)/$(p)/abstract/$(p).lef))) \
		$$(addprefix --gds ,$$(if $$(filter kopje_vxp,$$*),$(foreach p,$(PARTITIONS),build/$(1)/$(p)/final.gds)) $$(POWER_LAYOUT_GDS)) \
		2>&1 | tee build/$(1)/$$*/gds/gds.log | $$(OVERFLOW_PROGRESS)

# scan flush of the final netlists, against the chain lists with the new registers
flush-final-$(1): $(addprefix flush-final-$(1)-,$(SCAN_LEVELS))
$(addprefix flush-final-$(1)-,$(SCAN_LEVELS)): flush-final-$(1)-%: build/$(1)/%/flush/final/passed

build/$(1)/kopje_vxp/flush/final/passed: $(foreach p,$(PARTITIONS),build/$(1)/$(p)/final.odb build/$(1)/$(p)/place/scan_chains.txt)
build/$(1)/vxp_keysort/place/scan_chains.txt: build/$(1)/vxp_keysort/final.gds ;

build/$(1)/%/flush/final/passed: build/$(1)/%/final.odb build/$(1)/%/place/scan_chains.txt scripts/scan_flush.py \
		rtl/models/fakeram_256x128.sv
	@echo "flush: scan chains of $$* in the $(1) netlist"
	python3 scripts/scan_flush.py $$* --stage final --build build/$(1) --chains-build build/$(1) \
		--simulator "$$(call SIM_BENCH,$$(SCAN_THREADS))"
	mkdir -p $$(@D)
	touch $$@

# slack of the paths through the new cells, each mode and corner in a session of its own
.PHONY: eco-paths-$(1)
eco-paths-$(1): $(foreach level,$(OVERFLOW_LEVELS),$(foreach session,$(FLAT_SESSIONS),eco-paths-$(1)-$(level)-$(session)))
$(foreach level,$(OVERFLOW_LEVELS),$(foreach session,$(FLAT_SESSIONS),eco-paths-$(1)-$(level)-$(session))): eco-paths-$(1)-%: $(1)
	level=$$$$(echo $$* | cut -d- -f1); session=$$$$(echo $$* | cut -d- -f2); \
	VT_TAGS="L SL R" BUILD_ROOT=build/$(1) CONSTRAINT_DIR=constraints/$(1) LEVEL=$$$$level MODE=$$$${session%_*} \
		CORNER=$$$${session#*_} $$(PNR_RUN) scripts/eco_paths.tcl 2>&1 \
		| tee build/$(1)/$$$$level/eco/paths_$$$$session.log | { grep --line-buffered -E '^(eco_paths|Error):' || true; }

# the project's own checks, with the reset check on the RTL with the mark
checks-$(1): $(1) $(call overflow_root,$(1),kopje_vxp)/rtl/patched
	VT_TAGS="L SL R" BUILD_ROOT=build/$(1) CONSTRAINT_DIR=$(call overflow_constraints,$(1),kopje_vxp) \
		$$(MAKE) -k checks CHECK_DIR=build/$(1)/checks LEVEL_BUILD=build/$(1) \
		RESET_SOURCES="$(call reset_sources,$(call overflow_root,$(1),kopje_vxp))"

# whole sign-off of a changed level
signoff-$(1)-vxp_bank: gds-$(1)-vxp_bank $(call overflow_root,$(1),vxp_bank)/source/patched \
		$(call overflow_root,$(1),vxp_bank)/vxp_bank/synth/netlist.v
	signoff run signoff/vxp_bank.$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out build/signoff/vxp_bank-$(1)
signoff-$(1)-kopje_vxp: gds-$(1)-kopje_vxp $(call overflow_root,$(1),kopje_vxp)/source/patched \
		$(call overflow_root,$(1),kopje_vxp)/kopje_vxp/synth/netlist.v
	signoff run signoff/kopje_vxp.$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out build/signoff/kopje_vxp-$(1)
endef
$(foreach revision,$(OVERFLOW_REVISIONS),$(eval $(call overflow_revision,$(revision))))

.PHONY: signoff-b5-vxp_keysort
# whole sign-off of B5's key-and-sort partition, C2's at revision B's clock
signoff-b5-vxp_keysort: gds-b5-vxp_keysort $(PATCHED_SOURCE)
	signoff run signoff/vxp_keysort.b5.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/vxp_keysort-b5

# Picture of the new cells of A4 on the A3 bank and top
.PHONY: overflow-picture
overflow-picture: runs/img/eco_overflow_a4.png
runs/img/eco_overflow_a4.png: build/a4/vxp_bank/final.def build/a4/kopje_vxp/final.def scripts/eco_picture.py scripts/vt_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py \
		--level "bank A4=build/a3/vxp_bank/final.def:build/a4/vxp_bank/final.def" \
		--level "top A4=build/a3/kopje_vxp/final.def:build/a4/kopje_vxp/final.def" \
		$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(POWER_LAYOUT_LEFS))) \
		--lef build/a4/vxp_bank/abstract/vxp_bank.lef --lef build/a4/vxp_keysort/abstract/vxp_keysort.lef --out $@

# Picture of the new cells of B5 on the B2 bank and top: the overflow mark and the commit and reset
# mends
.PHONY: commit-reset-picture
commit-reset-picture: runs/img/eco_commit_reset_b5.png
runs/img/eco_commit_reset_b5.png: build/b5/vxp_bank/final.def build/b5/kopje_vxp/final.def scripts/eco_picture.py scripts/vt_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py \
		--level "bank B5=build/revb/vxp_bank/final.def:build/b5/vxp_bank/final.def" \
		--level "top B5=build/revb/kopje_vxp/final.def:build/b5/kopje_vxp/final.def" \
		$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(POWER_LAYOUT_LEFS))) \
		--lef build/b5/vxp_bank/abstract/vxp_bank.lef --lef build/b5/vxp_keysort/abstract/vxp_keysort.lef --out $@

# Before-and-after tables of the record, from the sign-off runs and own checks of the build
.PHONY: overflow-table
overflow-table:
	python3 scripts/eco_table.py --pair a3=a4 --pair b3=b4 --pair c3=c4 \
		--runs "$(OVERFLOW_TABLE_RUNS)" --out runs/eco_overflow_table.rst
OVERFLOW_TABLE_RUNS ?= the whole sign-off runs and own checks of this build
