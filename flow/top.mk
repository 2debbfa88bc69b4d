# Top flow

# flow_hash and FLOW_LIB come from flow/flow.mk, which is included first.

OUT ?= build
THREADS ?= 8
SIGNOFF ?= signoff
TOP_RTL := $(sort $(wildcard rtl/top/*.v rtl/common/*.v rtl/bank/*.v rtl/merger/*.v))
TOP_PARTITIONS := l2p_bank l2p_merger
TOP_CORNERS := SS TT FF
TOP_FUNC_SDC ?= constraints/l2p_top.func.sdc
TOP_SCAN_SHIFT_SDC ?= constraints/l2p_top.scan_shift.sdc
TOP_FLOORPLAN ?= flow/l2p_top/floorplan.tcl
TOP_PDN ?= flow/l2p_top/pdn.tcl
TOP_SCRIPTS = flow/l2p_top/setup.tcl $(TOP_FLOORPLAN) $(TOP_PDN) flow/l2p_top/bumps.tcl \
  flow/l2p_top/pass_stages.tcl $(FLOW_LIB)

# Views come from the partitions' placed databases until their trees are
# built. Point TOP_VIEW_SOURCE (or LEVEL_VIEW_SOURCE for one partition) at
# another stage, TOP_PARTITION_OUT at another build folder, or TOP_VIEW_DIR
# at a folder of ready views.
TOP_VIEW_SOURCE ?= 4_place
TOP_PARTITION_OUT ?= $(OUT)
TOP_VIEW_DIR ?= $(OUT)/l2p_top/views
TOP_VIEWS := $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(p).lef $(foreach c,$(TOP_CORNERS),$(TOP_VIEW_DIR)/$(p)_$(c).lib))

top_env = OUT_DIR=$(OUT)/l2p_top VIEW_DIR=$(TOP_VIEW_DIR) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
  FUNC_SDC=$(TOP_FUNC_SDC) SCAN_SHIFT_SDC=$(TOP_SCAN_SHIFT_SDC) \
  FLOORPLAN_TCL=$(TOP_FLOORPLAN) PDN_TCL=$(TOP_PDN)

# run one OpenROAD stage script of the top, with its log under logs/
define top_openroad
	@echo "== $(1) l2p_top"
	@mkdir -p $(OUT)/l2p_top/logs
	@$(top_env) openroad -no_init -exit flow/l2p_top/run_$(1).tcl \
	  > $(OUT)/l2p_top/logs/$(1).log 2>&1 \
	  || { tail -40 $(OUT)/l2p_top/logs/$(1).log; echo "== $(1) l2p_top FAILED, log $(OUT)/l2p_top/logs/$(1).log"; exit 1; }
	@echo "== $(1) l2p_top done, log $(OUT)/l2p_top/logs/$(1).log"
endef

.PHONY: views-l2p_top synth-l2p_top floorplan-l2p_top gplace-l2p_top place-l2p_top \
  check-sdc-l2p_top early-l2p_top clean-l2p_top
views-l2p_top: $(TOP_VIEWS)
synth-l2p_top: $(OUT)/l2p_top/1_synth.v
floorplan-l2p_top: $(OUT)/l2p_top/2_floorplan.odb
gplace-l2p_top: $(OUT)/l2p_top/3_gplace.odb
place-l2p_top: $(OUT)/l2p_top/4_place.odb

# The partitions are hardened blocks here. Each gets an abstract and one
# timing model a corner, each in an OpenROAD session of its own.
define top_view
$(1)_VIEW_SOURCE ?= $(TOP_VIEW_SOURCE)
ifeq ($(TOP_VIEW_DIR),$(OUT)/l2p_top/views)
$(OUT)/l2p_top/views/$(1).inputs: $(TOP_PARTITION_OUT)/$(1)/$$($(1)_VIEW_SOURCE).odb FORCE
	$$(call flow_hash,$$< flow/l2p_top/views.tcl flow/l2p_top/partition_view.sdc flow/lib/libraries.tcl)

$(OUT)/l2p_top/views/$(1).lef $(foreach c,$(TOP_CORNERS),$(OUT)/l2p_top/views/$(1)_$(c).lib) &: $(OUT)/l2p_top/views/$(1).inputs
	@echo "== views $(1)"
	@mkdir -p $(OUT)/l2p_top/logs
	@for view in lef $(TOP_CORNERS); do \
	  PARTITION=$(1) PARTITION_ODB=$(TOP_PARTITION_OUT)/$(1)/$$($(1)_VIEW_SOURCE).odb \
	    VIEW_DIR=$(OUT)/l2p_top/views VIEW=$$$$view \
	    CLOCK_TREE_BUILT=$$(if $$(filter 2_floorplan 3_gplace 4_place,$$($(1)_VIEW_SOURCE)),0,1) \
	    openroad -no_init -exit flow/l2p_top/views.tcl > $(OUT)/l2p_top/logs/views_$(1)_$$$$view.log 2>&1 \
	    || { tail -20 $(OUT)/l2p_top/logs/views_$(1)_$$$$view.log; echo "== views $(1) $$$$view FAILED"; exit 1; }; \
	  echo "== views $(1) $$$$view done"; \
	done
endif
endef
$(foreach p,$(TOP_PARTITIONS),$(eval $(call top_view,$(p))))

# synthesis of the top's own logic, partitions as black boxes
$(OUT)/l2p_top/synth.inputs: FORCE
	$(call flow_hash,$(TOP_RTL) flow/l2p_top/synth.tcl flow/lib/libraries.tcl)

$(OUT)/l2p_top/1_synth.v: $(OUT)/l2p_top/synth.inputs
	@echo "== synth l2p_top"
	@mkdir -p $(OUT)/l2p_top/logs
	@OUT_DIR=$(OUT)/l2p_top CLOCK_PS=1111 RTL_FILES="$(TOP_RTL)" \
	  yosys -q -l $(OUT)/l2p_top/logs/synth.log -c flow/l2p_top/synth.tcl > /dev/null \
	  || { tail -20 $(OUT)/l2p_top/logs/synth.log; echo "== synth l2p_top FAILED"; exit 1; }
	@grep -m1 "cells$$" $(OUT)/l2p_top/synth_stat.txt || true
	@echo "== synth l2p_top done, log $(OUT)/l2p_top/logs/synth.log"

# floorplan: scan swap, die, partitions, taps, grid, pins and bump feed points
$(OUT)/l2p_top/floorplan.inputs: $(OUT)/l2p_top/1_synth.v $(TOP_VIEWS) FORCE
	$(call flow_hash,$(OUT)/l2p_top/1_synth.v $(TOP_VIEWS) $(TOP_FUNC_SDC) $(TOP_SCRIPTS) flow/l2p_top/run_floorplan.tcl)

$(OUT)/l2p_top/2_floorplan.odb: $(OUT)/l2p_top/floorplan.inputs
	$(call top_openroad,floorplan)

# global placement, pass-through stages and scan stitching
$(OUT)/l2p_top/gplace.inputs: $(OUT)/l2p_top/2_floorplan.odb FORCE
	$(call flow_hash,$< $(TOP_VIEWS) $(TOP_FUNC_SDC) $(TOP_SCRIPTS) flow/l2p_top/run_gplace.tcl)

$(OUT)/l2p_top/3_gplace.odb: $(OUT)/l2p_top/gplace.inputs
	$(call top_openroad,gplace)

# port buffers, repair, legal placement, placed timing, congestion and picture
$(OUT)/l2p_top/place.inputs: $(OUT)/l2p_top/3_gplace.odb FORCE
	$(call flow_hash,$< $(TOP_VIEWS) $(TOP_FUNC_SDC) $(TOP_SCRIPTS) flow/l2p_top/run_place.tcl)

$(OUT)/l2p_top/4_place.odb: $(OUT)/l2p_top/place.inputs
	$(call top_openroad,place)

# both modes' constraints on the stitched netlist
check-sdc-l2p_top: $(OUT)/l2p_top/3_gplace.odb
	@echo "== check-sdc l2p_top"
	@for mode in func scan_shift; do \
	  $(top_env) MODE=$$mode openroad -no_init -exit flow/l2p_top/run_check_sdc.tcl \
	    > $(OUT)/l2p_top/logs/check_sdc_$$mode.log 2>&1 \
	    || { tail -30 $(OUT)/l2p_top/logs/check_sdc_$$mode.log; echo "== check-sdc l2p_top $$mode FAILED"; exit 1; }; \
	  echo "== check-sdc l2p_top $$mode clean"; \
	done

# signoff's early check of the top's constraints on the placed database
early-l2p_top: $(OUT)/l2p_top/4_place.odb
	$(SIGNOFF) run signoff/l2p_top.toml --early $< $(if $(JOBS),-j $(JOBS)) --out build/signoff/early_l2p_top

clean-l2p_top:
	rm -rf $(OUT)/l2p_top
