# HAND-OFF
# The views that go to integration, gathered from the final layouts of both
# levels into build/handoff. Its LEF, Liberty, constraints and manifest are
# also kept in handoff/, where sign-off compares them with the ones built.
include tools/handoff.mk

HANDOFF := $(BUILD)/handoff
HANDOFF_KEPT ?= handoff
CORNERS := SS TT FF
SRAM_MASTERS := $(basename $(notdir $(MACRO_LIBS)))

# TOP ABSTRACT
$(TOP_LAYOUT)/abstract.sha: $(TOP_LAYOUT)/6_final.odb $(PORT_LAYOUT)/rpa_port_final.lef FORCE
	@$(call content_stamp,$(TOP_LAYOUT)/6_final.odb $(PORT_LAYOUT)/rpa_port_final.lef $(TOP_BACKEND_COMMON) flow/abstract.tcl,$(LAYOUT_SETTINGS))

$(TOP_LAYOUT)/rpa_top_final.lef: $(TOP_LAYOUT)/abstract.sha
	$(call backend_stage,rpa_top,abstract,abstract,$(TOP_BACKEND_ENV))

# HAND-OFF FOLDER
PORT_HANDOFF := $(PORT_LAYOUT)/final.gds $(PORT_LAYOUT)/rpa_port_final.lef $(PORT_LAYOUT)/rpa_port_final.v \
  $(foreach corner,$(CORNERS),$(foreach view,lib spef latency,$(PORT_LAYOUT)/rpa_port_$(corner).$(view)))
TOP_HANDOFF := $(TOP_LAYOUT)/final.gds $(TOP_LAYOUT)/rpa_top_final.lef $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/6_final.spef
HANDOFF_SOURCES := $(wildcard constraints/rpa_port/*.sdc constraints/rpa_top/*.sdc) doc/hold_report.rst \
  handoff/README.rst flow/handoff.mk tools/handoff.mk flow/check_gds.py

# The finish stage writes these beside its GDS.
$(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/6_final.spef: $(TOP_LAYOUT)/final.gds

$(BUILD)/handoff.sha: $(PORT_HANDOFF) $(TOP_HANDOFF) FORCE
	@$(call content_stamp,$(PORT_HANDOFF) $(TOP_HANDOFF) $(HANDOFF_SOURCES),$(PYTHON_EXE) $(SRAM_MASTERS))

# The GDS check runs first: the top's GDS must hold the partition's own
# layout in each of its four places.
$(HANDOFF)/MANIFEST.sha256: $(BUILD)/handoff.sha
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rpa_port $(HANDOFF)/rpa_top
	$(PYTHON_EXE) flow/check_gds.py --gds $(TOP_LAYOUT)/final.gds --top rpa_top --partition rpa_port \
	  --partition-gds $(PORT_LAYOUT)/final.gds --placements 4 --black-boxes $(SRAM_MASTERS)

	cp $(PORT_LAYOUT)/final.gds $(HANDOFF)/rpa_port/rpa_port.gds
	$(call plain_view,$(PORT_LAYOUT)/rpa_port_final.lef,$(HANDOFF)/rpa_port/rpa_port.lef)
	for corner in $(CORNERS); do \
	  $(call plain_view,$(PORT_LAYOUT)/rpa_port_$$corner.lib,$(HANDOFF)/rpa_port/rpa_port_$$corner.lib) || exit 1; \
	  cp $(PORT_LAYOUT)/rpa_port_$$corner.spef $(PORT_LAYOUT)/rpa_port_$$corner.latency $(HANDOFF)/rpa_port/ || exit 1; \
	done
	cp $(PORT_LAYOUT)/rpa_port_final.v $(HANDOFF)/rpa_port/rpa_port.v

	cp $(TOP_LAYOUT)/final.gds $(HANDOFF)/rpa_top/rpa_top.gds
	$(call plain_view,$(TOP_LAYOUT)/rpa_top_final.lef,$(HANDOFF)/rpa_top/rpa_top.lef)
	cp $(TOP_LAYOUT)/final.v $(HANDOFF)/rpa_top/rpa_top.v
	cp $(TOP_LAYOUT)/6_final.spef $(HANDOFF)/rpa_top/rpa_top.spef

	cp constraints/rpa_port/common.sdc constraints/rpa_port/func.sdc constraints/rpa_port/shift.sdc $(HANDOFF)/rpa_port/
	cp constraints/rpa_top/common.sdc constraints/rpa_top/func.sdc constraints/rpa_top/shift.sdc $(HANDOFF)/rpa_top/
	cp doc/hold_report.rst handoff/README.rst $(HANDOFF)/

	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF)"

# COMMITTED COPIES
# The text views that sign-off compares, and the manifest, which holds the
# SHA-256 of the GDS, netlists and SPEF that are too large to keep.
HANDOFF_VIEWS := MANIFEST.sha256 rpa_port/rpa_port.lef $(foreach corner,$(CORNERS),rpa_port/rpa_port_$(corner).lib) \
  rpa_top/rpa_top.lef $(foreach level,rpa_port rpa_top,$(foreach file,common func shift,$(level)/$(file).sdc))

handoff-commit: handoff
	@for view in $(HANDOFF_VIEWS); do \
	  mkdir -p $(HANDOFF_KEPT)/$$(dirname $$view) && cp $(HANDOFF)/$$view $(HANDOFF_KEPT)/$$view || exit 1; \
	done
	@echo "handoff-commit: $(words $(HANDOFF_VIEWS)) views copied into $(HANDOFF_KEPT)"

# A view that is missing, differs or is no longer built fails the check.
handoff-check: handoff
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -f $(HANDOFF_KEPT)/$$view ]; then echo "handoff-check: $(HANDOFF_KEPT)/$$view is missing"; failed=1; \
	  elif ! cmp -s $(HANDOFF)/$$view $(HANDOFF_KEPT)/$$view; then echo "handoff-check: $(HANDOFF_KEPT)/$$view differs from the one built"; failed=1; \
	  fi; \
	done; \
	for view in $$(cd $(HANDOFF_KEPT) && find . -type f ! -name README.rst -printf '%P\n'); do \
	  case " $(HANDOFF_VIEWS) " in *" $$view "*) ;; *) echo "handoff-check: $(HANDOFF_KEPT)/$$view is not built"; failed=1;; esac; \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff-check: run make handoff-commit"; exit 1; fi; \
	echo "handoff-check: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_KEPT) equal the ones built"

# The check must fail on a copy with one Liberty value changed, one
# constraint file gone and one file too many, and name each.
HANDOFF_CASE := $(BUILD)/handoff_case

handoff-check-case: handoff
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)
	@cp -r $(HANDOFF_KEPT)/. $(HANDOFF_CASE)/
	@sed -i '0,/nom_voltage : 0.63;/s//nom_voltage : 0.60;/' $(HANDOFF_CASE)/rpa_port/rpa_port_SS.lib
	@rm $(HANDOFF_CASE)/rpa_top/shift.sdc
	@cp $(HANDOFF_CASE)/rpa_port/rpa_port_TT.lib $(HANDOFF_CASE)/rpa_port/rpa_port_WC.lib
	@$(MAKE) --no-print-directory handoff-check HANDOFF_KEPT=$(HANDOFF_CASE) > $(HANDOFF_CASE).log 2>&1; \
	status=$$?; grep '^handoff-check:' $(HANDOFF_CASE).log; \
	if [ $$status -eq 0 ]; then echo "the check passed on $(HANDOFF_CASE)"; exit 1; fi; \
	for miss in 'rpa_port_SS.lib differs' 'shift.sdc is missing' 'rpa_port_WC.lib is not built'; do \
	  grep -q "$$miss" $(HANDOFF_CASE).log || { echo "not reported: $$miss"; exit 1; }; \
	done; \
	if grep -q 'rpa_port_TT.lib differs' $(HANDOFF_CASE).log; then echo "an equal view reported"; exit 1; fi; \
	echo "handoff-check-case: the check failed on each fault"

# SIGN-OFF
# Sign-off compares the committed views with the ones in build/handoff.
signoff: handoff

# TARGETS
.PHONY: handoff handoff-commit handoff-check handoff-check-case

handoff: finish-port views-port finish-top $(HANDOFF)/MANIFEST.sha256
