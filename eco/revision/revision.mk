# ============================================================================
# revision.mk : metal revision trial on the released fes_phy
# ============================================================================
# Read after flow/flow.mk, whose stage runner and GDS settings it uses.

REVISION_BASE    ?= $(BUILD_DIR)/fes_phy
REVISION_THREADS ?= 4
REVISION_TRIAL   := $(BUILD_DIR)/revision_trial
REVISION_SIGNOFF := $(REVISION_TRIAL)/signoff

.PHONY: revision-trial revision-trial-layout revision-trial-gds spares-damage

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# PHY_REVISION bit 0 moves from its TIELO to the TIEHI beside it on a copy of
# the released final database, and only that net is routed again.
revision_trial_inputs = $(REVISION_BASE)/6_final.odb $(REVISION_BASE)/spares.tsv \
                        $(FES_ROOT)/eco/revision/trial.tcl $(FES_ROOT)/flow/scripts/clock_hold.tcl \
                        $(call level_settings,fes_phy)

revision-trial-layout:
	$(call run_stage,revision_trial,6_trial,$(revision_trial_inputs),\
	  $(REVISION_TRIAL)/6_final.odb,\
	  cd $(FES_ROOT) && FES_LEVEL=fes_phy FES_BUILD=$(REVISION_TRIAL) FES_TRIAL_BASE=$(REVISION_BASE) FES_TRIAL_BIT=0 \
	    $(OPENROAD) -exit -no_init -threads $(REVISION_THREADS) eco/revision/trial.tcl && \
	  cp $(REVISION_BASE)/spares.tsv $(REVISION_TRIAL)/spares.tsv)

# The technology file is written beside the trial's DEF, since KLayout reads
# its LEFs relative to the DEF's folder.
revision-trial-gds: revision-trial-layout
	$(call run_stage,revision_trial,7_gds,$(REVISION_TRIAL)/6_trial.hash $(REVISION_TRIAL)/6_final.def $(CELL_GDS),\
	  $(REVISION_TRIAL)/6_final.gds,\
	  cd $(REVISION_TRIAL) && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(REVISION_TRIAL)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(REVISION_TRIAL) && \
	  GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT_CMD) -zz -rd design_name=fes_phy -rd in_def=$(REVISION_TRIAL)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(REVISION_TRIAL)/6_final.gds \
	    -rd tech_file=$(REVISION_TRIAL)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# ----------------------------------------------------------------------------
# Checks of the trial
# ----------------------------------------------------------------------------
# The spare report on the trial, the register read of both netlists, and
# sign-off's frozen and goal checks against the released database, with its
# routing and LVS checks of the new wiring. The trial is recorded, not
# released, so no other check is run.
revision-trial: revision-trial-gds
	cd $(FES_ROOT) && $(PYTHON) checks/spares.py --run "revision trial" --report $(REVISION_TRIAL)/spare_report.txt \
	  fes_phy=$(REVISION_TRIAL)
	cd $(FES_ROOT) && $(PYTHON) eco/revision/read_revision.py --released $(REVISION_BASE)/6_final.v \
	  --trial $(REVISION_TRIAL)/6_final.v --build $(REVISION_TRIAL)/read
	cd $(FES_ROOT) && signoff run eco/revision/fes_phy_revision.toml --only frozen,goals,routing,lvs -v -j $(REVISION_THREADS) \
	  -D base=$(REVISION_BASE) -D trial=$(REVISION_TRIAL) --out $(REVISION_SIGNOFF)

# ----------------------------------------------------------------------------
# Spare report on damaged revision cells
# ----------------------------------------------------------------------------
spares-damage:
	cd $(FES_ROOT) && $(PYTHON) tests/spares/damage_revision.py --base $(REVISION_BASE) \
	  --out $(BUILD_DIR)/spares_damage
