# ============================================================================
# eco.mk : release 1.2 remote PHY fault, sources and synthesis
# ============================================================================

RPF_PATCHES := $(wildcard $(FES_ROOT)/eco/rpf/*.patch)
RPF_SOURCES := $(BUILD_DIR)/eco/rpf
RPF_RTL_DIR := $(RPF_SOURCES)/rtl

.PHONY: rpf-sources synth-fes_phy_rpf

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
	$(call run_stage,fes_phy_rpf,1_synth,$(fes_phy_rpf_RTL) $(FES_ROOT)/flow/fes_phy/config.mk \
	  $(FES_ROOT)/flow/sdc/fes_phy_func.sdc $(FES_ROOT)/flow/scripts/synth.tcl,\
	  $(BUILD_DIR)/fes_phy_rpf/1_synth.v,\
	  rm -rf $(BUILD_DIR)/fes_phy_rpf/orfs && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FES_ROOT)/flow/fes_phy/config.mk \
	    FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD_DIR)/fes_phy_rpf/orfs RTL_DIR=$(RPF_RTL_DIR) \
	    NUM_CORES=$(FES_THREADS_fes_phy) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	    $(BUILD_DIR)/fes_phy_rpf/orfs/results/asap7/fes_phy/base/1_2_yosys.v && \
	  cp $(BUILD_DIR)/fes_phy_rpf/orfs/results/asap7/fes_phy/base/1_2_yosys.v $(BUILD_DIR)/fes_phy_rpf/1_synth.v && \
	  cp $(BUILD_DIR)/fes_phy_rpf/orfs/reports/asap7/fes_phy/base/synth_stat.txt $(BUILD_DIR)/fes_phy_rpf/1_synth_stat.txt)
