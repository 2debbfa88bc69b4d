# Zizania-L2P build

SHELL := /bin/bash
LEVELS := l2p_bank l2p_merger l2p_top
PARTITIONS := l2p_bank l2p_merger
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all ci bench signoff-function early model help

all: help

help:
	@echo "make ci           what CI runs on every landing"
	@echo "make bench        the testbench on the RTL, through signoff"
	@echo "make model        the Murphi ordering models (outside CI)"
	@echo "make signoff      every level from RTL to GDS, then signoff and the project's own checks"

# run the testbench and mutants at every level
bench:
	$(SIGNOFF) run signoff/l2p_top.toml --only lock,design,bench --out build/signoff/bench_l2p_top

-include flow/flow.mk
-include model/model.mk
