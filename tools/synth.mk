# Synthesis and equivalence targets

SYNTH_THREADS ?= 4
SYNTH_LEVELS := kopje_vxp vxp_bank vxp_keysort
RTL_SOURCES := $(wildcard rtl/*.sv)
ASAP7_LIB_DIR ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lib/NLDM

# build the netlist of each level
build/%/synth/netlist.v: tools/synth.tcl constraints/%.func.sdc $(RTL_SOURCES)
	THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $* $(@D)

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))
synth: $(addprefix synth-,$(SYNTH_LEVELS))
synth-kopje_vxp: build/kopje_vxp/synth/netlist.v
synth-vxp_bank: build/vxp_bank/synth/netlist.v

# The key-and-sort partition at another batch width is built beside the sign-off netlist, for the
# cell count alone: make synth-vxp_keysort SORT_W=8
SORT_W ?=
ifeq ($(SORT_W),)
synth-vxp_keysort: build/vxp_keysort/synth/netlist.v
else
synth-vxp_keysort: build/vxp_keysort/synth-sort$(SORT_W)/netlist.v
endif

build/vxp_keysort/synth-sort%/netlist.v: tools/synth.tcl constraints/vxp_keysort.func.sdc $(RTL_SOURCES)
	THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl vxp_keysort $(@D) SORT_W=$*

# Equivalence of a netlist with the RTL, at any level. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs in in/. The rule fills in
# the % of the default netlist with the level.
EQUIV_NETLIST ?= build/%/synth/netlist.v
EQUIV_HINTS ?= build/$*/synth/stages
EQUIV_DIR ?= build/$*/equiv
EQUIV_LIBS := SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 \
	INVBUF_LVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 \
	OA_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122

# partitions as boxes at the top
EQUIV_BOXES_kopje_vxp := --blackbox vxp_bank --blackbox vxp_keysort

.PHONY: $(addprefix equiv-,$(SYNTH_LEVELS))
$(addprefix equiv-,$(SYNTH_LEVELS)): equiv-%: $(EQUIV_NETLIST) tools/equiv_%.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib $(EQUIV_DIR)/in/stages
	@echo "equiv: libraries"
	for name in $(EQUIV_LIBS); do gzip -dc $(ASAP7_LIB_DIR)/asap7sc7p5t_$$name.lib.gz > $(EQUIV_DIR)/in/lib/$$name.lib; done
	cp $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(EQUIV_DIR)/in/lib/SEQ_LVT_SS_nldm_220123.lib
	cp $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(EQUIV_DIR)/in/lib/SEQ_SLVT_SS_nldm_220123.lib
	cp $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(EQUIV_DIR)/in/lib/
	@echo "equiv: reference of $* from the RTL"
	$(SYNTH) ref --top $* --lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		--lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(EQUIV_BOXES_$*) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
		rtl/vxp_pkg.sv $(filter-out rtl/vxp_pkg.sv,$(RTL_SOURCES))
	@echo "equiv: netlist $< without its chain outputs"
	python3 tools/strip_ports.py --top $* --port scan_out $< $(EQUIV_DIR)/in/net.v
	if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS)/. $(EQUIV_DIR)/in/stages/; fi
	@echo "equiv: proving $*"
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config $(CURDIR)/tools/equiv_$*.yaml

# Equivalence of the top's layout netlist in two links, because the RTL proof cannot pair the
# clock gates that the clock tree copies: the RTL against the synthesized netlist (the job of
# equiv-LEVEL), then the synthesized netlist against EQUIV_NETLIST, register by register. The
# layout netlist only counts as proved when both links exit 0.
EQUIV_CHAIN_LEVELS := kopje_vxp
EQUIV_CHAIN_DIR ?= build/$*/equiv-chain

.PHONY: $(addprefix equiv-chain-,$(EQUIV_CHAIN_LEVELS))
$(addprefix equiv-chain-,$(EQUIV_CHAIN_LEVELS)): equiv-chain-%: $(EQUIV_NETLIST) build/%/synth/netlist.v tools/equiv_%.yaml tools/equiv_chain_%.yaml
	@test "$<" != "build/$*/synth/netlist.v" || { echo "equiv-chain: give the layout netlist as EQUIV_NETLIST"; exit 1; }
	@echo "equiv-chain: link 1, RTL against build/$*/synth/netlist.v"
	$(MAKE) --no-print-directory equiv-$* EQUIV_NETLIST=build/$*/synth/netlist.v EQUIV_DIR=$(EQUIV_CHAIN_DIR)/synth
	@echo "equiv-chain: link 2, build/$*/synth/netlist.v against $<"
	rm -rf $(EQUIV_CHAIN_DIR)/layout
	mkdir -p $(EQUIV_CHAIN_DIR)/layout/in
	cp -r $(EQUIV_CHAIN_DIR)/synth/in/lib $(EQUIV_CHAIN_DIR)/layout/in/
	cp $(EQUIV_CHAIN_DIR)/synth/in/ref.v.boxes $(EQUIV_CHAIN_DIR)/layout/in/boxes.v
	python3 tools/strip_ports.py --top $* --port scan_out build/$*/synth/netlist.v $(EQUIV_CHAIN_DIR)/layout/in/gold.v
	python3 tools/strip_ports.py --top $* --port scan_out $< $(EQUIV_CHAIN_DIR)/layout/in/net.v
	cd $$(realpath $(EQUIV_CHAIN_DIR)/layout) && $(EQUIV) --config $(CURDIR)/tools/equiv_chain_$*.yaml
	@echo "equiv-chain: both links of $* proved"

# Resynthesis of the bank and the top from the RTL with the overflow mark, the reference of the
# functional ECO of A4, B4 and C4. flow/overflow.mk makes the patched copy.
build/overflow/vxp_bank/synth/netlist.v: tools/synth.tcl constraints/a4/vxp_bank.func.sdc build/overflow/rtl/patched
	RTL_DIR=build/overflow/rtl SDC_DIR=constraints/a4 THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl vxp_bank $(@D)

build/overflow/kopje_vxp/synth/netlist.v: tools/synth.tcl constraints/kopje_vxp.func.sdc build/overflow/rtl/patched
	RTL_DIR=build/overflow/rtl THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl kopje_vxp $(@D)

.PHONY: synth-overflow
synth-overflow: build/overflow/vxp_bank/synth/netlist.v build/overflow/kopje_vxp/synth/netlist.v

# Resynthesis of the top from the RTL with the overflow mark and the commit and reset mends, the
# reference of A5, B5 and C5, whose banks take the mark's netlist. flow/overflow.mk makes the
# patched copy.
build/commit_reset/kopje_vxp/synth/netlist.v: tools/synth.tcl constraints/a5/kopje_vxp.func.sdc build/commit_reset/rtl/patched
	RTL_DIR=build/commit_reset/rtl SDC_DIR=constraints/a5 THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl kopje_vxp $(@D)

.PHONY: synth-commit-reset
synth-commit-reset: build/commit_reset/kopje_vxp/synth/netlist.v
