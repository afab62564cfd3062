include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include checks/checks.mk
include eco/eco.mk
include flow/handoff.mk

# checks of every landing (the README's test command is `make check`)
SIGNOFF_CONFIG = signoff/rag_guard.toml
SIGNOFF_THREADS = 8

.PHONY: check check-bench-valid-bad check-equiv-synth check-function check-synth check-place check-floorplan-check check-floorplan-check-bad check-early check-spare-cells check-spare-cells-bad \
    check-spare-cells-strip-bad check-spare-cells-used-bad

check:
	scripts/check.sh

# the function checks run beside the layout flow in CI, on 6 threads
CHECK_FUNCTION_THREADS = 6

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

check-synth: synth

check-bench-valid-bad: bench-valid-bad

check-place: place

check-floorplan-check: check-floorplan

check-floorplan-check-bad: check-floorplan-bad

check-early: signoff-early

check-equiv-synth: equiv-synth

# hold fix on the routed design with the sign-off extraction of the flow's
# result; its database is the head's release
HOLD_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/hold
SIGNOFF_RC = build/signoff/rc
HOLD_MARGIN = 0.02

# The stage times the typical corner too, for the clock pins' slew, whose
# limit of 0.15 ns holds there. Buffers that it adds are of drive 4.
hold_fix_args = CORNERS="slow typ fast" TYP_LIB_FILES='$$(LIB_FILES)' \
    CORNER_CAPACITANCE="slow 1.0 typ 1.0 fast 1.0" HOLD_SDC=$(CURDIR)/constraints/rag_guard.sdc \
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

# Release 2.1's final database repaired for setup at the head's core period,
# whose power beside that of the start is the cost of a faster layout. The
# start is a copy of the database that make release-build-2.1 builds, so
# that sign-off can read it as variant monitor. On the updated kit sign-off
# extracts once and writes the same file for each corner.
SETUP_START = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/monitor
SETUP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/setup
SETUP_RC = build/signoff/setup_rc
SETUP_SPEF = $(CURDIR)/$(SETUP_RC)/parasitics/typ_1p20V_25C.spef
SETUP_THREADS = 4

.PHONY: setup
setup: $(SETUP_RESULTS)/6_final.gds

$(SETUP_START)/6_final.odb:
	@test -f $(RELEASE_FROZEN_DEF) || { echo "no $(RELEASE_FROZEN_DEF): make release-build-2.1 builds it"; exit 1; }
	mkdir -p $(SETUP_START)
	cp $(dir $(RELEASE_FROZEN_DEF))6_final.* $(SETUP_START)/

$(SETUP_SPEF): $(SETUP_START)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SETUP_THREADS) -D variant=monitor --only parasitics --out $(SETUP_RC)

$(SETUP_RESULTS)/6_1_fill.odb: $(SETUP_START)/6_final.odb $(SETUP_SPEF) flow/setup_fix.tcl
	mkdir -p $(SETUP_RESULTS)
	$(FLOW) FLOW_VARIANT=setup NUM_CORES=$(SETUP_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/setup_fix.tcl \
	    RUN_LOG_NAME_STEM=setup_fix SETUP_ODB=$(SETUP_START)/6_final.odb SETUP_SDC=constraints/func.sdc \
	    SETUP_SPEF_SLOW=$(SETUP_SPEF) SETUP_SPEF_FAST=$(SETUP_SPEF) SETUP_MARGIN=0.05 \
	    SETUP_HOLD_MARGIN=$(HOLD_MARGIN) SETUP_OUT_ODB=$@ SETUP_OUT_SDC=$(SETUP_RESULTS)/6_1_fill.sdc

$(SETUP_RESULTS)/6_final.gds: $(SETUP_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=setup NUM_CORES=$(SETUP_THREADS) do-6_report do-gds
	cp $(SETUP_RESULTS)/6_1_fill.sdc $(SETUP_RESULTS)/6_final.sdc

# the kit update, from the installed kit; release 2.0 is built on it
$(KIT_FILES) &: eco/kit_update.tcl
	tclsh eco/kit_update.tcl -out $(KIT_DIR)

# the whole sign-off of the head's database, followed by the project's own
# checks; SIGNOFF_FLAGS=--release for a release run
SIGNOFF_FLAGS =

# release 2.1's final layout, which the sign-off's frozen check compares with
RELEASE_DIR = build/release
RELEASE_FROZEN_DEF = $(RELEASE_DIR)/2.1/build/flow/results/ihp-sg13g2/rag_guard/monitor/6_final.def

.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(HOLD_RESULTS)/6_final.gds $(RELEASE_FROZEN_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks CHECKS_LAYOUT=$(HOLD_RESULTS)

# Earlier releases build from their own commits: the files of the commit are
# extracted into build/release/NAME, whose make signoff builds and signs off
# its databases with the release bars. Release 1.1's commit builds the three
# databases of releases 1.0 and 1.1, and release 2.1's commit those of
# releases 2.0 and 2.1.
RELEASE_COMMIT_2.1 = cf346be
RELEASE_COMMIT_1.1 = 5bf0f6b
RELEASE_COMMIT_1.0 = 89622fe
RELEASE_TARGETS_2.1 = hold monitor-eco
RELEASE_TARGETS_1.1 = hold eco flags-eco
RELEASE_TARGETS_1.0 = hold eco
RELEASE_SIGNOFF_FLAGS = --release

RELEASES = 1.0 1.1 2.1

# A release's own release rules extract older commits with git archive,
# which in a subfolder of this work tree would take only that subfolder, so
# the release's make gets the repository's folder as its own.
RELEASE_GIT_DIR := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

$(RELEASE_FROZEN_DEF):
	$(MAKE) --no-print-directory release-build-2.1

define release_rules
.PHONY: release-$(1) release-build-$(1)
release-build-$(1):
	rm -rf $(RELEASE_DIR)/$(1)
	mkdir -p $(RELEASE_DIR)/$(1)
	git archive --format=tar $(RELEASE_COMMIT_$(1)) | tar -x -C $(RELEASE_DIR)/$(1)
	GIT_DIR=$(RELEASE_GIT_DIR) $$(MAKE) -C $(RELEASE_DIR)/$(1) $(RELEASE_TARGETS_$(1))

release-$(1): release-build-$(1)
	GIT_DIR=$(RELEASE_GIT_DIR) $$(MAKE) -C $(RELEASE_DIR)/$(1) signoff SIGNOFF_FLAGS=$(RELEASE_SIGNOFF_FLAGS)
endef

$(foreach release,$(RELEASES),$(eval $(call release_rules,$(release))))

# power of a sign-off run by group, unit, clock branch and register, e.g.
# POWER_DIR=build/signoff/rag_guard/power POWER_DEF=$(HOLD_RESULTS)/6_final.def
POWER_OUT = build/power

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@test -n "$(POWER_DIR)" -a -n "$(POWER_DEF)" || (echo "give POWER_DIR and POWER_DEF"; exit 1)
	mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py --power $(POWER_DIR) --def $(POWER_DEF) > $(POWER_OUT)/breakdown.part
	mv $(POWER_OUT)/breakdown.part $(POWER_OUT)/breakdown.txt

# a truncated power table must stop the breakdown
power-breakdown-bad:
	mkdir -p $(POWER_OUT)
	! python3 scripts/power_breakdown.py --power tests/cases/power_truncated --def /dev/null 2> $(POWER_OUT)/bad.log
	grep -q 'cannot parse' $(POWER_OUT)/bad.log

check-equiv-final: equiv-final

check-scan-shift: scan-shift

check-equiv-final: equiv-final

check-scan-shift: scan-shift

check-xprop: xprop

check-own-bad: own-checks-bad

check-spare-cells: $(FLOW_DEF)/3_place.def
	$(MAKE) --no-print-directory spare-cells SPARE_DEF=$<

check-spare-cells-bad: $(FLOW_DEF)/3_place.def
	$(MAKE) --no-print-directory spare-cells-bad-caught SPARE_DEF=$<

check-spare-cells-strip-bad:
	$(MAKE) --no-print-directory spare-cells-strip-bad-caught CHECKS_LAYOUT=$(HOLD_RESULTS)

check-spare-cells-used-bad:
	$(MAKE) --no-print-directory spare-cells-used-bad-caught CHECKS_LAYOUT=$(HOLD_RESULTS)

check-hold: hold

check-equiv-hold:
	$(MAKE) --no-print-directory equiv-final NETLIST=$(HOLD_RESULTS)/6_final.v

check-spare-cells-final:
	$(MAKE) --no-print-directory spare-cells CHECKS_LAYOUT=$(HOLD_RESULTS)

check-clocks-final: clocks-final

check-port-distance: port-distance

check-hold-share:
	$(MAKE) --no-print-directory hold-share CHECKS_LAYOUT=$(HOLD_RESULTS)

check-banned-cells: banned-cells

check-banned-cells-bad: banned-cells-bad-caught

check-lockstep: lockstep

check-lockstep-bad: lockstep-bad-caught

check-bench-runs: bench-runs

check-bench-runs-bad: bench-runs-bad-caught

check-kit: kit

check-kit-bad: kit-bad-caught
