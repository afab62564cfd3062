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

# the whole sign-off of the routed design, then the project's own checks
.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.gds $(FLOW_DEF)/6_final.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory own-checks

check-equiv-final: equiv-final

check-scan-shift: scan-shift

check-xprop: xprop

check-own-bad: own-checks-bad
