# Checks beyond the sign-off

CHECK_DIR ?= build/checks
LEVEL_BUILD ?= build
CHECK_THREADS ?= 3
CHECK_STAGE ?=
CHECK_LEVELS := vxp_bank vxp_keysort kopje_vxp
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
CHECK_PROGRESS := { grep --line-buffered -E '^(parasitics|flat|Error):' || true; }
PARASITICS_TARGETS := $(addprefix check-parasitics-,$(CHECK_LEVELS))
FLAT_TARGETS := $(addprefix check-flat-,$(FLAT_SESSIONS))
EXCEPTION_TARGETS := $(addprefix check-exceptions-,$(FLAT_SESSIONS))

.PHONY: checks check-parasitics check-flat check-levels check-reset check-exceptions $(PARASITICS_TARGETS) $(FLAT_TARGETS) $(EXCEPTION_TARGETS)
checks: check-flat check-levels check-reset check-exceptions

# THREADS on the command line would override a plain setting here
$(PARASITICS_TARGETS) $(FLAT_TARGETS) $(EXCEPTION_TARGETS): override THREADS = $(CHECK_THREADS)

# The parasitics and netlist of each level come from its latest database, or from the stage
# that CHECK_STAGE names.
check-parasitics: $(PARASITICS_TARGETS)

$(PARASITICS_TARGETS): check-parasitics-%:
	@mkdir -p $(CHECK_DIR)/$*
	@echo "check: parasitics and netlist of $*"
	LEVEL=$* CHECK_DIR=$(CHECK_DIR) CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) scripts/level_parasitics.tcl \
		2>&1 | tee $(CHECK_DIR)/$*/parasitics.log | $(CHECK_PROGRESS)

# flat timing, one session for each mode and corner
check-flat: $(FLAT_TARGETS)

$(FLAT_TARGETS): check-flat-%: check-parasitics
	@mkdir -p $(CHECK_DIR)/flat
	@echo "check: flat timing in $*"
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CHECK_DIR=$(CHECK_DIR) \
		$(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(CHECK_DIR)/flat/$*.log | $(CHECK_PROGRESS)

# What each bound and false path of the top covers, and the reset release paths that stay timed
check-exceptions: $(EXCEPTION_TARGETS)

$(EXCEPTION_TARGETS): check-exceptions-%:
	@mkdir -p $(CHECK_DIR)/exceptions
	@echo "check: exceptions in $*"
	LEVEL=kopje_vxp MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CHECK_DIR=$(CHECK_DIR) \
		$(PNR_RUN) scripts/exception_coverage.tcl 2>&1 | tee $(CHECK_DIR)/exceptions/$*.log \
		| { grep --line-buffered -E '^(exceptions|Error):' || true; }

# Level targets, with the clock latencies that the functional sessions wrote. Use make -k checks
# so that these run even after a timing miss.
check-levels:
	python3 scripts/level_checks.py --build $(LEVEL_BUILD) --floorplans build --flat $(CHECK_DIR)/flat

# reset from an unknown state in the simulator
RESET_DIR = $(CHECK_DIR)/reset_x
RESET_SOURCES = rtl/vxp_pkg.sv $(filter-out rtl/vxp_pkg.sv,$(wildcard rtl/*.sv)) \
	rtl/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/reset_x_tb.sv
RESET_SIM = $(subst {files},$(RESET_DIR)/files.f,$(subst {top},reset_x_tb,$(call SIM_BENCH,$(CHECK_THREADS))))

check-reset:
	@mkdir -p $(RESET_DIR)
	@echo "check: reset from an unknown state"
	printf '%s\n' $(RESET_SOURCES) > $(RESET_DIR)/files.f
	$(RESET_SIM) 2>&1 | tee $(RESET_DIR)/sim.log
	grep -q '^RESET X PASS' $(RESET_DIR)/sim.log
