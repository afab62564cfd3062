include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include checks/checks.mk

# checks of every landing (the README's test command is `make check`)
SIGNOFF_CONFIG = signoff/rag_guard.toml
SIGNOFF_THREADS = 8

.PHONY: check check-equiv-synth check-function check-synth check-place check-floorplan-check check-floorplan-check-bad check-early

check:
	scripts/check.sh

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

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

.PHONY: hold
hold: $(HOLD_RESULTS)/6_final.gds

$(SIGNOFF_RC)/parasitics/slow_1p08V_125C.spef: $(FLOW_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D variant=base --only parasitics --out $(SIGNOFF_RC)

$(HOLD_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.gds $(SIGNOFF_RC)/parasitics/slow_1p08V_125C.spef flow/hold_fix.tcl
	mkdir -p $(HOLD_RESULTS)
	$(FLOW) FLOW_VARIANT=hold run RUN_SCRIPT=$(CURDIR)/flow/hold_fix.tcl RUN_LOG_NAME_STEM=hold_fix \
	    HOLD_ODB=$(FLOW_RESULTS)/6_final.odb HOLD_SDC=$(CURDIR)/constraints/rag_guard.sdc \
	    HOLD_SPEF_SLOW=$(CURDIR)/$(SIGNOFF_RC)/parasitics/slow_1p08V_125C.spef \
	    HOLD_SPEF_FAST=$(CURDIR)/$(SIGNOFF_RC)/parasitics/fast_1p32V_m40C.spef \
	    HOLD_MARGIN=$(HOLD_MARGIN) HOLD_OUT_ODB=$@
	cp $(FLOW_RESULTS)/6_final.sdc $(HOLD_RESULTS)/6_1_fill.sdc

$(HOLD_RESULTS)/6_final.gds: $(HOLD_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=hold do-6_report do-gds

# the whole sign-off of the routed design, then the project's own checks
.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(HOLD_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory own-checks CHECKS_LAYOUT=$(HOLD_RESULTS)

check-equiv-final: equiv-final

check-scan-shift: scan-shift

check-xprop: xprop

check-own-bad: own-checks-bad


check-hold: hold

check-equiv-hold:
	$(MAKE) --no-print-directory equiv-final NETLIST=$(HOLD_RESULTS)/6_final.v
