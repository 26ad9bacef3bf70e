# PROJECT CHECKS
# Lines by which the router and the simulator report an error.
TOOL_ERROR_LINES := ^(Error|\[ERROR|ERROR: )

# $(call router_check,SCRIPT,LOG) runs a check script of checks/ in the
# router, with the environment that the caller sets in front of it.
define router_check
$(PNR_TOOL) -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
endef

# $(call netlist_simulation,FILE_LIST,TOP,LOG,PLUSARGS) runs a netlist in
# four states from unknown, with the kit's cell models and without their
# specify blocks. The simulator exits 1 on $error.
define netlist_simulation
$(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) > $(3) 2>&1
endef
