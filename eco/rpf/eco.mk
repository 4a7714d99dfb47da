# ============================================================================
# eco.mk : release 1.2 remote PHY fault, sources and synthesis
# ============================================================================

RPF_PATCHES := $(wildcard $(FES_ROOT)/eco/rpf/*.patch)
RPF_SOURCES := $(BUILD_DIR)/eco/rpf
RPF_RTL_DIR := $(RPF_SOURCES)/rtl
RPF_BUILD   := $(BUILD_DIR)/rpf
RPF_PHY     := $(RPF_BUILD)/fes_phy

.PHONY: rpf-sources synth-fes_phy_rpf eco-fes_phy_rpf views-fes_phy_rpf final-fes_phy_rpf final-fes_top_rpf rpf

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The committed RTL, model, testbenches and test vectors are copied and the
# patches applied in name order. The copy is written beside the old one and
# moved into place, so that a failed patch leaves nothing half applied.
rpf-sources:
	@rm -rf $(RPF_SOURCES).new && mkdir -p $(RPF_SOURCES).new/tests
	@cp -r $(FES_ROOT)/rtl $(FES_ROOT)/model $(FES_ROOT)/tb $(RPF_SOURCES).new/
	@cp -r $(FES_ROOT)/tests/cases $(RPF_SOURCES).new/tests/
	@for patch in $(sort $(RPF_PATCHES)); do \
	  patch -s -p1 -d $(RPF_SOURCES).new --no-backup-if-mismatch < $$patch \
	    || { echo "rpf-sources: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(RPF_SOURCES) && mv $(RPF_SOURCES).new $(RPF_SOURCES)
	@echo "rpf-sources: $(words $(RPF_PATCHES)) patches applied in $(RPF_SOURCES)"

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------
# The patched RTL is synthesized with fes_phy's own settings and threads.
fes_phy_rpf_RTL = $(wildcard $(RPF_RTL_DIR)/common/*.sv) $(wildcard $(RPF_RTL_DIR)/phy/*.sv)

synth-fes_phy_rpf: rpf-sources
	$(call run_stage,rpf/fes_phy,1_synth,$(fes_phy_rpf_RTL) $(FES_ROOT)/flow/fes_phy/config.mk \
	  $(FES_ROOT)/flow/sdc/fes_phy_func.sdc $(FES_ROOT)/flow/scripts/synth.tcl,\
	  $(RPF_PHY)/1_synth.v,\
	  rm -rf $(RPF_PHY)/orfs && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FES_ROOT)/flow/fes_phy/config.mk \
	    FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(RPF_PHY)/orfs RTL_DIR=$(RPF_RTL_DIR) \
	    NUM_CORES=$(FES_THREADS_fes_phy) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	    $(RPF_PHY)/orfs/results/asap7/fes_phy/base/1_2_yosys.v && \
	  cp $(RPF_PHY)/orfs/results/asap7/fes_phy/base/1_2_yosys.v $(RPF_PHY)/1_synth.v && \
	  cp $(RPF_PHY)/orfs/reports/asap7/fes_phy/base/synth_stat.txt $(RPF_PHY)/1_synth_stat.txt)

# ----------------------------------------------------------------------------
# Metal-only change on the base's final fes_phy
# ----------------------------------------------------------------------------
# The nets that the change reads are found in the base's netlist by their
# function, then eco.tcl takes the spares by name and routes the changed
# nets. It starts from the base's final database, whose supply pins are cut,
# so no later stage of the base runs on it.
fes_phy_BASE = $(BUILD_DIR)/fes_phy/6_final.odb $(BUILD_DIR)/fes_phy/6_final.v $(BUILD_DIR)/fes_phy/6_final.def \
               $(BUILD_DIR)/fes_phy/spares.tsv

eco-fes_phy_rpf: final-fes_phy synth-fes_phy_rpf
	$(call run_stage,rpf/fes_phy,6_eco,$(fes_phy_BASE) $(RPF_PHY)/1_synth.hash \
	  $(FES_ROOT)/eco/rpf/eco.tcl $(FES_ROOT)/eco/rpf/find_nets.py $(FES_ROOT)/flow/scripts/clock_hold.tcl \
	  $(FES_ROOT)/flow/scripts/extract.tcl $(FES_ROOT)/flow/fes_phy/clock.tcl $(call level_settings,fes_phy),\
	  $(RPF_PHY)/6_final.odb,\
	  $(PYTHON_EXE) $(FES_ROOT)/eco/rpf/find_nets.py --netlist $(BUILD_DIR)/fes_phy/6_final.v \
	    --def $(BUILD_DIR)/fes_phy/6_final.def --spares $(BUILD_DIR)/fes_phy/spares.tsv \
	    --platform $(PLATFORM_DIR) --out $(RPF_PHY)/eco_nets.tcl && \
	  cd $(FES_ROOT) && FES_LEVEL=fes_phy FES_BUILD=$(RPF_PHY) FES_ECO_BASE=$(BUILD_DIR)/fes_phy FES_CORNERS="SS FF" \
	    $(OPENROAD) -exit -no_init -threads $(FES_THREADS_fes_phy) eco/rpf/eco.tcl)

# Views from the ECO's database, one corner per session, into build/rpf/views
views-fes_phy_rpf: eco-fes_phy_rpf
	$(call run_stage,rpf/fes_phy,7_views,$(RPF_PHY)/6_eco.hash $(RPF_PHY)/6_final.odb $(RPF_PHY)/6_final.spef \
	  $(FES_ROOT)/flow/scripts/views.tcl $(call level_settings,fes_phy),\
	  $(RPF_BUILD)/views/fes_phy.lef,\
	  cd $(FES_ROOT) && for corner in SS FF TT; do \
	    FES_CORNER=$$corner FES_LEVEL=fes_phy FES_BUILD=$(RPF_PHY) \
	      $(OPENROAD) -exit -no_init -threads $(FES_THREADS_fes_phy) flow/scripts/views.tcl || exit 1; \
	  done)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# $(call rpf_gds,FOLDER,DESIGN,GDS_IN,LEFS)
rpf_gds = cd $(1) && \
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(1)/klayout.lyt --lef-files $(CELL_LEFS) $(4) --reference-dir $(1) && \
  GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT_CMD) -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
    -rd in_files="$(3)" -rd seal_file="" -rd out_file=$(1)/6_final.gds \
    -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py

final-fes_phy_rpf: eco-fes_phy_rpf
	$(call run_stage,rpf/fes_phy,7_gds,$(RPF_PHY)/6_eco.hash $(RPF_PHY)/6_final.def $(CELL_GDS),\
	  $(RPF_PHY)/6_final.gds,\
	  $(call rpf_gds,$(RPF_PHY),fes_phy,$(CELL_GDS)))

# The top's own DEF, merged with the ECO's fes_phy and the base's fes_map
final-fes_top_rpf: final-fes_phy_rpf views-fes_phy_rpf final-fes_top
	$(call run_stage,rpf/fes_top,7_gds,$(RPF_PHY)/7_gds.hash $(RPF_PHY)/6_final.gds $(BUILD_DIR)/fes_top/6_final.def \
	  $(BUILD_DIR)/fes_map/6_final.gds $(RPF_BUILD)/views/fes_phy.lef $(BUILD_DIR)/views/fes_map.lef $(CELL_GDS),\
	  $(RPF_BUILD)/fes_top/6_final.gds,\
	  mkdir -p $(RPF_BUILD)/fes_top && ln -sf $(BUILD_DIR)/fes_top/6_final.def $(RPF_BUILD)/fes_top/6_final.def && \
	  $(call rpf_gds,$(RPF_BUILD)/fes_top,fes_top,$(CELL_GDS) $(RPF_PHY)/6_final.gds $(BUILD_DIR)/fes_map/6_final.gds,\
	    $(RPF_BUILD)/views/fes_phy.lef $(BUILD_DIR)/views/fes_map.lef))

rpf: final-fes_top_rpf
