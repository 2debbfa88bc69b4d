# Scan shift and four-state reset checks

OUT ?= build
GATE_OUT ?= $(OUT)/gatesim
GATE_JOBS ?= 2

# Chains are checked on the routed databases unless SCAN_STAGE names
# another stage (4_place) or SCAN_DB_DIR another build folder.
SCAN_STAGE ?= 6_final
SCAN_DB_DIR ?= $(OUT)
SCAN_WORK = $(GATE_OUT)/$(SCAN_STAGE)
SCAN_LEVELS := l2p_bank l2p_merger l2p_top
SCAN_SIMULATORS ?= verilator icarus
SCAN_MACRO_MODELS := sim/models/fakeram7_64x256.v sim/models/fakeram_256x128.v
SCAN_CELLS = $(GATE_OUT)/cells/cells.v $(GATE_OUT)/cells/clock_gates.v
SCAN_BENCH := sim/gate/scan_shift_tb.v

# the chain count that the trace found, from the chain list's first line
scan_chain_count = $$(sed -n '1s/.* chains \([0-9]*\)$$/\1/p' $(2)/$(1).chains)

.PHONY: scan-shift-sim $(addprefix scan-shift-sim-,$(SCAN_LEVELS)) four-state-reset \
  gate-checks-bad scan-shift-sim-bad-broken four-state-reset-bad

scan-shift-sim: $(addprefix scan-shift-sim-,$(SCAN_LEVELS))
	@echo "== scan-shift-sim: every level passed on $(SCAN_STAGE)"

# cell models from the slow Liberty of every flavour
$(GATE_OUT)/cells/cells.v $(GATE_OUT)/cells/clock_gates.v &: sim/gate/cell_models.tcl flow/lib/libraries.tcl
	@echo "== scan cell models"
	@mkdir -p $(GATE_OUT)/cells
	@TMPDIR=/tmp OUT=$(GATE_OUT)/cells yosys -q -l $(GATE_OUT)/cells/cell_models.log -c sim/gate/cell_models.tcl

# Write one level's netlist and chain list into a folder: level, database,
# folder, and an optional script that edits the database first.
define scan_netlist
	@echo "== netlist $(1) from $(2)"
	@mkdir -p $(3)
	@LEVEL=$(1) DB=$(2) OUT=$(3) EDIT=$(4) openroad -no_init -exit sim/gate/write_netlist.tcl \
	  > $(3)/write_netlist_$(1).log 2>&1; status=$$?; \
	  grep "^write_netlist:" $(3)/write_netlist_$(1).log | grep -v " chain [0-9]" ; \
	  if [ $$status -ne 0 ] || ! grep -q "^write_netlist: $(1) chains traced" $(3)/write_netlist_$(1).log; then \
	    echo "== netlist $(1) FAILED, log $(3)/write_netlist_$(1).log"; exit 1; fi
endef

# Build and run the bench in each simulator: level, folder, netlists.
# A run passes only on its closing PASS line.
define scan_simulate
	@echo "$(SCAN_SIMULATORS)" | grep -qwE "verilator|icarus" || { echo "== no known simulator in SCAN_SIMULATORS"; exit 1; }
	@tclsh sim/gate/chain_table.tcl $(1) $(2) | tee $(2)/chain_table.log; test $${PIPESTATUS[0]} -eq 0
	@cat $(2)/*.physical.v | sort -u > $(2)/physical_cells.v
	@if echo "$(SCAN_SIMULATORS)" | grep -qw verilator; then \
	  echo "== verilate $(1) in $(2)"; \
	  verilator --binary --timing -j $(GATE_JOBS) --build-jobs $(GATE_JOBS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -GCHAINS=$(call scan_chain_count,$(1),$(2)) \
	    -Mdir $(2)/verilator -o scan_sim \
	    $(SCAN_BENCH) $(2)/$(1).dut.v $(3) $(2)/physical_cells.v $(SCAN_CELLS) $(SCAN_MACRO_MODELS) \
	    > $(2)/verilate.log 2>&1 || { tail -20 $(2)/verilate.log; echo "== verilate $(1) FAILED"; exit 1; }; \
	  echo "== shift $(1) in Verilator"; \
	  $(2)/verilator/scan_sim +chains=$(2)/$(1).table 2>&1 | tee $(2)/verilator.log | grep --line-buffered "^scan_shift:"; \
	  grep -q "^scan_shift: PASS" $(2)/verilator.log || { echo "== scan-shift-sim $(1) FAILED in Verilator"; exit 1; }; \
	fi
	@if echo "$(SCAN_SIMULATORS)" | grep -qw icarus; then \
	  echo "== compile $(1) in Icarus"; \
	  iverilog -g2012 -o $(2)/scan_sim.vvp -s scan_shift_tb -P scan_shift_tb.CHAINS=$(call scan_chain_count,$(1),$(2)) \
	    $(SCAN_BENCH) $(2)/$(1).dut.v $(3) $(2)/physical_cells.v $(SCAN_CELLS) $(SCAN_MACRO_MODELS) \
	    > $(2)/iverilog.log 2>&1 || { tail -20 $(2)/iverilog.log; echo "== iverilog $(1) FAILED"; exit 1; }; \
	  echo "== shift $(1) in Icarus, four-state"; \
	  vvp -n $(2)/scan_sim.vvp +chains=$(2)/$(1).table 2>&1 | tee $(2)/icarus.log | grep --line-buffered "^scan_shift:"; \
	  grep -q "^scan_shift: PASS" $(2)/icarus.log || { echo "== scan-shift-sim $(1) FAILED in Icarus"; exit 1; }; \
	fi
	@echo "== scan-shift-sim $(1) passed on $(SCAN_STAGE)"
endef

# each partition alone
define scan_partition_rule
scan-shift-sim-$(1): $$(SCAN_CELLS)
	@rm -rf $$(SCAN_WORK)/$(1)
	$$(call scan_netlist,$(1),$$(SCAN_DB_DIR)/$(1)/$$(SCAN_STAGE).odb,$$(SCAN_WORK)/$(1))
	$$(call scan_simulate,$(1),$$(SCAN_WORK)/$(1),$$(SCAN_WORK)/$(1)/$(1).v)
endef
$(foreach level,l2p_bank l2p_merger,$(eval $(call scan_partition_rule,$(level))))

# the top with its partitions' netlists, all 56 chains from its own pins
scan-shift-sim-l2p_top: $(SCAN_CELLS)
	@rm -rf $(SCAN_WORK)/l2p_top
	$(call scan_netlist,l2p_top,$(SCAN_DB_DIR)/l2p_top/$(SCAN_STAGE).odb,$(SCAN_WORK)/l2p_top)
	$(call scan_netlist,l2p_bank,$(SCAN_DB_DIR)/l2p_bank/$(SCAN_STAGE).odb,$(SCAN_WORK)/l2p_top)
	$(call scan_netlist,l2p_merger,$(SCAN_DB_DIR)/l2p_merger/$(SCAN_STAGE).odb,$(SCAN_WORK)/l2p_top)
	$(call scan_simulate,l2p_top,$(SCAN_WORK)/l2p_top,$(foreach level,$(SCAN_LEVELS),$(SCAN_WORK)/l2p_top/$(level).v))

# Bad inputs. A bank netlist edited by a sed script under tests/cases must
# fail in simulation: scan_in[2] and scan_in[3] swapped (both simulators),
# and the pin on scan_in[6] left open (Icarus, where it reads unknown).
# A database with a flop cut out of a chain must fail the trace. Each
# target succeeds only if the check failed.
define scan_bad_netlist
scan-shift-sim-bad-$(1): $$(SCAN_CELLS)
	@rm -rf $$(SCAN_WORK)/bad_$(1)
	$$(call scan_netlist,l2p_bank,$$(SCAN_DB_DIR)/l2p_bank/$$(SCAN_STAGE).odb,$$(SCAN_WORK)/bad_$(1))
	@cp $$(SCAN_WORK)/bad_$(1)/l2p_bank.v $$(SCAN_WORK)/bad_$(1)/l2p_bank.good.v
	@sed -f tests/cases/l2p_bank.$(2).sed -i $$(SCAN_WORK)/bad_$(1)/l2p_bank.v
	@! cmp -s $$(SCAN_WORK)/bad_$(1)/l2p_bank.v $$(SCAN_WORK)/bad_$(1)/l2p_bank.good.v
	@echo "== tests/cases/l2p_bank.$(2).sed applied to $$(SCAN_WORK)/bad_$(1)/l2p_bank.v"
	@if $$(MAKE) --no-print-directory scan-shift-bad-run BAD=bad_$(1) SCAN_SIMULATORS="$(3)"; then \
	  echo "== scan-shift-sim-bad-$(1): the check passed a bad netlist"; exit 1; fi
	@grep -q "$(4)" $$(SCAN_WORK)/bad_$(1)/*.log || { echo "== scan-shift-sim-bad-$(1): failed, but not on \"$(4)\""; exit 1; }
	@echo "== scan-shift-sim-bad-$(1): the check failed as it must"
endef
$(eval $(call scan_bad_netlist,swapped,swapped_chains,verilator icarus,^scan_shift: FAIL chain 2))
$(eval $(call scan_bad_netlist,open,open_scan_input,icarus,^scan_shift: FAIL chain 6.* unknown))

scan-shift-sim-bad-broken:
	@rm -rf $(SCAN_WORK)/bad_broken
	@if $(MAKE) --no-print-directory scan-shift-bad-trace; then \
	  echo "== scan-shift-sim-bad-broken: the trace passed a broken chain"; exit 1; fi
	@grep -q "FAIL l2p_bank chain 5: 2 successors" $(SCAN_WORK)/bad_broken/write_netlist_l2p_bank.log \
	  || { echo "== scan-shift-sim-bad-broken: failed, but not on chain 5"; exit 1; }
	@echo "== scan-shift-sim-bad-broken: the trace failed as it must"

.PHONY: scan-shift-sim-bad-swapped scan-shift-sim-bad-open scan-shift-bad-run scan-shift-bad-trace
scan-shift-bad-run:
	$(call scan_simulate,l2p_bank,$(SCAN_WORK)/$(BAD),$(SCAN_WORK)/$(BAD)/l2p_bank.v)

scan-shift-bad-trace:
	$(call scan_netlist,l2p_bank,$(SCAN_DB_DIR)/l2p_bank/$(SCAN_STAGE).odb,$(SCAN_WORK)/bad_broken,tests/cases/l2p_bank.broken_chain.tcl)

gate-checks-bad: scan-shift-sim-bad-swapped scan-shift-sim-bad-open scan-shift-sim-bad-broken four-state-reset-bad

# Four-state reset: the RTL of the top with every partition and the SRAM
# models in Icarus, all state unknown until reset.
FOUR_STATE_OUT = $(GATE_OUT)/four_state
FOUR_STATE_RTL := $(sort $(wildcard rtl/*/*.v))

# Run the reset bench on a folder of RTL: folder, then the run's name.
define four_state_run
	@echo "== four-state reset $(2)"
	@iverilog -g2012 -o $(1)/reset_sim.vvp -s four_state_reset_tb sim/gate/four_state_reset_tb.v \
	  $(1)/rtl/*.v $(SCAN_MACRO_MODELS) $(GATE_OUT)/cells/clock_gates.v \
	  > $(1)/iverilog.log 2>&1 || { tail -20 $(1)/iverilog.log; echo "== iverilog $(2) FAILED"; exit 1; }
	@vvp -n $(1)/reset_sim.vvp 2>&1 | tee $(1)/reset.log | grep --line-buffered "^four_state:"
	@grep -q "^four_state: PASS" $(1)/reset.log || { echo "== four-state-reset $(2) FAILED"; exit 1; }
endef

four-state-reset: $(GATE_OUT)/cells/clock_gates.v
	@rm -rf $(FOUR_STATE_OUT)/rtl_run
	@mkdir -p $(FOUR_STATE_OUT)/rtl_run/rtl
	@cp $(FOUR_STATE_RTL) $(FOUR_STATE_OUT)/rtl_run/rtl/
	$(call four_state_run,$(FOUR_STATE_OUT)/rtl_run,rtl)
	@echo "== four-state-reset passed"

# The response valid register without its reset must fail.
four-state-reset-bad: $(GATE_OUT)/cells/clock_gates.v
	@rm -rf $(FOUR_STATE_OUT)/bad_unreset
	@mkdir -p $(FOUR_STATE_OUT)/bad_unreset/rtl
	@cp $(FOUR_STATE_RTL) $(FOUR_STATE_OUT)/bad_unreset/rtl/
	@sed -f tests/cases/l2p_top.unreset_rsp_valid.sed -i $(FOUR_STATE_OUT)/bad_unreset/rtl/l2p_front_end.v
	@! cmp -s rtl/top/l2p_front_end.v $(FOUR_STATE_OUT)/bad_unreset/rtl/l2p_front_end.v
	@if $(MAKE) --no-print-directory four-state-bad-run; then \
	  echo "== four-state-reset-bad: the check passed an unreset register"; exit 1; fi
	@grep -q "^four_state: FAIL rsp_valid unknown" $(FOUR_STATE_OUT)/bad_unreset/reset.log \
	  || { echo "== four-state-reset-bad: failed, but not on rsp_valid"; exit 1; }
	@echo "== four-state-reset-bad: the check failed as it must"

.PHONY: four-state-bad-run
four-state-bad-run:
	$(call four_state_run,$(FOUR_STATE_OUT)/bad_unreset,unreset response valid)
