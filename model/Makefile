# ============================================================================
# Makefile : reference model tests, vectors and Murphi models
# ============================================================================

PYTHON  ?= python3
RUMUR   ?= rumur
CC      ?= gcc
THREADS ?= 2
LIMIT   ?= 300
BUILD   ?= $(abspath ../build/model)
MURPHI  := $(abspath murphi)

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all test vectors murphi murphi-pass murphi-counterexamples clean

all: test murphi

# ----------------------------------------------------------------------------
# Python model
# ----------------------------------------------------------------------------
vectors:
	$(PYTHON) gen_vectors.py

test:
	mkdir -p $(BUILD)/home
	HOME=$(BUILD)/home $(PYTHON) -m pytest -p no:cacheprovider -q ../tests/test_model.py

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------
# Each model is compiled and run with a time limit. A run that is cut off by
# the limit fails like a run that finds an error.
define verify
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) $(1) -o $(BUILD)/$(2).c
	$(CC) -std=c11 -O2 -mcx16 $(BUILD)/$(2).c -o $(BUILD)/$(2) -lpthread
	cd $(BUILD) && timeout $(LIMIT) ./$(2) > $(2).log 2>&1; echo $$? > $(2).rc
endef

# The full models must pass
murphi-pass:
	$(call verify,$(MURPHI)/fes_switch_msgs.m,fes_switch_msgs)
	$(call verify,$(MURPHI)/fes_switch_pipe.m,fes_switch_pipe)
	for name in fes_switch_msgs fes_switch_pipe; do \
	  grep -H "states, " $(BUILD)/$$name.log; \
	  test "$$(cat $(BUILD)/$$name.rc)" = 0 && grep -q "No error found" $(BUILD)/$$name.log \
	    || { echo "$$name: FAIL (see $(BUILD)/$$name.log)"; exit 1; }; \
	done

# Each rule turned off again must give back one of its recorded
# counterexamples. The threads may find either one first, so a comma
# separates the assertions that are accepted.
COUNTEREXAMPLES := \
  fes_switch_msgs:HOLD_ANSWER:C.changed.without.our.answer,receive.calendar.differs.from.the.one.sent \
  fes_switch_msgs:CANCEL_HOLDOFF:flip.without.a.fresh.CA,receive.calendar.differs.from.the.one.sent \
  fes_switch_msgs:LOCK_LOSS_ANSWERED:receive.calendar.differs.from.the.one.sent,C.changed.without.our.answer \
  fes_switch_msgs:READY_WAITS:receive.calendar.differs.from.the.one.sent,flip.without.a.fresh.CA \
  fes_switch_pipe:COPY_FROM_WORD:select.copy.steers.a.word.of.another.multiframe \
  fes_switch_pipe:SELECT_AT_STROBE:read.word.demapped.with.the.wrong.calendar

murphi-counterexamples:
	mkdir -p $(BUILD)
	for entry in $(COUNTEREXAMPLES); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; option=$${rest%%:*}; message=$$(echo $${rest#*:} | tr , '|'); \
	  variant=$${model}_no_$$option; \
	  sed "s/^\(  $$option *\): true;/\1: false;/" $(MURPHI)/$$model.m > $(BUILD)/$$variant.m; \
	  grep -q "$$option *: false;" $(BUILD)/$$variant.m || { echo "$$variant: option not found"; exit 1; }; \
	  $(RUMUR) --threads $(THREADS) $(BUILD)/$$variant.m -o $(BUILD)/$$variant.c || exit 1; \
	  $(CC) -std=c11 -O2 -mcx16 $(BUILD)/$$variant.c -o $(BUILD)/$$variant -lpthread || exit 1; \
	  (cd $(BUILD) && timeout $(LIMIT) ./$$variant > $$variant.log 2>&1); rc=$$?; \
	  if [ $$rc = 1 ] && grep -Eq "Assertion failed.*($$message)" $(BUILD)/$$variant.log; then \
	    echo "$$variant: counterexample found ($$(grep -o "[0-9]* states" $(BUILD)/$$variant.log | tail -1))"; \
	  else \
	    echo "$$variant: FAIL, expected counterexample not found (exit $$rc)"; exit 1; \
	  fi; \
	done

murphi: murphi-pass murphi-counterexamples

clean:
	rm -rf $(BUILD)
