SHELL := /bin/bash
.DEFAULT_GOAL := all

# BUILD FOLDER
# build is usually a link into /var/cache. Stages use its real path, because
# the equivalence checker refuses paths through links.
BUILD := $(shell target=$$(readlink -f build) && mkdir -p "$$target" && echo "$$target")

# RTL
# One list serves synthesis and simulation. Synthesis takes its rtl/ part, since
# the SRAM models under tb/ stand in for the kit macros.
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

ifneq ($(wildcard design.json),)
RTL_FILES := $(call json_files,design.json)
else
RTL_FILES := $(wildcard rtl/rpa_pkg.sv) $(filter-out rtl/rpa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SYNTH_RTL := $(filter rtl/%,$(RTL_FILES))

# The partition has a list of its own once its design file exists.
ifneq ($(wildcard designs/rpa_port.json),)
PORT_RTL := $(filter rtl/%,$(call json_files,designs/rpa_port.json))
else
PORT_RTL := $(SYNTH_RTL)
endif

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT ?= LVT RVT
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach vt,$(VT),$(foreach group,$(CELL_GROUPS),$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x34.lib

# The kit flow bars the fractional-drive cells for pin access, DFFHQx4 and
# DFFLQx4 have no scan twin, and scan flops are swapped in after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*

# THREADS
SYNTH_THREADS ?= 8
EQ_THREADS ?= 8
EQ_BUDGET_S ?= 3600

include tools/tools.mk

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs and settings changes,
# so stages behind it rebuild on content, not on file dates.
define content_stamp
	mkdir -p $(@D)
	{ sha256sum $(sort $(1)); echo '$(strip $(2))'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

SYNTH_SETTINGS := $(TOOL_VERSIONS) $(VT) $(DONT_USE)
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

# PARTITION SYNTHESIS
PORT_SYNTH := $(BUILD)/synth/rpa_port
PORT_SDC := constraints/rpa_port/func.sdc

$(PORT_SYNTH)/inputs.sha: FORCE
	@$(call content_stamp,$(PORT_RTL) $(wildcard constraints/rpa_port/*.sdc) $(SYNTH_SCRIPTS) $(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_SETTINGS))

$(PORT_SYNTH)/synth.v: $(PORT_SYNTH)/inputs.sha
	$(call synthesize,rpa_port,$(PORT_SDC),$(PORT_SYNTH),,$(PORT_RTL))

$(PORT_SYNTH)/timing/summary.rpt: $(PORT_SYNTH)/synth.v tools/sta.tcl
	$(call quick_timing,rpa_port,$<,$(PORT_SDC),$(@D))

# TOP SYNTHESIS
# The partition stays a black box. It is hardened once and placed four times.
TOP_SYNTH := $(BUILD)/synth/rpa_top
TOP_SDC := constraints/rpa_top/func.sdc

$(TOP_SYNTH)/inputs.sha: FORCE
	@$(call content_stamp,$(SYNTH_RTL) $(wildcard constraints/rpa_top/*.sdc) $(SYNTH_SCRIPTS) $(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_SETTINGS))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha
	$(call synthesize,rpa_top,$(TOP_SDC),$(TOP_SYNTH),rpa_port,$(SYNTH_RTL))

# Paths into and out of the black box are not timed here.
$(TOP_SYNTH)/timing/summary.rpt: $(TOP_SYNTH)/synth.v tools/sta.tcl
	$(call quick_timing,rpa_top,$<,$(TOP_SDC),$(@D))

# EQUIVALENCE
PORT_EQUIV := $(BUILD)/equiv/rpa_port

$(PORT_EQUIV)/result.txt: $(PORT_SYNTH)/synth.v $(EQUIV_SCRIPT)
	$(call prove_equal,rpa_port,$<,$(PORT_SYNTH)/stages,$(@D),clk_core rx_clk,$(PORT_RTL))

# TARGETS
.PHONY: all synth-port synth-top timing-port timing-top equiv-port

all: synth-port synth-top

synth-port: $(PORT_SYNTH)/synth.v

synth-top: $(TOP_SYNTH)/synth.v

timing-port: $(PORT_SYNTH)/timing/summary.rpt

timing-top: $(TOP_SYNTH)/timing/summary.rpt

equiv-port: $(PORT_EQUIV)/result.txt

# HOOKS
# The reference model and the layout flow add their own targets.
-include model/model.mk
-include flow/flow.mk
