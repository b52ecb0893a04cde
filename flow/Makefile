ROOT := $(abspath ..)
BUILD := $(ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
THREADS := 6
PYTHON := python3

# Yosys's ABC hangs where TMPDIR is long
export TMPDIR := /tmp
export FLOW_HOME ROOT THREADS
export FLOW_DIR := $(ROOT)/flow
export BLOCK_DIR := $(BUILD)/pbc_slice

slice_design := pbc_slice
top_design := graupel_pbc

OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -no_init -threads $(THREADS) -python -exit

# The slice's detailed router runs on four threads. Its first pass stalled
# for 18 to 45 minutes in most runs, on four threads and on six
# (runs/route_slice.rst). The top's took 59 minutes on four threads and
# runs on eight.
ROUTE_THREADS := 4
route_openroad = env THREADS=$(1) openroad -no_init -threads $(1) -exit
slice_route_threads := $(ROUTE_THREADS)
top_route_threads := 8
COMMON := $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/stage.py

# $(call stage,LEVEL,NAME,INPUTS,OUTPUTS,COMMAND)
define stage
	@mkdir -p $(BUILD)/$($(1)_design)
	@cd $(ROOT) && DESIGN=$($(1)_design) OUT=$(BUILD)/$($(1)_design) \
	    $(PYTHON) $(FLOW_DIR)/stage.py --stamp $(BUILD)/$($(1)_design)/$(2).stamp \
	    --log $(BUILD)/$($(1)_design)/$(2).log --env FLOW_HOME THREADS \
	    --inputs $(3) $(COMMON) $(FLOW_DIR)/$($(1)_design).tcl \
	    --outputs $(addprefix $(BUILD)/$($(1)_design)/,$(4)) -- $(5)
endef

sdc_files = $(wildcard $(ROOT)/constraints/$(1).*.sdc)
rtl_files = $(or $(RTL_FILES),$(addprefix $(ROOT)/,$(shell $(PYTHON) $(FLOW_DIR)/rtl_files.py $(1))))

# LEVEL TEMPLATE
define level
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-power $(1)-place $(1)-stitch $(1)-cts $(1)-route $(1)-detail $(1)-final $(1)-check

$(1)-synth: $(2)
	$$(call stage,$(1),synth,$$(call rtl_files,$$($(1)_design)) $$(FLOW_DIR)/synth.tcl \
	    $$(FLOW_DIR)/sdffe_gate.v $$(FLOW_DIR)/link.tcl $(3),1_synth.v 1_synth.odb,\
	    env RTL_FILES="$$(call rtl_files,$$($(1)_design))" sh -c "yosys -q -l $$(BUILD)/$$($(1)_design)/1_yosys.log -c $$(FLOW_DIR)/synth.tcl \
	    && $$(OPENROAD) $$(FLOW_DIR)/link.tcl")

$(1)-floorplan: $(1)-synth
	$$(call stage,$(1),floorplan,$$(BUILD)/$$($(1)_design)/synth.stamp $$(call sdc_files,$$($(1)_design)) \
	    $$(FLOW_DIR)/floorplan.tcl $$(FLOW_DIR)/pin_rows.tcl $$(FLOW_DIR)/$$($(1)_macros) $$(FLOW_DIR)/$$($(1)_pins),2_floorplan.odb,\
	    $$(OPENROAD) $$(FLOW_DIR)/floorplan.tcl)

$(1)-scan: $(1)-floorplan
	$$(call stage,$(1),scan,$$(BUILD)/$$($(1)_design)/floorplan.stamp $$(FLOW_DIR)/scan_swap.py $$($(1)_scan_after),3_scan.odb,\
	    $$(if $$($(1)_scan_after),sh -c "$$(OPENROAD_PYTHON) $$(FLOW_DIR)/scan_swap.py && $$(OPENROAD) $$($(1)_scan_after)",\
	    $$(OPENROAD_PYTHON) $$(FLOW_DIR)/scan_swap.py))

$(1)-power: $(1)-scan
	$$(call stage,$(1),power,$$(BUILD)/$$($(1)_design)/scan.stamp $$(FLOW_DIR)/power.tcl \
	    $$(FLOW_DIR)/$$($(1)_grid),4_power.odb,$$(OPENROAD) $$(FLOW_DIR)/power.tcl)

$(1)-place: $(1)-power
	$$(call stage,$(1),place,$$(BUILD)/$$($(1)_design)/power.stamp $$(call sdc_files,$$($(1)_design)) \
	    $$(FLOW_DIR)/place.tcl $$(FLOW_DIR)/spares.tcl $$(FLOW_DIR)/paths_by_unit.tcl $$(addprefix $$(FLOW_DIR)/,$$($(1)_regions)),5_global.odb 6_place.odb,$$(OPENROAD) $$(FLOW_DIR)/place.tcl)

$(1)-stitch: $(1)-place $(4)
	$$(call stage,$(1),stitch,$$(BUILD)/$$($(1)_design)/place.stamp $$(FLOW_DIR)/scan_stitch.py $(5),\
	    scan_place.odb scan_chains.rpt scan_chains.json,$$(OPENROAD_PYTHON) $$(FLOW_DIR)/scan_stitch.py)

$(1)-cts: $(1)-stitch
	$$(call stage,$(1),cts,$$(BUILD)/$$($(1)_design)/stitch.stamp $$(call sdc_files,$$($(1)_design)) \
	    $$(FLOW_DIR)/cts.tcl $$(FLOW_DIR)/cts_shift.tcl $$(FLOW_DIR)/paths_by_unit.tcl $(6),7_cts_func.odb 7_cts.odb,\
	    sh -c "$$(OPENROAD) $$(FLOW_DIR)/cts.tcl && $$(OPENROAD) $$(FLOW_DIR)/cts_shift.tcl")

$(1)-route: $(1)-cts
	$$(call stage,$(1),route,$$(BUILD)/$$($(1)_design)/cts.stamp $$(call sdc_files,$$($(1)_design)) \
	    $$(FLOW_DIR)/route.tcl $$(FLOW_DIR)/paths_by_unit.tcl,8_groute.odb,$$(OPENROAD) $$(FLOW_DIR)/route.tcl)

$(1)-detail: $(1)-route
	$$(call stage,$(1),detail,$$(BUILD)/$$($(1)_design)/route.stamp $$(FLOW_DIR)/detail_route.tcl $$(FLOW_DIR)/fill.tcl,9_route.odb,\
	    $$(call route_openroad,$$($(1)_route_threads)) $$(FLOW_DIR)/detail_route.tcl)

$(1)-final: $(1)-detail $(7)
	$$(call stage,$(1),final,$$(BUILD)/$$($(1)_design)/detail.stamp $$(FLOW_DIR)/gds.py $(8) $$($(1)_final_inputs),\
	    6_final.odb 6_final.def 6_final.v 6_final.gds,\
	    sh -c "$$($(1)_final_views) && \
	    LEF_FILES='$$(call level_lefs,$(1))' GDS_FILES='$$(call level_gds,$(1))' PLATFORM_DIR=$$(PLATFORM_DIR) \
	    klayout -zz -r $$(FLOW_DIR)/gds.py")

$(1)-check: $(1)-place
	$$(call stage,$(1),check,$$(BUILD)/$$($(1)_design)/place.stamp $$(call sdc_files,$$($(1)_design)) \
	    $$(FLOW_DIR)/check_floorplan.py $$(FLOW_DIR)/check_constraints.tcl,,\
	    sh -c "$$(OPENROAD_PYTHON) $$(FLOW_DIR)/check_floorplan.py \
	    && for mode in $$($(1)_modes); do MODE=\$$$$mode $$(OPENROAD) $$(FLOW_DIR)/check_constraints.tcl || exit 1; done")
endef

# FINAL VIEWS
# Each level's final stage first repairs what its routed database misses on
# extracted parasitics, as an ECO on the routed wires: shift-mode hold, then
# the mission mode's slew, setup and hold. The slice needs it too: one of its
# nets read 266 ps of slew at the fast corner on global routes and 330 ps on
# the extracted wires, over the 320 ps limit (runs/signoff_slice.rst).
# The top's mission step routes every net again (flow/top_eco.tcl), so a
# touch-up of its own then repairs what is left on those final wires and
# routes only the nets it changes (flow/top_touchup.tcl).
eco_final_views = ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/eco.tcl && \
    ECO_STEP=shift $(OPENROAD) $(FLOW_DIR)/eco.tcl && \
    ECO_STEP=mission $(call route_openroad,$(1)) $(FLOW_DIR)/eco.tcl
eco_final_inputs = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/incremental.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/paths_by_unit.tcl
slice_final_views = $(call eco_final_views,$(slice_route_threads))
slice_final_inputs = $(eco_final_inputs)
top_final_views = $(call eco_final_views,$(top_route_threads)) && \
    TOUCHUP_STEP=extract $(OPENROAD) $(FLOW_DIR)/top_touchup.tcl && \
    TOUCHUP_STEP=func $(OPENROAD) $(FLOW_DIR)/top_touchup.tcl && \
    TOUCHUP_STEP=shift $(call route_openroad,$(top_route_threads)) $(FLOW_DIR)/top_touchup.tcl
top_final_inputs = $(eco_final_inputs) $(FLOW_DIR)/top_eco.tcl $(FLOW_DIR)/top_touchup.tcl

# The top puts back the revision bits' open tie cells after the scan swap
slice_scan_after :=
top_scan_after := $(FLOW_DIR)/revision_ties.tcl

slice_modes := func shift bist
top_modes := func shift bist tap
slice_macros := sram_placement.tcl
slice_pins := slice_pins.tcl
slice_grid := slice_grid.tcl
top_macros := slice_placement.tcl
top_pins := top_pins.tcl
top_grid := top_grid.tcl
slice_regions :=
top_regions := top_regions.tcl

# KIT VIEWS FOR THE GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
kit_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
kit_gds := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
level_lefs = $(kit_lefs) $(if $(filter top,$(1)),$(BUILD)/pbc_slice/pbc_slice.lef)
level_gds = $(kit_gds) $(if $(filter top,$(1)),$(BUILD)/pbc_slice/6_final.gds)

$(eval $(call level,slice,,,,,,,))
$(eval $(call level,top,slice-abstract,$(BUILD)/pbc_slice/abstract.stamp,slice-stitch,$(BUILD)/pbc_slice/scan_chains.json,$(FLOW_DIR)/top_clock.tcl $(FLOW_DIR)/clock_balance.tcl,slice-final,$(BUILD)/pbc_slice/final.stamp))

# SLICE ABSTRACT
.PHONY: slice-abstract
# The slice's views, which the top is built and signed off on and which the
# slice hands off (make handoff copies them), written by flow/views.tcl.
# They come from the routed slice. CI, which stops at placement, takes them
# from the placed one (ABSTRACT_STAGE=6_place), and the top can start from
# the slice's clock tree (ABSTRACT_STAGE=7_cts) while the slice routes; those
# hold the mission views only.
ABSTRACT_STAGE ?= 6_final
export ABSTRACT_STAGE
abstract_from := $(or $(filter place cts,$(patsubst 6_%,%,$(patsubst 7_%,%,$(ABSTRACT_STAGE)))),final)
abstract_modes := $(if $(filter final,$(abstract_from)),$(slice_modes),func)
slice-abstract: slice-$(abstract_from)
	$(call stage,slice,abstract,$(BUILD)/pbc_slice/$(abstract_from).stamp $(call sdc_files,pbc_slice) \
	    $(FLOW_DIR)/views.tcl $(FLOW_DIR)/write_views.py $(FLOW_DIR)/model_sdc.tcl,\
	    pbc_slice.lef pbc_slice_slow.lib pbc_slice_fast.lib pbc_slice_typ.lib clock_latency.txt clock_spread.txt,\
	    $(PYTHON) $(FLOW_DIR)/write_views.py --design pbc_slice --views $(BUILD)/pbc_slice --modes $(abstract_modes) \
	    --arrival --jobs 4 --threads 2)

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(BUILD)/pbc_slice
clean-top:
	rm -rf $(BUILD)/graupel_pbc

# METAL-ONLY ECO
# A change list applied on the spare cells of a level's final database
# (integration notes, "Metal-only ECO"): edit and route in one session, the
# GDS as the final stage writes it, then extraction and timing of the start
# database and of the result. ECO_BASE is the folder of the start
# database, ECO_OUT that of the result and ECO_BLOCKS that of the slice
# views and GDS that the top reads. The detailed route runs on eight
# threads, as the top's own, every other session on four.
.PHONY: metal-eco
LEVEL ?= graupel_pbc
CHANGES ?=
ECO_BASE ?= $(BUILD)/$(LEVEL)
ECO_OUT ?= $(ROOT)/build/eco/$(LEVEL)
ECO_BLOCKS ?= $(BUILD)/pbc_slice
eco_top := $(filter-out pbc_slice,$(LEVEL))
eco_lefs = $(kit_lefs) $(if $(eco_top),$(ECO_BLOCKS)/pbc_slice.lef)
eco_gds = $(kit_gds) $(if $(eco_top),$(ECO_BLOCKS)/6_final.gds)
eco_session = cd $(ROOT) && DESIGN=$(LEVEL) OUT=$(ECO_OUT) ECO_BASE=$(ECO_BASE) BLOCK_DIR=$(ECO_BLOCKS) \
    CHANGES=$(CHANGES) THREADS=4
eco_run = $(eco_session) $(PYTHON) $(FLOW_DIR)/stage.py --stamp $(ECO_OUT)/$(1).stamp --log $(ECO_OUT)/$(1).log \
    --inputs $(2) --outputs $(addprefix $(ECO_OUT)/,$(3)) -- $(4)

metal-eco:
	@test -f "$(CHANGES)" || { echo "metal-eco: CHANGES='$(CHANGES)' names no change list"; exit 1; }
	@mkdir -p $(ECO_OUT)
	@$(call eco_run,edit,$(CHANGES) $(ECO_BASE)/6_final.odb $(FLOW_DIR)/metal_eco.py $(COMMON),\
	    6_final.odb 6_final.def 6_final.v metal_eco.rpt,\
	    env ECO_STEP=edit ECO_ROUTE_THREADS=8 openroad -no_init -threads 4 -python -exit $(FLOW_DIR)/metal_eco.py)
	@$(call eco_run,gds,$(ECO_OUT)/edit.stamp $(FLOW_DIR)/gds.py,6_final.gds,\
	    env LEF_FILES='$(eco_lefs)' GDS_FILES='$(eco_gds)' PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r $(FLOW_DIR)/gds.py)
	@for timed in base eco; do \
	    $(call eco_run,extract_$$timed,$(ECO_OUT)/edit.stamp,$$timed.spef,\
	        env ECO_STEP=extract ECO_TIMED=$$timed openroad -no_init -threads 4 -python -exit $(FLOW_DIR)/metal_eco.py) \
	        || exit 1; \
	    $(call eco_run,timing_$$timed,$(ECO_OUT)/extract_$$timed.stamp $(call sdc_files,$(LEVEL)),timing_$$timed.json,\
	        env ECO_STEP=timing ECO_TIMED=$$timed openroad -no_init -threads 4 -python -exit $(FLOW_DIR)/metal_eco.py) \
	        || exit 1; \
	done
	@cat $(ECO_OUT)/metal_eco.rpt $(ECO_OUT)/timing.rpt

# The change list applied in memory only, to see the spares that it takes
.PHONY: metal-eco-check
metal-eco-check:
	@$(eco_session) ECO_STEP=check openroad -no_init -threads 4 -python -exit $(FLOW_DIR)/metal_eco.py
