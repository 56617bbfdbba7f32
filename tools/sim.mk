# Testbench runs in Poppy

SIM ?= poppy
SIM_THREADS ?= 1
SIM_BUILD_THREADS ?= 4
SEED ?= 1

SIM_DIR := build/sim
SIM_DESIGN := designs/kopje_vxp.json
SIM_TOP := kopje_vxp_tb
# a file of runs, one plusargs line each, in place of the design description's list
SIM_RUNS :=
SIM_FILES := rtl/vxp_pkg.sv $(filter-out rtl/vxp_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	rtl/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/kopje_vxp_tb.sv

# Run the bench with the plusargs given and name the run as the sign-off does (test=static,period_ns=1.37).
# A run passes when Poppy exits 0 and the bench printed BENCH PASS and never BENCH FAIL.
define SIM_ONE
sim_one() { \
	name=$$(echo "$$1" | sed -e 's/^ *+//' -e 's/ *$$//' -e 's/ +/,/g'); \
	start=$$(date +%s); \
	$(SIM) sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --timescale 1ns/1ps \
		--threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) --cache $(SIM_DIR)/cache \
		--seed $(SEED) +seed=$(SEED) $$1 > $(SIM_DIR)/$$name.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/$$name.log \
			&& ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
		echo "sim: $$name PASS ($${seconds} s)"; \
	else \
		echo "sim: $$name FAIL (exit $$status, $${seconds} s, see $(SIM_DIR)/$$name.log)"; \
		grep -m 3 'ERROR' $(SIM_DIR)/$$name.log; \
		return 1; \
	fi; \
}
endef

.PHONY: sim sim-all sim-files

sim-files:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f

# one run, for example: make sim TEST=stalls SEED=3 ARGS=+period_ns=1.37
sim: sim-files
	@test -n "$(TEST)" || { echo "sim: give the run as TEST=NAME"; exit 2; }
	@$(SIM_ONE); sim_one "+test=$(TEST) $(ARGS)"

# every run of the design description, named as the sign-off names them
sim-all: sim-files
	@$(if $(SIM_RUNS),cp $(SIM_RUNS) $(SIM_DIR)/runs.txt,\
		python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(SIM_DESIGN) > $(SIM_DIR)/runs.txt)
	@$(SIM_ONE); failed=0; total=0; \
	while read -r args; do \
		total=$$((total + 1)); \
		sim_one "$$args" || failed=$$((failed + 1)); \
	done < $(SIM_DIR)/runs.txt; \
	echo "sim: $$((total - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# every run of the design description on the RTL and bench with the overflow mark (A4, B4 and C4)
OVERFLOW_SIM_FILES = build/overflow/source/rtl/vxp_pkg.sv \
	$(filter-out %/vxp_pkg.sv,$(patsubst rtl/%,build/overflow/source/rtl/%,$(sort $(wildcard rtl/*.sv)))) \
	rtl/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv build/overflow/source/tb/kopje_vxp_tb.sv

.PHONY: sim-overflow
sim-overflow: build/overflow/source/patched
	$(MAKE) --no-print-directory sim-all SIM_DIR=build/sim-overflow SIM_DESIGN=designs/a4/kopje_vxp.json \
		SIM_FILES="$(OVERFLOW_SIM_FILES)"

# every run of the design description on the RTL and bench with the overflow mark and the commit and
# reset mends (A5, B5 and C5), then the runs of the two mends, which the sign-off's bench cannot hold
# (eco/commit_reset/tests.rst): the commit at the notice, and the register reset skew in its wrapper
COMMIT_RESET_SIM_FILES = build/commit_reset/source/rtl/vxp_pkg.sv \
	$(filter-out %/vxp_pkg.sv,$(patsubst rtl/%,build/commit_reset/source/rtl/%,$(sort $(wildcard rtl/*.sv)))) \
	rtl/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv build/commit_reset/source/tb/kopje_vxp_tb.sv

.PHONY: sim-commit-reset
sim-commit-reset: build/commit_reset/source/patched
	$(MAKE) --no-print-directory sim-all SIM_DIR=build/sim-commit-reset SIM_DESIGN=designs/a5/kopje_vxp.json \
		SIM_FILES="$(COMMIT_RESET_SIM_FILES)"
	$(MAKE) --no-print-directory sim-all SIM_DIR=build/sim-commit-reset-notice SIM_RUNS=eco/commit_reset/notice_runs.txt \
		SIM_FILES="$(COMMIT_RESET_SIM_FILES)"
	$(MAKE) --no-print-directory sim-all SIM_DIR=build/sim-commit-reset-skew SIM_RUNS=eco/commit_reset/skew_runs.txt \
		SIM_TOP=kopje_vxp_skew_tb SIM_FILES="$(COMMIT_RESET_SIM_FILES) build/commit_reset/source/tb/kopje_vxp_skew_tb.sv"
