FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/base
FLOW_DEF = $(FLOW_WORK)/def
KIT_DIR = build/kit
KIT_FILES = $(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/sg13g2_stdcell.lef $(KIT_DIR)/rcx_patterns.rules \
    $(KIT_DIR)/swap.txt $(KIT_DIR)/banned.txt
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) \
    RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules

# cells of the clock, reset and scan enable trees
# The tree builder picks from every buffer and inverter unless given a list,
# the banned drive-1 cells included.
export TREE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                      sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

RTL_FILES = $(sort $(wildcard rtl/*.v))
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rag_guard.v
# what synthesis reads: the function mode, which sources the common file
CONSTRAINTS = constraints/func.sdc constraints/rag_guard.sdc

.PHONY: synth synth-modules floorplan place cts route gds picture timing clocks clocks-signoff ir signoff-early check-floorplan \
    check-floorplan-bad check-flow check-flow-bad

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(KIT_FILES)
	mkdir -p $(SYNTH_DIR)
	SYNTH_KIT=$(KIT_DIR) $(SYNTH_CMD) $@ $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "Warning|FLOW-04" $(SYNTH_DIR)/synth.log || true

# cells and area by module, from a build that keeps every module
synth-modules: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(KIT_FILES)
	mkdir -p $(SYNTH_DIR)/modules
	SYNTH_KIT=$(KIT_DIR) SYNTH_BY_MODULE=1 $(SYNTH_CMD) $(SYNTH_DIR)/modules/rag_guard.v $(SYNTH_DIR)/modules constraints/func.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/modules/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/modules/synth.log; exit 1)
	cat $(SYNTH_DIR)/modules/synth_cells.txt

# The pins of the drop-in are taken once from release 1.1's final database,
# which make release-build-1.1 builds, and flow/pins.txt is committed.
PIN_LIST_DEF = $(RELEASE_DIR)/1.1/build/flow/results/ihp-sg13g2/rag_guard/flags/6_final.def
PIN_LIST_SOURCE = the final DEF of release 1.1 (commit $(RELEASE_COMMIT_1.1), built by make release-build-1.1)

.PHONY: pin-list
pin-list:
	@test -f $(PIN_LIST_DEF) || { echo "no $(PIN_LIST_DEF): make release-build-1.1 builds it"; exit 1; }
	tclsh flow/pin_list.tcl $(PIN_LIST_DEF) flow/pins.txt "$(PIN_LIST_SOURCE)"

# stages of the flow, each redone only when its inputs change
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) constraints/flow.sdc constraints/rag_guard.sdc flow/config.mk $(KIT_FILES)
	$(FLOW) do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/outline.tcl flow/tracks.tcl \
        flow/routing.tcl flow/scan_swap.tcl flow/macros.tcl flow/sram_channels.tcl flow/pins.tcl flow/pins.txt flow/pdn.tcl \
        flow/parasitics.tcl
	$(FLOW) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/post_global_place.tcl flow/channel_buffers.tcl flow/capture_flops.tcl flow/spare_cells.tcl \
        flow/scan_stitch.tcl flow/buffer_trees.tcl flow/sram_channels.tcl
	$(FLOW) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/pre_cts.tcl flow/gate_place.tcl flow/post_cts.tcl flow/clock_measure.tcl flow/sram_clock_branch.tcl flow/spare_clock.tcl \
        flow/channel_strangers.tcl flow/sram_channels.tcl \
        constraints/flow.sdc constraints/rag_guard.sdc tools/tools.mk
	$(FLOW) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb flow/routing.tcl flow/post_grt.tcl flow/channel_strangers.tcl \
        flow/sram_channels.tcl tools/tools.mk \
        tools/post_route.tcl
	$(FLOW) do-route

# global route alone, to judge a layout before detailed routing
.PHONY: grt
grt: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW) do-5_1_grt

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(FLOW) do-finish do-gds

# checks of the flow's results, and the same on a layout with known faults
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/rag_guard/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/rag_guard/base
CHECK_FLOW = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl PENDING=$(CURDIR)/tb/pending \
    CHECK_GRT_LOG=$(FLOW_LOGS)/5_1_grt.log ROUTE_LOG_TCL=$(CURDIR)/tools/route_log.tcl
check-flow: $(FLOW_RESULTS)/6_final.gds
	$(CHECK_FLOW) RUN_LOG_NAME_STEM=check_flow CHECK_ODB=$(FLOW_RESULTS)/6_final.odb \
	    CHECK_SDC=$(CURDIR)/constraints/flow.sdc CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    CHECK_DRC=$(FLOW_REPORTS)/5_route_drc.rpt

check-flow-bad: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FLOW_WORK)/bad
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_flow.tcl RUN_LOG_NAME_STEM=bad_flow \
	    CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/constraints/flow.sdc \
	    CHECK_DRC=$(FLOW_REPORTS)/5_route_drc.rpt BAD_DIR=$(FLOW_WORK)/bad
	! $(CHECK_FLOW) RUN_LOG_NAME_STEM=check_flow_bad CHECK_ODB=$(FLOW_WORK)/bad/6_final.odb \
	    CHECK_SDC=$(FLOW_WORK)/bad/rag_guard.sdc CHECK_DRC=$(FLOW_WORK)/bad/5_route_drc.rpt \
	    > $(FLOW_WORK)/bad/check_flow.log 2>&1
	grep "^FAIL" $(FLOW_WORK)/bad/check_flow.log
	for check in sdc_match unconstrained macros supply unrouted drc setup; do \
	    grep -q "^FAIL  $$check:" $(FLOW_WORK)/bad/check_flow.log || { echo "check_flow missed $$check"; exit 1; }; \
	done
	@echo "the flow check fails on tests/cases/bad_flow.tcl, as it must"

# layouts as DEF, for the open tools and the floorplan check
$(FLOW_DEF)/%.def: $(FLOW_RESULTS)/%.odb
	mkdir -p $(FLOW_DEF)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def_$* ODB_FILE=$< DEF_FILE=$@

# picture of the frozen layout once it is built, else of the latest stage,
# and a copy a third of its size
LAYOUT_STAGE = $(lastword $(foreach stage,2_floorplan 3_place 4_cts 5_route 6_final,\
    $(if $(wildcard $(FLOW_RESULTS)/$(stage).odb),$(stage))))
PICTURE_FROZEN = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/hold/6_final.def
PICTURE_DEF = $(if $(wildcard $(PICTURE_FROZEN)),$(PICTURE_FROZEN),$(FLOW_DEF)/$(LAYOUT_STAGE).def)
picture: $(PICTURE_DEF)
	$(FLOW) run OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	    RUN_LOG_NAME_STEM=picture DEF_FILE=$(PICTURE_DEF) IMAGE_FILE=$(FLOW_WORK)/rag_guard.png
	IMAGE_FILE=$(FLOW_WORK)/rag_guard.png SMALL_IMAGE_FILE=$(FLOW_WORK)/rag_guard_small.png FACTOR=3 \
	    klayout -zz -r flow/shrink_picture.py
	@echo $(FLOW_WORK)/rag_guard.png $(FLOW_WORK)/rag_guard_small.png

# slack and worst paths of the latest stage, or of TIMING_STAGE
TIMING_STAGE = $(LAYOUT_STAGE)
timing:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE) \
	    TIMING_STAGE=$(TIMING_STAGE)

# clock tree figures of the latest stage, or of TIMING_STAGE
clocks:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_$(TIMING_STAGE) \
	    TIMING_STAGE=$(TIMING_STAGE)

# the clock figures of the head's final layout on the flow's extraction, with
# the SRAM clock advance check
.PHONY: clocks-final
clocks-final:
	$(FLOW) FLOW_VARIANT=hold run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_final \
	    TIMING_STAGE=6_final > /dev/null; status=$$?; \
	    grep -v "^read\|generated-by\|^\[INFO" $(FLOW_WORK)/logs/ihp-sg13g2/rag_guard/hold/clocks_final.log | grep -v "^ *$$"; exit $$status

# the same on a final layout with sign-off's extraction of it:
# make clocks-signoff CLOCK_VARIANT=hold CLOCK_SPEF_DIR=build/signoff/NAME/parasitics
CLOCK_VARIANT = hold
clocks-signoff:
	$(FLOW) FLOW_VARIANT=$(CLOCK_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl \
	    RUN_LOG_NAME_STEM=clocks_signoff TIMING_STAGE=6_final CLOCK_SPEF_DIR=$(abspath $(CLOCK_SPEF_DIR))

# static drop on each rail of the final layout
ir: $(FLOW_RESULTS)/6_final.gds
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_ir.tcl RUN_LOG_NAME_STEM=ir

# constraints and the placed layout against the limits, before routing
signoff-early: $(FLOW_DEF)/3_place.def
	signoff run signoff/rag_guard.toml --early $<

# floorplan targets: utilization on the floorplan, the rest on the placement
CHECK_FLOORPLAN = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl
check-floorplan: $(FLOW_DEF)/2_floorplan.def $(FLOW_DEF)/3_place.def
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan CHECK_DEF=$(FLOW_DEF)/2_floorplan.def CHECK_UTILIZATION=1
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_place CHECK_DEF=$(FLOW_DEF)/3_place.def CHECK_UTILIZATION=0

# the check must fail on a layout with known faults
check-floorplan-bad: $(FLOW_DEF)/3_place.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan \
	    CHECK_DEF=$(FLOW_DEF)/3_place.def BAD_DEF=$(FLOW_DEF)/bad_floorplan.def
	! $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_bad CHECK_DEF=$(FLOW_DEF)/bad_floorplan.def CHECK_UTILIZATION=0 \
	    > $(FLOW_DEF)/check_bad.log 2>&1
	grep -c "^FAIL" $(FLOW_DEF)/check_bad.log
	grep -q "hdr_data\[0\] is on the north edge" $(FLOW_DEF)/check_bad.log
	grep -q "out of order on the west edge" $(FLOW_DEF)/check_bad.log
	grep "^FAIL: vd_valid is at .* as listed" $(FLOW_DEF)/check_bad.log
	grep -q "u_pend is in R0, not MX" $(FLOW_DEF)/check_bad.log
	grep -q "no keep-out around" $(FLOW_DEF)/check_bad.log
	grep -q "die aspect" $(FLOW_DEF)/check_bad.log
	@echo "the floorplan check fails on tests/cases/bad_floorplan.tcl, as it must"

# SRAM read paths of a final layout at the slow corner at 5.714 ns, and the
# clock advance that each macro type needs, from its Liberty at that layout's
# slew and load; by default release 2.1's database from make release-build-2.1
SRAM_READ_LAYOUT = $(RELEASE_DIR)/2.1/build/flow/results/ihp-sg13g2/rag_guard/monitor
SRAM_READ_NAME = release 2.1's final layout
SRAM_READ = flow/sram_read.txt
SRAM_ADVANCE = flow/sram_advance.txt
.PHONY: sram-read sram-advance
sram-read:
	@test -f $(SRAM_READ_LAYOUT)/6_final.odb || (echo "no $(SRAM_READ_LAYOUT)/6_final.odb: give SRAM_READ_LAYOUT=DIR"; exit 1)
	$(FLOW) FLOW_VARIANT=sram_read RESULTS_DIR=$(abspath $(SRAM_READ_LAYOUT)) run RUN_SCRIPT=$(CURDIR)/flow/sram_read.tcl \
	    RUN_LOG_NAME_STEM=sram_read SRAM_READ_SPEF=$(abspath $(SRAM_READ_LAYOUT))/6_final.spef \
	    SRAM_READ_SDC=$(CURDIR)/constraints/func.sdc SRAM_READ_OUT=$(CURDIR)/$(SRAM_READ) \
	    SRAM_READ_NAME="$(SRAM_READ_NAME)" > /dev/null
	tail -1 $(FLOW_WORK)/logs/ihp-sg13g2/rag_guard/sram_read/sram_read.log

sram-advance:
	python3 scripts/sram_advance.py --read $(SRAM_READ) --sdc constraints/rag_guard.sdc \
	    --cells $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --macros $(foreach macro,$(CHECKS_MACROS),$(CHECKS_SRAM)/lib/$(macro)_slow_1p08V_125C.lib) \
	    --out $(SRAM_ADVANCE)
	cat $(SRAM_ADVANCE)

# Release 2.1's tree leaves the SRAM clock pins short of the advance that
# 5.714 ns needs, so the clock check must fail on its final layout. Its
# extraction is linked, not scaled in place, since every corner's factor is 1.
CLOCKS_BAD_LAYOUT = $(SRAM_READ_LAYOUT)
CLOCKS_BAD_DIR = $(FLOW_WORK)/clocks_advance_bad
.PHONY: clocks-advance-bad-caught
clocks-advance-bad-caught:
	@test -f $(CLOCKS_BAD_LAYOUT)/6_final.odb || (echo "no $(CLOCKS_BAD_LAYOUT)/6_final.odb: give CLOCKS_BAD_LAYOUT=DIR"; exit 1)
	mkdir -p $(CLOCKS_BAD_DIR)
	ln -sf $(abspath $(CLOCKS_BAD_LAYOUT))/6_final.spef $(CLOCKS_BAD_DIR)/slow_1p08V_125C.spef
	ln -sf $(abspath $(CLOCKS_BAD_LAYOUT))/6_final.spef $(CLOCKS_BAD_DIR)/fast_1p32V_m40C.spef
	! $(FLOW) FLOW_VARIANT=clocks_bad RESULTS_DIR=$(abspath $(CLOCKS_BAD_LAYOUT)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_advance_bad TIMING_STAGE=6_final \
	    CLOCK_SPEF_DIR=$(abspath $(CLOCKS_BAD_DIR)) > $(CLOCKS_BAD_DIR)/clocks.log 2>&1
	grep "needed: \|^SRAM clock advance" $(CLOCKS_BAD_DIR)/clocks.log
	grep -q "^SRAM clock advance: FAIL, [1-9][0-9]* pins short" $(CLOCKS_BAD_DIR)/clocks.log
	@echo "the clock check fails on release 2.1's tree at 5.714 ns, as it must"

# worst slack of a final layout in each mode and corner on the flow's
# extraction, or on sign-off's with CORRELATION_SPEF_DIR=build/signoff/NAME/parasitics,
# beside sign-off's figures of the same layout
CORRELATION_VARIANT = hold
CORRELATION_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/rag_guard/$(CORRELATION_VARIANT)
.PHONY: correlation
correlation:
	for mode in func shift; do \
	    $(FLOW) FLOW_VARIANT=$(CORRELATION_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/correlation.tcl \
	        RUN_LOG_NAME_STEM=correlation_$${mode}$(if $(CORRELATION_SPEF_DIR),_signoff) CORNERS="slow typ fast" \
	        TYP_LIB_FILES='$$(LIB_FILES)' CORNER_CAPACITANCE="slow 1.0 typ 1.0 fast 1.0" \
	        CORRELATION_SDC=$(CURDIR)/constraints/$$mode.sdc \
	        $(if $(CORRELATION_SPEF_DIR),CORRELATION_SPEF_DIR=$(abspath $(CORRELATION_SPEF_DIR))) \
	        > /dev/null || exit 1; \
	    grep "^\(flow\|signoff\) " $(CORRELATION_LOGS)/correlation_$${mode}$(if $(CORRELATION_SPEF_DIR),_signoff).log; \
	done

# distance from each verdict output pin to the register that drives it, with
# the output's setup slack at the slow corner and hold slack at the fast one,
# on a final layout; by default the head's database with the flow's
# extraction, which the updated kit makes the same at every corner
PORT_LAYOUT = $(FLOW_WORK)/results/ihp-sg13g2/rag_guard/hold
PORT_SPEF = $(PORT_LAYOUT)/6_final.spef
PORT_SPEF_FAST = $(PORT_SPEF)
PORT_SDC = constraints/func.sdc
PORT_LIBS = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(CHECKS_MACROS),$(CHECKS_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
PORT_LIBS_FAST = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(CHECKS_MACROS),$(CHECKS_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
PORT_LOG = $(FLOW_WORK)/port_distance.log
port_distance_run = PORT_DEF=$(PORT_LAYOUT)/6_final.def PORT_LEFS="$(CHECKS_LEFS)" PORT_LIBS="$(PORT_LIBS)" \
    PORT_LIBS_FAST="$(PORT_LIBS_FAST)" PORT_SPEF=$(PORT_SPEF) PORT_SPEF_FAST=$(PORT_SPEF_FAST) \
    PORT_SDC=$(1) PORT_PATTERN='vd_*' openroad -exit -no_init -threads 4 flow/port_distance.tcl > $(2) 2>&1; status=$$?; \
    grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(2); exit $$status
.PHONY: port-distance port-distance-bad-caught
port-distance:
	@test -f $(PORT_LAYOUT)/6_final.def -a -f $(PORT_SPEF) -a -f $(PORT_SPEF_FAST) || \
	    (echo "no $(PORT_LAYOUT)/6_final.def or its extraction: give PORT_LAYOUT=DIR, PORT_SPEF=FILE, PORT_SPEF_FAST=FILE"; exit 1)
	mkdir -p $(FLOW_WORK)
	$(call port_distance_run,$(PORT_SDC),$(PORT_LOG))

# the same with the verdict's output budget raised until its setup fails
port-distance-bad-caught:
	mkdir -p $(FLOW_WORK)
	! $(MAKE) --no-print-directory port-distance PORT_SDC=tests/cases/port_distance_late.sdc PORT_LOG=$(FLOW_WORK)/port_distance_bad.log \
	    > /dev/null 2>&1
	grep "^FAIL vd_" $(FLOW_WORK)/port_distance_bad.log | head -3
	grep -q "^FAIL port distance" $(FLOW_WORK)/port_distance_bad.log
	@echo "the port distance check fails on tests/cases/port_distance_late.sdc, as it must"

# every failing setup endpoint of a final layout at the slow corner in the
# function mode, grouped by stage and kind; by default the head's database
ENDPOINT_VARIANT = hold
ENDPOINT_OUT = $(FLOW_WORK)/endpoints/$(ENDPOINT_VARIANT)
.PHONY: endpoint-groups
endpoint-groups:
	mkdir -p $(ENDPOINT_OUT)
	$(FLOW) FLOW_VARIANT=$(ENDPOINT_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl \
	    RUN_LOG_NAME_STEM=endpoint_slack ENDPOINT_SDC=$(CURDIR)/constraints/func.sdc \
	    ENDPOINT_TABLE=$(abspath $(ENDPOINT_OUT))/endpoints.tsv > $(ENDPOINT_OUT)/run.log 2>&1 || (tail -20 $(ENDPOINT_OUT)/run.log; exit 1)
	grep "^setup\|failing endpoints" $(ENDPOINT_OUT)/run.log
	python3 scripts/endpoint_groups.py $(ENDPOINT_OUT)/endpoints.tsv > $(ENDPOINT_OUT)/groups.part
	mv $(ENDPOINT_OUT)/groups.part $(ENDPOINT_OUT)/groups.txt
	cat $(ENDPOINT_OUT)/groups.txt
