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
# the library files that the top's stages source
TOP_LIB := $(addprefix flow/lib/,platform.tcl libraries.tcl checks.tcl floorplan.tcl scan.tcl reports.tcl)
TOP_SCRIPTS = flow/l2p_top/setup.tcl $(TOP_FLOORPLAN) $(TOP_PDN) flow/l2p_top/bumps.tcl \
  flow/l2p_top/pass_stages.tcl flow/l2p_top/relay_stages.tcl $(TOP_LIB)
TOP_ROUTE_SCRIPTS = flow/l2p_top/setup.tcl flow/l2p_top/clock.tcl flow/l2p_top/route.tcl $(TOP_LIB) \
  flow/lib/cts.tcl flow/lib/early_clock.tcl flow/lib/route.tcl

# Views come from the partitions' final databases. Point TOP_VIEW_SOURCE
# (or LEVEL_VIEW_SOURCE for one partition) at an earlier stage to start
# the top before the partitions are routed, TOP_PARTITION_OUT at another
# build folder, or TOP_VIEW_DIR at a folder of ready views.
TOP_VIEW_SOURCE ?= 6_final
TOP_PARTITION_OUT ?= $(OUT)
TOP_VIEW_DIR ?= $(OUT)/l2p_top/views
TOP_VIEWS := $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(p).lef $(foreach c,$(TOP_CORNERS),$(TOP_VIEW_DIR)/$(p)_$(c).lib))

top_env = OUT_DIR=$(OUT)/l2p_top VIEW_DIR=$(TOP_VIEW_DIR) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
  FUNC_SDC=$(TOP_FUNC_SDC) SCAN_SHIFT_SDC=$(TOP_SCAN_SHIFT_SDC) \
  FLOORPLAN_TCL=$(TOP_FLOORPLAN) PDN_TCL=$(TOP_PDN)

# Run one OpenROAD stage script of the top, with its log under logs/. A
# second argument adds environment settings, and a third names the log.
define top_openroad
	@echo "== $(or $(3),$(1)) l2p_top"
	@mkdir -p $(OUT)/l2p_top/logs
	@$(top_env) $(2) openroad -no_init -exit flow/l2p_top/run_$(1).tcl \
	  > $(OUT)/l2p_top/logs/$(or $(3),$(1)).log 2>&1 \
	  || { tail -40 $(OUT)/l2p_top/logs/$(or $(3),$(1)).log; echo "== $(or $(3),$(1)) l2p_top FAILED, log $(OUT)/l2p_top/logs/$(or $(3),$(1)).log"; exit 1; }
	@echo "== $(or $(3),$(1)) l2p_top done, log $(OUT)/l2p_top/logs/$(or $(3),$(1)).log"
endef

# Stop a stage whose global route wrapped a gcell's capacity (GRT-0114),
# since the route then counts room that is not there.
define check_capacity
	@count=$$(grep -c "GRT-0114" $(OUT)/l2p_top/logs/$(1).log); \
	if [ "$$count" != "0" ]; then \
	  rm -f $@; echo "== $(1) l2p_top FAILED: $$count gcell capacities wrapped (GRT-0114), log $(OUT)/l2p_top/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: views-l2p_top synth-l2p_top floorplan-l2p_top gplace-l2p_top place-l2p_top \
  cts-l2p_top grt-l2p_top route-l2p_top final-l2p_top gds-l2p_top \
  check-sdc-l2p_top early-l2p_top clean-l2p_top
views-l2p_top: $(TOP_VIEWS)
synth-l2p_top: $(OUT)/l2p_top/1_synth.v
floorplan-l2p_top: $(OUT)/l2p_top/2_floorplan.odb
gplace-l2p_top: $(OUT)/l2p_top/3_gplace.odb
place-l2p_top: $(OUT)/l2p_top/4_place.odb
cts-l2p_top: $(OUT)/l2p_top/5_1_cts.odb
grt-l2p_top: $(OUT)/l2p_top/5_2_grt.odb
route-l2p_top: $(OUT)/l2p_top/5_3_route.odb
final-l2p_top: $(OUT)/l2p_top/6_final.odb
gds-l2p_top: $(OUT)/l2p_top/6_final.gds

# The partitions are hardened blocks here. Each gets an abstract and one
# timing model a corner, each in an OpenROAD session of its own.
define top_view
$(1)_VIEW_SOURCE ?= $(TOP_VIEW_SOURCE)
ifeq ($(TOP_VIEW_DIR),$(OUT)/l2p_top/views)
$(OUT)/l2p_top/views/$(1).inputs: $(TOP_PARTITION_OUT)/$(1)/$$($(1)_VIEW_SOURCE).odb FORCE
	$$(call flow_hash,$$< $$(wildcard $(TOP_PARTITION_OUT)/$(1)/$$($(1)_VIEW_SOURCE).spef) flow/l2p_top/views.tcl \
	  flow/l2p_top/partition_view.sdc flow/lib/libraries.tcl)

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
	$(call flow_hash,$< $(TOP_VIEWS) $(TOP_FUNC_SDC) $(TOP_SCRIPTS) flow/l2p_top/route.tcl \
	  flow/l2p_top/run_gplace.tcl)

$(OUT)/l2p_top/3_gplace.odb: $(OUT)/l2p_top/gplace.inputs
	$(call top_openroad,gplace)
	$(call check_capacity,gplace)

# port buffers, repair, legal placement, placed timing, congestion and picture
$(OUT)/l2p_top/place.inputs: $(OUT)/l2p_top/3_gplace.odb FORCE
	$(call flow_hash,$< $(TOP_VIEWS) $(TOP_FUNC_SDC) $(TOP_SCRIPTS) flow/l2p_top/run_place.tcl)

$(OUT)/l2p_top/4_place.odb: $(OUT)/l2p_top/place.inputs
	$(call top_openroad,place)

# Clock tree over the registers and the partitions' clock pins, setup and
# hold repair at the slow corner, then hold repair at the fast corner, each
# corner in a session of its own.
$(OUT)/l2p_top/cts.inputs: $(OUT)/l2p_top/4_place.odb FORCE
	$(call flow_hash,$< $(TOP_VIEWS) $(TOP_FUNC_SDC) $(TOP_ROUTE_SCRIPTS) flow/l2p_top/run_cts.tcl \
	  flow/l2p_top/run_hold.tcl)

$(OUT)/l2p_top/5_1_cts.odb: $(OUT)/l2p_top/cts.inputs
	$(call top_openroad,cts)
	$(call top_openroad,hold,HOLD_STAGE=5_1_cts HOLD_DB=$(OUT)/l2p_top/5_1_cts_setup.odb HOLD_OUT=$@,cts_hold)

# global route without overflow and repair on its wires, slow corner
$(OUT)/l2p_top/grt.inputs: $(OUT)/l2p_top/5_1_cts.odb FORCE
	$(call flow_hash,$< $(TOP_VIEWS) $(TOP_FUNC_SDC) $(TOP_ROUTE_SCRIPTS) flow/l2p_top/run_grt.tcl)

$(OUT)/l2p_top/5_2_grt.odb: $(OUT)/l2p_top/grt.inputs
	$(call top_openroad,grt)
	$(call check_capacity,grt)

# detailed route
$(OUT)/l2p_top/route.inputs: $(OUT)/l2p_top/5_2_grt.odb FORCE
	$(call flow_hash,$< $(TOP_VIEWS) $(TOP_ROUTE_SCRIPTS) flow/l2p_top/run_route.tcl)

$(OUT)/l2p_top/5_3_route.odb: $(OUT)/l2p_top/route.inputs
	$(call top_openroad,route)

# fill, the final database and extraction, then reports at the slow corner
# and at the fast corner in a session each
TOP_ROUTED ?= $(OUT)/l2p_top/5_3_route.odb
$(OUT)/l2p_top/final.inputs: $(TOP_ROUTED) FORCE
	$(call flow_hash,$< $(TOP_VIEWS) $(TOP_FUNC_SDC) $(TOP_ROUTE_SCRIPTS) flow/l2p_top/run_final.tcl \
	  flow/l2p_top/run_hold.tcl flow/lib/names.tcl)

$(OUT)/l2p_top/6_final.odb: $(OUT)/l2p_top/final.inputs
	$(call top_openroad,final,ROUTED_DB=$(TOP_ROUTED))
	$(call top_openroad,hold,HOLD_STAGE=6_final HOLD_DB=$@ HOLD_SPEF=$(OUT)/l2p_top/6_final.spef,final_hold)

# Stream the top's DEF with the cells' GDS and the partitions' own GDS,
# which hold the SRAMs as empty cells, since the platform's fakeram
# macros have no layout. The technology file names every LEF by absolute
# path, since KLayout looks for relative ones from the DEF's folder and,
# missing them, streams no vias with only a warning.
TOP_GDS_ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS := $(TOP_GDS_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_GDS_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach p,$(TOP_PARTITIONS),$(abspath $(TOP_VIEW_DIR)/$(p).lef))
TOP_GDS_FILES := $(foreach vt,R L SL,$(TOP_GDS_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach p,$(TOP_PARTITIONS),$(TOP_PARTITION_OUT)/$(p)/6_final.gds)

$(OUT)/l2p_top/6_final.gds: $(OUT)/l2p_top/6_final.odb $(foreach p,$(TOP_PARTITIONS),$(TOP_PARTITION_OUT)/$(p)/6_final.gds)
	@echo "== gds l2p_top"
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(TOP_GDS_ASAP7)/KLayout/asap7.lyt > $(OUT)/l2p_top/klayout.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=l2p_top -rd in_def=$(OUT)/l2p_top/6_final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$(OUT)/l2p_top/6_final.gds \
	  -rd tech_file=$(OUT)/l2p_top/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(OUT)/l2p_top/logs/gds.log 2>&1 \
	  || { tail -20 $(OUT)/l2p_top/logs/gds.log; rm -f $(OUT)/l2p_top/6_final.gds; echo "== gds l2p_top FAILED"; exit 1; }
	@$(PYTHON_EXE) flow/lib/check_gds.py $(OUT)/l2p_top/6_final.gds l2p_top > $(OUT)/l2p_top/logs/check_gds.log 2>&1; \
	  status=$$?; cat $(OUT)/l2p_top/logs/check_gds.log; \
	  if [ $$status -ne 0 ]; then mv $(OUT)/l2p_top/6_final.gds $(OUT)/l2p_top/6_final_rejected.gds; exit 1; fi
	@echo "== gds l2p_top done, log $(OUT)/l2p_top/logs/gds.log"

# The top's own views for the chip, from its final database and SPEF: the
# abstract, and one timing model a corner, each in a session of its own.
TOP_OWN_VIEWS := $(TOP_VIEW_DIR)/l2p_top.lef $(foreach c,$(TOP_CORNERS),$(TOP_VIEW_DIR)/l2p_top_$(c).lib)
.PHONY: top-views-l2p_top check-power-sources-l2p_top
top-views-l2p_top: $(TOP_OWN_VIEWS)
$(TOP_OWN_VIEWS) &: $(OUT)/l2p_top/6_final.odb flow/l2p_top/top_views.tcl flow/l2p_top/top_view.sdc
	@mkdir -p $(OUT)/l2p_top/logs
	@for view in lef $(TOP_CORNERS); do \
	  $(top_env) VIEW=$$view TOP_ODB=$< openroad -no_init -exit flow/l2p_top/top_views.tcl \
	    > $(OUT)/l2p_top/logs/top_views_$$view.log 2>&1 \
	    || { tail -20 $(OUT)/l2p_top/logs/top_views_$$view.log; echo "== top views $$view FAILED"; exit 1; }; \
	  echo "== top views $$view done"; \
	done

# The IR analysis reads the bump feed points from the committed
# signoff/l2p_top.power.toml, a copy of the floorplan's file under a
# comment header. This fails while the two differ.
check-power-sources-l2p_top: $(OUT)/l2p_top/2_floorplan.odb
	@grep -v '^#' signoff/l2p_top.power.toml | cmp -s - $(OUT)/l2p_top/power_sources.toml \
	  || { echo "== signoff/l2p_top.power.toml differs from $(OUT)/l2p_top/power_sources.toml"; exit 1; }
	@echo "== bump feed points of signoff/l2p_top.power.toml agree with the floorplan"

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
