# LAYOUT
LAYOUT := $(BUILD)/layout
PORT_LAYOUT := $(LAYOUT)/rpa_port
TOP_LAYOUT := $(LAYOUT)/rpa_top
PORT_NETLIST ?= $(BUILD)/synth/rpa_port/synth.v
TOP_NETLIST ?= $(BUILD)/synth/rpa_top/synth.v
PORT_LAYOUT_SDC ?= constraints/rpa_port/func.sdc
TOP_LAYOUT_SDC ?= constraints/rpa_top/func.sdc

include tools/layout.mk

LAYOUT_COMMON := flow/flow.mk tools/layout.mk flow/setup.tcl flow/scan.tcl flow/check_floorplan.tcl
LAYOUT_SETTINGS := $(TOOL_VERSIONS) $(PLATFORM_DIR)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl
SDC_INCLUDES := $(wildcard /opt/signoff/sdc.tcl)

# Distance from the placed logic to the spares of each kind
PYTHON_EXE ?= python3

define spare_reach
	@$(PYTHON_EXE) flow/spare_reach.py $(LAYOUT)/$(1)/2_place.def > $(LAYOUT)/$(1)/reports/spare_reach.txt \
	  || { cat $(LAYOUT)/$(1)/reports/spare_reach.txt; exit 1; }
	@sed -n '1p;$$p' $(LAYOUT)/$(1)/reports/spare_reach.txt | sed 's/^/spares of $(1): /'
endef

# PARTITION
$(PORT_LAYOUT)/floorplan.sha: $(PORT_NETLIST) FORCE
	@$(call content_stamp,$(PORT_NETLIST) $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPTS) flow/floorplan_port.tcl flow/rpa_port.tcl,$(LAYOUT_SETTINGS))

$(PORT_LAYOUT)/1_floorplan.odb: $(PORT_LAYOUT)/floorplan.sha
	$(call layout_stage,rpa_port,floorplan,NETLIST='$(PORT_NETLIST)')

$(PORT_LAYOUT)/place.sha: $(PORT_LAYOUT)/1_floorplan.odb FORCE
	@$(call content_stamp,$(PORT_LAYOUT)/1_floorplan.odb $(wildcard constraints/rpa_port/*.sdc) $(SDC_INCLUDES) $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl flow/spare_reach.py flow/rpa_port.tcl,$(LAYOUT_SETTINGS))

$(PORT_LAYOUT)/2_place.odb: $(PORT_LAYOUT)/place.sha
	$(call layout_stage,rpa_port,place,SDC='$(abspath $(PORT_LAYOUT_SDC))')
	$(call spare_reach,rpa_port)

# Timing views of the placed partition, one session a corner
PORT_PLACE_VIEWS := $(foreach corner,SS TT FF,$(PORT_LAYOUT)/rpa_port_place_$(corner).lib)

$(PORT_LAYOUT)/rpa_port_place_%.lib: $(PORT_LAYOUT)/2_place.odb flow/views.tcl flow/setup.tcl $(wildcard constraints/rpa_port/*.sdc)
	$(call layout_stage,rpa_port,views,SDC='$(abspath $(PORT_LAYOUT_SDC))' CORNER=$*,views_$*)

# TOP
# The top takes the partition's abstract from the partition's floorplan and
# its slow timing view from the partition's placement.
TOP_MACROS := PARTITION_LEF='$(PORT_LAYOUT)/rpa_port.lef'

$(TOP_LAYOUT)/floorplan.sha: $(TOP_NETLIST) $(PORT_LAYOUT)/1_floorplan.odb FORCE
	@$(call content_stamp,$(TOP_NETLIST) $(PORT_LAYOUT)/rpa_port.lef $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPTS) flow/floorplan_top.tcl flow/rpa_top.tcl flow/rpa_top_pins.txt,$(LAYOUT_SETTINGS))

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_LAYOUT)/floorplan.sha
	$(call layout_stage,rpa_top,floorplan,NETLIST='$(TOP_NETLIST)' $(TOP_MACROS))

$(TOP_LAYOUT)/place.sha: $(TOP_LAYOUT)/1_floorplan.odb $(PORT_LAYOUT)/rpa_port_place_SS.lib FORCE
	@$(call content_stamp,$(TOP_LAYOUT)/1_floorplan.odb $(PORT_LAYOUT)/rpa_port_place_SS.lib $(wildcard constraints/rpa_top/*.sdc) $(SDC_INCLUDES) $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl flow/spare_reach.py flow/rpa_top.tcl,$(LAYOUT_SETTINGS))

$(TOP_LAYOUT)/2_place.odb: $(TOP_LAYOUT)/place.sha
	$(call layout_stage,rpa_top,place,SDC='$(abspath $(TOP_LAYOUT_SDC))' $(TOP_MACROS) PARTITION_LIB='$(PORT_LAYOUT)/rpa_port_place_SS.lib')
	$(call spare_reach,rpa_top)

# PICTURES
# Written by flow/pictures.tcl from the placed DEF and cut to a 32-colour
# palette, which keeps each file to a few hundred kilobytes.
.PRECIOUS: $(LAYOUT)/pictures/%_place.sha

$(LAYOUT)/pictures/%_place.sha: $(LAYOUT)/%/2_place.odb FORCE
	@$(call content_stamp,$(LAYOUT)/$*/2_place.def flow/pictures.tcl flow/setup.tcl flow/rpa_port.tcl flow/rpa_top.tcl,$(PLATFORM_DIR))

doc/images/%_place.png: $(LAYOUT)/pictures/%_place.sha
	mkdir -p $(@D) $(LAYOUT)/pictures
	LEVEL='$*' RESULTS='$(LAYOUT)/$*' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS=1 $(TOP_MACROS) PICTURE_STAGE=2_place \
	PICTURE='$(LAYOUT)/pictures/$*_place.png' PICTURE_WIDTH=$(if $(filter rpa_top,$*),1200,700) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/pictures.tcl > $(LAYOUT)/pictures/$*.log 2>&1 \
	  || { tail -n 20 $(LAYOUT)/pictures/$*.log; exit 1; }
	convert $(LAYOUT)/pictures/$*_place.png -colors 32 PNG8:$@

# The routed levels, from their final DEF. The top reads the partition's
# final abstract.
.PRECIOUS: $(LAYOUT)/pictures/%_final.sha

$(LAYOUT)/pictures/%_final.sha: $(LAYOUT)/%/final.def FORCE
	@$(call content_stamp,$(LAYOUT)/$*/final.def flow/pictures.tcl flow/setup.tcl flow/rpa_port.tcl flow/rpa_top.tcl,$(PLATFORM_DIR))

doc/images/%_final.png: $(LAYOUT)/pictures/%_final.sha
	mkdir -p $(@D) $(LAYOUT)/pictures
	LEVEL='$*' RESULTS='$(LAYOUT)/$*' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS=1 PICTURE_STAGE=final \
	PARTITION_LEF='$(PORT_LAYOUT)/rpa_port_final.lef' \
	PICTURE='$(LAYOUT)/pictures/$*_final.png' PICTURE_WIDTH=$(if $(filter rpa_top,$*),1200,700) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/pictures.tcl > $(LAYOUT)/pictures/$*_final.log 2>&1 \
	  || { tail -n 20 $(LAYOUT)/pictures/$*_final.log; exit 1; }
	convert $(LAYOUT)/pictures/$*_final.png -colors 32 PNG8:$@

# CHECKS
# $(call check_floorplan,LEVEL,DEF)
define check_floorplan
	LEVEL='$(1)' RESULTS='$(LAYOUT)/$(1)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS=1 $(TOP_MACROS) CHECK_DEF='$(2)' \
	  openroad -no_splash -exit flow/check_floorplan.tcl > $(LAYOUT)/$(1)/check_floorplan.log 2>&1; \
	status=$$?; grep '^check:' $(LAYOUT)/$(1)/check_floorplan.log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(LAYOUT)/$(1)/check_floorplan.log; exit 1; fi
endef

# TARGETS
.PHONY: floorplan-port place-port views-port floorplan-top place-top pictures check-floorplan check-floorplan-port check-floorplan-top check-floorplan-case

floorplan-port: $(PORT_LAYOUT)/1_floorplan.odb

place-port: $(PORT_LAYOUT)/2_place.odb

views-port: $(PORT_PLACE_VIEWS)

floorplan-top: $(TOP_LAYOUT)/1_floorplan.odb

place-top: $(TOP_LAYOUT)/2_place.odb

pictures: doc/images/rpa_port_place.png doc/images/rpa_top_place.png doc/images/rpa_port_final.png doc/images/rpa_top_final.png

check-floorplan: check-floorplan-port check-floorplan-top

check-floorplan-port: $(PORT_LAYOUT)/2_place.odb
	$(call check_floorplan,rpa_port,$(PORT_LAYOUT)/1_floorplan.def)
	$(call check_floorplan,rpa_port,$(PORT_LAYOUT)/2_place.def)

check-floorplan-top: $(TOP_LAYOUT)/2_place.odb
	$(call check_floorplan,rpa_top,$(TOP_LAYOUT)/1_floorplan.def)
	$(call check_floorplan,rpa_top,$(TOP_LAYOUT)/2_place.def)

# The check must fail on a floorplan with known faults, and name each one.
check-floorplan-case:
	mkdir -p $(LAYOUT)/cases
	@LEVEL=rpa_port RESULTS='$(LAYOUT)/cases' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS=1 CHECK_DEF=tests/cases/floorplan_bad.def \
	  openroad -no_splash -exit flow/check_floorplan.tcl > $(LAYOUT)/cases/floorplan_bad.log 2>&1; \
	status=$$?; grep '^check:' $(LAYOUT)/cases/floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "the check did not fail on tests/cases/floorplan_bad.def"; exit 1; fi; \
	for miss in 'core 10.800 x 2.160 um, frozen' 'rx_tdata\[0\] on the bottom edge' 'lkp_valid on M7' \
	    'wb_valid on the inside edge' 'clk_core at x'; do \
	  grep -q "MISS.*$$miss" $(LAYOUT)/cases/floorplan_bad.log || { echo "not reported: $$miss"; exit 1; }; \
	done; \
	if grep -q 'MISS.*rx_clk' $(LAYOUT)/cases/floorplan_bad.log; then echo "rx_clk reported"; exit 1; fi
