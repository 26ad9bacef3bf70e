# PARTITION BACK END
# Clock tree, hold, routing, fill and GDS, and the hand-off views, each
# stage redone when the content of its inputs changes.
include tools/backend.mk

PORT_SHIFT_SDC ?= constraints/rpa_port/shift.sdc
PYTHON_EXE ?= python3

BACKEND_COMMON := flow/backend.mk tools/backend.mk $(BACKEND_HOOKS) flow/setup.tcl flow/scan.tcl flow/backend.tcl flow/rpa_port.tcl
BACKEND_SDC := $(wildcard constraints/rpa_port/*.sdc) $(SDC_INCLUDES)
PORT_BACKEND_ENV := SDC='$(abspath $(PORT_LAYOUT_SDC))' SHIFT_SDC='$(abspath $(PORT_SHIFT_SDC))'
PORT_VIEWS := $(foreach corner,SS TT FF,$(PORT_LAYOUT)/rpa_port_$(corner).lib)

# CLOCK TREE AND HOLD
$(PORT_LAYOUT)/cts.sha: $(PORT_LAYOUT)/2_place.odb FORCE
	@$(call content_stamp,$(PORT_LAYOUT)/2_place.odb $(BACKEND_SDC) $(BACKEND_COMMON) flow/cts.tcl flow/cts_port.tcl flow/hold.tcl,$(LAYOUT_SETTINGS))

$(PORT_LAYOUT)/4_hold.odb: $(PORT_LAYOUT)/cts.sha
	$(call backend_stage,rpa_port,cts,cts,$(PORT_BACKEND_ENV))
	$(call backend_stage,rpa_port,hold,hold_func,$(PORT_BACKEND_ENV) HOLD_STEP=func)
	$(call backend_stage,rpa_port,hold,hold_shift,$(PORT_BACKEND_ENV) HOLD_STEP=shift)
	$(call backend_stage,rpa_port,hold,hold_setup,$(PORT_BACKEND_ENV) HOLD_STEP=setup)

# ROUTING
$(PORT_LAYOUT)/route.sha: $(PORT_LAYOUT)/4_hold.odb FORCE
	@$(call content_stamp,$(PORT_LAYOUT)/4_hold.odb $(BACKEND_SDC) $(BACKEND_COMMON) flow/route.tcl flow/hold.tcl,$(LAYOUT_SETTINGS))

$(PORT_LAYOUT)/5_route.odb: $(PORT_LAYOUT)/route.sha
	$(call backend_stage,rpa_port,route,route,$(PORT_BACKEND_ENV))
	$(call backend_stage,rpa_port,hold,hold_routed_func,$(PORT_BACKEND_ENV) HOLD_STEP=routed_func)
	$(call backend_stage,rpa_port,hold,hold_routed_shift,$(PORT_BACKEND_ENV) HOLD_STEP=routed_shift)
	$(call backend_stage,rpa_port,hold,hold_routed_setup,$(PORT_BACKEND_ENV) HOLD_STEP=routed_setup)

# ECO ON THE ROUTED DESIGN
# OpenSTA lists the pins over 90% of the slew limit on extracted wires, the
# ECO resizes their drivers and routes again, and the result must have no pin
# over the limit itself.
# $(call slew_listing,LEVEL,STAGE,MARGIN_PCT,LISTING,ENVIRONMENT)
define slew_listing
	@LEVEL='$(1)' RESULTS='$(BUILD)/layout/$(1)' PLATFORM_DIR='$(PLATFORM_DIR)' ECO_STAGE=$(2) ECO_MARGIN_PCT=$(3) \
	ECO_LISTING='$(4)' $(5) sta -no_splash -exit flow/eco_slews.tcl > $(basename $(4)).log 2>&1 \
	  || { tail -n 5 $(basename $(4)).log; exit 1; }
	@grep '^eco_slews:' $(basename $(4)).log
endef

# $(call eco_stage,LEVEL,ENVIRONMENT)
define eco_stage
	$(call slew_listing,$(1),5_route,10,$(BUILD)/layout/$(1)/eco_slews.tsv,$(2))
	$(call backend_stage,$(1),eco,eco,$(2) ECO_LISTING='$(BUILD)/layout/$(1)/eco_slews.tsv')
	$(call slew_listing,$(1),5_eco,0,$(BUILD)/layout/$(1)/eco_slews_left.tsv,$(2))
	@if [ -s $(BUILD)/layout/$(1)/eco_slews_left.tsv ]; then \
	  echo "eco of $(1): pins over the slew limit remain ($(BUILD)/layout/$(1)/eco_slews_left.tsv)"; exit 1; fi
endef

ECO_SCRIPTS := flow/eco.tcl flow/eco_slews.tcl

$(PORT_LAYOUT)/eco.sha: $(PORT_LAYOUT)/5_route.odb FORCE
	@$(call content_stamp,$(PORT_LAYOUT)/5_route.odb $(BACKEND_SDC) $(BACKEND_COMMON) $(ECO_SCRIPTS),$(LAYOUT_SETTINGS))

$(PORT_LAYOUT)/5_eco.odb: $(PORT_LAYOUT)/eco.sha
	$(call eco_stage,rpa_port,$(PORT_BACKEND_ENV))

# FILL, CHECKS AND GDS
$(PORT_LAYOUT)/finish.sha: $(PORT_LAYOUT)/5_eco.odb FORCE
	@$(call content_stamp,$(PORT_LAYOUT)/5_eco.odb $(BACKEND_SDC) $(BACKEND_COMMON) flow/finish.tcl flow/stream_gds.py,$(LAYOUT_SETTINGS))

$(PORT_LAYOUT)/6_final.odb $(PORT_LAYOUT)/final.def $(PORT_LAYOUT)/final.gds &: $(PORT_LAYOUT)/finish.sha
	$(call backend_stage,rpa_port,finish,finish,$(PORT_BACKEND_ENV) FINISH_STEP=layout PYTHON_EXE='$(PYTHON_EXE)')
	$(call backend_stage,rpa_port,finish,finish_shift,$(PORT_BACKEND_ENV) FINISH_STEP=shift)

# HAND-OFF VIEWS
# One session a corner. The slow one also writes the abstract and netlist.
$(PORT_LAYOUT)/handoff.sha: $(PORT_LAYOUT)/6_final.odb FORCE
	@$(call content_stamp,$(PORT_LAYOUT)/6_final.odb $(BACKEND_SDC) $(BACKEND_COMMON) flow/handoff.tcl,$(LAYOUT_SETTINGS))

$(PORT_LAYOUT)/rpa_port_%.lib $(PORT_LAYOUT)/rpa_port_%.spef $(PORT_LAYOUT)/rpa_port_%.latency &: $(PORT_LAYOUT)/handoff.sha
	$(call backend_stage,rpa_port,handoff,handoff_$*,$(PORT_BACKEND_ENV) VIEW_CORNER=$*)

$(PORT_LAYOUT)/rpa_port_final.lef $(PORT_LAYOUT)/rpa_port_final.v: $(PORT_LAYOUT)/rpa_port_SS.lib

# TOP BACK END
# The top takes the partition's final abstract, its timing views and clock
# latency at each corner, and its GDS for the merge.
TOP_SHIFT_SDC ?= constraints/rpa_top/shift.sdc
TOP_BACKEND_SDC := $(wildcard constraints/rpa_top/*.sdc) $(SDC_INCLUDES)
TOP_BACKEND_COMMON := $(BACKEND_COMMON) flow/rpa_top.tcl
PORT_FINAL := $(PORT_VIEWS) $(foreach corner,SS TT FF,$(PORT_LAYOUT)/rpa_port_$(corner).latency) \
  $(PORT_LAYOUT)/rpa_port_final.lef $(PORT_LAYOUT)/final.gds
TOP_BACKEND_ENV := SDC='$(abspath $(TOP_LAYOUT_SDC))' SHIFT_SDC='$(abspath $(TOP_SHIFT_SDC))' \
  PARTITION_LEF='$(PORT_LAYOUT)/rpa_port_final.lef' PARTITION_VIEWS='$(PORT_LAYOUT)/rpa_port' \
  PARTITION_GDS='$(PORT_LAYOUT)/final.gds'

$(TOP_LAYOUT)/cts.sha: $(TOP_LAYOUT)/2_place.odb $(PORT_FINAL) FORCE
	@$(call content_stamp,$(TOP_LAYOUT)/2_place.odb $(PORT_FINAL) $(TOP_BACKEND_SDC) $(TOP_BACKEND_COMMON) flow/cts.tcl flow/cts_top.tcl flow/hold.tcl,$(LAYOUT_SETTINGS))

$(TOP_LAYOUT)/4_hold.odb: $(TOP_LAYOUT)/cts.sha
	$(call backend_stage,rpa_top,cts,cts,$(TOP_BACKEND_ENV))
	$(call backend_stage,rpa_top,hold,hold_sram,$(TOP_BACKEND_ENV) HOLD_STEP=sram)
	$(call backend_stage,rpa_top,hold,hold_func,$(TOP_BACKEND_ENV) HOLD_STEP=func)
	$(call backend_stage,rpa_top,hold,hold_shift,$(TOP_BACKEND_ENV) HOLD_STEP=shift)
	$(call backend_stage,rpa_top,hold,hold_outputs,$(TOP_BACKEND_ENV) HOLD_STEP=outputs)
	$(call backend_stage,rpa_top,hold,hold_setup,$(TOP_BACKEND_ENV) HOLD_STEP=setup)

$(TOP_LAYOUT)/route.sha: $(TOP_LAYOUT)/4_hold.odb FORCE
	@$(call content_stamp,$(TOP_LAYOUT)/4_hold.odb $(PORT_FINAL) $(TOP_BACKEND_SDC) $(TOP_BACKEND_COMMON) flow/route.tcl flow/hold.tcl,$(LAYOUT_SETTINGS))

$(TOP_LAYOUT)/5_route.odb: $(TOP_LAYOUT)/route.sha
	$(call backend_stage,rpa_top,route,route,$(TOP_BACKEND_ENV))
	$(call backend_stage,rpa_top,hold,hold_routed_sram,$(TOP_BACKEND_ENV) HOLD_STEP=routed_sram)
	$(call backend_stage,rpa_top,hold,hold_routed_func,$(TOP_BACKEND_ENV) HOLD_STEP=routed_func)
	$(call backend_stage,rpa_top,hold,hold_routed_shift,$(TOP_BACKEND_ENV) HOLD_STEP=routed_shift)
	$(call backend_stage,rpa_top,hold,hold_routed_outputs,$(TOP_BACKEND_ENV) HOLD_STEP=routed_outputs)
	$(call backend_stage,rpa_top,hold,hold_routed_setup,$(TOP_BACKEND_ENV) HOLD_STEP=routed_setup)

$(TOP_LAYOUT)/eco.sha: $(TOP_LAYOUT)/5_route.odb FORCE
	@$(call content_stamp,$(TOP_LAYOUT)/5_route.odb $(PORT_FINAL) $(TOP_BACKEND_SDC) $(TOP_BACKEND_COMMON) $(ECO_SCRIPTS),$(LAYOUT_SETTINGS))

$(TOP_LAYOUT)/5_eco.odb: $(TOP_LAYOUT)/eco.sha
	$(call eco_stage,rpa_top,$(TOP_BACKEND_ENV))

$(TOP_LAYOUT)/finish.sha: $(TOP_LAYOUT)/5_eco.odb FORCE
	@$(call content_stamp,$(TOP_LAYOUT)/5_eco.odb $(PORT_FINAL) $(TOP_BACKEND_SDC) $(TOP_BACKEND_COMMON) flow/finish.tcl flow/extract.tcl flow/stream_gds.py,$(LAYOUT_SETTINGS))

$(TOP_LAYOUT)/6_final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds &: $(TOP_LAYOUT)/finish.sha
	$(call backend_stage,rpa_top,finish,finish,$(TOP_BACKEND_ENV) FINISH_STEP=layout PYTHON_EXE='$(PYTHON_EXE)')
	$(call backend_stage,rpa_top,finish,finish_shift,$(TOP_BACKEND_ENV) FINISH_STEP=shift)

# TARGETS
.PHONY: cts-port route-port eco-port finish-port views-port cts-top route-top eco-top finish-top

cts-top: $(TOP_LAYOUT)/4_hold.odb

route-top: $(TOP_LAYOUT)/5_route.odb

eco-top: $(TOP_LAYOUT)/5_eco.odb

finish-top: $(TOP_LAYOUT)/final.gds

cts-port: $(PORT_LAYOUT)/4_hold.odb

route-port: $(PORT_LAYOUT)/5_route.odb

eco-port: $(PORT_LAYOUT)/5_eco.odb

finish-port: $(PORT_LAYOUT)/final.gds

views-port: $(PORT_VIEWS) $(PORT_LAYOUT)/rpa_port_final.lef $(foreach corner,SS TT FF,$(PORT_LAYOUT)/rpa_port_$(corner).latency)

# SUPPLY BUMPS
# The top's bumps as sign-off's feed points, written from its final layout
# into signoff/rpa_top.bumps.toml.
TOP_BUMPS := $(TOP_LAYOUT)/bumps.toml

$(TOP_BUMPS): $(TOP_LAYOUT)/6_final.odb flow/bumps.tcl
	$(call backend_stage,rpa_top,bumps,bumps,$(TOP_BACKEND_ENV) BUMPS='$@')

.PHONY: bumps bumps-check

bumps: $(TOP_BUMPS)
	cp $< signoff/rpa_top.bumps.toml

bumps-check: $(TOP_BUMPS)
	@cmp -s $< signoff/rpa_top.bumps.toml \
	  || { echo "signoff/rpa_top.bumps.toml differs from the final layout's straps: run make bumps"; exit 1; }
