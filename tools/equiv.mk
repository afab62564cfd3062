equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_WORK = build/equiv
EQUIV_THREADS = 4
EQUIV_BUDGET = 900
EQUIV_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIV_LIBRARIES = $(EQUIV_PLATFORM)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(EQUIV_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(EQUIV_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(EQUIV_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV = tclsh tools/equiv/check.tcl -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET) \
    $(addprefix -lib ,$(EQUIV_LIBRARIES))

# the stages that synthesis writes beside its netlist guide the search
EQUIV_STAGES = $(SYNTH_DIR)/stages

# netlist of the layout, with scan held off
NETLIST = $(FLOW_RESULTS)/6_final.v

.PHONY: equiv-synth equiv-final equiv-bad

equiv-synth: synth
	$(EQUIV) -stages $(EQUIV_STAGES) $(EQUIV_WORK)/synth $(SYNTH_NETLIST) $(RTL_FILES)

equiv-final:
	@test -f $(NETLIST) || (echo "no netlist $(NETLIST): give NETLIST=FILE"; exit 1)
	$(EQUIV) -scan $(if $(wildcard $(EQUIV_STAGES)/ladder.txt),-stages $(EQUIV_STAGES)) \
	    $(EQUIV_WORK)/final $(NETLIST) $(RTL_FILES)

# the check must fail on a netlist with one gate of another function
equiv-bad: synth
	mkdir -p $(EQUIV_WORK)/bad
	sed -f tests/cases/bad_netlist.sed $(SYNTH_NETLIST) > $(EQUIV_WORK)/bad/rag_guard.v
	! cmp -s $(SYNTH_NETLIST) $(EQUIV_WORK)/bad/rag_guard.v
	$(EQUIV) -stages $(EQUIV_STAGES) $(EQUIV_WORK)/bad/check $(EQUIV_WORK)/bad/rag_guard.v $(RTL_FILES) \
	    > $(EQUIV_WORK)/bad/check.log 2>&1; test $$? -eq 1 || (cat $(EQUIV_WORK)/bad/check.log; exit 1)
	cat $(EQUIV_WORK)/bad/check.log
	@echo "the equivalence check fails on tests/cases/bad_netlist.sed, as it must"

# This file is included ahead of the flow's targets, so the default goal goes back
# to whatever it was before.
.DEFAULT_GOAL := $(equiv_default_goal)
