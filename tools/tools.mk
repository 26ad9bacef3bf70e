# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
SIGNOFF_HOME := /opt/signoff

# Versions go into the content stamps, so a new tool release rebuilds.
TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done)

# SYNTHESIS
# $(call synthesize,TOP,SDC,OUT,BLACKBOXES,RTL[,PARAMETERS])
define synthesize
	@echo "synthesis of $(1) in $(3)"
	@rm -rf $(3)/stages
	@mkdir -p $(3)
	@SYNTH_TOP='$(1)' SYNTH_SDC='$(abspath $(2))' SYNTH_OUT='$(3)' SYNTH_BLACKBOX='$(4)' \
	SYNTH_FILES='$(5)' SYNTH_PARAMS='$(6)' SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' SIGNOFF_DIR='$(SIGNOFF_HOME)' \
	$(SYNTH_TOOL) --run-record $(3)/run.json tools/synth.tcl > $(3)/synth.log 2>&1 \
	  || { tail -n 30 $(3)/synth.log; echo "synthesis of $(1) failed, see $(3)/synth.log"; exit 1; }
	@grep -E "^(Warning|Note): \[(FLOW-04[0-6]|PROOF-001|SDC-00[2-6])\]" $(3)/synth.log || true
	@cat $(3)/cells.rpt
endef

# STATIC TIMING AFTER SYNTHESIS
# $(call quick_timing,TOP,NETLIST,SDC,OUT)
define quick_timing
	@echo "timing of $(1) in $(4)"
	@mkdir -p $(4)
	@STA_TOP='$(1)' STA_NETLIST='$(2)' STA_SDC='$(abspath $(3))' STA_OUT='$(4)' \
	STA_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	$(PNR_TOOL) -exit tools/sta.tcl > $(4)/sta.log 2>&1 \
	  || { tail -n 30 $(4)/sta.log; echo "timing of $(1) failed, see $(4)/sta.log"; exit 1; }
	@cat $(4)/summary.rpt
endef

# EQUIVALENCE
EQUIV_SCRIPT := tools/eqcheck/prove.sh tools/eqcheck/scan_out.sh
PAIR_SCRIPT := tools/eqcheck/pair.sh tools/eqcheck/scan_out.sh

# $(call prove_equal,TOP,NETLIST,STAGES,WORK,CLOCKS,RTL)
define prove_equal
	@echo "equivalence of $(1) in $(4)"
	@EQ_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' EQ_FILES='$(6)' EQ_THREADS='$(EQ_THREADS)' \
	EQ_BUDGET_S='$(EQ_BUDGET_S)' \
	tools/eqcheck/prove.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)'
endef

# $(call prove_paired,TOP,NETLIST,GOLDEN_NETLIST,WORK,CLOCKS)
define prove_paired
	@echo "equivalence of $(1) to $(3) in $(4)"
	@EQ_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' EQ_THREADS='$(EQ_THREADS)' EQ_BUDGET_S='$(EQ_BUDGET_S)' \
	tools/eqcheck/pair.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)'
endef
