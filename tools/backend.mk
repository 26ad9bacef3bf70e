# BACK END
# $(call backend_stage,LEVEL,SCRIPT,LOG,ENVIRONMENT) runs flow/SCRIPT.tcl for
# one level in the router, with its results and LOG.log under
# build/layout/LEVEL, and prints the figures that the script reports.
BACKEND_THREADS ?= 8
BACKEND_HOOKS := tools/backend_hooks.tcl

define backend_stage
	mkdir -p $(BUILD)/layout/$(1)
	@start=$$(date +%s); \
	LEVEL='$(1)' RESULTS='$(BUILD)/layout/$(1)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(BACKEND_THREADS)' \
	BACKEND_HOOKS='$(abspath $(BACKEND_HOOKS))' $(4) \
	  $(PNR_TOOL) -no_splash -threads $(BACKEND_THREADS) -exit flow/$(2).tcl > $(BUILD)/layout/$(1)/$(3).log 2>&1; \
	status=$$?; \
	grep -E '^[a-z_]+: |GRT-9011|GRT-9038\] Overflow' $(BUILD)/layout/$(1)/$(3).log | grep -v -E '^(read|wrote|generated-by):'; \
	echo "$(3) of $(1): $$(( $$(date +%s) - start )) s, log $(BUILD)/layout/$(1)/$(3).log"; \
	if [ $$status -ne 0 ]; then \
	  grep -E '^(\[ERROR|Error)' $(BUILD)/layout/$(1)/$(3).log | tail -n 20; \
	  echo "$(3) of $(1) failed"; exit 1; \
	fi
endef
