# LAYOUT
# $(call layout_stage,LEVEL,STAGE,ENVIRONMENT[,LOG]) runs flow/STAGE.tcl for
# one level in the router, with its results and log (STAGE.log unless LOG is
# given) under build/layout/LEVEL.
LAYOUT_THREADS ?= 8

define layout_stage
	mkdir -p $(BUILD)/layout/$(1)
	@start=$$(date +%s); \
	LEVEL='$(1)' RESULTS='$(BUILD)/layout/$(1)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(LAYOUT_THREADS)' $(3) \
	  $(PNR_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit flow/$(2).tcl > $(BUILD)/layout/$(1)/$(or $(4),$(2)).log 2>&1; \
	status=$$?; \
	grep -E '^(floorplan|scan|place|check):|^Total |GRT-9011|GRT-9038\] Overflow of the first' $(BUILD)/layout/$(1)/$(or $(4),$(2)).log; \
	echo "$(or $(4),$(2)) of $(1): $$(( $$(date +%s) - start )) s, log $(BUILD)/layout/$(1)/$(or $(4),$(2)).log"; \
	if [ $$status -ne 0 ]; then \
	  grep -E '^(\[ERROR|Error)' $(BUILD)/layout/$(1)/$(or $(4),$(2)).log | tail -n 20; \
	  echo "$(or $(4),$(2)) of $(1) failed"; exit 1; \
	fi
endef
