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

# DEPTH SWEEP
# rpa_port at every accepted residual cache depth, for the cell count that
# chooses the depth.
DEPTHS := 2 3 4 5 6
DEPTH_NETLISTS := $(foreach depth,$(DEPTHS),$(BUILD)/synth/depth_$(depth)/synth.v)

.PRECIOUS: $(BUILD)/synth/depth_%/inputs.sha

$(BUILD)/synth/depth_%/inputs.sha: FORCE
	@$(call content_stamp,$(PORT_RTL) $(wildcard constraints/rpa_port/*.sdc) $(SYNTH_SCRIPTS) $(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_SETTINGS) RESIDUAL_CACHE_DEPTH=$*)

$(BUILD)/synth/depth_%/synth.v: $(BUILD)/synth/depth_%/inputs.sha
	$(call synthesize,rpa_port,$(PORT_SDC),$(@D),,$(PORT_RTL),RESIDUAL_CACHE_DEPTH=$*)

$(BUILD)/synth/depth_sweep.txt: $(DEPTH_NETLISTS)
	@{ printf '%-6s %8s %8s %10s\n' depth cells flops area_um2; \
	  for depth in $(DEPTHS); do \
	    awk -v depth=$$depth '$$1 == "total" { cells = $$2 } $$1 == "flops" { flops = $$2 } $$1 == "area_um2" { area = $$2 } \
	      END { if (cells == "" || flops == "" || area == "") exit 1; printf "%-6s %8s %8s %10s\n", depth, cells, flops, area }' \
	      $(BUILD)/synth/depth_$$depth/cells.rpt || { echo "no cell counts for depth $$depth" >&2; exit 1; }; \
	  done; } > $@
	@cat $@

# TARGETS
.PHONY: all synth-port synth-top timing-port timing-top equiv-port depth-sweep

all: synth-port synth-top

synth-port: $(PORT_SYNTH)/synth.v

synth-top: $(TOP_SYNTH)/synth.v

timing-port: $(PORT_SYNTH)/timing/summary.rpt

timing-top: $(TOP_SYNTH)/timing/summary.rpt

equiv-port: $(PORT_EQUIV)/result.txt

depth-sweep: $(BUILD)/synth/depth_sweep.txt

# CACHE DEPTH LATENCY
# The partition testbench's run of minimum packets among four flows at another
# cache depth prints the latency from lookup to write-back, the packets in
# flight at a lookup and the beats accepted. The testbench instantiates the
# partition at its default depth, because sign-off's mutants replace the RTL
# with a netlist that has no parameters, so the run builds a copy of the
# partition's top with another default.
LATENCY_DEPTH ?= 2
LATENCY_BENCH := $(BUILD)/bench/port_depth_$(LATENCY_DEPTH)

.PHONY: depth-latency

depth-latency:
	@mkdir -p $(LATENCY_BENCH)
	@sed 's/parameter int RESIDUAL_CACHE_DEPTH = 4/parameter int RESIDUAL_CACHE_DEPTH = $(LATENCY_DEPTH)/' rtl/rpa_port.sv \
	  > $(LATENCY_BENCH).rpa_port.sv
	@grep -q 'RESIDUAL_CACHE_DEPTH = $(LATENCY_DEPTH)$$' $(LATENCY_BENCH).rpa_port.sv \
	  || { echo "depth-latency: the partition's depth parameter was not found"; exit 1; }
	@verilator --binary --timing --assert -Wno-fatal -j 4 --top-module rpa_port_tb -GDEPTH=$(LATENCY_DEPTH) \
	  $(filter-out rtl/rpa_port.sv,$(PORT_RTL)) $(LATENCY_BENCH).rpa_port.sv tb/models/*.sv tb/rpa_port_tb.sv \
	  -Mdir $(LATENCY_BENCH) > $(LATENCY_BENCH).build.log 2>&1 \
	  || { tail -n 20 $(LATENCY_BENCH).build.log; echo "depth-latency: the testbench did not build"; exit 1; }
	@$(LATENCY_BENCH)/Vrpa_port_tb +seed=4 +packets=2000 +minimum +flows=4 +round_robin +errors=0 > $(LATENCY_BENCH).log 2>&1; \
	  grep -E '^seed|^  ' $(LATENCY_BENCH).log; \
	  grep -q '^BENCH PASS' $(LATENCY_BENCH).log || { echo "depth-latency: the testbench failed at depth $(LATENCY_DEPTH)"; exit 1; }

# HOOKS
# The reference model and the layout flow add their own targets.
-include model/model.mk
-include flow/flow.mk
-include flow/pin_map.mk

# PLACED PARTITION EQUIVALENCE
# The last netlist of the placement flow, with its scan chains stitched, is
# proved equal to the synthesized netlist register by register, and that one
# to the RTL. A direct proof against the RTL, with registers free, found no
# register relation within 9 minutes.
PORT_PLACE_EQUIV := $(BUILD)/equiv/rpa_port_place

$(PORT_PLACE_EQUIV)/result.txt: $(PORT_EQUIV)/result.txt $(PORT_LAYOUT)/2_place.odb $(PAIR_SCRIPT)
	$(call prove_paired,rpa_port,$(PORT_LAYOUT)/2_place.v,$(PORT_SYNTH)/synth.v,$(@D),clk_core rx_clk)

.PHONY: equiv-port-place

equiv-port-place: $(PORT_PLACE_EQUIV)/result.txt

# EARLY SIGN-OFF
# Constraints of both levels against their limits: the placed partition, and
# the top's netlist with the partition's placed views. The two runs share the
# threads. Only an exit code of 0 with the verdict PARTIAL or PASS passes.
EARLY := $(BUILD)/signoff_early
EARLY_THREADS ?= 4
PORT_VIEW_VARS := -D partition_slow=$(PORT_LAYOUT)/rpa_port_place_SS.lib \
  -D partition_typical=$(PORT_LAYOUT)/rpa_port_place_TT.lib -D partition_fast=$(PORT_LAYOUT)/rpa_port_place_FF.lib \
  -D partition_lef=$(PORT_LAYOUT)/rpa_port.lef

signoff-early: $(PORT_LAYOUT)/2_place.odb $(PORT_PLACE_VIEWS) $(TOP_SYNTH)/synth.v
	@rm -rf $(EARLY)
	@mkdir -p $(EARLY)
	@{ signoff run signoff/rpa_port.toml --early $(PORT_LAYOUT)/2_place.def --out $(EARLY)/rpa_port -j $(EARLY_THREADS) \
	  > $(EARLY)/rpa_port.log 2>&1; echo $$? > $(EARLY)/rpa_port.status; } & \
	{ signoff run signoff/rpa_top.toml --early $(TOP_SYNTH)/synth.v --out $(EARLY)/rpa_top -j $(EARLY_THREADS) $(PORT_VIEW_VARS) \
	  > $(EARLY)/rpa_top.log 2>&1; echo $$? > $(EARLY)/rpa_top.status; }; \
	wait; \
	failed=0; \
	for level in rpa_port rpa_top; do \
	  status=$$(cat $(EARLY)/$$level.status); \
	  verdict=$$(grep -E '^SIGNOFF ' $(EARLY)/$$level.log | tail -n 1); \
	  echo "early sign-off of $$level: exit $$status, $$verdict"; \
	  if [ "$$status" != 0 ] || ! echo "$$verdict" | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS) '; then \
	    grep -E '^(FAIL|ERROR) |^ +(fail|error) ' $(EARLY)/$$level.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# FUNCTION SIGN-OFF
# Lock, design, bench, coverage and mutants of the partition and the top,
# side by side, each in its own report folder. The partition is tested where
# it stands, by the top's bench. Only an exit code of 0 with the verdict
# PARTIAL or PASS passes.
FUNCTION := $(BUILD)/signoff_function
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_THREADS ?= 6

signoff-function:
	@rm -rf $(FUNCTION)
	@mkdir -p $(FUNCTION)
	@for level in rpa_port rpa_top; do \
	  { signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) --out $(FUNCTION)/$$level -j $(FUNCTION_THREADS) \
	    > $(FUNCTION)/$$level.log 2>&1; echo $$? > $(FUNCTION)/$$level.status; } & \
	done; \
	wait; \
	failed=0; \
	for level in rpa_port rpa_top; do \
	  status=$$(cat $(FUNCTION)/$$level.status); \
	  verdict=$$(grep -E '^SIGNOFF ' $(FUNCTION)/$$level.log | tail -n 1); \
	  grep -E '^(PASS|FAIL|ERROR|OPEN) ' $(FUNCTION)/$$level.log; \
	  echo "function sign-off of $$level: exit $$status, $$verdict"; \
	  if [ "$$status" != 0 ] || ! echo "$$verdict" | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS) '; then \
	    grep -E '^ +(fail|error) ' $(FUNCTION)/$$level.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# CONTINUOUS INTEGRATION
# Synthesis and placement of the partition with the stage checks, the placed
# netlist against the RTL, the floorplan check on the placement and on its
# bad case, the early sign-off of both levels, then the bench, coverage and
# mutants.
.PHONY: signoff-early signoff-function ci

ci: place-port equiv-port-place check-floorplan-port check-floorplan-case signoff-early
	$(MAKE) signoff-function
	$(MAKE) bench-runs
	@echo "ci: every step passed"

# BLOCK TESTBENCH RUNS
# Sign-off's bench takes at most 12 runs, so the runs for the parser's faults
# of release 1.4 (apb_reset_inflight, ip_total_length, cut_header) are run
# here with the others of the block testbench.
.PHONY: bench-runs

bench-runs:
	tb/run_bench.sh

# SIMULATION CHECKS
-include tools/sim.mk

# BACK END AND OWN SIGN-OFF CHECKS
-include flow/backend.mk
-include flow/handoff.mk
-include flow/power.mk
-include checks/checks.mk

# FULL SIGN-OFF
# Both levels from their sources to GDS, then sign-off of the partition and
# the top, one after the other because each run takes most of the machine,
# the project's own checks and the hold report. Outside CI. Only SIGNOFF PASS
# at both levels and passing checks make the target pass; every step runs
# regardless, so that one run lists all that is open. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures.
FULL_SIGNOFF := $(BUILD)/signoff
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff

signoff: finish-port views-port finish-top handoff bumps-check
	@failed=0; \
	for level in rpa_port rpa_top; do \
	  rm -rf $(FULL_SIGNOFF)/$$level; \
	  mkdir -p $(FULL_SIGNOFF); \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(FULL_SIGNOFF)/$$level \
	    > $(FULL_SIGNOFF)/$$level.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|ERROR|OPEN) |^ +(fail|error) ' $(FULL_SIGNOFF)/$$level.log; \
	  verdict=$$(grep -E '^SIGNOFF ' $(FULL_SIGNOFF)/$$level.log | tail -n 1); \
	  echo "sign-off of $$level: exit $$status, $${verdict:-no verdict}"; \
	  echo "$$verdict" | grep -qE '^SIGNOFF PASS ' || failed=1; \
	done; \
	if grep -qs '^checks:' checks/checks.mk; then \
	  $(MAKE) --no-print-directory checks || { echo "make signoff: the project's own checks failed"; failed=1; }; \
	else \
	  echo "make signoff: checks/checks.mk has no target checks"; failed=1; \
	fi; \
	$(MAKE) --no-print-directory hold-report || { echo "make signoff: the hold report was not written"; failed=1; }; \
	exit $$failed
