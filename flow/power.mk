# POWER REPORT
# POWER_ROOT is the build folder whose layout/ and signoff/ are read, for
# example a release run. Reports are written under this checkout's build.
POWER_ROOT ?= $(BUILD)
POWER_OUT := $(BUILD)/power
POWER_LEVELS := rpa_port rpa_top

.PRECIOUS: $(POWER_OUT)/%/inputs.sha $(POWER_OUT)/%/clock_only.tsv

$(POWER_OUT)/%/inputs.sha: FORCE
	@$(call content_stamp,$(addprefix $(POWER_ROOT)/signoff/$*/,power/instances.tsv power/clocks.log activity/activity.tcl report.json),$(abspath $(POWER_ROOT)))

# Same layout, parasitics and activity as sign-off, with only the clock network toggling
$(POWER_OUT)/%/clock_only.tsv: $(POWER_OUT)/%/inputs.sha flow/power_report.py flow/clock_power.tcl
	python3 flow/power_report.py activity --root $(POWER_ROOT) --level $* --out $(@D)
	cd $(@D) && openroad -no_splash -exit $(CURDIR)/flow/clock_power.tcl > clock_only.log 2>&1 \
	  || { tail -n 5 $(@D)/clock_only.log; exit 1; }

$(POWER_OUT)/%.txt: $(POWER_OUT)/%/clock_only.tsv signoff/%.limits.toml
	python3 flow/power_report.py report --root $(POWER_ROOT) --level $* --clock-only $< \
	  --limits signoff/$*.limits.toml --out $@

# Bad inputs must stop the report
power-report-check: $(POWER_OUT)/rpa_port/clock_only.tsv
	python3 flow/check_power_report.py --root $(POWER_ROOT) --clock-only $<

.PHONY: power-report power-report-check

power-report: $(foreach level,$(POWER_LEVELS),$(POWER_OUT)/$(level).txt)
