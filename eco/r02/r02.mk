# REVISION 0x02 SOURCES
# The revision's RTL and bench are the base's with the patches below applied,
# in a copy under the build folder. Files are rewritten only when their content
# changes, so that the stages behind them rebuild on content.
R02 := $(BUILD)/r02
R02_SRC := $(R02)/src
R02_PATCHES := eco/r02/rtl.patch $(wildcard eco/r02/bench.patch)

.PHONY: r02-source

r02-source:
	@rm -rf $(R02)/src.new
	@mkdir -p $(R02)/src.new $(R02_SRC)
	@cp -r rtl tb $(R02)/src.new/
	@for patch in $(R02_PATCHES); do \
	  patch --quiet -p1 -d $(R02)/src.new < $$patch || { echo "r02: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(R02)/src.new/ $(R02_SRC)/
	@rm -rf $(R02)/src.new
	@echo "r02: sources in $(R02_SRC)"

# REVISION SYNTHESIS
# The revision's RTL through the top's synthesis, with the same settings. Its
# netlist is what the revised layout is proved against.
R02_SYNTH := $(BUILD)/synth/rpa_top_r02
R02_RTL := $(addprefix build/r02/src/,$(SYNTH_RTL))

$(R02_SYNTH)/inputs.sha: r02-source FORCE
	@$(call content_stamp,$(R02_RTL) $(wildcard constraints/rpa_top/*.sdc) $(SYNTH_SCRIPTS) $(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_SETTINGS))

$(R02_SYNTH)/synth.v: $(R02_SYNTH)/inputs.sha
	$(call synthesize,rpa_top,$(TOP_SDC),$(R02_SYNTH),rpa_port,$(R02_RTL))

.PHONY: synth-r02

synth-r02: $(R02_SYNTH)/synth.v

# REVISION LAYOUT
# The change is made on the top's final database of release 1.1: spares
# rewired and revision bits flipped by query, the touched nets routed in a
# scratch copy on the change's layers alone, their wiring spliced into the
# patched DEF, and that DEF finished by the base's finishing stage.
R02_LAYOUT := $(LAYOUT)/rpa_top_r02
R02_REVISION := 2
R02_LAYERS := M2-M3
R02_HOP_UM := 100
# Spares that a trial found without room for their wires, passed over. On
# two trials, with three nets and with two, the router left end-of-line
# markers on M2 between this AO22's A and B inputs.
R02_PASS_OVER := spare_11_ao22x1_0
R02_BACKEND_ENV := $(TOP_BACKEND_ENV) BASE_DB='$(TOP_LAYOUT)/6_final.odb' REVISION='$(R02_REVISION)' \
  ECO_LAYERS='$(R02_LAYERS)' ECO_HOP_UM='$(R02_HOP_UM)' ECO_PASS_OVER='$(R02_PASS_OVER)' ECO_DEF='$(R02_LAYOUT)/eco_spliced.def' \
  ECO_PRUNED_DEF='$(R02_LAYOUT)/eco_pruned.def'
R02_SCRIPTS := eco/r02/eco.tcl eco/r02/eco_nets.tcl eco/r02/prune_ties.py eco/r02/route.tcl eco/r02/splice_def.py \
  eco/r02/load.tcl

# $(call r02_stage,SCRIPT,LOG,ENVIRONMENT) runs SCRIPT for the revision in the
# router, with its results under the revision's layout folder.
define r02_stage
	@mkdir -p $(R02_LAYOUT)
	@start=$$(date +%s); \
	LEVEL=rpa_top RESULTS='$(R02_LAYOUT)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(BACKEND_THREADS)' \
	BACKEND_HOOKS='$(abspath $(BACKEND_HOOKS))' $(R02_BACKEND_ENV) $(3) \
	  $(PNR_TOOL) -no_splash -threads $(BACKEND_THREADS) -exit $(1) > $(R02_LAYOUT)/$(2).log 2>&1; \
	status=$$?; \
	grep -E '^[a-z_0-9]+: ' $(R02_LAYOUT)/$(2).log | grep -v -E '^(read|wrote|generated-by):'; \
	echo "$(2) of rpa_top_r02: $$(( $$(date +%s) - start )) s, log $(R02_LAYOUT)/$(2).log"; \
	if [ $$status -ne 0 ]; then \
	  grep -E '^(\[ERROR|Error)' $(R02_LAYOUT)/$(2).log | tail -n 20; \
	  echo "$(2) of rpa_top_r02 failed"; exit 1; \
	fi
endef

$(R02_LAYOUT)/eco.sha: $(TOP_LAYOUT)/6_final.odb FORCE
	@$(call content_stamp,$(TOP_LAYOUT)/6_final.odb $(PORT_FINAL) $(TOP_BACKEND_SDC) $(TOP_BACKEND_COMMON) $(R02_SCRIPTS) flow/finish.tcl flow/extract.tcl flow/stream_gds.py,$(LAYOUT_SETTINGS) $(R02_REVISION) $(R02_LAYERS) $(R02_HOP_UM) $(R02_PASS_OVER))

$(R02_LAYOUT)/5_eco.odb: $(R02_LAYOUT)/eco.sha
	$(call r02_stage,eco/r02/eco.tcl,eco)
	python3 eco/r02/prune_ties.py --def $(R02_LAYOUT)/eco_patched.def --untied $(R02_LAYOUT)/eco_r02_untied.txt \
	  --out $(R02_LAYOUT)/eco_pruned.def
	$(call r02_stage,eco/r02/route.tcl,route)
	python3 eco/r02/splice_def.py --patched $(R02_LAYOUT)/eco_pruned.def --routed $(R02_LAYOUT)/eco_routed.def \
	  --nets $(R02_LAYOUT)/eco_r02_nets.txt --tech-vias $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --out $(R02_LAYOUT)/eco_spliced.def
	@python3 eco/r02/same_cells.py $(TOP_LAYOUT)/final.def $(R02_LAYOUT)/eco_spliced.def
	$(call r02_stage,eco/r02/load.tcl,load)

$(R02_LAYOUT)/6_final.odb $(R02_LAYOUT)/final.def $(R02_LAYOUT)/final.gds &: $(R02_LAYOUT)/5_eco.odb
	$(call r02_stage,flow/finish.tcl,finish,FINISH_STEP=layout PYTHON_EXE='$(PYTHON_EXE)')
	$(call r02_stage,flow/finish.tcl,finish_shift,FINISH_STEP=shift)

.PHONY: eco-r02 finish-r02

eco-r02: $(R02_LAYOUT)/5_eco.odb

finish-r02: $(R02_LAYOUT)/final.gds

# HAND-OFF
# The revision's GDS, netlist, SPEF and constraints join the hand-off folder
# beside release 1.1's views, and the manifest is written again over all.
R02_HANDOFF := $(R02_LAYOUT)/final.gds $(R02_LAYOUT)/final.v $(R02_LAYOUT)/6_final.spef
HANDOFF_VIEWS += $(foreach file,common func shift,rpa_top_r02/$(file).sdc)

$(R02_LAYOUT)/final.v $(R02_LAYOUT)/6_final.spef: $(R02_LAYOUT)/final.gds

$(BUILD)/handoff_r02.sha: $(HANDOFF)/MANIFEST.sha256 $(R02_HANDOFF) FORCE
	@$(call content_stamp,$(BUILD)/handoff.sha $(R02_HANDOFF) $(wildcard constraints/rpa_top/*.sdc) doc/hold_report_r02.rst eco/r02/r02.mk,)

$(BUILD)/handoff_r02.done: $(BUILD)/handoff_r02.sha
	rm -rf $(HANDOFF)/rpa_top_r02
	mkdir -p $(HANDOFF)/rpa_top_r02
	$(PYTHON_EXE) flow/check_gds.py --gds $(R02_LAYOUT)/final.gds --top rpa_top --partition rpa_port \
	  --partition-gds $(PORT_LAYOUT)/final.gds --placements 4 --black-boxes $(SRAM_MASTERS)
	cp $(R02_LAYOUT)/final.gds $(HANDOFF)/rpa_top_r02/rpa_top.gds
	cp $(R02_LAYOUT)/final.v $(HANDOFF)/rpa_top_r02/rpa_top.v
	cp $(R02_LAYOUT)/6_final.spef $(HANDOFF)/rpa_top_r02/rpa_top.spef
	cp constraints/rpa_top/common.sdc constraints/rpa_top/func.sdc constraints/rpa_top/shift.sdc $(HANDOFF)/rpa_top_r02/
	cp doc/hold_report_r02.rst $(HANDOFF)/rpa_top_r02/hold_report.rst
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF), revision 0x02 included"
	touch $@

handoff: $(BUILD)/handoff_r02.done

# BAD INPUT
# The base-layer comparison must fail on a copy of the spliced DEF in which
# one cell has moved by a site.
R02_CASE := $(R02)/same_cells_case

.PHONY: r02-same-cells-case

r02-same-cells-case: $(R02_LAYOUT)/5_eco.odb
	@mkdir -p $(R02_CASE)
	@awk '!done && /^ *- spare_0_invx1_0 / { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( [0-9]+ /, "( " x + 54 " "); done = 1 } { print }' $(R02_LAYOUT)/eco_spliced.def > $(R02_CASE)/moved.def
	@if python3 eco/r02/same_cells.py $(TOP_LAYOUT)/final.def $(R02_CASE)/moved.def > $(R02_CASE)/moved.log; then \
	  echo "r02-same-cells-case: the comparison passed on a moved cell"; exit 1; fi
	@grep -q 'COMPONENTS differs in 1 lines' $(R02_CASE)/moved.log || { cat $(R02_CASE)/moved.log; exit 1; }
	@echo "r02-same-cells-case: failed as it must, $$(grep differs $(R02_CASE)/moved.log)"

# PICTURE
# The nets that the revision routed, drawn widened over the die, the
# partitions and the SRAMs.
doc/images/rpa_top_r02_changes.png: $(R02_LAYOUT)/final.def eco/r02/picture.py
	$(PYTHON_EXE) eco/r02/picture.py --def $(R02_LAYOUT)/final.def --nets $(R02_LAYOUT)/eco_r02_nets.txt \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PORT_LAYOUT)/rpa_port_final.lef \
	  --out $@

.PHONY: picture-r02

picture-r02: doc/images/rpa_top_r02_changes.png
