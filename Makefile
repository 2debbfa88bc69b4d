# Zizania-L2P build

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8
OUT ?= build

.PHONY: all help bench ci ci-function ci-flow ci-early \
  ci-function-l2p_top ci-function-l2p_bank ci-function-l2p_merger \
  ci-early-l2p_bank ci-early-l2p_merger ci-early-l2p_top ci-floorplan-l2p_top

all: help

help:
	@echo "make ci            what CI runs on every landing (the test command)"
	@echo "make bench         the testbench on the RTL, through signoff"
	@echo "make model         the Murphi ordering models (outside CI)"
	@echo "make place-LEVEL   synthesis, floorplan and placement of l2p_bank, l2p_merger or l2p_top"

# testbench on the RTL at every level
bench:
	$(SIGNOFF) run signoff/l2p_top.toml --only lock,design,bench -j $(JOBS) --out $(OUT)/signoff/bench_l2p_top

# CI: function checks, the bank through global placement, early constraint
# checks and the top's floorplan
ci: ci-function ci-early ci-floorplan-l2p_top
	@echo "ci: done"

# every level's function checks, side by side; make -k runs them all even
# after one of them fails
ci-function: ci-function-l2p_top ci-function-l2p_bank ci-function-l2p_merger

ci-function-l2p_top:
	$(SIGNOFF) run signoff/l2p_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(OUT)/signoff/ci_l2p_top

ci-function-l2p_bank ci-function-l2p_merger: ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out $(OUT)/signoff/ci_$*

ci-flow: ci-place-l2p_bank synth-l2p_merger synth-l2p_top

ci-early: ci-early-l2p_bank ci-early-l2p_merger ci-early-l2p_top

ci-early-l2p_bank: ci-place-l2p_bank
	$(SIGNOFF) run signoff/l2p_bank.toml --early $(OUT)/l2p_bank/3_gplace.odb -j $(JOBS) --out $(OUT)/signoff/early_l2p_bank

ci-early-l2p_merger: synth-l2p_merger
	$(SIGNOFF) run signoff/l2p_merger.toml --early $(OUT)/l2p_merger/1_synth.v -j $(JOBS) --out $(OUT)/signoff/early_l2p_merger

ci-early-l2p_top: synth-l2p_top
	$(SIGNOFF) run signoff/l2p_top.toml --early $(OUT)/l2p_top/1_synth.v -j $(JOBS) --out $(OUT)/signoff/early_l2p_top

# The top's floorplan on views of the bank's global placement and the
# merger's floorplan, held to the outline and the channel targets. It
# waits for the bank's CI checks, because its own make rehashes the bank's
# stage inputs and two makes must not write those files at once.
ci-floorplan-l2p_top: ci-place-l2p_bank floorplan-l2p_merger synth-l2p_top
	@$(MAKE) --no-print-directory floorplan-l2p_top l2p_bank_VIEW_SOURCE=3_gplace l2p_merger_VIEW_SOURCE=2_floorplan
	@$(MAKE) --no-print-directory targets-l2p_top l2p_top_TARGETS_DB=$(OUT)/l2p_top/2_floorplan.odb

# Each partition is finished from the database that its sign-off run
# judged. The bank is finished from its ECO stage, because on the current
# RTL its fix stage's incremental route stopped on a scan input without an
# access point (DRT-1231), and its route of every net then left 39 markers
# at the clock nets (run bank-20). A level without an entry here is
# finished from its route database; LEVEL_ROUTED on the command line
# overrides both.
l2p_bank_ROUTED ?= $(OUT)/l2p_bank/5_4_eco.odb

# The merger's ECO stage stalled in its detailed route, so its fix stage
# starts from the route database.
l2p_merger_FIX_FROM ?= $(OUT)/l2p_merger/5_3_route.odb

-include flow/flow.mk
-include flow/top.mk
-include flow/signoff.mk
-include model/model.mk
-include sim/checks.mk
-include scripts/checks.mk
