# Scan chain flush

SCAN_LEVELS := vxp_bank vxp_keysort kopje_vxp
SCAN_THREADS ?= 4

.PHONY: flush flush-final $(addprefix flush-,$(SCAN_LEVELS)) $(addprefix flush-final-,$(SCAN_LEVELS))
flush: $(addprefix flush-,$(SCAN_LEVELS))
flush-final: $(addprefix flush-final-,$(SCAN_LEVELS))
$(addprefix flush-,$(SCAN_LEVELS)): flush-%: build/%/flush/passed
$(addprefix flush-final-,$(SCAN_LEVELS)): flush-final-%: build/%/flush/final/passed

# The chains are stitched inside the placement stage, so the stitch script counts as its input.
$(foreach level,$(SCAN_LEVELS),build/$(level)/place/inputs.sha): flow/stitch.tcl

build/%/place/place.v: build/%/place/place.odb ;
build/%/place/scan_chains.txt: build/%/place/place.odb ;

# The top's flush runs through the partitions' chains as well.
build/kopje_vxp/flush/passed: $(foreach partition,vxp_bank vxp_keysort,\
	build/$(partition)/place/place.v build/$(partition)/place/scan_chains.txt)
build/kopje_vxp/flush/final/passed: $(foreach partition,vxp_bank vxp_keysort,\
	build/$(partition)/final.odb build/$(partition)/place/scan_chains.txt)

# flush of the placed netlist
build/%/flush/passed: build/%/place/place.v build/%/place/scan_chains.txt scripts/scan_flush.py \
		rtl/models/fakeram_256x128.sv
	@echo "flush: scan chains of $* at placement"
	python3 scripts/scan_flush.py $* --simulator "$(call SIM_BENCH,$(SCAN_THREADS))"
	touch $@

# flush of the final netlist, which the last layout stage writes beside its database
build/%/flush/final/passed: build/%/final.odb build/%/place/scan_chains.txt scripts/scan_flush.py \
		rtl/models/fakeram_256x128.sv
	@echo "flush: scan chains of $* in the final netlist"
	python3 scripts/scan_flush.py $* --stage final --simulator "$(call SIM_BENCH,$(SCAN_THREADS))"
	touch $@
