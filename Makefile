include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include checks/checks.mk
include eco/eco.mk
include flow/handoff.mk

# checks of every landing (the README's test command is `make check`)
SIGNOFF_CONFIG = signoff/rag_guard.toml
SIGNOFF_THREADS = 8

.PHONY: check check-equiv-synth check-function check-synth check-place check-floorplan-check check-floorplan-check-bad check-early

check:
	scripts/check.sh

# the function checks run beside the layout flow in CI, on 6 threads
CHECK_FUNCTION_THREADS = 6

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

check-synth: synth

check-place: place

check-floorplan-check: check-floorplan

check-floorplan-check-bad: check-floorplan-bad

check-early: signoff-early

check-equiv-synth: equiv-synth

# hold fix on the routed design with the sign-off extraction of the flow's
# result; its database is the frozen one
HOLD_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/hold
SIGNOFF_RC = build/signoff/rc
HOLD_MARGIN = 0.02

# The stage times the typical corner too, for the clock pins' slew, whose
# limit of 0.15 ns holds there. Buffers that it adds are of drive 4.
hold_fix_args = CORNERS="slow typ fast" TYP_LIB_FILES='$$(LIB_FILES)' \
    CORNER_CAPACITANCE="slow 1.12 typ 1.0 fast 0.88" HOLD_SDC=$(CURDIR)/constraints/rag_guard.sdc \
    HOLD_SPEF_SLOW=$(CURDIR)/$(1)/parasitics/slow_1p08V_125C.spef \
    HOLD_SPEF_TYP=$(CURDIR)/$(1)/parasitics/typ_1p20V_25C.spef \
    HOLD_SPEF_FAST=$(CURDIR)/$(1)/parasitics/fast_1p32V_m40C.spef \
    HOLD_MARGIN=$(HOLD_MARGIN) HOLD_CLOCK_SLEW=0.14 HOLD_CLOCK_BUFFER=sg13g2_buf_4 HOLD_CAP_BUFFER=sg13g2_buf_4

.PHONY: hold
hold: $(HOLD_RESULTS)/6_final.gds

$(SIGNOFF_RC)/parasitics/slow_1p08V_125C.spef: $(FLOW_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D variant=base --only parasitics --out $(SIGNOFF_RC)

$(HOLD_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.gds $(SIGNOFF_RC)/parasitics/slow_1p08V_125C.spef flow/hold_fix.tcl
	mkdir -p $(HOLD_RESULTS)
	$(FLOW) FLOW_VARIANT=hold run RUN_SCRIPT=$(CURDIR)/flow/hold_fix.tcl RUN_LOG_NAME_STEM=hold_fix \
	    HOLD_ODB=$(FLOW_RESULTS)/6_final.odb $(call hold_fix_args,$(SIGNOFF_RC)) HOLD_OUT_ODB=$@
	cp $(FLOW_RESULTS)/6_final.sdc $(HOLD_RESULTS)/6_1_fill.sdc

$(HOLD_RESULTS)/6_final.gds: $(HOLD_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=hold do-6_report do-gds
	cp $(HOLD_RESULTS)/6_1_fill.sdc $(HOLD_RESULTS)/6_final.sdc

# Kit-update ECO on the frozen database: the swap, repairs and routing on the
# sign-off extraction of the frozen layout with the updated rules, then the
# hold fix on the extraction of the routed ECO, with the banned cells out of
# use in both.
ECO_CONFIG = signoff/rag_guard_eco.toml
ECO_ROUTED = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/eco_route
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/eco
SIGNOFF_RC_KIT = build/signoff/rc_kit
SIGNOFF_RC_ECO = build/signoff/rc_eco
KIT_FILES = $(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/swap.txt $(KIT_DIR)/banned.txt
ECO_SETUP_MARGIN = 0.05
ECO_ROUTE_ROUNDS = 8

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(KIT_FILES) &: eco/kit_update.tcl
	tclsh eco/kit_update.tcl -out $(KIT_DIR)

$(SIGNOFF_RC_KIT)/parasitics/slow_1p08V_125C.spef: $(HOLD_RESULTS)/6_final.gds $(KIT_FILES)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) -D variant=hold --only parasitics --out $(SIGNOFF_RC_KIT)

ECO_PATCHES = eco/clock_trunk.tcl

$(ECO_ROUTED)/5_route.odb: $(HOLD_RESULTS)/6_final.gds $(SIGNOFF_RC_KIT)/parasitics/slow_1p08V_125C.spef \
        flow/kit_eco.tcl flow/edge_keepout.tcl $(KIT_FILES) $(ECO_PATCHES)
	mkdir -p $(ECO_ROUTED)
	$(FLOW) FLOW_VARIANT=eco_route run RUN_SCRIPT=$(CURDIR)/flow/kit_eco.tcl RUN_LOG_NAME_STEM=kit_eco \
	    ECO_ODB=$(HOLD_RESULTS)/6_final.odb ECO_TECH_LEF=$(CURDIR)/$(KIT_DIR)/sg13g2_tech.lef \
	    ECO_SDC=$(CURDIR)/constraints/rag_guard.sdc ECO_SWAP=$(CURDIR)/$(KIT_DIR)/swap.txt \
	    ECO_SPEF_SLOW=$(CURDIR)/$(SIGNOFF_RC_KIT)/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(CURDIR)/$(SIGNOFF_RC_KIT)/parasitics/fast_1p32V_m40C.spef \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(HOLD_MARGIN) \
	    ECO_PATCHES="$(abspath $(ECO_PATCHES))" ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	    ECO_EDGE_KEEPOUT=$(CURDIR)/flow/edge_keepout.tcl ECO_OUT_ODB=$@

# antennas and fill of the bounded route
$(ECO_ROUTED)/6_final.def: $(ECO_ROUTED)/5_route.odb flow/route_fix.tcl flow/edge_keepout.tcl
	$(FLOW) FLOW_VARIANT=eco_route run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=route_fix \
	    FIX_ODB=$< FIX_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_EDGE_KEEPOUT=$(CURDIR)/flow/edge_keepout.tcl \
	    FIX_OUT_ODB=$(ECO_ROUTED)/6_final.odb FIX_OUT_DEF=$@

$(SIGNOFF_RC_ECO)/parasitics/slow_1p08V_125C.spef: $(ECO_ROUTED)/6_final.def
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) -D variant=eco_route --only parasitics --out $(SIGNOFF_RC_ECO)

# The ECO's last repairs group a leaf's far clock sinks by distance, hold
# their buffers on the nearest free site, keep routes off the SRAMs' Metal1
# edges and apply the ECO's patches. The frozen database is built without
# these.
ECO_HOLD_PATCHES = eco/repeater_place.tcl
ECO_HOLD_ARGS = HOLD_SINK_CLUSTER=100 HOLD_FIRM_SITES=1 HOLD_EDGE_KEEPOUT=$(CURDIR)/flow/edge_keepout.tcl \
    HOLD_PATCHES="$(abspath $(ECO_HOLD_PATCHES))"

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_ROUTED)/6_final.def $(SIGNOFF_RC_ECO)/parasitics/slow_1p08V_125C.spef flow/hold_fix.tcl \
        flow/edge_keepout.tcl $(ECO_HOLD_PATCHES)
	mkdir -p $(ECO_RESULTS)
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/hold_fix.tcl RUN_LOG_NAME_STEM=hold_fix \
	    HOLD_ODB=$(ECO_ROUTED)/6_final.odb $(call hold_fix_args,$(SIGNOFF_RC_ECO)) \
	    HOLD_DONT_USE="$$(cat $(KIT_DIR)/banned.txt)" $(ECO_HOLD_ARGS) HOLD_OUT_ODB=$@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# the ECO's own targets: no banned cell, the SRAMs where they were frozen, and
# the same function as the frozen netlist
.PHONY: macro-placement macro-placement-bad-caught
macro-placement: $(ECO_RESULTS)/6_final.gds
	tclsh checks/macro_placement.tcl $(HOLD_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def

macro-placement-bad-caught: $(HOLD_RESULTS)/6_final.gds
	mkdir -p $(KIT_BAD_DIR)
	tclsh tests/cases/moved_macro.tcl $(HOLD_RESULTS)/6_final.def $(KIT_BAD_DIR)/moved_macro.def
	! tclsh checks/macro_placement.tcl $(HOLD_RESULTS)/6_final.def $(KIT_BAD_DIR)/moved_macro.def \
	    > $(KIT_BAD_DIR)/macro_placement.log 2>&1
	grep -q "^FAIL macros: u_counters.u_cnt.u_macro is" $(KIT_BAD_DIR)/macro_placement.log
	@echo "the SRAM placement check fails on tests/cases/moved_macro.tcl, as it must"

# the whole sign-off of the three databases, one at a time, each followed by
# the project's own checks; a failed run stops make only after all have run
.PHONY: signoff signoff-frozen signoff-eco
signoff: $(SYNTH_NETLIST) $(HOLD_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-flags || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--release for the release runs
SIGNOFF_FLAGS =

signoff-frozen: $(SYNTH_NETLIST) $(HOLD_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks CHECKS_LAYOUT=$(HOLD_RESULTS)

signoff-eco: $(SYNTH_NETLIST) $(ECO_RESULTS)/6_final.gds
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks CHECKS_LAYOUT=$(ECO_RESULTS) GRID_IR=build/signoff/rag_guard_eco/ir
	$(MAKE) --no-print-directory banned-cells macro-placement equiv-eco

check-equiv-final: equiv-final

check-scan-shift: scan-shift

check-xprop: xprop

check-own-bad: own-checks-bad


check-hold: hold

check-equiv-hold:
	$(MAKE) --no-print-directory equiv-final NETLIST=$(HOLD_RESULTS)/6_final.v

# kit-update ECO
check-kit: kit

check-kit-bad: kit-bad-caught

check-eco: eco

check-banned-cells: banned-cells

check-banned-cells-bad: banned-cells-bad-caught

check-macro-placement: macro-placement

check-macro-placement-bad: macro-placement-bad-caught

check-equiv-eco: equiv-eco

check-hold-share-eco:
	$(MAKE) --no-print-directory hold-share CHECKS_LAYOUT=$(ECO_RESULTS)

# release 1.1, after the kit-update ECO that it starts from
include eco/flags.mk

# release 1.1
check-flags-src: flags-src

check-flags-function:
	$(MAKE) --no-print-directory flags-function SIGNOFF_THREADS=$(CHECK_FUNCTION_THREADS)

check-equiv-flags-synth: equiv-flags-synth

check-flags-eco: flags-eco

check-equiv-flags: equiv-flags

check-equiv-flags-rtl: equiv-flags-rtl

check-flags-structure: flags-structure

check-flags-structure-bad: flags-structure-bad-caught

check-flags-banned-cells: flags-banned-cells

check-flags-macro-placement: flags-macro-placement

check-flags-hold-share: flags-hold-share

check-flags-scan-shift:
	$(MAKE) --no-print-directory scan-shift CHECKS_LAYOUT=$(FLAGS_RESULTS) CHECKS_WORK=$(FLAGS_CHECKS)

check-flags-xprop:
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(FLAGS_RTL)" XPROP_WORK=$(FLAGS_CHECKS)/xprop
