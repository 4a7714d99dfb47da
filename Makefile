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

# Mutants run on the levels whose testbench passes; the top joins them once
# its system testbench passes.
FUNCTION_CHECKS_fes_phy = lock,design,bench,mutants
FUNCTION_CHECKS_fes_map = lock,design,bench,mutants
FUNCTION_CHECKS_fes_top = lock,design,bench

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
