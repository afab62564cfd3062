# the project's own checks beside sign-off, each with a bad input that it must catch
checks_default_goal := $(.DEFAULT_GOAL)
include tools/xprop.mk
include tools/lockstep.mk

CHECKS_WORK = build/checks
CHECKS_THREADS = 4
CHECKS_LAYOUT = $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/rag_guard/base)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECKS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHECKS_LEFS = $(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/sg13g2_stdcell.lef \
    $(foreach macro,$(CHECKS_MACROS),$(CHECKS_SRAM)/lef/$(macro).lef)
CHECKS_OPENROAD = openroad -exit -no_init -threads $(CHECKS_THREADS)

# the used-spares list of a metal-only ECO; none means that no spare cell is
# in use
SPARE_USED =

.PHONY: own-checks own-checks-bad
.PHONY: scan-shift scan-shift-bad scan-shift-bad-caught xprop xprop-bad xprop-bad-caught
.PHONY: lockstep lockstep-bad lockstep-bad-caught
.PHONY: hold-share hold-share-bad hold-share-bad-caught grid-current grid-current-bad grid-current-bad-caught
.PHONY: spare-cells spare-cells-bad spare-cells-bad-caught spare-cells-strip-bad spare-cells-strip-bad-caught
.PHONY: spare-cells-used-bad spare-cells-used-bad-caught

own-checks: scan-shift xprop lockstep apb-answer hold-share grid-current spare-cells sram-clock-advance verdict-distance

# the SRAM clock advance and the verdict register distances on sign-off's
# extraction of the head's database
SIGNOFF_PARASITICS = build/signoff/rag_guard/parasitics
.PHONY: sram-clock-advance verdict-distance
sram-clock-advance:
	$(MAKE) --no-print-directory clocks-signoff CLOCK_VARIANT=hold CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS)
	grep "^SRAM clock advance: PASS" $(FLOW_WORK)/logs/ihp-sg13g2/rag_guard/hold/clocks_signoff.log

verdict-distance:
	$(MAKE) --no-print-directory port-distance PORT_SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	    PORT_SPEF_FAST=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

own-checks-bad: scan-shift-bad-caught xprop-bad-caught lockstep-bad-caught apb-answer-bad-caught hold-share-bad-caught grid-current-bad-caught spare-cells-bad-caught \
    port-distance-bad-caught

# scan shift through every chain of a layout netlist
SCAN_NETLIST = $(CHECKS_LAYOUT)/6_final.v
SCAN_BAD = $(CHECKS_WORK)/scan_bad

scan-shift:
	@test -f $(SCAN_NETLIST) || (echo "no netlist $(SCAN_NETLIST): give SCAN_NETLIST=FILE"; exit 1)
	CHECK_THREADS=$(CHECKS_THREADS) checks/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_WORK)/scan

scan-shift-bad:
	mkdir -p $(SCAN_BAD)
	tclsh checks/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_BAD)/good.svh $(SCAN_BAD)/members.txt > $(SCAN_BAD)/good.log
	tclsh tests/cases/bad_scan_netlist.tcl $(SCAN_NETLIST) $(SCAN_BAD)/members.txt $(SCAN_BAD)/rag_guard.v
	CHECK_THREADS=$(CHECKS_THREADS) checks/scan_shift.sh $(SCAN_BAD)/rag_guard.v $(SCAN_BAD)

scan-shift-bad-caught:
	mkdir -p $(CHECKS_WORK)
	! $(CHECKS_MAKE) scan-shift-bad > $(CHECKS_WORK)/scan_shift_bad.log 2>&1
	cd $(CHECKS_WORK) && grep "^FAIL" scan_shift_bad.log
	cd $(CHECKS_WORK) && grep -q "^FAIL chain 3: stops after 500 flops" scan_shift_bad.log
	cd $(CHECKS_WORK) && grep -q "^FAIL chain 3 (both clocks): pattern never emerges" scan_shift_bad.log
	cd $(CHECKS_WORK) && grep -q "^FAIL chain 5: branches" scan_shift_bad.log
	cd $(CHECKS_WORK) && grep -q "^FAIL chain 5 (both clocks): pattern emerges after" scan_shift_bad.log
	cd $(CHECKS_WORK) && grep -q "^FAIL chain 7: ends on scan_out\[8\]" scan_shift_bad.log
	cd $(CHECKS_WORK) && grep -q "^FAIL chain 8 (both clocks): pattern never emerges" scan_shift_bad.log
	cd $(CHECKS_WORK) && grep -q "^FAIL chain 9 (clk alone): pattern never emerges" scan_shift_bad.log
	cd $(CHECKS_WORK) && off=$$(sed -n 's/^off chain: //p' scan_shift_bad.log) && test -n "$$off" && \
	    grep -qF "FAIL off chain: 1 scan flop from $$off" scan_shift_bad.log
	cd $(CHECKS_WORK) && ! grep -E "^FAIL chain (0|1|2|4|6|1[0-6])[: ]" scan_shift_bad.log
	@echo "the scan shift check fails on tests/cases/bad_scan_netlist.tcl, as it must"

# four-state reset check of the RTL
XPROP_WORK = $(CHECKS_WORK)/xprop
XPROP_BAD = $(CHECKS_WORK)/xprop_bad
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_MODELS = $(addprefix $(CHECKS_SRAM)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(CHECKS_MACROS))) \
    $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

# XPROP_RUN WORK RTL...
define XPROP_RUN
mkdir -p $(1)
printf '%s\n' $(XPROP_MODELS) $(2) checks/xprop_tb.sv > $(1)/files.f
$(call xprop_sim,$(1)/files.f,xprop_tb) > $(1)/xprop.log 2>&1; status=$$?; \
    grep -v "warning: .* has no time unit" $(1)/xprop.log | tail -25; \
    test $$status -eq 0 && grep -q "^XPROP PASS" $(1)/xprop.log
endef

xprop:
	$(call XPROP_RUN,$(XPROP_WORK),$(XPROP_RTL))

xprop-bad:
	mkdir -p $(XPROP_BAD)
	sed -f tests/cases/bad_apb_reset.sed rtl/rag_apb.v > $(XPROP_BAD)/rag_apb.v
	! cmp -s rtl/rag_apb.v $(XPROP_BAD)/rag_apb.v
	$(call XPROP_RUN,$(XPROP_BAD),$(filter-out rtl/rag_apb.v,$(XPROP_RTL)) $(XPROP_BAD)/rag_apb.v)

xprop-bad-caught:
	mkdir -p $(CHECKS_WORK)
	! $(CHECKS_MAKE) xprop-bad > $(CHECKS_WORK)/xprop_bad.log 2>&1
	grep -q "apb_ready is" $(CHECKS_WORK)/xprop_bad.log
	grep "XPROP FAIL" $(CHECKS_WORK)/xprop_bad.log
	@echo "the four-state check fails on tests/cases/bad_apb_reset.sed, as it must"

# APB read answers against a core reset between the core's acknowledge and the
# pclk half's load, over phases of the two clocks
APB_ANSWER_WORK = $(CHECKS_WORK)/apb_answer

.PHONY: apb-answer check-apb-answer

APB_ANSWER_BAD = $(CHECKS_WORK)/apb_answer_bad

# APB_ANSWER_RUN WORK RTL...
define APB_ANSWER_RUN
mkdir -p $(1)
printf '%s\n' $(XPROP_MODELS) $(2) checks/apb_answer_tb.sv > $(1)/files.f
start=$$(date +%s); \
    $(call xprop_sim,$(1)/files.f,apb_answer_tb) > $(1)/apb_answer.log 2>&1; status=$$?; \
    grep -v "warning: .* has no time unit" $(1)/apb_answer.log | tail -25; \
    echo "apb answer run: $$(( $$(date +%s) - start )) s, exit $$status"; \
    last=$$(grep -v "warning: .* has no time unit" $(1)/apb_answer.log | grep -v '^\s*$$' | tail -n 1); \
    test $$status -eq 0 && test "$$last" = "APB ANSWER PASS"
endef

.PHONY: apb-answer-bad apb-answer-bad-caught check-apb-answer-bad

apb-answer:
	$(call APB_ANSWER_RUN,$(APB_ANSWER_WORK),$(XPROP_RTL))

# bad input: the APB slave of commit dbc0c20, whose core reset cleared the
# acknowledge and let the answer registers be written again
apb-answer-bad:
	mkdir -p $(APB_ANSWER_BAD)
	git show dbc0c20:rtl/rag_apb.v > $(APB_ANSWER_BAD)/rag_apb.v
	! cmp -s rtl/rag_apb.v $(APB_ANSWER_BAD)/rag_apb.v
	$(call APB_ANSWER_RUN,$(APB_ANSWER_BAD),$(filter-out rtl/rag_apb.v,$(XPROP_RTL)) $(APB_ANSWER_BAD)/rag_apb.v)

apb-answer-bad-caught:
	mkdir -p $(CHECKS_WORK)
	! $(CHECKS_MAKE) apb-answer-bad > $(CHECKS_WORK)/apb_answer_bad.log 2>&1
	grep "^APB ANSWER FAIL" $(CHECKS_WORK)/apb_answer_bad.log
	grep -q "^FAIL phase .* became 00000000/1 at .* before the pclk half loaded them" $(CHECKS_WORK)/apb_answer_bad.log
	@echo "the APB answer check fails on the slave of commit dbc0c20, as it must"

check-apb-answer: apb-answer

check-apb-answer-bad: apb-answer-bad-caught

# the head's RTL against release 2.1's RTL, output by output at every clock edge
# Release 2.1's RTL is rtl/ of commit f958add, where its patches were folded
# in, with the repairs of the option walk, the fragment record of a failed
# hold and the APB answer across a core reset applied (lockstep_repairs.patch),
# since those change outputs on purpose. Every module is taken with a suffix
# on every module name, so that both elaborate in one simulation. The SRAM
# wrappers of both copies share the macro models.
LOCKSTEP_WORK = $(CHECKS_WORK)/lockstep
LOCKSTEP_BAD = $(CHECKS_WORK)/lockstep_bad
LOCKSTEP_RELEASE = f958add
LOCKSTEP_SUFFIX = _r21
LOCKSTEP_CYCLES = 600000
LOCKSTEP_REPAIRS = checks/lockstep_repairs.patch

# LOCKSTEP_RUN WORK RTL...
define LOCKSTEP_RUN
rm -rf $(1)/release21
mkdir -p $(1)/release21
modules=$$(git ls-tree --name-only $(LOCKSTEP_RELEASE) rtl/ | sed -n 's|^rtl/\(.*\)\.v$$|\1|p'); \
    test -n "$$modules" || { echo "no modules in rtl/ of commit $(LOCKSTEP_RELEASE)"; exit 1; }; \
    rename=$$(for module in $$modules; do printf ' -e s/\\<%s\\>/%s$(LOCKSTEP_SUFFIX)/g' $$module $$module; done); \
    mkdir -p $(1)/release21/rtl; \
    for module in $$modules; do \
        git show $(LOCKSTEP_RELEASE):rtl/$$module.v > $(1)/release21/rtl/$$module.v || exit 1; \
    done; \
    patch -p1 -s -d $(1)/release21 < $(LOCKSTEP_REPAIRS) || { echo "the repairs do not apply to rtl/ of commit $(LOCKSTEP_RELEASE)"; exit 1; }; \
    for module in $$modules; do \
        sed $$rename $(1)/release21/rtl/$$module.v > $(1)/release21/$${module}$(LOCKSTEP_SUFFIX).v || exit 1; \
        grep -q "^module $${module}$(LOCKSTEP_SUFFIX)\b" $(1)/release21/$${module}$(LOCKSTEP_SUFFIX).v || exit 1; \
    done; \
    echo "release 2.1: $$(echo $$modules | wc -w) modules from rtl/ of commit $(LOCKSTEP_RELEASE), repairs applied"
printf '%s\n' $(XPROP_MODELS) $(1)/release21/*.v $(2) tb/rag_packet_pkg.sv checks/lockstep_tb.sv > $(1)/files.f
start=$$(date +%s); \
    $(call lockstep_sim,$(1)/files.f,lockstep_tb,$(CHECKS_THREADS)) +cycles=$(LOCKSTEP_CYCLES) > $(1)/lockstep.log 2>&1; \
    status=$$?; \
    grep -E "^(FAIL|LOCKSTEP|verdicts|stimulus)" $(1)/lockstep.log; \
    grep -q "^LOCKSTEP" $(1)/lockstep.log || grep -v "warning: .* has no time unit" $(1)/lockstep.log | tail -25; \
    echo "lockstep run: $$(( $$(date +%s) - start )) s, exit $$status"; \
    test $$status -eq 0 && grep -q "^LOCKSTEP PASS" $(1)/lockstep.log
endef

lockstep:
	$(call LOCKSTEP_RUN,$(LOCKSTEP_WORK),$(XPROP_RTL))

lockstep-bad:
	mkdir -p $(LOCKSTEP_BAD)
	sed -f tests/cases/lockstep_no_ageing.sed rtl/rag_pending.v > $(LOCKSTEP_BAD)/rag_pending.v
	! cmp -s rtl/rag_pending.v $(LOCKSTEP_BAD)/rag_pending.v
	$(call LOCKSTEP_RUN,$(LOCKSTEP_BAD),$(filter-out rtl/rag_pending.v,$(XPROP_RTL)) $(LOCKSTEP_BAD)/rag_pending.v)

lockstep-bad-caught:
	mkdir -p $(CHECKS_WORK)
	! $(CHECKS_MAKE) lockstep-bad > $(CHECKS_WORK)/lockstep_bad.log 2>&1
	grep "^FAIL\|^LOCKSTEP" $(CHECKS_WORK)/lockstep_bad.log
	grep -q "^FAIL vd_tag at 13813.596 ns after clk rise, clk cycle 2418: release 2.1 5, head 15" \
	    $(CHECKS_WORK)/lockstep_bad.log
	grep -q "^LOCKSTEP FAIL: " $(CHECKS_WORK)/lockstep_bad.log
	@echo "the lockstep check fails on tests/cases/lockstep_no_ageing.sed, as it must"

# hold buffers in a routed layout
HOLD_DEF = $(CHECKS_LAYOUT)/6_final.def
HOLD_SHARE_LIMIT = 1.0
HOLD_SHARE = HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) $(CHECKS_OPENROAD) checks/hold_share.tcl

hold-share:
	@test -f $(HOLD_DEF) || (echo "no layout $(HOLD_DEF): give HOLD_DEF=FILE"; exit 1)
	mkdir -p $(CHECKS_WORK)
	CHECK_DEF=$(HOLD_DEF) CHECK_LEFS="$(CHECKS_LEFS)" CHECK_USED=$(SPARE_USED) PENDING=tb/pending $(HOLD_SHARE) > $(CHECKS_WORK)/hold_share.log 2>&1; status=$$?; \
	    grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(CHECKS_WORK)/hold_share.log; exit $$status

hold-share-bad:
	CHECK_DEF=tests/cases/hold_heavy.def CHECK_LEFS="$(CHECKS_LEFS)" $(HOLD_SHARE)

# the light case passes the specification's 2% and fails release 2.0's 1%
hold-share-bad-caught:
	mkdir -p $(CHECKS_WORK)
	CHECK_DEF=tests/cases/hold_light.def CHECK_LEFS="$(CHECKS_LEFS)" HOLD_SHARE_LIMIT=2.0 $(CHECKS_OPENROAD) checks/hold_share.tcl \
	    > $(CHECKS_WORK)/hold_share_good.log 2>&1
	! CHECK_DEF=tests/cases/hold_light.def CHECK_LEFS="$(CHECKS_LEFS)" $(HOLD_SHARE) > $(CHECKS_WORK)/hold_share_light.log 2>&1
	grep -q "^FAIL hold buffers take 1.22% of the cell area" $(CHECKS_WORK)/hold_share_light.log
	! $(CHECKS_MAKE) hold-share-bad HOLD_SHARE_LIMIT=2.0 > $(CHECKS_WORK)/hold_share_bad.log 2>&1
	grep "hold share\|^FAIL" $(CHECKS_WORK)/hold_share_bad.log
	grep -q "^hold buffers      4," $(CHECKS_WORK)/hold_share_bad.log
	CHECK_DEF=tests/cases/hold_spare.def CHECK_LEFS="$(CHECKS_LEFS)" HOLD_SHARE_LIMIT=2.0 $(CHECKS_OPENROAD) checks/hold_share.tcl \
	    > $(CHECKS_WORK)/hold_share_spare.log 2>&1
	! CHECK_DEF=tests/cases/hold_spare.def CHECK_LEFS="$(CHECKS_LEFS)" CHECK_USED=tests/cases/hold_spare_used.txt HOLD_SHARE_LIMIT=2.0 \
	    $(CHECKS_OPENROAD) checks/hold_share.tcl > $(CHECKS_WORK)/hold_share_spare_used.log 2>&1
	grep "^hold\|^  spare\|^FAIL" $(CHECKS_WORK)/hold_share_spare_used.log
	grep -q "^  spare cells listed as hold buffers  1" $(CHECKS_WORK)/hold_share_spare_used.log
	grep -q "^FAIL hold buffers take 2.64% of the cell area" $(CHECKS_WORK)/hold_share_spare_used.log
	@echo "the hold share check passes tests/cases/hold_light.def at 2% and fails it at 1%, fails hold_heavy.def," \
	    "and fails hold_spare.def at 2% only with its spare hold buffer listed, as it must"

# power grid current against the kit's limits, from the IR step of a sign-off run
GRID_DEF = $(CHECKS_LAYOUT)/6_final.def
GRID_IR = build/signoff/rag_guard/ir
GRID_CURRENT = $(CHECKS_OPENROAD) checks/grid_current.tcl

grid-current:
	@test -n "$(wildcard $(GRID_IR)/*.current.csv)" || (echo "no $(GRID_IR)/*.current.csv: run sign-off, or give GRID_IR=DIR"; exit 1)
	mkdir -p $(CHECKS_WORK)
	CHECK_DEF=$(GRID_DEF) CHECK_LEFS="$(CHECKS_LEFS)" IR_DIR=$(GRID_IR) $(GRID_CURRENT) > $(CHECKS_WORK)/grid_current.log 2>&1; \
	    status=$$?; grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(CHECKS_WORK)/grid_current.log; \
	    exit $$status

grid-current-bad:
	CHECK_DEF=tests/cases/grid_case.def CHECK_LEFS="$(CHECKS_LEFS)" IR_DIR=tests/cases/grid_bad $(GRID_CURRENT)

grid-current-bad-caught:
	mkdir -p $(CHECKS_WORK)
	CHECK_DEF=tests/cases/grid_case.def CHECK_LEFS="$(CHECKS_LEFS)" IR_DIR=tests/cases/grid_good $(GRID_CURRENT) \
	    > $(CHECKS_WORK)/grid_current_good.log 2>&1
	! $(CHECKS_MAKE) grid-current-bad > $(CHECKS_WORK)/grid_current_bad.log 2>&1
	grep "^FAIL" $(CHECKS_WORK)/grid_current_bad.log
	grep -q "^FAIL VDD Metal1: 1.14 mA/um" $(CHECKS_WORK)/grid_current_bad.log
	grep -q "^FAIL VDD Metal5: 2.5 mA/um" $(CHECKS_WORK)/grid_current_bad.log
	grep -q "^FAIL VDD TopVia1: 1.5 mA/cut" $(CHECKS_WORK)/grid_current_bad.log
	@echo "the grid current check passes tests/cases/grid_good and fails grid_bad, as it must"

# spare groups of a placed or later layout: count, spacing, ties, chains
SPARE_DEF = $(CHECKS_LAYOUT)/6_final.def
SPARE_BAD = $(CHECKS_WORK)/spare_bad
SPARE_CELLS = $(CHECKS_OPENROAD) checks/spare_cells.tcl

spare-cells:
	@test -f $(SPARE_DEF) || (echo "no layout $(SPARE_DEF): give SPARE_DEF=FILE"; exit 1)
	mkdir -p $(CHECKS_WORK)
	CHECK_DEF=$(SPARE_DEF) CHECK_LEFS="$(CHECKS_LEFS)" CHECK_USED=$(SPARE_USED) PENDING=tb/pending $(SPARE_CELLS) > $(CHECKS_WORK)/spare_cells.log 2>&1; status=$$?; \
	    grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(CHECKS_WORK)/spare_cells.log; exit $$status

spare-cells-bad:
	@test -f $(SPARE_DEF) || (echo "no layout $(SPARE_DEF): give SPARE_DEF=FILE"; exit 1)
	mkdir -p $(SPARE_BAD)
	CHECK_DEF=$(SPARE_DEF) CHECK_LEFS="$(CHECKS_LEFS)" BAD_DEF=$(SPARE_BAD)/spare_bad.def \
	    $(CHECKS_OPENROAD) tests/cases/bad_spare_cells.tcl
	CHECK_DEF=$(SPARE_BAD)/spare_bad.def CHECK_LEFS="$(CHECKS_LEFS)" $(SPARE_CELLS)

spare-cells-bad-caught:
	mkdir -p $(CHECKS_WORK)
	! $(CHECKS_MAKE) spare-cells-bad > $(CHECKS_WORK)/spare_cells_bad.log 2>&1
	grep "^FAIL" $(CHECKS_WORK)/spare_cells_bad.log
	for topic in count coverage strip tie output reset clock scan_enable chain banned name reach; do \
	    grep -q "^FAIL $$topic:" $(CHECKS_WORK)/spare_cells_bad.log || { echo "the spare cell check missed $$topic"; exit 1; }; \
	done
	@echo "the spare cell check fails on tests/cases/bad_spare_cells.tcl, as it must"

# the pin strip of u_src_way3, which faces the verdict region, with its small
# groups taken out
spare-cells-strip-bad:
	@test -f $(SPARE_DEF) || (echo "no layout $(SPARE_DEF): give SPARE_DEF=FILE"; exit 1)
	mkdir -p $(SPARE_BAD)
	CHECK_DEF=$(SPARE_DEF) CHECK_LEFS="$(CHECKS_LEFS)" BAD_DEF=$(SPARE_BAD)/strip_bad.def \
	    $(CHECKS_OPENROAD) tests/cases/bad_strip_groups.tcl
	CHECK_DEF=$(SPARE_BAD)/strip_bad.def CHECK_LEFS="$(CHECKS_LEFS)" $(SPARE_CELLS)

spare-cells-strip-bad-caught:
	mkdir -p $(CHECKS_WORK)
	! $(CHECKS_MAKE) spare-cells-strip-bad > $(CHECKS_WORK)/spare_cells_strip_bad.log 2>&1
	grep "^FAIL" $(CHECKS_WORK)/spare_cells_strip_bad.log
	grep -q "^FAIL strip: pin strip of [^ ]*u_src_way3[^ ]*, no small group between" $(CHECKS_WORK)/spare_cells_strip_bad.log
	! grep "^FAIL strip:" $(CHECKS_WORK)/spare_cells_strip_bad.log | grep -v u_src_way3
	@echo "the spare cell check fails on tests/cases/bad_strip_groups.tcl, as it must"

# one spare NAND2 wired by a metal-only ECO: it passes with the list that
# names it, fails once when the list is empty, and the list fails on the
# layout in which that cell is still tied
SPARE_USED_BAD = $(CHECKS_OPENROAD) tests/cases/bad_used_spare.tcl

spare-cells-used-bad:
	@test -f $(SPARE_DEF) || (echo "no layout $(SPARE_DEF): give SPARE_DEF=FILE"; exit 1)
	mkdir -p $(SPARE_BAD)
	CHECK_DEF=$(SPARE_DEF) CHECK_LEFS="$(CHECKS_LEFS)" BAD_DEF=$(SPARE_BAD)/used_bad.def USED_LIST=$(SPARE_BAD)/used_bad.txt \
	    $(SPARE_USED_BAD)
	CHECK_DEF=$(SPARE_BAD)/used_bad.def CHECK_LEFS="$(CHECKS_LEFS)" CHECK_USED=tests/cases/used_spares_empty.txt $(SPARE_CELLS)

spare-cells-used-bad-caught:
	mkdir -p $(CHECKS_WORK)
	! $(CHECKS_MAKE) spare-cells-used-bad > $(CHECKS_WORK)/spare_cells_used_bad.log 2>&1
	grep "^FAIL" $(CHECKS_WORK)/spare_cells_used_bad.log
	test $$(grep -c "^FAIL" $(CHECKS_WORK)/spare_cells_used_bad.log) -eq 1
	grep -q "^FAIL used: spare_group0_nand2 is wired (A=.*) but not in the used-spares list" $(CHECKS_WORK)/spare_cells_used_bad.log
	CHECK_DEF=$(SPARE_BAD)/used_bad.def CHECK_LEFS="$(CHECKS_LEFS)" CHECK_USED=$(SPARE_BAD)/used_bad.txt $(SPARE_CELLS) \
	    > $(CHECKS_WORK)/spare_cells_used_listed.log 2>&1
	grep -q "^used spares: 1 listed" $(CHECKS_WORK)/spare_cells_used_listed.log
	! CHECK_DEF=$(SPARE_DEF) CHECK_LEFS="$(CHECKS_LEFS)" CHECK_USED=$(SPARE_BAD)/used_bad.txt $(SPARE_CELLS) \
	    > $(CHECKS_WORK)/spare_cells_used_tied.log 2>&1
	grep "^FAIL" $(CHECKS_WORK)/spare_cells_used_tied.log
	grep -q "^FAIL used: spare_group0_nand2 is listed as used, but every input that it ties is on its tie" \
	    $(CHECKS_WORK)/spare_cells_used_tied.log
	@echo "the spare cell check fails on tests/cases/bad_used_spare.tcl with an empty list, and on a listed cell that is still tied, as it must"

# the testbench runs of design.json against those of release 1.1
.PHONY: bench-runs bench-runs-bad-caught bench-runs-list
# the runs of design.json: the committed list, in which every run of release
# 1.1 still leads a run
BENCH_RUNS_LIST = checks/bench_runs.txt
BENCH_RUNS_RELEASE11 = checks/bench_runs_release11.txt

bench-runs:
	tclsh checks/bench_runs.tcl design.json $(BENCH_RUNS_LIST) $(BENCH_RUNS_RELEASE11)

bench-runs-bad-caught:
	mkdir -p $(CHECKS_WORK)
	sed -f tests/cases/bench_runs_dropped.sed design.json > $(CHECKS_WORK)/design_dropped.json
	! cmp -s design.json $(CHECKS_WORK)/design_dropped.json
	! tclsh checks/bench_runs.tcl $(CHECKS_WORK)/design_dropped.json $(BENCH_RUNS_LIST) $(BENCH_RUNS_RELEASE11) \
	    > $(CHECKS_WORK)/bench_runs_bad.log
	cat $(CHECKS_WORK)/bench_runs_bad.log
	grep -q "^FAIL bench runs: '+test=fragments' of $(BENCH_RUNS_RELEASE11) is kept by no run" $(CHECKS_WORK)/bench_runs_bad.log
	@echo "the bench runs check fails on tests/cases/bench_runs_dropped.sed, as it must"

BENCH_RUNS_COMMIT = 5bf0f6b
bench-runs-list:
	mkdir -p $(CHECKS_WORK)
	git show $(BENCH_RUNS_COMMIT):eco/flags/design.json > $(CHECKS_WORK)/design_release.json
	{ echo "# the testbench runs of release 1.1 (commit $(BENCH_RUNS_COMMIT), eco/flags/design.json),"; \
	  echo "# written by make bench-runs-list; every later release keeps them"; \
	  tclsh checks/bench_runs.tcl -write $(CHECKS_WORK)/design_release.json; } > $(BENCH_RUNS_RELEASE11)

.DEFAULT_GOAL := $(checks_default_goal)
