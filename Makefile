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

# ----------------------------------------------------------------------------
# Full sign-off and hand-off (outside CI)
# ----------------------------------------------------------------------------
.PHONY: signoff scan-shift handoff

# The three levels are signed off side by side, five cores each
SIGNOFF_LEVEL_JOBS ?= 5

signoff: flow-all
	@mkdir -p build/signoff; \
	pids=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$$level \
	    > build/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -n 1 build/signoff/$$level.log; done; \
	$(MAKE) scan-shift hierarchy || status=1; \
	exit $$status

scan-shift:
	@status=0; \
	for level in $(LEVELS); do \
	  $(PYTHON) tests/scan/scan_shift.py build/$$level/6_final.v build/$$level/scan_chains.rpt || status=1; \
	done; \
	exit $$status

handoff: flow-all
	mkdir -p build/handoff
	for level in $(LEVELS); do \
	  cp build/$$level/6_final.gds build/handoff/$$level.gds && \
	  cp build/$$level/6_final.v build/handoff/$$level.v && \
	  cp build/$$level/6_final.spef build/handoff/$$level.spef && \
	  cp flow/sdc/$${level}_func.sdc flow/sdc/$${level}_shift.sdc build/handoff/ || exit 1; \
	done
	cp build/views/*.lef build/views/*.lib build/handoff/
