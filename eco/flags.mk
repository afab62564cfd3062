# Release 1.1: the RA flag policy, by a functional ECO on the kit-update ECO
# database. The RTL, model and testbench changes are patches applied to a
# copy under build/flags/src; the frozen and kit-update sources stay as they
# are.
flags_default_goal := $(.DEFAULT_GOAL)

FLAGS_DIR = build/flags
FLAGS_SRC = $(FLAGS_DIR)/src
FLAGS_PATCHES = $(sort $(wildcard eco/flags/*.patch))
FLAGS_STAMP = $(FLAGS_SRC)/.patched
FLAGS_RTL = $(addprefix $(FLAGS_SRC)/,$(RTL_FILES))
FLAGS_SYNTH_DIR = $(FLAGS_DIR)/synth
FLAGS_SYNTH_NETLIST = $(FLAGS_SYNTH_DIR)/rag_guard.v
FLAGS_CONFIG = signoff/rag_guard_flags.toml

.PHONY: flags-src flags-synth flags-synth-eco flags-function

flags-src: $(FLAGS_STAMP)

$(FLAGS_STAMP): $(FLAGS_PATCHES) $(RTL_FILES) $(wildcard model/* tb/*) design.json
	rm -rf $(FLAGS_SRC)
	mkdir -p $(FLAGS_SRC)
	cp -r rtl model tb $(FLAGS_SRC)/
	for patch in $(FLAGS_PATCHES); do \
	    patch -d $(FLAGS_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(FLAGS_RTL): $(FLAGS_STAMP)

# A synthesis of the patched RTL alone, for its size. It maps the pending
# entries' count apart from the release 1.0 synthesis, and sign-off's
# equivalence could not decide those registers against the ECO netlist.
flags-synth: $(FLAGS_SYNTH_NETLIST)

$(FLAGS_SYNTH_NETLIST): $(FLAGS_STAMP) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(FLAGS_SYNTH_DIR)
	$(SYNTH_CMD) $@ $(FLAGS_SYNTH_DIR) constraints/func.sdc $(FLAGS_RTL) > $(FLAGS_SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(FLAGS_SYNTH_DIR)/synth.log; exit 1)

# the configuration's corners name the updated kit's extraction rules
flags-function: $(FLAGS_STAMP) $(KIT_FILES)
	signoff run $(FLAGS_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/flags_function


# the patch logic, synthesized for the updated kit with its banned cells out
# of use; the edit turns its flip-flops into scan flip-flops
FLAGS_PATCH_NETLIST = $(FLAGS_DIR)/patch/rag_flags_patch.v

$(FLAGS_PATCH_NETLIST): eco/flags/rag_flags_patch.v $(KIT_FILES) $(FLAGS_PATCH_SYNTH_SCRIPT)
	mkdir -p $(FLAGS_DIR)/patch
	$(FLAGS_PATCH_SYNTH_CMD) $@ $(FLAGS_DIR)/patch $(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/banned.txt $< \
	    > $(FLAGS_DIR)/patch/synth.log 2>&1 || (tail -20 $(FLAGS_DIR)/patch/synth.log; exit 1)

# The synthesized netlist of release 1.1, the reference of the ECO's
# equivalence: the release 1.0 synthesis with the patch logic joined to it.
FLAGS_SYNTH_ECO = $(FLAGS_DIR)/synth_eco/rag_guard.v

flags-synth-eco: $(FLAGS_SYNTH_ECO)

$(FLAGS_SYNTH_ECO): $(SYNTH_NETLIST) $(FLAGS_PATCH_NETLIST) eco/flags/splice.tcl eco/flags/edits.tcl
	mkdir -p $(@D)
	tclsh eco/flags/splice.tcl $(SYNTH_NETLIST) $(FLAGS_PATCH_NETLIST) eco/flags/edits.tcl $(FLAGS_PREFIX) $@

# the edit, its placement and the route of the changed nets
FLAGS_ROUTED = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/flags_route
FLAGS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/flags
FLAGS_PREFIX = flags_eco_

.PHONY: flags-eco flags-route flags-picture

flags-route: $(FLAGS_ROUTED)/6_final.def

$(FLAGS_ROUTED)/6_final.def: $(ECO_RESULTS)/6_final.gds $(FLAGS_PATCH_NETLIST) flow/flags_eco.tcl eco/flags/edits.tcl \
        flow/edge_keepout.tcl constraints/rag_guard.sdc
	mkdir -p $(FLAGS_ROUTED)
	$(FLOW) FLOW_VARIANT=flags_route run RUN_SCRIPT=$(CURDIR)/flow/flags_eco.tcl RUN_LOG_NAME_STEM=flags_eco \
	    FLAGS_ODB=$(ECO_RESULTS)/6_final.odb FLAGS_PREFIX=$(FLAGS_PREFIX) FLAGS_DONT_USE="$$(cat $(KIT_DIR)/banned.txt)" \
	    FLAGS_EDITS=$(CURDIR)/eco/flags/edits.tcl FLAGS_PATCH_NETLIST=$(CURDIR)/$(FLAGS_PATCH_NETLIST) \
	    FLAGS_RECORD=$(CURDIR)/$(FLAGS_DIR)/edits.txt FLAGS_BASE_NAMES=$(CURDIR)/$(FLAGS_DIR)/base_instances.txt \
	    FLAGS_EDGE_KEEPOUT=$(CURDIR)/flow/edge_keepout.tcl FLAGS_SDC=$(CURDIR)/constraints/rag_guard.sdc \
	    FLAGS_OUT_ODB=$(FLAGS_ROUTED)/6_final.odb FLAGS_OUT_DEF=$@

# the last repairs on the sign-off extraction of the routed edit, with the
# kit-update ECO's settings, then the prefix on what they added
SIGNOFF_RC_FLAGS = build/signoff/rc_flags

$(SIGNOFF_RC_FLAGS)/parasitics/slow_1p08V_125C.spef: $(FLAGS_ROUTED)/6_final.def
	signoff run $(FLAGS_CONFIG) -j $(SIGNOFF_THREADS) -D variant=flags_route --only parasitics --out $(SIGNOFF_RC_FLAGS)

$(FLAGS_RESULTS)/6_1_fill.odb: $(FLAGS_ROUTED)/6_final.def $(SIGNOFF_RC_FLAGS)/parasitics/slow_1p08V_125C.spef \
        flow/hold_fix.tcl flow/flags_names.tcl flow/edge_keepout.tcl
	mkdir -p $(FLAGS_RESULTS)
	$(FLOW) FLOW_VARIANT=flags run RUN_SCRIPT=$(CURDIR)/flow/hold_fix.tcl RUN_LOG_NAME_STEM=hold_fix \
	    HOLD_ODB=$(FLAGS_ROUTED)/6_final.odb $(call hold_fix_args,$(SIGNOFF_RC_FLAGS)) \
	    HOLD_DONT_USE="$$(cat $(KIT_DIR)/banned.txt)" HOLD_SINK_CLUSTER=100 HOLD_FIRM_SITES=1 \
	    HOLD_EDGE_KEEPOUT=$(CURDIR)/flow/edge_keepout.tcl HOLD_OUT_ODB=$(FLAGS_RESULTS)/6_1_repaired.odb
	$(FLOW) FLOW_VARIANT=flags run RUN_SCRIPT=$(CURDIR)/flow/flags_names.tcl RUN_LOG_NAME_STEM=flags_names \
	    NAMES_ODB=$(FLAGS_RESULTS)/6_1_repaired.odb FLAGS_PREFIX=$(FLAGS_PREFIX) \
	    FLAGS_BASE_NAMES=$(CURDIR)/$(FLAGS_DIR)/base_instances.txt NAMES_OUT_ODB=$@
	cp $(FLOW_RESULTS)/6_final.sdc $(FLAGS_RESULTS)/6_1_fill.sdc

flags-eco: $(FLAGS_RESULTS)/6_final.gds

$(FLAGS_RESULTS)/6_final.gds: $(FLAGS_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=flags RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules do-6_report do-gds
	cp $(FLAGS_RESULTS)/6_1_fill.sdc $(FLAGS_RESULTS)/6_final.sdc

# The ECO's own targets. Its netlist equals the synthesized patched RTL and
# the patched RTL (functional mode, scan held off); every instance and
# connection of the kit-update ECO netlist outside the listed edits is
# unchanged, and every new instance carries the prefix; the listed edits are
# the committed ones; no banned cell; the SRAMs where they were frozen.
FLAGS_NETLIST = $(FLAGS_RESULTS)/6_final.v
FLAGS_CHANGES = eco/flags/changed_pins.txt
FLAGS_CHECKS = build/checks/flags

.PHONY: equiv-flags-synth equiv-flags equiv-flags-rtl flags-structure flags-structure-bad-caught flags-banned-cells \
    flags-macro-placement flags-hold-share flags-own-checks signoff-flags

equiv-flags-synth: $(FLAGS_SYNTH_ECO) $(FLAGS_STAMP)
	$(EQUIV) $(EQUIV_WORK)/flags_synth $(FLAGS_SYNTH_ECO) $(FLAGS_RTL)

equiv-flags: $(FLAGS_NETLIST) $(FLAGS_SYNTH_ECO)
	$(EQUIV) -scan $(EQUIV_WORK)/flags $(FLAGS_NETLIST) $(FLAGS_SYNTH_ECO)

equiv-flags-rtl: $(FLAGS_NETLIST) $(FLAGS_SYNTH_NETLIST)
	$(EQUIV) -scan $(if $(wildcard $(FLAGS_SYNTH_DIR)/stages/ladder.txt),-stages $(FLAGS_SYNTH_DIR)/stages) \
	    $(EQUIV_WORK)/flags_rtl $(FLAGS_NETLIST) $(FLAGS_RTL)

flags-structure: $(FLAGS_NETLIST)
	diff $(FLAGS_CHANGES) $(FLAGS_DIR)/edits.txt
	tclsh checks/eco_structure.tcl $(ECO_RESULTS)/6_final.v $(FLAGS_NETLIST) $(FLAGS_PREFIX) $(FLAGS_CHANGES)

# a copy with one pin of an existing cell moved and one new cell without the prefix
flags-structure-bad-caught: $(FLAGS_NETLIST)
	mkdir -p $(FLAGS_CHECKS)
	tclsh tests/cases/bad_flags_netlist.tcl $(FLAGS_NETLIST) $(FLAGS_CHECKS)/bad_netlist.v
	! tclsh checks/eco_structure.tcl $(ECO_RESULTS)/6_final.v $(FLAGS_CHECKS)/bad_netlist.v $(FLAGS_PREFIX) \
	    $(FLAGS_CHANGES) > $(FLAGS_CHECKS)/structure_bad.log 2>&1
	grep "^FAIL" $(FLAGS_CHECKS)/structure_bad.log
	grep -q "^FAIL structure: u_policy.s11_valid.*/D is on u_policy.s10_record, was u_policy.s10_valid$$" $(FLAGS_CHECKS)/structure_bad.log
	grep -q "^FAIL structure: new instance renamed_patch_cell .* lacks the prefix $(FLAGS_PREFIX)$$" $(FLAGS_CHECKS)/structure_bad.log
	@echo "the structure check fails on tests/cases/bad_flags_netlist.tcl, as it must"

flags-banned-cells: $(KIT_DIR)/banned.txt
	tclsh checks/banned_cells.tcl $(FLAGS_RESULTS)/6_final.def $(KIT_DIR)/banned.txt

flags-macro-placement:
	tclsh checks/macro_placement.tcl $(HOLD_RESULTS)/6_final.def $(FLAGS_RESULTS)/6_final.def

flags-hold-share:
	$(MAKE) --no-print-directory hold-share CHECKS_LAYOUT=$(FLAGS_RESULTS) CHECKS_WORK=$(FLAGS_CHECKS)

flags-own-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_LAYOUT=$(FLAGS_RESULTS) CHECKS_WORK=$(FLAGS_CHECKS) \
	    XPROP_RTL="$(FLAGS_RTL)" GRID_IR=build/signoff/rag_guard_flags/ir

# the whole sign-off of the release 1.1 database and its own checks; the
# configuration reads the patched sources under build/flags/src
signoff-flags: $(FLAGS_STAMP) $(FLAGS_SYNTH_ECO) $(FLAGS_RESULTS)/6_final.gds
	signoff run $(FLAGS_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory flags-own-checks
	$(MAKE) --no-print-directory flags-banned-cells flags-macro-placement flags-structure equiv-flags

# picture of the release 1.1 layout, the ECO's cells marked in red
flags-picture:
	$(FLOW) run OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	    RUN_LOG_NAME_STEM=flags_picture DEF_FILE=$(FLAGS_RESULTS)/6_final.def \
	    IMAGE_FILE=$(FLOW_WORK)/rag_guard_flags.png
	IMAGE_FILE=$(FLOW_WORK)/rag_guard_flags.png PREFIX=$(FLAGS_PREFIX) DEF_FILE=$(FLAGS_RESULTS)/6_final.def \
	    MARKED_FILE=$(FLOW_WORK)/rag_guard_flags_marked.png klayout -zz -r flow/mark_picture.py
	IMAGE_FILE=$(FLOW_WORK)/rag_guard_flags_marked.png SMALL_IMAGE_FILE=$(FLOW_WORK)/rag_guard_flags_small.png FACTOR=2 \
	    klayout -zz -r flow/shrink_picture.py

.DEFAULT_GOAL := $(flags_default_goal)
