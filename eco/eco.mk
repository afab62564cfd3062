# kit update and its banned cells
eco_default_goal := $(.DEFAULT_GOAL)

KIT_BAD_DIR = build/kit_bad
KIT_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
BANNED_DEF = build/flow/results/ihp-sg13g2/rag_guard/hold/6_final.def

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

# the head's layout with three cells swapped for banned ones
banned-cells-bad-caught: kit
	mkdir -p $(KIT_BAD_DIR)
	sed -f tests/cases/banned_cells.sed $(BANNED_DEF) > $(KIT_BAD_DIR)/banned.def
	! tclsh checks/banned_cells.tcl $(KIT_BAD_DIR)/banned.def $(KIT_DIR)/banned.txt > $(KIT_BAD_DIR)/banned_cells.log 2>&1
	grep "^FAIL" $(KIT_BAD_DIR)/banned_cells.log
	grep -q "^FAIL banned: 1 instances of sg13g2_buf_1$$" $(KIT_BAD_DIR)/banned_cells.log
	grep -q "^FAIL banned: 1 instances of sg13g2_dlygate4sd3_1$$" $(KIT_BAD_DIR)/banned_cells.log
	grep -q "^FAIL banned: 1 instances of sg13g2_sdfrbpq_1$$" $(KIT_BAD_DIR)/banned_cells.log
	@echo "the banned-cell check fails on tests/cases/banned_cells.sed, as it must"

.DEFAULT_GOAL := $(eco_default_goal)
