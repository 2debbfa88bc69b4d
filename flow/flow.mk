# Partition flow

THREADS ?= 8
OUT ?= build
FLOW_LEVELS := l2p_bank l2p_merger
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

l2p_bank_RTL := $(sort $(wildcard rtl/bank/*.v rtl/common/*.v))
l2p_merger_RTL := $(sort $(wildcard rtl/merger/*.v rtl/common/*.v))

# Hash the listed files into the target, and keep its date if nothing
# changed. Each stage depends on such a hash of its inputs, the previous
# stage's database among them, so it reruns only when their content
# changes and not when a file is merely touched.
define flow_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run one OpenROAD stage script of a level, with its log under logs/
define flow_openroad
	@echo "== $(2) $(1)"
	@mkdir -p $(OUT)/$(1)/logs
	@$(call flow_env,$(1)) openroad -no_init -exit flow/$(1)/run_$(2).tcl \
	  > $(OUT)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(OUT)/$(1)/logs/$(2).log; echo "== $(2) $(1) FAILED, log $(OUT)/$(1)/logs/$(2).log"; exit 1; }
	@echo "== $(2) $(1) done, log $(OUT)/$(1)/logs/$(2).log"
endef

flow_env = OUT_DIR=$(OUT)/$(1) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
  FUNC_SDC=$($(1)_FUNC_SDC) SCAN_SHIFT_SDC=$($(1)_SCAN_SHIFT_SDC) \
  FLOORPLAN_TCL=$($(1)_FLOORPLAN) PDN_TCL=$($(1)_PDN)

define flow_level
$(1)_FUNC_SDC ?= constraints/$(1).func.sdc
$(1)_SCAN_SHIFT_SDC ?= constraints/$(1).scan_shift.sdc
$(1)_FLOORPLAN ?= flow/$(1)/floorplan.tcl
$(1)_PDN ?= flow/$(1)/pdn.tcl

.PHONY: synth-$(1) floorplan-$(1) gplace-$(1) place-$(1) check-sdc-$(1) check-floorplan-$(1) clean-$(1)
synth-$(1): $(OUT)/$(1)/1_synth.v
floorplan-$(1): $(OUT)/$(1)/2_floorplan.odb
gplace-$(1): $(OUT)/$(1)/3_gplace.odb
place-$(1): $(OUT)/$(1)/4_place.odb

# synthesis
$(OUT)/$(1)/synth.inputs: FORCE
	$$(call flow_hash,$$($(1)_RTL) flow/$(1)/synth.tcl flow/lib/libraries.tcl)

$(OUT)/$(1)/1_synth.v: $(OUT)/$(1)/synth.inputs
	@echo "== synth $(1)"
	@mkdir -p $(OUT)/$(1)/logs
	@OUT_DIR=$(OUT)/$(1) CLOCK_PS=1111 RTL_FILES="$$($(1)_RTL)" \
	  yosys -q -l $(OUT)/$(1)/logs/synth.log -c flow/$(1)/synth.tcl > /dev/null \
	  || { tail -20 $(OUT)/$(1)/logs/synth.log; echo "== synth $(1) FAILED"; exit 1; }
	@grep -m1 "cells$$$$" $(OUT)/$(1)/synth_stat.txt || true
	@echo "== synth $(1) done, log $(OUT)/$(1)/logs/synth.log"

# floorplan: scan swap, core, macros, taps, grid and pins
$(OUT)/$(1)/floorplan.inputs: $(OUT)/$(1)/1_synth.v FORCE
	$$(call flow_hash,$$< $$($(1)_FUNC_SDC) $$($(1)_FLOORPLAN) $$($(1)_PDN) flow/$(1)/setup.tcl flow/$(1)/run_floorplan.tcl $(FLOW_LIB))

$(OUT)/$(1)/2_floorplan.odb: $(OUT)/$(1)/floorplan.inputs
	$$(call flow_openroad,$(1),floorplan)

# global placement and scan stitching
$(OUT)/$(1)/gplace.inputs: $(OUT)/$(1)/2_floorplan.odb FORCE
	$$(call flow_hash,$$< $$($(1)_FUNC_SDC) flow/$(1)/setup.tcl flow/$(1)/run_gplace.tcl $(FLOW_LIB))

$(OUT)/$(1)/3_gplace.odb: $(OUT)/$(1)/gplace.inputs
	$$(call flow_openroad,$(1),gplace)

# repair, legal placement, placed timing, congestion and picture
$(OUT)/$(1)/place.inputs: $(OUT)/$(1)/3_gplace.odb FORCE
	$$(call flow_hash,$$< $$($(1)_FUNC_SDC) flow/$(1)/setup.tcl flow/$(1)/run_place.tcl $(FLOW_LIB))

$(OUT)/$(1)/4_place.odb: $(OUT)/$(1)/place.inputs
	$$(call flow_openroad,$(1),place)

# both modes' constraints on the placed netlist, scan ports stitched
check-sdc-$(1): $(OUT)/$(1)/3_gplace.odb
	@echo "== check-sdc $(1)"
	@for mode in func scan_shift; do \
	  $$(call flow_env,$(1)) MODE=$$$$mode openroad -no_init -exit flow/$(1)/run_check_sdc.tcl \
	    > $(OUT)/$(1)/logs/check_sdc_$$$$mode.log 2>&1 \
	    || { tail -30 $(OUT)/$(1)/logs/check_sdc_$$$$mode.log; echo "== check-sdc $(1) $$$$mode FAILED"; exit 1; }; \
	  echo "== check-sdc $(1) $$$$mode clean"; \
	done

# floorplan and scan targets, on the placed database unless told otherwise
$(1)_CHECK_DB ?= $(OUT)/$(1)/4_place.odb
check-floorplan-$(1): $$($(1)_CHECK_DB)
	@echo "== check-floorplan $(1) on $$<"
	@LEVEL=$(1) DB=$$< THREADS=$(THREADS) openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(OUT)/$(1)/logs/check_floorplan.log 2>&1; status=$$$$?; \
	  grep -E "^(pass|FAIL|check_floorplan)" $(OUT)/$(1)/logs/check_floorplan.log; exit $$$$status

clean-$(1):
	rm -rf $(OUT)/$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# CI: the bank through global placement, its constraints in both modes and
# its floorplan targets. Each check stops the build on a fault.
.PHONY: ci-place-l2p_bank
ci-place-l2p_bank: gplace-l2p_bank
	@$(MAKE) --no-print-directory check-sdc-l2p_bank check-floorplan-l2p_bank \
	  l2p_bank_CHECK_DB=$(OUT)/l2p_bank/3_gplace.odb

.PHONY: FORCE
FORCE:
