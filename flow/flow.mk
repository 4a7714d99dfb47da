# ============================================================================
# flow.mk : implementation stages for every level, synthesis to GDS
# ============================================================================

FES_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
# The stage scripts read the platform from the environment
export FLOW_HOME
BUILD_DIR  ?= $(FES_ROOT)/build
RTL_DIR    ?= $(FES_ROOT)/rtl
# Threads of each level's OpenROAD and Yosys runs. They are pinned, since
# placement and routing repeat exactly only at the same thread count: the two
# partitions run side by side at five each, the top alone at ten (15 cores).
FES_THREADS_fes_phy := 5
FES_THREADS_fes_map := 5
FES_THREADS_fes_top := 10
OPENROAD   ?= openroad
PYTHON_EXE ?= python3

# Yosys's abc hangs with a long TMPDIR, and save_image needs no display
export TMPDIR          = /tmp
export QT_QPA_PLATFORM = offscreen

# The platform bars every ICG and SDF cell. Keep the small and fractional
# drives barred, free ICGx1 and the SDFH scan flops, and bar DFFHQx4 and
# DFFLQx4, which have no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                        DFFHQx4* DFFLQx4*

FES_LEVELS = fes_phy fes_map fes_top

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# $(call run_stage,LEVEL,STAGE,INPUTS,OUTPUT,COMMAND)
# A stage runs again only when the content of its inputs changes. Its stamp
# holds the hash of those inputs: its scripts, the upstream stamp and the
# upstream files that it reads (databases, netlists, parasitics), so that an
# upstream stage run again with another result is seen even where its own
# inputs had not changed. No stage writes over a file that it reads. The stamp
# is written only after the command succeeds.
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@hash=$$( { sha256sum $(sort $(3)); echo "$(DONT_USE_CELLS)"; } | sha256sum | cut -c1-64 ); \
	stamp=$(BUILD_DIR)/$(1)/$(2).hash; \
	log=$(BUILD_DIR)/$(1)/logs/$(2).log; \
	if [ -f $(4) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1) $(2): running, log in $$log"; \
	  start=$$(date +%s); \
	  if ! ( $(5) ) > $$log 2>&1; then \
	    tail -n 30 $$log; \
	    echo "$(1) $(2): FAILED"; \
	    exit 1; \
	  fi; \
	  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $$stamp; \
	fi
endef

# $(call openroad_stage,LEVEL,SCRIPT)
openroad_stage = cd $(FES_ROOT) && FES_LEVEL=$(1) FES_BUILD=$(BUILD_DIR)/$(1) \
                 $(OPENROAD) -exit -no_init -threads $(FES_THREADS_$(1)) $(2)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
COMMON_RTL = $(wildcard $(RTL_DIR)/common/*.sv)
fes_phy_RTL = $(COMMON_RTL) $(wildcard $(RTL_DIR)/phy/*.sv)
fes_map_RTL = $(COMMON_RTL) $(wildcard $(RTL_DIR)/map/*.sv)
fes_top_RTL = $(COMMON_RTL) $(wildcard $(RTL_DIR)/phy/*.sv $(RTL_DIR)/map/*.sv $(RTL_DIR)/top/*.sv)

SHARED_TCL = $(FES_ROOT)/flow/scripts/libraries.tcl $(FES_ROOT)/flow/scripts/checks.tcl
level_settings = $(FES_ROOT)/flow/$(1)/settings.tcl $(FES_ROOT)/flow/sdc/$(1)_func.sdc $(SHARED_TCL)

# The top reads the partitions' abstracts, so their views come first
fes_phy_VIEWS =
fes_map_VIEWS =
fes_top_VIEWS = views-fes_phy views-fes_map
# The top's stages hash the views themselves, so that a partition stage run
# again with the same result leaves the top as it is
fes_top_VIEW_STAMPS = $(foreach partition,fes_phy fes_map,$(addprefix $(BUILD_DIR)/views/$(partition),\
                        .lef _slow.lib _fast.lib _typical.lib _clock_slow.tcl _clock_fast.tcl _clock_typical.tcl))
fes_top_CLOCK_MATCH = $(FES_ROOT)/flow/scripts/clock_match.tcl $(FES_ROOT)/flow/scripts/clock_balance.tcl
# fes_phy's register tree is built by clock_ring.tcl
fes_phy_CLOCK_INPUTS = $(FES_ROOT)/flow/scripts/clock_ring.tcl
# The top's tree matches each partition pin to that partition's own tree
fes_top_CLOCK_INPUTS = $(BUILD_DIR)/views/fes_phy_clock_slow.tcl $(BUILD_DIR)/views/fes_map_clock_slow.tcl

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------
# KLayout reads the LEFs named in the technology file relative to the DEF's
# folder, so the .lyt is written into the level's build folder beside it.
# The SRAM abstracts have no layout in the kit and are left empty.
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
KLAYOUT_CMD  ?= klayout
CELL_GDS      = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

fes_phy_GDS_IN = $(CELL_GDS)
fes_map_GDS_IN = $(CELL_GDS)
fes_top_GDS_IN = $(CELL_GDS) $(BUILD_DIR)/fes_phy/6_final.gds $(BUILD_DIR)/fes_map/6_final.gds
fes_top_LEFS   = $(BUILD_DIR)/views/fes_phy.lef $(BUILD_DIR)/views/fes_map.lef

# A partition's ECO hands its routed database and DEF to the supply-pin stage
# as 6_eco.odb and 6_eco.def, which that stage reads to write 6_final.*
eco_rename = && mv $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_eco.odb \
             && mv $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/6_eco.def

# $(call gds_stage,LEVEL)
gds_stage = cd $(BUILD_DIR)/$(1) && \
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(BUILD_DIR)/$(1)/klayout.lyt --lef-files $(CELL_LEFS) $($(1)_LEFS) \
    --reference-dir $(BUILD_DIR)/$(1) && \
  GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT_CMD) -zz -rd design_name=$(1) -rd in_def=$(BUILD_DIR)/$(1)/6_final.def \
    -rd in_files="$($(1)_GDS_IN)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/$(1)/6_final.gds \
    -rd tech_file=$(BUILD_DIR)/$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_rules

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) check-$(1)

synth-$(1):
	$$(call run_stage,$(1),1_synth,$$($(1)_RTL) $(FES_ROOT)/flow/$(1)/config.mk $(FES_ROOT)/flow/sdc/$(1)_func.sdc \
	  $(FES_ROOT)/flow/scripts/synth.tcl,\
	  $(BUILD_DIR)/$(1)/1_synth.v,\
	  rm -rf $(BUILD_DIR)/$(1)/orfs && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FES_ROOT)/flow/$(1)/config.mk \
	    FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD_DIR)/$(1)/orfs RTL_DIR=$(RTL_DIR) NUM_CORES=$(FES_THREADS_$(1)) \
	    DONT_USE_CELLS="$(DONT_USE_CELLS)" $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v && \
	  cp $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(BUILD_DIR)/$(1)/1_synth.v && \
	  cp $(BUILD_DIR)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD_DIR)/$(1)/1_synth_stat.txt)

floorplan-$(1): synth-$(1) $$($(1)_VIEWS)
	$$(call run_stage,$(1),2_floorplan,$(BUILD_DIR)/$(1)/1_synth.hash $(BUILD_DIR)/$(1)/1_synth.v $$($(1)_VIEW_STAMPS) \
	  $(FES_ROOT)/flow/$(1)/floorplan.tcl $(FES_ROOT)/flow/scripts/pins.tcl $(FES_ROOT)/flow/scripts/scan_insert.tcl \
	  $$(call level_settings,$(1)),\
	  $(BUILD_DIR)/$(1)/2_floorplan.odb,\
	  $$(call openroad_stage,$(1),flow/$(1)/floorplan.tcl))

pdn-$(1): floorplan-$(1)
	$$(call run_stage,$(1),3_pdn,$(BUILD_DIR)/$(1)/2_floorplan.hash $(BUILD_DIR)/$(1)/2_floorplan.odb $(FES_ROOT)/flow/$(1)/pdn.tcl \
	  $(FES_ROOT)/flow/scripts/revision.tcl $$(call level_settings,$(1)),\
	  $(BUILD_DIR)/$(1)/3_pdn.odb,\
	  $$(call openroad_stage,$(1),flow/$(1)/pdn.tcl))

global-$(1): pdn-$(1)
	$$(call run_stage,$(1),3_global_place,$(BUILD_DIR)/$(1)/3_pdn.hash $(BUILD_DIR)/$(1)/3_pdn.odb $(FES_ROOT)/flow/scripts/global_place.tcl \
	  $(FES_ROOT)/flow/scripts/scan_chains.tcl $(FES_ROOT)/flow/scripts/spares.tcl $(FES_ROOT)/flow/scripts/revision.tcl \
	  $(FES_ROOT)/flow/$(1)/clock.tcl \
	  $$(call level_settings,$(1)),\
	  $(BUILD_DIR)/$(1)/3_global_place.odb,\
	  $$(call openroad_stage,$(1),flow/scripts/global_place.tcl))

place-$(1): global-$(1)
	$$(call run_stage,$(1),4_place,$(BUILD_DIR)/$(1)/3_global_place.hash $(BUILD_DIR)/$(1)/3_global_place.odb $(FES_ROOT)/flow/scripts/place.tcl $(FES_ROOT)/flow/scripts/mirror_cells.tcl \
	  $$(call level_settings,$(1)),\
	  $(BUILD_DIR)/$(1)/4_place.odb,\
	  $$(call openroad_stage,$(1),flow/scripts/place.tcl))

cts-$(1): place-$(1)
	$$(call run_stage,$(1),5_cts,$(BUILD_DIR)/$(1)/4_place.hash $(BUILD_DIR)/$(1)/4_place.odb $(FES_ROOT)/flow/scripts/cts.tcl $(FES_ROOT)/flow/scripts/mirror_cells.tcl \
	  $(FES_ROOT)/flow/scripts/input_hold.tcl \
	  $(FES_ROOT)/flow/scripts/clock_$$(if $$($(1)_VIEWS),top,partition).tcl \
	  $(FES_ROOT)/flow/$(1)/clock.tcl $$($(1)_CLOCK_INPUTS) \
	  $$(call level_settings,$(1)),\
	  $(BUILD_DIR)/$(1)/5_cts.odb,\
	  export FES_CORNERS="SS FF" && $$(call openroad_stage,$(1),flow/scripts/cts.tcl))

grt-$(1): cts-$(1)
	$$(call run_stage,$(1),6_global_route,$(BUILD_DIR)/$(1)/5_cts.hash $(BUILD_DIR)/$(1)/5_cts.odb $(FES_ROOT)/flow/scripts/global_route.tcl \
	  $(FES_ROOT)/flow/scripts/input_hold.tcl \
	  $(FES_ROOT)/flow/$(1)/clock.tcl $$($(1)_CLOCK_MATCH) $$(call level_settings,$(1)),\
	  $(BUILD_DIR)/$(1)/6_global_route.odb,\
	  export FES_CORNERS="SS FF" && $$(call openroad_stage,$(1),flow/scripts/global_route.tcl))

route-$(1): grt-$(1)
	$$(call run_stage,$(1),6_route,$(BUILD_DIR)/$(1)/6_global_route.hash $(BUILD_DIR)/$(1)/6_global_route.odb $(FES_ROOT)/flow/scripts/route.tcl \
	  $(FES_ROOT)/flow/$(1)/clock.tcl $$(call level_settings,$(1)),\
	  $(BUILD_DIR)/$(1)/6_1_route.odb,\
	  export FES_CORNERS="SS FF" && $$(call openroad_stage,$(1),flow/scripts/route.tcl))

eco-$(1): route-$(1)
	$$(call run_stage,$(1),6_eco,$(BUILD_DIR)/$(1)/6_route.hash $(BUILD_DIR)/$(1)/6_1_route.odb $(FES_ROOT)/flow/scripts/eco.tcl \
	  $(FES_ROOT)/flow/scripts/route_check.tcl \
	  $(FES_ROOT)/flow/scripts/clock_hold.tcl $(FES_ROOT)/flow/scripts/extract.tcl \
	  $(FES_ROOT)/flow/scripts/input_hold.tcl \
	  $(FES_ROOT)/flow/scripts/clock_balance.tcl \
	  $(FES_ROOT)/flow/$(1)/clock.tcl $$(call level_settings,$(1)),\
	  $(BUILD_DIR)/$(1)/$$(if $$($(1)_VIEWS),6_final,6_eco).odb,\
	  export FES_CORNERS="SS FF" && $$(call openroad_stage,$(1),flow/scripts/eco.tcl)$$(if $$($(1)_VIEWS),,$$(call eco_rename,$(1))))

final-$(1): $$(if $$($(1)_VIEWS),eco-$(1),pins-$(1))
	$$(call run_stage,$(1),7_gds,$(BUILD_DIR)/$(1)/$$(if $$($(1)_VIEWS),6_eco,6_pins).hash $(BUILD_DIR)/$(1)/6_final.def \
	  $$($(1)_GDS_IN),\
	  $(BUILD_DIR)/$(1)/6_final.gds,\
	  $$(call gds_stage,$(1)))

check-$(1):
	cd $(FES_ROOT) && FES_LEVEL=$(1) FES_BUILD=$(BUILD_DIR)/$(1) FES_ODB=$$(or $$(FES_ODB),$(BUILD_DIR)/$(1)/4_place.odb) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/scripts/check_floorplan.tcl

endef

$(foreach level,$(FES_LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Partition supply pins
# ----------------------------------------------------------------------------
# A partition's supply pins are cut to the crossings with the top's grid on
# the routed database (power_pins.tcl), ahead of its GDS and views.
.PHONY: pins-fes_phy pins-fes_map

pins-fes_phy pins-fes_map: pins-%: eco-%
	$(call run_stage,$*,6_pins,$(BUILD_DIR)/$*/6_eco.hash $(BUILD_DIR)/$*/6_eco.odb $(FES_ROOT)/flow/scripts/power_pins.tcl \
	  $(call level_settings,$*),\
	  $(BUILD_DIR)/$*/6_final.def,\
	  $(call openroad_stage,$*,flow/scripts/power_pins.tcl))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# Abstract and timing views are written from the routed database and its
# extracted parasitics into build/views, one corner per session, from the SDC
# variant without driving cells.
.PHONY: views-fes_phy views-fes_map

views-fes_phy views-fes_map: views-%: pins-%
	$(call run_stage,$*,7_views,$(BUILD_DIR)/$*/6_pins.hash $(BUILD_DIR)/$*/6_final.odb $(BUILD_DIR)/$*/6_final.spef \
	  $(FES_ROOT)/flow/scripts/views.tcl \
	  $(call level_settings,$*),\
	  $(BUILD_DIR)/views/$*.lef,\
	  export FES_CORNER=SS && $(call openroad_stage,$*,flow/scripts/views.tcl) && \
	  export FES_CORNER=FF && $(call openroad_stage,$*,flow/scripts/views.tcl) && \
	  export FES_CORNER=TT && $(call openroad_stage,$*,flow/scripts/views.tcl))

# ----------------------------------------------------------------------------
# Every level to GDS
# ----------------------------------------------------------------------------
# The partitions go first, side by side, then their views, then the top,
# which reads them.
.PHONY: flow-all

flow-all:
	$(MAKE) -j2 -f $(FES_ROOT)/flow/flow.mk final-fes_phy final-fes_map
	$(MAKE) -f $(FES_ROOT)/flow/flow.mk views-fes_phy views-fes_map
	$(MAKE) -f $(FES_ROOT)/flow/flow.mk final-fes_top

# ----------------------------------------------------------------------------
# Continuous integration path
# ----------------------------------------------------------------------------
.PHONY: flow-ci

flow-ci: global-fes_phy
	$(MAKE) -f $(FES_ROOT)/flow/flow.mk check-fes_phy FES_ODB=$(BUILD_DIR)/fes_phy/3_global_place.odb
