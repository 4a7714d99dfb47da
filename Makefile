# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

LEVELS       := fes_phy fes_map fes_top
SIGNOFF_JOBS ?= 8
PYTHON       ?= /usr/bin/python3
export TMPDIR := /tmp

.PHONY: all ci test-model function early fourstate model

all: ci

-include flow/flow.mk
-include eco/rpf/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: test-model function flow-ci early fourstate

test-model:
	$(MAKE) -C model test PYTHON=$(PYTHON)

# Mutants run on every level, since every testbench passes.
FUNCTION_CHECKS_fes_phy = lock,design,bench,coverage,mutants
FUNCTION_CHECKS_fes_map = lock,design,bench,coverage,mutants
FUNCTION_CHECKS_fes_top = lock,design,bench,coverage,mutants

function:
	signoff run signoff/fes_phy.toml --only $(FUNCTION_CHECKS_fes_phy) -j $(SIGNOFF_JOBS) --out build/signoff/function_fes_phy
	signoff run signoff/fes_map.toml --only $(FUNCTION_CHECKS_fes_map) -j $(SIGNOFF_JOBS) --out build/signoff/function_fes_map
	signoff run signoff/fes_top.toml --only $(FUNCTION_CHECKS_fes_top) -j $(SIGNOFF_JOBS) --out build/signoff/function_fes_top

# fes_phy is judged on the database that CI placed, the other levels on their
# synthesized netlists.
early: flow-ci synth-fes_map synth-fes_top
	signoff run signoff/fes_phy.toml --early build/fes_phy/3_global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_fes_phy
	signoff run signoff/fes_map.toml --early build/fes_map/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_fes_map
	signoff run signoff/fes_top.toml --early build/fes_top/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_fes_top

fourstate:
	$(PYTHON) tests/fourstate/reset_check.py

# ----------------------------------------------------------------------------
# Model checking (outside CI)
# ----------------------------------------------------------------------------
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model murphi

# ----------------------------------------------------------------------------
# Hierarchy checks of the project's own
# ----------------------------------------------------------------------------
CHECK_CORNERS := SS FF
CHECK_MODES   := func shift
final_views    = $(foreach level,$(LEVELS),--netlist $(level)=build/signoff/$(level)/layout/final.v \
                   --spef $(level)=build/signoff/$(level)/parasitics/$(1).spef)
placed_views   = $(foreach level,$(LEVELS),--odb $(level)=build/$(level)/4_place.odb)

.PHONY: hierarchy hierarchy-placed

hierarchy:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    $(PYTHON) checks/flat_timing.py --corner $$corner --mode $$mode $(call final_views,$$corner) || status=1; \
	    $(PYTHON) checks/clock_tree.py --corner $$corner --mode $$mode $(call final_views,$$corner) || status=1; \
	  done; \
	done; \
	$(PYTHON) checks/slvt_share.py $(foreach level,$(LEVELS),$(level)=build/$(level)/6_final.odb) || status=1; \
	$(PYTHON) checks/channels.py build/fes_top/6_final.odb || status=1; \
	FES_LEVEL=fes_top FES_BUILD=build/fes_top PORT_STUBS_DB=build/fes_top/6_final.odb \
	  $(OPENROAD) -exit -no_init -threads 1 checks/port_stubs.tcl || status=1; \
	exit $$status

hierarchy-placed:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    $(PYTHON) checks/flat_timing.py --corner $$corner --mode $$mode --estimate --ideal-clocks \
	      $(placed_views) --out build/checks/placed/flat_timing/$${corner}_$$mode || status=1; \
	  done; \
	done; \
	$(PYTHON) checks/slvt_share.py $(foreach level,$(LEVELS),$(level)=build/$(level)/4_place.odb) || status=1; \
	$(PYTHON) checks/channels.py build/fes_top/4_place.odb || status=1; \
	exit $$status

# Bus plan of the final layout, written to doc/bus_plan.rst
BUS_PLAN_RUN ?= the final layouts in build/signoff
bus_plan_views = $(foreach level,$(LEVELS),--netlist $(level)=build/signoff/$(level)/layout/final.v \
                   --spef-ss $(level)=build/signoff/$(level)/parasitics/SS.spef \
                   --spef-ff $(level)=build/signoff/$(level)/parasitics/FF.spef \
                   --odb $(level)=build/signoff/$(level)/layout/final.odb)

.PHONY: bus-plan

bus-plan:
	$(PYTHON) checks/bus_plan.py --run "$(BUS_PLAN_RUN)" $(bus_plan_views)

# ----------------------------------------------------------------------------
# Full sign-off and hand-off (outside CI)
# ----------------------------------------------------------------------------
.PHONY: signoff scan-shift handoff

# The partitions are signed off first, side by side at five jobs each, and the
# top after them at ten, since the top's levels item reads the partitions'
# own verdicts from their sign-off folders.
PARTITIONS         := fes_phy fes_map
SIGNOFF_LEVEL_JOBS ?= 5
SIGNOFF_TOP_JOBS   ?= 10

signoff: flow-all
	@mkdir -p build/signoff; \
	pids=""; status=0; \
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$$level \
	    > build/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	signoff run signoff/fes_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fes_top \
	  > build/signoff/fes_top.log 2>&1 || status=1; \
	for level in $(LEVELS); do tail -n 1 build/signoff/$$level.log; done; \
	$(MAKE) scan-shift hierarchy || status=1; \
	exit $$status

scan-shift:
	@status=0; \
	for level in $(LEVELS); do \
	  $(PYTHON) tests/scan/scan_shift.py build/$$level/6_final.v build/$$level/scan_chains.rpt || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off (outside CI)
# ----------------------------------------------------------------------------
# These targets read a finished build and its sign-off outputs and never start
# a stage. RUN names the run that made the layouts, for example RUN=S3.
# NETLIST_LEVEL and SPEF_CORNER_LEVEL replace a level's sign-off views.
.PHONY: budgets clock-report handoff-top-views

HANDOFF_DIR   ?= $(BUILD_DIR)/handoff
HANDOFF_WORK  ?= $(BUILD_DIR)/checks/handoff
CLOCK_REPORT  ?= runs/clock_report.txt
BUDGETS_DOC   ?= doc/budgets.rst
HANDOFF_JOBS  ?= 2
PARASITICS    ?= sign-off extraction of every level
BUS_PLAN      ?= doc/bus_plan.rst

final_netlist = $(or $(NETLIST_$(1)),$(BUILD_DIR)/signoff/$(1)/layout/final.v)
final_spef    = $(or $(SPEF_$(2)_$(1)),$(BUILD_DIR)/signoff/$(1)/parasitics/$(2).spef)
view_options  = $(foreach level,$(LEVELS),--netlist $(level)=$(call final_netlist,$(level)) \
                  --spef $(level)=$(call final_spef,$(level),$(1)))
clock_options = $(foreach level,$(LEVELS),--netlist $(level)=$(call final_netlist,$(level)) \
                  --spef-ss $(level)=$(call final_spef,$(level),SS) --spef-ff $(level)=$(call final_spef,$(level),FF))
need_run      = @test -n "$(RUN)" || { echo "RUN=NAME must name the run that made the layouts"; exit 1; }

budgets:
	$(need_run)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	  $(PYTHON) checks/budgets.py --corner $(corner) --mode func --threads $(HANDOFF_JOBS) --run "$(RUN)" \
	    $(call view_options,$(corner)) --out $(BUILD_DIR)/checks/budgets/$(corner)_func \
	    --update-doc $(BUDGETS_DOC) || status=1;) \
	exit $$status

# Exit status 1 of the report means a figure missed, which the excerpt shows
clock-report:
	$(need_run)
	$(PYTHON) checks/clock_report.py --run "$(RUN)" --mode func --threads $(HANDOFF_JOBS) \
	  --parasitics "$(PARASITICS)" $(clock_options) --work $(HANDOFF_WORK)/clock_tree --output $(CLOCK_REPORT)

# Spare cells of every level against their insertion records, with pictures
SPARE_REPORT   ?= runs/spare_report.txt
SPARE_PICTURES ?= runs/img

.PHONY: spares

spares:
	$(need_run)
	$(PYTHON) checks/spares.py --run "$(RUN)" --report $(SPARE_REPORT) --pictures $(SPARE_PICTURES) \
	  $(foreach level,$(LEVELS),$(level)=$(BUILD_DIR)/$(level))

# The top's abstract and timing views, written by the partitions' own view
# script in a work folder that holds links to the top's database and the
# partitions' views, because that script writes beside its build folder.
handoff-top-views:
	rm -rf $(HANDOFF_WORK)/views $(HANDOFF_WORK)/fes_top
	mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_WORK)/fes_top
	ln -s $(BUILD_DIR)/fes_top/6_final.odb $(BUILD_DIR)/fes_top/6_final.spef $(HANDOFF_WORK)/fes_top/
	for level in fes_phy fes_map; do \
	  for view in $$level.lef $${level}_slow.lib $${level}_fast.lib $${level}_typical.lib; do \
	    test -s $(BUILD_DIR)/views/$$view || { echo "missing $(BUILD_DIR)/views/$$view"; exit 1; }; \
	    ln -s $(BUILD_DIR)/views/$$view $(HANDOFF_WORK)/views/$$view; \
	  done; \
	done
	for corner in SS FF TT; do \
	  FES_CORNER=$$corner FES_LEVEL=fes_top FES_BUILD=$(HANDOFF_WORK)/fes_top \
	    $(OPENROAD) -exit -no_init -threads $(HANDOFF_JOBS) flow/scripts/views.tcl \
	    > $(HANDOFF_WORK)/views_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done

# Sign-off parasitics of both corners, and the flow's own extraction beside
# them under its own name. The manifest ties every file to its source and to
# the sign-off run of its level.
handoff:
	$(need_run)
	@test -s $(BUS_PLAN) || { echo "handoff: $(BUS_PLAN) is missing"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/sources.txt
	mkdir -p $(HANDOFF_WORK)
	@for level in $(LEVELS); do \
	  out=$(HANDOFF_DIR)/$$level; mkdir -p $$out; \
	  for pair in \
	      $(BUILD_DIR)/$$level/6_final.gds:$$level.gds \
	      $(BUILD_DIR)/signoff/$$level/layout/final.v:$$level.v \
	      $(BUILD_DIR)/signoff/$$level/parasitics/SS.spef:$${level}_SS.spef \
	      $(BUILD_DIR)/signoff/$$level/parasitics/FF.spef:$${level}_FF.spef \
	      $(BUILD_DIR)/$$level/6_final.spef:$${level}_flow.spef \
	      flow/sdc/$${level}_func.sdc:$${level}_func.sdc \
	      flow/sdc/$${level}_shift.sdc:$${level}_shift.sdc; do \
	    source=$${pair%%:*}; \
	    test -s $$source || { echo "handoff: missing $$source"; exit 1; }; \
	    cp $$source $$out/$${pair##*:} && echo "$$level/$${pair##*:} $$source" >> $(HANDOFF_WORK)/sources.txt; \
	  done; \
	done
	@for level in fes_phy fes_map; do \
	  for view in $$level.lef $${level}_slow.lib $${level}_fast.lib $${level}_typical.lib; do \
	    test -s $(BUILD_DIR)/views/$$view || { echo "handoff: missing $(BUILD_DIR)/views/$$view"; exit 1; }; \
	    cp $(BUILD_DIR)/views/$$view $(HANDOFF_DIR)/$$level/ && \
	      echo "$$level/$$view $(BUILD_DIR)/views/$$view" >> $(HANDOFF_WORK)/sources.txt; \
	  done; \
	done
	$(MAKE) --no-print-directory handoff-top-views
	@for file in fes_top/fes_top.lef fes_top/fes_top_slow.lib fes_top/fes_top_fast.lib fes_top/fes_top_typical.lib \
	    budgets.rst bus_plan.rst; do \
	  case $$file in fes_top/*) source=$(HANDOFF_WORK)/views/$${file#fes_top/} ;; \
	    bus_plan.rst) source=$(BUS_PLAN) ;; *) source=doc/$$file ;; esac; \
	  cp $$source $(HANDOFF_DIR)/$$file && echo "$$file $$source" >> $(HANDOFF_WORK)/sources.txt || exit 1; \
	done
	$(PYTHON) checks/clock_report.py --run "$(RUN)" --mode func --threads $(HANDOFF_JOBS) --parasitics "$(PARASITICS)" \
	  $(clock_options) --work $(HANDOFF_WORK)/clock_tree --output $(HANDOFF_DIR)/clock_report.txt || test $$? -eq 1
	$(PYTHON) checks/handoff_manifest.py write --handoff $(HANDOFF_DIR) --build $(BUILD_DIR) --run "$(RUN)" \
	  --sources $(HANDOFF_WORK)/sources.txt
	$(PYTHON) checks/handoff_manifest.py check --handoff $(HANDOFF_DIR) --build $(BUILD_DIR)
