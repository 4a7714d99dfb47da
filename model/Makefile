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

# The full models must pass. The message model also runs without the
# requester's cancel and reset, where every request must end in a flip.
murphi-pass:
	$(call verify,$(MURPHI)/fes_switch_msgs.m,fes_switch_msgs)
	sed "s/^\(  REQUESTER_CANCELS *\): true;/\1: false;/" $(MURPHI)/fes_switch_msgs.m > $(BUILD)/fes_switch_msgs_no_cancel.m
	grep -q "REQUESTER_CANCELS *: false;" $(BUILD)/fes_switch_msgs_no_cancel.m
	$(call verify,$(BUILD)/fes_switch_msgs_no_cancel.m,fes_switch_msgs_no_cancel)
	$(call verify,$(MURPHI)/fes_switch_pipe.m,fes_switch_pipe)
	status=0; \
	for name in fes_switch_msgs fes_switch_msgs_no_cancel fes_switch_pipe; do \
	  grep -H "states, " $(BUILD)/$$name.log; \
	  test "$$(cat $(BUILD)/$$name.rc)" = 0 && grep -q "No error found" $(BUILD)/$$name.log \
	    || { grep -H -E "Assertion failed|liveness property" $(BUILD)/$$name.log; \
	         echo "$$name: FAIL (see $(BUILD)/$$name.log)"; status=1; }; \
	done; \
	exit $$status

# Each rule turned off again must give back one of its recorded
# counterexamples. The threads may find either one first, so a comma
# separates the assertions that are accepted. A plus joins options that are
# turned off together.
COUNTEREXAMPLES := \
  fes_switch_msgs:HOLD_ANSWER:C.changed.without.our.answer,receive.calendar.differs.from.the.one.sent \
  fes_switch_msgs:CANCEL_HOLDOFF:flip.without.a.fresh.CA,receive.calendar.differs.from.the.one.sent \
  fes_switch_msgs:LOCK_LOSS_ANSWERED:receive.calendar.differs.from.the.one.sent,C.changed.without.our.answer \
  fes_switch_msgs:ARM_KEEPS_REQUEST+REQUESTER_CANCELS:a.requested.switch.can.always.complete \
  fes_switch_msgs:CR_SEEN_ON_ACTIVE:flip.without.a.fresh.CA,C.changed.without.our.answer \
  fes_switch_msgs:ARMED_LOCKS_BOTH:receive.calendar.differs.from.the.one.sent \
  fes_switch_msgs:READY_WAITS:receive.calendar.differs.from.the.one.sent,flip.without.a.fresh.CA \
  fes_switch_pipe:COPY_FROM_WORD:select.copy.steers.a.word.of.another.multiframe \
  fes_switch_pipe:SELECT_AT_STROBE:read.word.demapped.with.the.wrong.calendar

murphi-counterexamples:
	mkdir -p $(BUILD)
	for entry in $(COUNTEREXAMPLES); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; options=$${rest%%:*}; message=$$(echo $${rest#*:} | tr , '|'); \
	  variant=$${model}_no_$$(echo $$options | tr + _); \
	  cp $(MURPHI)/$$model.m $(BUILD)/$$variant.m; \
	  for option in $$(echo $$options | tr + ' '); do \
	    sed -i "s/^\(  $$option *\): true;/\1: false;/" $(BUILD)/$$variant.m; \
	    grep -q "$$option *: false;" $(BUILD)/$$variant.m || { echo "$$variant: option $$option not found"; exit 1; }; \
	  done; \
	  $(RUMUR) --threads $(THREADS) $(BUILD)/$$variant.m -o $(BUILD)/$$variant.c || exit 1; \
	  $(CC) -std=c11 -O2 -mcx16 $(BUILD)/$$variant.c -o $(BUILD)/$$variant -lpthread || exit 1; \
	  (cd $(BUILD) && timeout $(LIMIT) ./$$variant > $$variant.log 2>&1); rc=$$?; \
	  if [ $$rc = 1 ] && grep -Eq "(Assertion failed|liveness property).*($$message)" $(BUILD)/$$variant.log; then \
	    echo "$$variant: counterexample found ($$(grep -o "[0-9]* states" $(BUILD)/$$variant.log | tail -1))"; \
	  else \
	    echo "$$variant: FAIL, expected counterexample not found (exit $$rc)"; exit 1; \
	  fi; \
	done

murphi: murphi-pass murphi-counterexamples

clean:
	rm -rf $(BUILD)
