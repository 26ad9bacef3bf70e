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
