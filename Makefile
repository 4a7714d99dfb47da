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
-include eco/revision/revision.mk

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
final_views    = $(foreach level,$(LEVELS),--netlist $(level)=build/signoff/$(SIGNOFF_$(level))/layout/final.v \
                   --spef $(level)=build/signoff/$(SIGNOFF_$(level))/parasitics/$(1).spef)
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
	$(PYTHON) checks/slvt_share.py $(foreach level,$(LEVELS),$(level)=$(LAYOUT_$(level))/6_final.odb) || status=1; \
	$(PYTHON) checks/channels.py build/fes_top/6_final.odb || status=1; \
	FES_LEVEL=fes_top FES_BUILD=build/fes_top PORT_STUBS_DB=build/fes_top/6_final.odb \
	  PORT_STUBS_RUNS="$(foreach level,$(PARTITIONS),$(level)=$(SIGNOFF_$(level)))" \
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
bus_plan_views = $(foreach level,$(LEVELS),--netlist $(level)=build/signoff/$(SIGNOFF_$(level))/layout/final.v \
                   --spef-ss $(level)=build/signoff/$(SIGNOFF_$(level))/parasitics/SS.spef \
                   --spef-ff $(level)=build/signoff/$(SIGNOFF_$(level))/parasitics/FF.spef \
                   --odb $(level)=build/signoff/$(SIGNOFF_$(level))/layout/final.odb)

.PHONY: bus-plan

bus-plan:
	$(PYTHON) checks/bus_plan.py --run "$(BUS_PLAN_RUN)" $(bus_plan_views)

# ----------------------------------------------------------------------------
# Full sign-off and hand-off (outside CI)
# ----------------------------------------------------------------------------
.PHONY: signoff scan-shift handoff

# Each level's sign-off run has a target of its own, so that one make can
# run them as their inputs are ready: fes_phy's run beside the top's flow once
# its views are written, fes_map's beside it too, and the top's once both
# partitions are signed off, since its levels item reads their verdicts.
# Threads are five for a partition and ten for the top, on 15 cores. A run's
# exit status is kept in its folder, so that a failed run leaves the others
# going.
PARTITIONS         := fes_phy fes_map
SIGNOFF_LEVEL_JOBS ?= 5
SIGNOFF_TOP_JOBS   ?= 10
RELEASED           := fes_phy fes_map fes_top

# Released sign-off run, layout folder and partition views of each level
SIGNOFF_fes_phy := fes_phy
SIGNOFF_fes_map := fes_map
SIGNOFF_fes_top := fes_top
LAYOUT_fes_phy  := build/fes_phy
LAYOUT_fes_map  := build/fes_map
LAYOUT_fes_top  := build/fes_top
VIEWS_fes_phy   := build/views
VIEWS_fes_map   := build/views
GDS_fes_phy     := build/fes_phy/6_final.gds
GDS_fes_map     := build/fes_map/6_final.gds
GDS_fes_top     := build/fes_top/6_final.gds

.PHONY: signoff-runs $(addprefix signoff-,$(RELEASED))

# $(call signoff_run,NAME,JOBS)
signoff_run = @mkdir -p build/signoff && rm -f build/signoff/$(1).status && \
  { signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) --out build/signoff/$(1) \
      > build/signoff/$(1).log 2>&1; echo $$? > build/signoff/$(1).status; } && \
  echo "$(1): $$(tail -n 1 build/signoff/$(1).log)"

signoff-fes_phy: views-fes_phy final-fes_phy
	$(call signoff_run,fes_phy,$(SIGNOFF_LEVEL_JOBS))

signoff-fes_map: final-fes_map
	$(call signoff_run,fes_map,$(SIGNOFF_LEVEL_JOBS))

signoff-fes_top: final-fes_top signoff-fes_phy signoff-fes_map
	$(call signoff_run,fes_top,$(SIGNOFF_TOP_JOBS))

signoff-runs: signoff-fes_top

signoff:
	@status=0; \
	$(MAKE) -j4 signoff-runs || status=1; \
	for name in $(RELEASED); do \
	  test "$$(cat build/signoff/$$name.status 2>/dev/null)" = 0 || { echo "$$name: sign-off exit status $$(cat build/signoff/$$name.status 2>/dev/null || echo missing)"; status=1; }; \
	  tail -n 1 build/signoff/$$name.log 2>/dev/null; \
	done; \
	$(MAKE) scan-shift fourstate-final hierarchy || status=1; \
	exit $$status

# fes_phy's final netlist from reset, its spare registers watched
.PHONY: fourstate-final

fourstate-final:
	$(PYTHON) tests/fourstate/reset_check.py fes_phy --netlist fes_phy=$(LAYOUT_fes_phy)/6_final.v \
	  --watch fes_phy=$(LAYOUT_fes_phy)/spares.tsv --build build/fourstate_final

scan-shift:
	@status=0; \
	for level in $(LEVELS); do \
	  case $$level in fes_phy) layout=$(LAYOUT_fes_phy) ;; fes_map) layout=$(LAYOUT_fes_map) ;; *) layout=$(LAYOUT_fes_top) ;; esac; \
	  $(PYTHON) tests/scan/scan_shift.py $$layout/6_final.v build/$$level/scan_chains.rpt || status=1; \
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

final_netlist = $(or $(NETLIST_$(1)),$(BUILD_DIR)/signoff/$(SIGNOFF_$(1))/layout/final.v)
final_spef    = $(or $(SPEF_$(2)_$(1)),$(BUILD_DIR)/signoff/$(SIGNOFF_$(1))/parasitics/$(2).spef)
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
	  $(foreach level,$(LEVELS),$(level)=$(LAYOUT_$(level)))

# The top's abstract and timing views, written by the partitions' own view
# script in a work folder that holds links to the top's database and the
# partitions' views, because that script writes beside its build folder.
handoff-top-views:
	rm -rf $(HANDOFF_WORK)/views $(HANDOFF_WORK)/fes_top
	mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_WORK)/fes_top
	ln -s $(BUILD_DIR)/fes_top/6_final.odb $(BUILD_DIR)/fes_top/6_final.spef $(HANDOFF_WORK)/fes_top/
	for pair in fes_phy:$(VIEWS_fes_phy) fes_map:$(VIEWS_fes_map); do \
	  level=$${pair%%:*}; folder=$(FES_ROOT)/$${pair##*:}; \
	  for view in $$level.lef $${level}_slow.lib $${level}_fast.lib $${level}_typical.lib; do \
	    test -s $$folder/$$view || { echo "missing $$folder/$$view"; exit 1; }; \
	    ln -s $$folder/$$view $(HANDOFF_WORK)/views/$$view; \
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
	@for entry in $(foreach level,$(LEVELS),$(level):$(SIGNOFF_$(level)):$(LAYOUT_$(level)):$(GDS_$(level))); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; rest=$${rest#*:}; \
	  layout=$${rest%%:*}; gds=$${rest#*:}; \
	  out=$(HANDOFF_DIR)/$$level; mkdir -p $$out; \
	  for pair in \
	      $$gds:$$level.gds \
	      build/signoff/$$run/layout/final.v:$$level.v \
	      build/signoff/$$run/parasitics/SS.spef:$${level}_SS.spef \
	      build/signoff/$$run/parasitics/FF.spef:$${level}_FF.spef \
	      $$layout/6_final.spef:$${level}_flow.spef \
	      flow/sdc/$${level}_func.sdc:$${level}_func.sdc \
	      flow/sdc/$${level}_shift.sdc:$${level}_shift.sdc; do \
	    source=$${pair%%:*}; \
	    test -s $$source || { echo "handoff: missing $$source"; exit 1; }; \
	    cp $$source $$out/$${pair##*:} && echo "$$level/$${pair##*:} $$source" >> $(HANDOFF_WORK)/sources.txt; \
	  done; \
	done
	@for pair in fes_phy:$(VIEWS_fes_phy) fes_map:$(VIEWS_fes_map); do \
	  level=$${pair%%:*}; folder=$${pair##*:}; \
	  for view in $$level.lef $${level}_slow.lib $${level}_fast.lib $${level}_typical.lib; do \
	    test -s $$folder/$$view || { echo "handoff: missing $$folder/$$view"; exit 1; }; \
	    cp $$folder/$$view $(HANDOFF_DIR)/$$level/ && \
	      echo "$$level/$$view $$folder/$$view" >> $(HANDOFF_WORK)/sources.txt; \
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
	  --sources $(HANDOFF_WORK)/sources.txt $(foreach level,$(LEVELS),--signoff $(level)=$(SIGNOFF_$(level)))
	$(PYTHON) checks/handoff_manifest.py check --handoff $(HANDOFF_DIR) --build $(BUILD_DIR)
