# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

THREADS ?= 4

# run a layout stage script in batch
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# run a testbench from a file list; the caller fills in {files} and {top}, and the argument is the thread count
SIM_BENCH = $(SIM) sim --threads $(1) -f {files} --top {top}
