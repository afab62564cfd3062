# Release 2.1: monitor mode by a metal-only ECO on the release 2.0 database.
# The RTL, model, testbench, design.json and interface changes are patches
# applied to a copy under build/monitor/src; the head's sources stay
# release 2.0's.
monitor_default_goal := $(.DEFAULT_GOAL)

MONITOR_DIR = build/monitor
MONITOR_SRC = $(MONITOR_DIR)/src
MONITOR_PATCHES = $(sort $(wildcard eco/monitor/*.patch))
MONITOR_STAMP = $(MONITOR_SRC)/.patched
MONITOR_RTL = $(addprefix $(MONITOR_SRC)/,$(RTL_FILES))

.PHONY: monitor-src

monitor-src: $(MONITOR_STAMP)

$(MONITOR_STAMP): $(MONITOR_PATCHES) $(RTL_FILES) $(wildcard model/* tb/*) design.json doc/interface.rst
	rm -rf $(MONITOR_SRC)
	mkdir -p $(MONITOR_SRC)/doc
	cp -r rtl model tb design.json $(MONITOR_SRC)/
	cp doc/interface.rst $(MONITOR_SRC)/doc/
	for patch in $(MONITOR_PATCHES); do \
	    patch -d $(MONITOR_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

$(MONITOR_RTL): $(MONITOR_STAMP)


# The reference netlist of release 2.1: the release 2.0 synthesis with the
# ECO's cells joined by the same edits. A fresh synthesis of the patched RTL
# maps the pending entries' count apart from release 2.0's, and sign-off's
# equivalence left five of its registers undecided against the ECO netlist.
MONITOR_SYNTH_ECO = $(MONITOR_DIR)/synth_eco/rag_guard.v

.PHONY: monitor-synth-eco equiv-monitor-synth

monitor-synth-eco: $(MONITOR_SYNTH_ECO)

$(MONITOR_SYNTH_ECO): $(SYNTH_NETLIST) eco/monitor/splice.tcl eco/monitor/edits.tcl eco/monitor/used_spares.txt
	mkdir -p $(@D)
	tclsh eco/monitor/splice.tcl $(SYNTH_NETLIST) eco/monitor/edits.tcl eco/monitor/used_spares.txt $@

# the reference equals the patched RTL
equiv-monitor-synth: $(MONITOR_SYNTH_ECO) $(MONITOR_STAMP)
	$(EQUIV) -stages $(EQUIV_STAGES) $(EQUIV_WORK)/monitor_synth $(MONITOR_SYNTH_ECO) $(MONITOR_RTL)

# The ECO starts only from the signed-off release 2.0 database: its DEF and
# the digest of each GDS layer must equal the record of a clean build of
# commit 676b614.
MONITOR_START = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/hold
MONITOR_START_RECORD = eco/monitor/release20_def.md5 eco/monitor/release20_layers.txt
MONITOR_START_OK = $(MONITOR_DIR)/start.ok
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py

.PHONY: monitor-start-check monitor-start-check-bad-caught

monitor-start-check: $(MONITOR_START_OK)

$(MONITOR_START_OK): $(MONITOR_START)/6_final.gds $(MONITOR_START_RECORD) scripts/gds_layers.py scripts/eco_start.sh
	mkdir -p $(MONITOR_DIR)
	scripts/eco_start.sh $(MONITOR_START)/6_final.def $(MONITOR_START)/6_final.gds $(MONITOR_START_RECORD) \
	    > $(MONITOR_DIR)/start.log 2>&1 || (cat $(MONITOR_DIR)/start.log; exit 1)
	cat $(MONITOR_DIR)/start.log
	cp $(MONITOR_DIR)/start.log $@

# a start with one filler cell mirrored
monitor-start-check-bad-caught: $(MONITOR_START)/6_final.gds
	mkdir -p $(MONITOR_DIR)/bad
	sed -f tests/cases/flipped_filler.sed $(MONITOR_START)/6_final.def > $(MONITOR_DIR)/bad/6_final.def
	! cmp -s $(MONITOR_START)/6_final.def $(MONITOR_DIR)/bad/6_final.def
	! scripts/eco_start.sh $(MONITOR_DIR)/bad/6_final.def $(MONITOR_START)/6_final.gds $(MONITOR_START_RECORD) \
	    > $(MONITOR_DIR)/bad/start.log 2>&1
	grep "^FAIL" $(MONITOR_DIR)/bad/start.log
	grep -q "^FAIL start: DEF digest" $(MONITOR_DIR)/bad/start.log
	@echo "the ECO's start check stops on a mirrored filler cell, as it must"

# the edit and the route of the changed nets
MONITOR_ROUTED = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/monitor_route
MONITOR_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/monitor
MONITOR_EDITS = eco/monitor/edits.tcl
MONITOR_USED = eco/monitor/used_spares.txt

.PHONY: monitor-route monitor-eco monitor-used

monitor-route: $(MONITOR_ROUTED)/6_final.odb

$(MONITOR_ROUTED)/6_final.odb: $(MONITOR_START_OK) $(MONITOR_EDITS) flow/monitor_eco.tcl flow/edge_keepout.tcl
	mkdir -p $(MONITOR_ROUTED)
	$(FLOW) FLOW_VARIANT=monitor_route run RUN_SCRIPT=$(CURDIR)/flow/monitor_eco.tcl RUN_LOG_NAME_STEM=monitor_eco \
	    MONITOR_ODB=$(MONITOR_START)/6_final.odb MONITOR_EDITS=$(CURDIR)/$(MONITOR_EDITS) \
	    MONITOR_EDGE_KEEPOUT=$(CURDIR)/flow/edge_keepout.tcl MONITOR_USED=$(CURDIR)/$(MONITOR_DIR)/used_spares.txt \
	    MONITOR_OUT_ODB=$@ MONITOR_OUT_DEF=$(MONITOR_ROUTED)/6_final.def

# the committed list must be the one that the edit writes
monitor-used: $(MONITOR_ROUTED)/6_final.odb
	diff $(MONITOR_USED) $(MONITOR_DIR)/used_spares.txt

$(MONITOR_RESULTS)/6_1_fill.odb: $(MONITOR_ROUTED)/6_final.odb
	mkdir -p $(MONITOR_RESULTS)
	cp $< $@
	cp $(MONITOR_START)/6_final.sdc $(MONITOR_RESULTS)/6_1_fill.sdc

monitor-eco: $(MONITOR_RESULTS)/6_final.gds

$(MONITOR_RESULTS)/6_final.gds: $(MONITOR_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=monitor do-6_report do-gds
	cp $(MONITOR_RESULTS)/6_1_fill.sdc $(MONITOR_RESULTS)/6_final.sdc

# masks that change against the recorded release 2.0 GDS; a base layer fails
MONITOR_CHECKS = build/checks/monitor

.PHONY: monitor-layers monitor-layers-bad-caught

monitor-layers: $(MONITOR_RESULTS)/6_final.gds
	mkdir -p $(MONITOR_CHECKS)
	$(GDS_LAYERS) compare eco/monitor/release20_layers.txt $< > $(MONITOR_CHECKS)/layers.log 2>&1 \
	    || (cat $(MONITOR_CHECKS)/layers.log; exit 1)
	grep -v "^same" $(MONITOR_CHECKS)/layers.log

# the record with the Activ layer's digest changed
monitor-layers-bad-caught: $(MONITOR_RESULTS)/6_final.gds
	mkdir -p $(MONITOR_CHECKS)
	sed -f tests/cases/changed_base_layer.sed eco/monitor/release20_layers.txt > $(MONITOR_CHECKS)/bad_layers.txt
	! cmp -s eco/monitor/release20_layers.txt $(MONITOR_CHECKS)/bad_layers.txt
	! $(GDS_LAYERS) compare $(MONITOR_CHECKS)/bad_layers.txt $< > $(MONITOR_CHECKS)/layers_bad.log 2>&1
	grep "^FAIL" $(MONITOR_CHECKS)/layers_bad.log
	grep -q "^FAIL layers: base layer 1/0 differs" $(MONITOR_CHECKS)/layers_bad.log
	@echo "the layer comparison fails on a changed base layer, as it must"

# The ECO's own checks: its netlist equals the patched RTL (scan held off),
# the used spare cells are listed and wired and the rest tied, hold buffers
# (spares used as hold buffers among them) within 1.0%, no banned cell.
MONITOR_NETLIST = $(MONITOR_RESULTS)/6_final.v

.PHONY: equiv-monitor monitor-banned-cells monitor-own-checks monitor-spare-cells signoff-monitor

monitor-spare-cells:
	$(MAKE) --no-print-directory spare-cells CHECKS_LAYOUT=$(MONITOR_RESULTS) CHECKS_WORK=$(MONITOR_CHECKS) \
	    SPARE_USED=$(MONITOR_USED)

equiv-monitor: $(MONITOR_STAMP)
	@test -f $(MONITOR_NETLIST) || (echo "no netlist $(MONITOR_NETLIST): make monitor-eco first"; exit 1)
	$(EQUIV) -scan $(if $(wildcard $(EQUIV_STAGES)/ladder.txt),-stages $(EQUIV_STAGES)) \
	    $(EQUIV_WORK)/monitor $(MONITOR_NETLIST) $(MONITOR_RTL)

monitor-banned-cells: $(KIT_DIR)/banned.txt
	tclsh checks/banned_cells.tcl $(MONITOR_RESULTS)/6_final.def $(KIT_DIR)/banned.txt

# The lockstep with release 1.1's RTL is left out: release 2.1 differs from
# it by design (ID revision, and drops shown as passes once CTRL bit 1 is
# written), which the lockstep's random CTRL writes reach.
monitor-own-checks: $(MONITOR_STAMP)
	$(MAKE) --no-print-directory scan-shift xprop hold-share grid-current spare-cells CHECKS_LAYOUT=$(MONITOR_RESULTS) CHECKS_WORK=$(MONITOR_CHECKS) \
	    XPROP_RTL="$(MONITOR_RTL)" GRID_IR=build/signoff/rag_guard_monitor/ir SPARE_USED=$(MONITOR_USED)

# the whole sign-off of the release 2.1 database and its own checks
signoff-monitor: $(MONITOR_STAMP) $(MONITOR_SYNTH_ECO) $(MONITOR_RESULTS)/6_final.gds
	signoff run signoff/rag_guard_monitor.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory monitor-own-checks
	$(MAKE) --no-print-directory monitor-banned-cells monitor-layers monitor-used equiv-monitor equiv-monitor-synth

# setup and hold of the new paths in both modes at every corner
MONITOR_TIMING = build/signoff/monitor_timing
MONITOR_PATH_GROUPS = write spare_group58_mux2/X; \
    verdict spare_group70_and2/X; \
    read_bit1 spare_group58_and2/X; \
    read_id spare_group68_and2/X spare_group46_and2/X; \
    reset spare_group58_flop0/RESET_B

.PHONY: monitor-paths

monitor-paths: $(MONITOR_RESULTS)/6_final.gds flow/eco_paths.tcl
	test -f $(MONITOR_TIMING)/parasitics/slow_1p08V_125C.spef || \
	    signoff run signoff/rag_guard_monitor.toml -j $(SIGNOFF_THREADS) --only parasitics --out $(MONITOR_TIMING)
	$(FLOW) FLOW_VARIANT=monitor run RUN_SCRIPT=$(CURDIR)/flow/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths \
	    CORNERS="slow typ fast" TYP_LIB_FILES='$$(LIB_FILES)' ECO_PATHS_ODB=$(MONITOR_RESULTS)/6_final.odb \
	    ECO_PATHS_SPEF_SLOW=$(CURDIR)/$(MONITOR_TIMING)/parasitics/slow_1p08V_125C.spef \
	    ECO_PATHS_SPEF_TYP=$(CURDIR)/$(MONITOR_TIMING)/parasitics/typ_1p20V_25C.spef \
	    ECO_PATHS_SPEF_FAST=$(CURDIR)/$(MONITOR_TIMING)/parasitics/fast_1p32V_m40C.spef \
	    ECO_PATHS_ROOT=$(CURDIR) ECO_PATHS_GROUPS="$(MONITOR_PATH_GROUPS)" ECO_PATHS_OUT=$(CURDIR)/$(MONITOR_CHECKS)/paths.tsv

# picture of the release 2.1 layout, the used spare cells marked in red
.PHONY: monitor-picture

monitor-picture: $(MONITOR_RESULTS)/6_final.gds
	$(FLOW) run OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	    RUN_LOG_NAME_STEM=monitor_picture DEF_FILE=$(MONITOR_RESULTS)/6_final.def \
	    IMAGE_FILE=$(FLOW_WORK)/rag_guard_monitor.png
	IMAGE_FILE=$(FLOW_WORK)/rag_guard_monitor.png NAMES_FILE=$(MONITOR_USED) DEF_FILE=$(MONITOR_RESULTS)/6_final.def \
	    MARKED_FILE=$(FLOW_WORK)/rag_guard_monitor_marked.png klayout -zz -r flow/mark_picture.py
	IMAGE_FILE=$(FLOW_WORK)/rag_guard_monitor_marked.png SMALL_IMAGE_FILE=$(FLOW_WORK)/rag_guard_monitor_small.png FACTOR=2 \
	    klayout -zz -r flow/shrink_picture.py

include eco/monitor_bench.mk

.DEFAULT_GOAL := $(monitor_default_goal)
