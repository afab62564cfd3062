# kit update and its banned cells
eco_default_goal := $(.DEFAULT_GOAL)

KIT_BAD_DIR = build/kit_bad
KIT_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_LAYOUTS = build/flow/results/ihp-sg13g2/rag_guard
BANNED_DEF = $(ECO_LAYOUTS)/eco/6_final.def
BANNED_FROZEN_DEF = $(ECO_LAYOUTS)/hold/6_final.def

.PHONY: kit kit-bad-caught banned-cells banned-cells-bad-caught

# rebuilt from the installed kit on every run
kit:
	tclsh eco/kit_update.tcl -out $(KIT_DIR)

kit-bad-caught:
	tclsh tests/cases/bad_kit_lef.tcl $(KIT_TECH_LEF) $(KIT_BAD_DIR)/sg13g2_tech.lef
	! tclsh eco/kit_update.tcl -tech_lef $(KIT_BAD_DIR)/sg13g2_tech.lef -out $(KIT_BAD_DIR)/kit \
	    > $(KIT_BAD_DIR)/kit.log 2>&1
	grep "^FAIL" $(KIT_BAD_DIR)/kit.log
	grep -q "^FAIL kit: Metal3: 0 CPERSQDIST entries changed" $(KIT_BAD_DIR)/kit.log
	grep -q "^FAIL kit: Metal3: 0 EDGECAPACITANCE entries changed" $(KIT_BAD_DIR)/kit.log
	! grep "^FAIL kit: \(Metal[1245]\|TopMetal\)" $(KIT_BAD_DIR)/kit.log
	test ! -e $(KIT_BAD_DIR)/kit/sg13g2_tech.lef
	@echo "the kit update fails on tests/cases/bad_kit_lef.tcl, as it must"

banned-cells: kit
	tclsh checks/banned_cells.tcl $(BANNED_DEF) $(KIT_DIR)/banned.txt

# the frozen layout holds every kind of banned cell
banned-cells-bad-caught: kit
	mkdir -p $(KIT_BAD_DIR)
	! tclsh checks/banned_cells.tcl $(BANNED_FROZEN_DEF) $(KIT_DIR)/banned.txt > $(KIT_BAD_DIR)/banned_cells.log 2>&1
	grep "^FAIL" $(KIT_BAD_DIR)/banned_cells.log
	grep -q "^FAIL banned: [0-9]* instances of sg13g2_buf_1$$" $(KIT_BAD_DIR)/banned_cells.log
	grep -q "^FAIL banned: [0-9]* instances of sg13g2_dlygate4sd[123]_1$$" $(KIT_BAD_DIR)/banned_cells.log
	grep -q "^FAIL banned: [0-9]* instances of sg13g2_s\?dfrbpq\?_1$$" $(KIT_BAD_DIR)/banned_cells.log
	@echo "the banned-cell check fails on the frozen layout, as it must"

.DEFAULT_GOAL := $(eco_default_goal)
