# Protocol models

MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_WORK ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-messages model-record-path model-unguarded-bypass model-early-free

model: model-messages model-record-path model-unguarded-bypass model-early-free
	@echo "model: every run gave the expected result"

# Run a verifier that must find no error
define model_pass
@echo "model: checking $(1)"
@cd $(MODEL_WORK) && timeout $(MODEL_TIMEOUT) ./$(1) > $(1).log 2>&1; \
  status=$$?; \
  grep -A2 "^State Space Explored" $(1).log | tail -1; \
  if [ $$status -ne 0 ] || ! grep -q "No error found" $(1).log; then \
    echo "model: $(1) FAILED (exit $$status), see $(MODEL_WORK)/$(1).log"; exit 1; \
  fi
@echo "model: $(1) passed"
endef

# Run a verifier that must stop on the given error
define model_fail
@echo "model: checking $(1), expecting \"$(2)\""
@cd $(MODEL_WORK) && timeout $(MODEL_TIMEOUT) ./$(1) > $(1).log 2>&1; \
  status=$$?; \
  grep -A2 "^State Space Explored" $(1).log | tail -1; \
  if [ $$status -ne 1 ] || ! grep -q "$(2)" $(1).log; then \
    echo "model: $(1) FAILED, no such counterexample (exit $$status)"; exit 1; \
  fi
@echo "model: $(1) gave the expected counterexample"
endef

model-messages: $(MODEL_WORK)/messages
	$(call model_pass,messages)

model-record-path: $(MODEL_WORK)/record_path
	$(call model_pass,record_path)

model-unguarded-bypass: $(MODEL_WORK)/unguarded_bypass
	$(call model_fail,unguarded_bypass,record paired with another packet)

model-early-free: $(MODEL_WORK)/early_free
	$(call model_fail,early_free,word written and read at one edge)

# Build a verifier from a model
$(MODEL_WORK)/%: $(MODEL_WORK)/%.m
	$(RUMUR) --quiet $(RUMUR_FLAGS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

$(MODEL_WORK)/messages.m: $(MODEL_SRC)/cib_messages.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_WORK)/record_path.m: $(MODEL_SRC)/cib_record_path.m
	@mkdir -p $(@D)
	cp $< $@

# Take the bypass on an empty FIFO and a credit alone
$(MODEL_WORK)/unguarded_bypass.m: $(MODEL_SRC)/cib_record_path.m $(MODEL_SRC)/model.mk
	@mkdir -p $(@D)
	sed "s/GUARDED_BYPASS: true;/GUARDED_BYPASS: false;/" $< > $@
	grep -q "GUARDED_BYPASS: false;" $@

# Let the lane use the free pointer in the cycle that the top sends it
$(MODEL_WORK)/early_free.m: $(MODEL_SRC)/cib_messages.m $(MODEL_SRC)/model.mk
	@mkdir -p $(@D)
	sed "s/Distance(was.free_in, was.write_ptr) < BUFFER_WORDS/Distance(was_top.free_ptr[l], was.write_ptr) < BUFFER_WORDS/" $< > $@
	grep -q "Distance(was_top.free_ptr\[l\], was.write_ptr)" $@
