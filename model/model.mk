MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(abspath $(MODEL_DIR)/../build/model)

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# MODEL_CHECK: target suffix, model file, constant settings, expected failure.
# A run with no expected failure must finish with no error. A run with one
# must stop on that property, because it checks a fix by switching it off.
# Constants are set on a copy under build/ and each setting must match one line.
# Runs take a lock so that parallel make never runs two 4-thread checkers at once.
define MODEL_CHECK
.PHONY: model-$(1)
model-$(1):
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$(2) $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name : [0-9]*;/  $$$$name : $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name : $$$$value;" $(MODEL_BUILD)/$(1).m \
	    || { echo "model-$(1): FAIL, no constant $$$$name in $(2)"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@flock $(MODEL_BUILD)/run.lock timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) \
	  > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	explored=$$$$(grep -a -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model-$(1): FAIL, time-out after $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ -z "$(4)" ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    grep -a -E 'failed|error|deadlock|liveness property' $(MODEL_BUILD)/$(1).log | head -5; \
	    echo "model-$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "model-$(1): PASS, $$$$explored"; \
	else \
	  if [ $$$$status -eq 0 ] || ! grep -a -q -E '$(4)' $(MODEL_BUILD)/$(1).log; then \
	    grep -a -E 'failed|error|deadlock|liveness property' $(MODEL_BUILD)/$(1).log | head -5; \
	    echo "model-$(1): FAIL, expected counterexample not found"; exit 1; \
	  fi; \
	  echo "model-$(1): PASS, counterexample as expected after $$$$explored"; \
	fi
endef

PIPELINE_DEPTH2 := RESIDUAL_CACHE_DEPTH=2 FLOWS=3 FULL_TRAFFIC=1
PIPELINE_DEPTH4 := RESIDUAL_CACHE_DEPTH=4 FLOWS=5 FULL_TRAFFIC=0
STALE_MERGE := merge-start count differs from the response offset|merge starts from stale leftover bytes
TABLE_DIFFERS := invariant .table agrees with the reference
OWNER_LOST := invariant .leftover bytes of a resting flow have one current owner

# PASSING CONFIGURATIONS
$(eval $(call MODEL_CHECK,message,message.m,,))
$(eval $(call MODEL_CHECK,pipeline-depth2,pipeline.m,$(PIPELINE_DEPTH2),))
$(eval $(call MODEL_CHECK,pipeline-depth4,pipeline.m,$(PIPELINE_DEPTH4),))

# COUNTEREXAMPLES WITH A FIX SWITCHED OFF
$(eval $(call MODEL_CHECK,pipeline-no-hold,pipeline.m,$(PIPELINE_DEPTH4) HOLD_ENABLED=0,$(STALE_MERGE)))
$(eval $(call MODEL_CHECK,pipeline-no-write-register,pipeline.m,$(PIPELINE_DEPTH4) WRITE_REGISTER_ENABLED=0,table read and written in one cycle))
$(eval $(call MODEL_CHECK,pipeline-no-suppress,pipeline.m,$(PIPELINE_DEPTH2) SUPPRESS_ENABLED=0,$(TABLE_DIFFERS)))
$(eval $(call MODEL_CHECK,pipeline-no-broken-queue,pipeline.m,$(PIPELINE_DEPTH2) BROKEN_QUEUE_ENABLED=0,write register overrun by a broken write|table update lost in the write register))
$(eval $(call MODEL_CHECK,pipeline-cancel-arriving,pipeline.m,$(PIPELINE_DEPTH2) CANCEL_ARRIVING=1,$(TABLE_DIFFERS)))
$(eval $(call MODEL_CHECK,message-no-suppress,message.m,SUPPRESS_ENABLED=0,$(TABLE_DIFFERS)))
$(eval $(call MODEL_CHECK,message-no-cache-clear,message.m,CLEAR_WHEN_IDLE=0,$(OWNER_LOST)))
$(eval $(call MODEL_CHECK,message-apb-before-drain,message.m,APB_WAITS_FOR_CLUSTER=0,$(OWNER_LOST)))

MODEL_PASSES := model-message model-pipeline-depth2 model-pipeline-depth4
MODEL_COUNTEREXAMPLES := model-pipeline-no-hold model-pipeline-no-write-register \
  model-pipeline-no-suppress model-pipeline-no-broken-queue model-pipeline-cancel-arriving \
  model-message-no-suppress model-message-no-cache-clear model-message-apb-before-drain

.PHONY: model
model: $(MODEL_PASSES) $(MODEL_COUNTEREXAMPLES)
