# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

LEVELS       := fes_phy fes_map fes_top
SIGNOFF_JOBS ?= 8
PYTHON       ?= /usr/bin/python3
export TMPDIR := /tmp

.PHONY: all ci test-model function early check model signoff

all: ci

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: test-model function flow-ci early check

test-model:
	$(MAKE) -C model test PYTHON=$(PYTHON)

function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/function_$$level || exit 1; \
	done

# ----------------------------------------------------------------------------
# Model checking (outside CI)
# ----------------------------------------------------------------------------
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model murphi
