# FOUR-STATE RESET CHECK
# The workload run of the testbench in four states, with the monitor of
# tests/unit/rpa_x_check.sv bound into rpa_top. It fails on an unknown control
# output or clock-gate enable once reset has acted, on a bench failure, and
# when the monitor took no sample.
X_CHECK := $(BUILD)/x_check
X_CHECK_SEED ?= 1
X_CHECK_FILES := $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) tb/rpa_ref_model.sv tb/rpa_tb_pkg.sv tb/rpa_tb.sv \
  tests/unit/rpa_x_check.sv

$(X_CHECK)/workload.log: $(X_CHECK_FILES) tools/sim.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(X_CHECK_FILES) > $(@D)/files.f
	@$(SIM_TOOL) sim -f $(@D)/files.f --top rpa_tb --seed $(X_CHECK_SEED) --threads 4 --build-threads 4 \
	  +test=workload > $(@D)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|BENCH|X CHECK)' $(@D)/run.log | head -n 25; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(@D)/run.log \
	    || ! grep -Eq '^X CHECK: [1-9][0-9]* samples, 0 unknown$$' $(@D)/run.log; then \
	  echo "four-state reset check failed (exit $$status), see $(@D)/run.log"; \
	  exit 1; \
	fi
	@cp $(@D)/run.log $@

.PHONY: x-check

x-check: $(X_CHECK)/workload.log
