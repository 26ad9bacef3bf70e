# PROJECT CHECKS
# The specification's targets that sign-off does not measure, each a script
# of checks/ on a level's final layout or netlist. A check keeps its logs and
# exit status under build/checks/LEVEL, and the targets judge that status.
include tools/checks.mk

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_PYTHON ?= python3
CHECK_LEVELS := rpa_port rpa_top
CHECK_NAMES := clock-tree clock-tree-signoff hold slvt utilization flat-timing scan four-state spares
CHECK_MODES := func shift

# LEVEL INPUTS
# The top's checks can also run on its placement for a trial
# (TOP_STAGE=2_place), with ideal clocks and no parasitics of its own.
TOP_STAGE ?= 6_final

CHECK_NETLIST_rpa_port := $(PORT_LAYOUT)/6_final.v
CHECK_SPEF_rpa_port := $(PORT_LAYOUT)/6_final.spef
CHECK_DEF_rpa_port := $(PORT_LAYOUT)/final.def
CHECK_PLACED_DEF_rpa_port := $(PORT_LAYOUT)/2_place.def
CHECK_CHAINS_rpa_port := $(PORT_LAYOUT)/final_scan_chains.txt
CHECK_CLOCKS_rpa_port := propagated
CHECK_BENCH_rpa_port := port

CHECK_NETLIST_rpa_top := $(TOP_LAYOUT)/$(TOP_STAGE).v
ifeq ($(TOP_STAGE),6_final)
CHECK_SPEF_rpa_top := $(TOP_LAYOUT)/6_final.spef
CHECK_DEF_rpa_top := $(TOP_LAYOUT)/final.def
CHECK_CHAINS_rpa_top := $(TOP_LAYOUT)/final_scan_chains.txt
CHECK_CLOCKS_rpa_top := propagated
else
CHECK_SPEF_rpa_top :=
CHECK_DEF_rpa_top := $(TOP_LAYOUT)/$(TOP_STAGE).def
CHECK_CHAINS_rpa_top := $(TOP_LAYOUT)/scan_chains.txt
CHECK_CLOCKS_rpa_top := ideal
endif
CHECK_PLACED_DEF_rpa_top := $(TOP_LAYOUT)/2_place.def
CHECK_BENCH_rpa_top := top

# Sign-off extracts every level again from its DEF into its run folder under
# build/signoff, one SPEF a corner. A top's partition copies take the
# partition's files. Checks on them run once both folders exist.
SIGNOFF_RUNS := $(BUILD)/signoff
SIGNOFF_CHECKS := clock-tree-signoff
signoff_parasitics = $(SIGNOFF_RUNS)/$(1)/parasitics
signoff_extracted = $(and $(wildcard $(call signoff_parasitics,$(1))/SS.spef),$(wildcard $(call signoff_parasitics,rpa_port)/SS.spef))
level_checks = $(if $(call signoff_extracted,$(1)),$(CHECK_NAMES),$(filter-out $(SIGNOFF_CHECKS),$(CHECK_NAMES)))

# The design that a level's scripts and constraints take.
check_design = $(or $(CHECK_AS_$(1)),$(1))

# The top reads the partition as a netlist with its own chains and SPEF,
# and the SRAMs through their simulation models.
CHECK_PARTITION_rpa_top := $(CHECK_NETLIST_rpa_port)
CHECK_PARTITION_CHAINS_rpa_top := $(CHECK_CHAINS_rpa_port)
CHECK_MACRO_MODELS_rpa_top := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv

# The partition's outline comes from its utilization at the floorplan. It was
# frozen with the RTL, and a later netlist keeps it (checks/utilization.tcl).
CHECK_START_DEF_rpa_port := $(PORT_LAYOUT)/1_floorplan.def
START_UTILIZATION := 54
FROZEN_CORE_rpa_port := 94.392 94.500
FROZEN_BASIS_rpa_port := 4,809 um2 of cells at 53.9% when it was frozen

# $(call timing_environment,LEVEL,MODE,NETLIST)
timing_environment = PLATFORM_DIR='$(PLATFORM_DIR)' CHECK_LEVEL=$(call check_design,$(1)) CHECK_MODE="$(2)" \
  CHECK_THREADS=$(CHECK_THREADS) CHECK_CLOCKS=$(CHECK_CLOCKS_$(1)) CHECK_NETLIST='$(3)' \
  CHECK_PARASITICS=flow CHECK_SPEF='$(CHECK_SPEF_$(1))' CHECK_SDC="$(CURDIR)/constraints/$(call check_design,$(1))/$(2).sdc" \
  PARTITION_NETLIST='$(CHECK_NETLIST_rpa_port)' PARTITION_SPEF='$(CHECK_SPEF_rpa_port)' \
  PARTITION_SDC="$(CURDIR)/constraints/rpa_port/$(2).sdc" CHECK_OUT='$(@D)'

# $(call layout_environment,LEVEL,DEF,START_UTILIZATION)
layout_environment = PLATFORM_DIR='$(PLATFORM_DIR)' CHECK_LEVEL=$(call check_design,$(1)) CHECK_DEF='$(2)' \
  CHECK_START_UTILIZATION='$(3)' CHECK_FROZEN_CORE='$(FROZEN_CORE_$(1))' CHECK_FROZEN_BASIS='$(FROZEN_BASIS_$(1))' \
  PARTITION_LEF='$(PORT_LAYOUT)/rpa_port.lef' CHECK_OUT='$(@D)'

# The lines that each check prints about its figures.
CHECK_LINES := '^(check|clock|hold|slvt|utilization|flat|scan|four-state|spares|edit): |$(TOOL_ERROR_LINES)'

# CELL MODELS
# A run-time copy of the kit's models, with every threshold flavour.
$(CHECKS)/models/cells.v: checks/cell_models.py
	$(CHECK_PYTHON) checks/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

# CLOCK TREES
$(CHECKS)/%/clock-tree.status: FORCE
	@mkdir -p $(@D)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  $(call timing_environment,$*,$$mode,$(CHECK_NETLIST_$*)) \
	    $(call router_check,checks/clock_tree.tcl,$(@D)/clock-tree-$$mode.log) || status=1; \
	  grep -E $(CHECK_LINES) $(@D)/clock-tree-$$mode.log; \
	done; \
	echo $$status > $@

# The same trees on sign-off's parasitics. A level that sign-off has not
# extracted fails here rather than pass on the flow's SPEF alone.
$(SIGNOFF_RUNS)/%/parasitics/SS.spef:
	@echo "no sign-off parasitics of $*: $@ is missing, make signoff extracts it"; exit 1

$(CHECKS)/%/clock-tree-signoff.status: $(call signoff_parasitics,%)/SS.spef $(call signoff_parasitics,rpa_port)/SS.spef FORCE
	@mkdir -p $(@D)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  $(call timing_environment,$*,$$mode,$(CHECK_NETLIST_$*)) CHECK_PARASITICS=sign-off \
	    CHECK_SPEF='$(call signoff_parasitics,$*)' PARTITION_SPEF='$(call signoff_parasitics,rpa_port)' \
	    $(call router_check,checks/clock_tree.tcl,$(@D)/clock-tree-signoff-$$mode.log) || status=1; \
	  grep -E $(CHECK_LINES) $(@D)/clock-tree-signoff-$$mode.log; \
	done; \
	echo $$status > $@

# HOLD BUFFERS
# Each hold cell is traced to its endpoints in a timing session of each
# mode, and the layout's check then assigns it a class and a corner.
$(CHECKS)/%/hold.status: FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/hold_$(call check_design,$*).tsv $(foreach mode,$(CHECK_MODES),$(@D)/hold_paths_$(call check_design,$*)_$(mode).tsv)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  $(call timing_environment,$*,$$mode,$(CHECK_NETLIST_$*)) \
	    $(call router_check,checks/hold_paths.tcl,$(@D)/hold-paths-$$mode.log) || status=1; \
	  grep -E $(CHECK_LINES) $(@D)/hold-paths-$$mode.log; \
	done; \
	$(call layout_environment,$*,$(CHECK_DEF_$*),) \
	  HOLD_PATHS='$(foreach mode,$(CHECK_MODES),$(@D)/hold_paths_$(call check_design,$*)_$(mode).tsv)' \
	  $(call router_check,checks/hold_buffers.tcl,$(@D)/hold.log) || status=1; \
	grep -E $(CHECK_LINES) $(@D)/hold.log; \
	echo $$status > $@

# SLVT SHARE
$(CHECKS)/%/slvt.status: FORCE
	@mkdir -p $(@D)
	@tclsh checks/slvt_share.tcl $(CHECK_DEF_$*) $(if $(filter rpa_top,$(call check_design,$*)),$(CHECK_DEF_rpa_port)) > $(@D)/slvt.log 2>&1; \
	echo $$? > $@; \
	cat $(@D)/slvt.log

# UTILIZATION AND CHANNELS
$(CHECKS)/%/utilization.status: FORCE
	@mkdir -p $(@D)
	@status=0; \
	if [ -n "$(CHECK_START_DEF_$*)" ]; then \
	  $(call layout_environment,$*,$(CHECK_START_DEF_$*),$(START_UTILIZATION)) \
	    $(call router_check,checks/utilization.tcl,$(@D)/utilization-start.log) || status=1; \
	  grep -E $(CHECK_LINES) $(@D)/utilization-start.log; \
	fi; \
	$(call layout_environment,$*,$(CHECK_DEF_$*),) \
	  $(call router_check,checks/utilization.tcl,$(@D)/utilization.log) || status=1; \
	grep -E $(CHECK_LINES) $(@D)/utilization.log; \
	echo $$status > $@

# FLAT TIMING
$(CHECKS)/%/flat-timing.status: FORCE
	@mkdir -p $(@D)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  $(call timing_environment,$*,$$mode,$(CHECK_NETLIST_$*)) \
	    $(call router_check,checks/flat_timing.tcl,$(@D)/flat-timing-$$mode.log) || status=1; \
	  grep -E $(CHECK_LINES) $(@D)/flat-timing-$$mode.log; \
	done; \
	echo $$status > $@

# SCAN SHIFT
# The chain lists of the layout give each chain's length and polarity, and
# every scan flop of the netlist must be on one of them.
scan_files = $(CHECKS)/models/cells.v $(CHECK_PARTITION_$(1)) $(2) $(CHECK_MACRO_MODELS_$(1)) \
  checks/scan_shift_driver.sv checks/scan_shift_$(CHECK_BENCH_$(1))_tb.sv

$(CHECKS)/%/scan.status: $(CHECKS)/models/cells.v FORCE
	@mkdir -p $(@D)
	@tclsh checks/scan_chains.tcl $(@D)/chains.txt $(CHECK_CHAINS_$*) $(CHECK_NETLIST_$*) \
	  $(CHECK_PARTITION_CHAINS_$*) $(CHECK_PARTITION_$*) > $(@D)/scan-chains.log 2>&1; \
	status=$$?; \
	grep -E $(CHECK_LINES) $(@D)/scan-chains.log | grep -v ' flops, scan_out '; \
	printf '%s\n' $(call scan_files,$*,$(CHECK_NETLIST_$*)) > $(@D)/scan.f; \
	$(call netlist_simulation,$(@D)/scan.f,scan_shift_$(CHECK_BENCH_$*)_tb,$(@D)/scan.log,+chains=$(@D)/chains.txt) \
	  || status=1; \
	grep -E $(CHECK_LINES) $(@D)/scan.log; \
	grep -q '^scan: PASS' $(@D)/scan.log || status=1; \
	echo $$status > $@

# FOUR-STATE RESET
four_state_files = $(CHECKS)/models/cells.v $(CHECK_PARTITION_$(1)) $(2) $(CHECK_MACRO_MODELS_$(1)) \
  checks/four_state_mac_source.sv checks/four_state_$(CHECK_BENCH_$(1))_tb.sv

$(CHECKS)/%/four-state.status: $(CHECKS)/models/cells.v FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(call four_state_files,$*,$(CHECK_NETLIST_$*)) > $(@D)/four-state.f
	@$(call netlist_simulation,$(@D)/four-state.f,four_state_$(CHECK_BENCH_$*)_tb,$(@D)/four-state.log,); \
	status=$$?; \
	grep -E $(CHECK_LINES) $(@D)/four-state.log; \
	grep -q '^four-state: PASS' $(@D)/four-state.log || status=1; \
	echo $$status > $@

# SPARE REACH
# A logic cell farther than SPARE_LIMIT from the nearest spare of some kind
# passes only in a square that held too few logic cells at placement for an
# island. Pitch and count come from the level's placement settings.
SPARE_LIMIT := 25
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
spare_setting = $(shell sed -n 's/^set $(2) \([0-9.]*\).*/\1/p' flow/$(call check_design,$(1)).tcl)

# $(call spare_far,DEF,PLACED_DEF,LEVEL,LOG)
define spare_far
$(CHECK_PYTHON) checks/spare_far.py --def $(1) --placed-def $(2) --lef $(CELL_LEFS) --limit $(SPARE_LIMIT) \
  --pitch '$(call spare_setting,$(3),spare_pitch)' --min-cells '$(call spare_setting,$(3),spare_min_cells)' > $(4) 2>&1
endef

$(CHECKS)/%/spares.status: FORCE
	@mkdir -p $(@D)
	@$(call spare_far,$(CHECK_DEF_$*),$(CHECK_PLACED_DEF_$*),$*,$(@D)/spare-far.log); \
	status=$$?; \
	grep -E $(CHECK_LINES) $(@D)/spare-far.log | grep -v '^spares: FAR .*, so it has no island$$'; \
	echo $$status > $@

# TARGETS
# check-NAME-LEVEL runs one check, and checks runs them all for every level
# whose final database exists. checks fails while a level has none, or has no
# sign-off parasitics for the checks that read them.
define check_target
.PHONY: check-$(1)-$(2)
check-$(1)-$(2): $(CHECKS)/$(2)/$(1).status
	@test "$$$$(cat $$<)" = 0 || { echo "check $(1) of $(2) failed, logs in $(CHECKS)/$(2)"; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(foreach check,$(CHECK_NAMES),$(eval $(call check_target,$(check),$(level)))))

CHECK_FINAL_LEVELS := $(foreach level,$(CHECK_LEVELS),$(if $(wildcard $(LAYOUT)/$(level)/6_final.odb),$(level)))

.PHONY: checks hold-report

checks: $(foreach level,$(CHECK_FINAL_LEVELS),$(foreach check,$(call level_checks,$(level)),$(CHECKS)/$(level)/$(check).status))
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  if [ ! -f $(LAYOUT)/$$level/6_final.odb ]; then \
	    echo "checks: $$level has no final layout ($(LAYOUT)/$$level/6_final.odb)"; failed=1; continue; \
	  fi; \
	  for check in $(CHECK_NAMES); do \
	    if [[ " $(SIGNOFF_CHECKS) " == *" $$check "* ]] && \
	      ! [ -f $(call signoff_parasitics,$$level)/SS.spef -a -f $(call signoff_parasitics,rpa_port)/SS.spef ]; then \
	      echo "checks: $$level $$check FAILED, no sign-off parasitics in $(call signoff_parasitics,$$level)"; failed=1; continue; \
	    fi; \
	    if [ "$$(cat $(CHECKS)/$$level/$$check.status)" = 0 ]; then \
	      echo "checks: $$level $$check passed"; \
	    else \
	      echo "checks: $$level $$check FAILED, logs in $(CHECKS)/$$level"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# HOLD REPORT
# doc/hold_report.rst from the hold figures of both levels' final layouts.
# The report is written whether or not a level meets its budget, but never
# from a level whose figures are missing or do not parse, and never from a
# tree with uncommitted changes unless HOLD_REPORT_DRAFT=1 asks for a draft.
HOLD_REPORT_DRAFT ?= 0

hold-report: $(foreach level,$(CHECK_FINAL_LEVELS),$(CHECKS)/$(level)/hold.status)
	@test "$(TOP_STAGE)" = 6_final || { echo "hold-report: the report takes final layouts only"; exit 1; }
	HOLD_REPORT_DRAFT=$(HOLD_REPORT_DRAFT) tclsh checks/hold_report.tcl doc/hold_report.rst $(BUILD) \
	  $(CHECKS)/rpa_port/hold_rpa_port.tsv $(CHECKS)/rpa_top/hold_rpa_top.tsv

# BAD INPUTS
# Every check must fail on its case of tests/cases, for the reason that the
# case names. Cases on a netlist edit a copy of the partition's final one.
CASES := $(CHECKS)/cases
comma := ,

# $(call expect_failure,LOG,PATTERN...) passes only when the check's exit
# status, kept in LOG.status, is 1 and LOG holds every pattern.
define expect_failure
	@test "$$(cat $(1).status)" = 1 || { echo "the check did not fail, see $(1)"; exit 1; }
	@for pattern in $(2); do \
	  grep -qE "$$pattern" $(1) || { echo "not reported: $$pattern"; exit 1; }; \
	done
	@echo "failed as it must, see $(1)"
endef

# $(call edited_netlist,CASE,OUT)
define edited_netlist
	@mkdir -p $(CASES)
	@$(CHECK_PYTHON) checks/edit_netlist.py --netlist $(CHECK_NETLIST_rpa_port) --module rpa_port \
	  --chains $(CHECK_CHAINS_rpa_port) --case $(1) --out $(2)
endef

.PHONY: check-cases check-clock-tree-case check-hold-case check-hold-report-case check-slvt-case \
  check-utilization-case check-flat-timing-case check-scan-case check-four-state-case check-spares-case

check-cases: check-clock-tree-case check-hold-case check-hold-report-case check-slvt-case \
  check-utilization-case check-flat-timing-case check-scan-case check-four-state-case check-spares-case

# $(call signoff_clock_case,LOG,FOLDER) runs the clock-tree check of the
# partition on a folder of corner SPEFs as sign-off writes them.
define signoff_clock_case
	@$(call timing_environment,rpa_port,func,$(CHECK_NETLIST_rpa_port)) CHECK_OUT='$(CASES)' \
	  CHECK_PARASITICS=sign-off CHECK_SPEF='$(2)' \
	  $(call router_check,checks/clock_tree.tcl,$(1)); \
	echo $$? > $(1).status
endef

# $(call edited_spef,CASE,OUT)
define edited_spef
	@mkdir -p $(CASES)
	@$(CHECK_PYTHON) checks/edit_spef.py --spef-dir $(call signoff_parasitics,rpa_port) --case $(1) --out $(2)
endef

# The sign-off cases edit a copy of the partition's sign-off parasitics.
check-clock-tree-case: $(call signoff_parasitics,rpa_port)/SS.spef
	$(call edited_netlist,tests/cases/clock_late_flop.txt,$(CASES)/clock_late_flop.v)
	@$(call timing_environment,rpa_port,func,$(CASES)/clock_late_flop.v) CHECK_OUT='$(CASES)' \
	  $(call router_check,checks/clock_tree.tcl,$(CASES)/clock-tree.log); \
	echo $$? > $(CASES)/clock-tree.log.status
	$(call expect_failure,$(CASES)/clock-tree.log,'MISS clk_core tree on clk_core at ss$(comma) flow SPEF$(comma) rpa_port skew' \
	  'MISS clk_core tree on clk_core at ss$(comma) flow SPEF$(comma) rpa_port insertion')
	$(call edited_spef,tests/cases/clock_trunk_resistive.txt,$(CASES)/clock_trunk_resistive)
	$(call signoff_clock_case,$(CASES)/clock-tree-trunk.log,$(CASES)/clock_trunk_resistive)
	$(call expect_failure,$(CASES)/clock-tree-trunk.log,'sign-off SPEF of rpa_port from .*$(comma) one file per corner' \
	  'MISS clk_core tree on clk_core at ss$(comma) sign-off SPEF$(comma) rpa_port insertion' 'clock: FAIL$(comma) rpa_port in func mode$(comma) sign-off SPEF')
	@if grep -qE 'MISS clk_core tree on clk_core at (tt|ff)' $(CASES)/clock-tree-trunk.log; then echo "a corner that the case leaves alone was reported"; exit 1; fi
	$(call edited_spef,tests/cases/clock_root_unextracted.txt,$(CASES)/clock_root_unextracted)
	$(call signoff_clock_case,$(CASES)/clock-tree-unextracted.log,$(CASES)/clock_root_unextracted)
	$(call expect_failure,$(CASES)/clock-tree-unextracted.log,'MISS clkbuf_0_clk_core/Y drives loads without sign-off parasitics')
	$(call signoff_clock_case,$(CASES)/clock-tree-missing.log,$(CASES)/missing)
	$(call expect_failure,$(CASES)/clock-tree-missing.log,"cannot read '$(CASES)/missing/SS.spef'")

check-hold-case:
	@mkdir -p $(CASES)
	@$(call layout_environment,rpa_port,$(CURDIR)/tests/cases/layout_bad_port.def,) CHECK_OUT='$(CASES)' \
	  $(call router_check,checks/hold_buffers.tcl,$(CASES)/hold.log); \
	echo $$? > $(CASES)/hold.log.status
	$(call expect_failure,$(CASES)/hold.log,'MISS 1 hold cells without class and corner$(comma) first hold12' 'MISS hold cells take 17.28%' \
	  'MISS no readable measurement of rpa_port in func mode')

# The report must refuse a layout it cannot read and a line it cannot parse.
check-hold-report-case:
	@mkdir -p $(CASES)
	@printf 'input\t$(CASES)/missing/final.def\t0\n' > $(CASES)/hold_rpa_port.tsv
	@HOLD_REPORT_DRAFT=1 tclsh checks/hold_report.tcl $(CASES)/hold_report.rst $(BUILD) $(CASES)/hold_rpa_port.tsv \
	  > $(CASES)/hold-report-layout.log 2>&1; \
	echo $$? > $(CASES)/hold-report-layout.log.status
	$(call expect_failure,$(CASES)/hold-report-layout.log,'hold report: FAIL$(comma) cannot read $(CASES)/missing/final.def')
	@printf 'total\trpa_port\t1\t1.0\ncell\thold_func_ff_0\t0.07\n' > $(CASES)/hold_rpa_port.tsv
	@HOLD_REPORT_DRAFT=1 tclsh checks/hold_report.tcl $(CASES)/hold_report.rst $(BUILD) $(CASES)/hold_rpa_port.tsv \
	  > $(CASES)/hold-report-line.log 2>&1; \
	echo $$? > $(CASES)/hold-report-line.log.status
	$(call expect_failure,$(CASES)/hold-report-line.log,'hold report: FAIL$(comma) unparsed line 2 of $(CASES)/hold_rpa_port.tsv')
	@if [ -e $(CASES)/hold_report.rst ]; then echo "a report was written from a bad input"; exit 1; fi

check-slvt-case:
	@mkdir -p $(CASES)
	@tclsh checks/slvt_share.tcl tests/cases/layout_bad_port.def > $(CASES)/slvt.log 2>&1; \
	echo $$? > $(CASES)/slvt.log.status
	$(call expect_failure,$(CASES)/slvt.log,'3 of 7 cells SLVT$(comma) 42.86%$(comma) limit 35%$(comma) MISSED')

check-utilization-case:
	@mkdir -p $(CASES)
	@$(call layout_environment,rpa_port,$(CURDIR)/tests/cases/layout_bad_port.def,$(START_UTILIZATION)) CHECK_OUT='$(CASES)' \
	  $(call router_check,checks/utilization.tcl,$(CASES)/utilization-port.log); \
	echo $$? > $(CASES)/utilization-port.log.status
	$(call expect_failure,$(CASES)/utilization-port.log,'MISS utilization 10.1% at the start')
	@$(call layout_environment,rpa_top,$(CURDIR)/tests/cases/channels_bad_top.def,) CHECK_OUT='$(CASES)' \
	  PARTITION_LEF='$(CURDIR)/tests/cases/partition_outline.lef' \
	  $(call router_check,checks/utilization.tcl,$(CASES)/utilization-top.log); \
	echo $$? > $(CASES)/utilization-top.log.status
	$(call expect_failure,$(CASES)/utilization-top.log,'MISS channel u_port1 to u_port2 15.00 um')
	@if grep -q 'MISS channel u_port[02] to' $(CASES)/utilization-top.log; then echo "a channel within the limit was reported"; exit 1; fi

check-flat-timing-case:
	$(call edited_netlist,tests/cases/flat_slow_path.txt,$(CASES)/flat_slow_path.v)
	@$(call timing_environment,rpa_port,func,$(CASES)/flat_slow_path.v) CHECK_OUT='$(CASES)' \
	  $(call router_check,checks/flat_timing.tcl,$(CASES)/flat-timing.log); \
	echo $$? > $(CASES)/flat-timing.log.status
	$(call expect_failure,$(CASES)/flat-timing.log,'negative slack in setup ss')

check-scan-case: $(CHECKS)/models/cells.v
	$(call edited_netlist,tests/cases/scan_link_cut.txt,$(CASES)/scan_link_cut.v)
	@tclsh checks/scan_chains.tcl $(CASES)/chains.txt $(CHECK_CHAINS_rpa_port) $(CASES)/scan_link_cut.v > /dev/null
	@printf '%s\n' $(call scan_files,rpa_port,$(CASES)/scan_link_cut.v) > $(CASES)/scan.f
	@$(call netlist_simulation,$(CASES)/scan.f,scan_shift_port_tb,$(CASES)/scan.log,+chains=$(CASES)/chains.txt); \
	echo $$? > $(CASES)/scan.log.status
	$(call expect_failure,$(CASES)/scan.log,'chain 3 does not shift as listed' 'chain 6 does not shift as listed' 'scan: FAIL$(comma) 2 of 8 chains')

check-four-state-case: $(CHECKS)/models/cells.v
	$(call edited_netlist,tests/cases/x_output_float.txt,$(CASES)/x_output_float.v)
	@printf '%s\n' $(call four_state_files,rpa_port,$(CASES)/x_output_float.v) > $(CASES)/four-state.f
	@$(call netlist_simulation,$(CASES)/four-state.f,four_state_port_tb,$(CASES)/four-state.log,); \
	echo $$? > $(CASES)/four-state.log.status
	$(call expect_failure,$(CASES)/four-state.log,'rx_tready is unknown after reset' 'four-state: FAIL')

# The top's placement without island 16, which stands in square (4, 3) among
# some 950 logic cells on release 1.2's layout. The same copy with its old
# component count, and a layout that does not exist, cannot be read.
SPARE_CASE_ISLAND := 16
spare_case_lines = '^ *- $(SPARE_CASE_ISLAND:%=spare_%_)[a-z0-9]+_[0-9]+ '

check-spares-case:
	@mkdir -p $(CASES)
	@removed=$$(grep -cE $(spare_case_lines) $(TOP_LAYOUT)/2_place.def); \
	awk -v removed=$$removed '/^COMPONENTS [0-9]+ ;$$/ { $$2 -= removed } !/'$(spare_case_lines)'/ { print }' \
	  $(TOP_LAYOUT)/2_place.def > $(CASES)/spare_island_gone.def
	@$(call spare_far,$(CASES)/spare_island_gone.def,$(CASES)/spare_island_gone.def,rpa_top,$(CASES)/spares.log); \
	echo $$? > $(CASES)/spares.log.status
	$(call expect_failure,$(CASES)/spares.log,'squares with 20 or more logic cells at placement$(comma) 1 of them without an island' \
	  'no reason$(comma) square \([0-9]+$(comma) [0-9]+\) holds [0-9]+ logic cells$(comma) and no island' 'spares: FAIL$(comma) [0-9]+ far cells')
	@grep -vE $(spare_case_lines) $(TOP_LAYOUT)/2_place.def > $(CASES)/spare_count_wrong.def
	@$(call spare_far,$(CASES)/spare_count_wrong.def,$(CASES)/spare_count_wrong.def,rpa_top,$(CASES)/spares-count.log); \
	echo $$? > $(CASES)/spares-count.log.status
	$(call expect_failure,$(CASES)/spares-count.log,'spares: FAIL$(comma) .*spare_count_wrong.def declares [0-9]+ components and lists [0-9]+')
	@$(call spare_far,$(CASES)/missing/final.def,$(CASES)/missing/final.def,rpa_top,$(CASES)/spares-missing.log); \
	echo $$? > $(CASES)/spares-missing.log.status
	$(call expect_failure,$(CASES)/spares-missing.log,'spares: FAIL$(comma) cannot read $(CASES)/missing/final.def')
