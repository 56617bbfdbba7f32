# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

THREADS ?= 8

# run a layout stage script in batch
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
