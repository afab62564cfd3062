# views for the chip top, one folder a database: build/handoff/VARIANT/
HANDOFF = build/handoff
HANDOFF_VARIANTS = hold
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_DIE = 1851.84 2407.86
HANDOFF_THREADS = 4
HANDOFF_COMPARE_CORNER = slow_1p08V_125C

# The databases are inputs here, built by their own targets. Named by a
# relative path they match none of those targets' rules, so a missing one
# stops the hand-off instead of starting a layout run.
HANDOFF_RESULTS = build/flow/results/ihp-sg13g2/rag_guard

# head's database, on the updated kit
HANDOFF_hold_CONFIG = signoff/rag_guard.toml
HANDOFF_hold_TECH_LEF = $(KIT_DIR)/sg13g2_tech.lef
HANDOFF_hold_RULES = $(KIT_DIR)/rcx_patterns.rules

HANDOFF_SCRIPTS = flow/handoff/corners.tcl

.PHONY: handoff handoff-bad pin-map $(foreach variant,$(HANDOFF_VARIANTS),handoff-$(variant) handoff-compare-$(variant))

handoff: $(foreach variant,$(HANDOFF_VARIANTS),handoff-$(variant))

# Each step writes into the variant's work folder and copies its result out
# only once the result is checked, so that a failed check leaves no view that
# make would take as done.
define handoff_variant
HANDOFF_$(1)_DB = $(HANDOFF_RESULTS)/$(1)
HANDOFF_$(1)_OUT = $(HANDOFF)/$(1)
HANDOFF_$(1)_WORK = $(HANDOFF)/$(1)/work
HANDOFF_$(1)_RC = $(HANDOFF)/rc_$(1)/parasitics
HANDOFF_$(1)_SPEFS = $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_RC)/$$(corner).spef)
HANDOFF_$(1)_RUN = $$(FLOW) NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(CURDIR)/$(HANDOFF)/$(1)/flow run \
    HANDOFF_VARIANT=$(1) HANDOFF_ODB=$(CURDIR)/$$(HANDOFF_$(1)_DB)/6_final.odb HANDOFF_WORK=$(CURDIR)/$$(HANDOFF_$(1)_WORK) \
    HANDOFF_TECH_LEF=$$(abspath $$(HANDOFF_$(1)_TECH_LEF)) HANDOFF_RULES=$$(abspath $$(HANDOFF_$(1)_RULES))

handoff-$(1): $$(HANDOFF_$(1)_OUT)/rag_guard.gds $$(HANDOFF_$(1)_OUT)/rag_guard.lef \
        $$(HANDOFF_$(1)_OUT)/rag_guard.v $$(HANDOFF_$(1)_OUT)/rag_guard_pg.v \
        $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_OUT)/rag_guard_$$(corner).lib) \
        $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_OUT)/rag_guard_$$(corner).spef) \
        $$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_$(1)_OUT)/rag_guard_$$(mode).sdc)
	@ls -l $$^

$$(HANDOFF_$(1)_OUT)/rag_guard.gds: $$(HANDOFF_$(1)_DB)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# abstract and netlists
$$(HANDOFF_$(1)_OUT)/rag_guard.lef $$(HANDOFF_$(1)_OUT)/rag_guard.v $$(HANDOFF_$(1)_OUT)/rag_guard_pg.v &: \
        $$(HANDOFF_$(1)_DB)/6_final.odb $$(HANDOFF_$(1)_DB)/6_final.def flow/handoff/views.tcl \
        flow/handoff/check_lef.tcl flow/handoff/def_pins.tcl $$(HANDOFF_SCRIPTS)
	mkdir -p $$(HANDOFF_$(1)_WORK)
	$$(HANDOFF_$(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=views \
	    HANDOFF_OUT=$(CURDIR)/$$(HANDOFF_$(1)_WORK)
	tclsh flow/handoff/check_lef.tcl $$(HANDOFF_$(1)_WORK)/rag_guard.lef $$(HANDOFF_$(1)_DB)/6_final.def $(HANDOFF_DIE)
	grep -q "^module rag_guard (" $$(HANDOFF_$(1)_WORK)/rag_guard.v
	! grep -q "\bVDD\b" $$(HANDOFF_$(1)_WORK)/rag_guard.v
	grep -q "^ inout VDD;" $$(HANDOFF_$(1)_WORK)/rag_guard_pg.v
	grep -q "^ inout VSS;" $$(HANDOFF_$(1)_WORK)/rag_guard_pg.v
	cp $$(addprefix $$(HANDOFF_$(1)_WORK)/,rag_guard.lef rag_guard.v rag_guard_pg.v) $$(HANDOFF_$(1)_OUT)/

# the sign-off command's extraction, from this layout with this kit's rules
$$(HANDOFF_$(1)_SPEFS) &: $$(HANDOFF_$(1)_DB)/6_final.def $$(HANDOFF_$(1)_DB)/6_final.gds \
        $$(HANDOFF_$(1)_CONFIG) $$(HANDOFF_$(1)_TECH_LEF) $$(HANDOFF_$(1)_RULES) flow/handoff/check_kit.tcl
	signoff run $$(HANDOFF_$(1)_CONFIG) -j $(HANDOFF_THREADS) -D variant=$(1) --only parasitics --out $(HANDOFF)/rc_$(1)
	tclsh flow/handoff/check_kit.tcl $(HANDOFF)/rc_$(1) $$(HANDOFF_$(1)_DB)/6_final.def \
	    $$(HANDOFF_$(1)_TECH_LEF) $$(HANDOFF_$(1)_RULES) || { rm -f $$(HANDOFF_$(1)_SPEFS); exit 1; }

# The files keep the extraction's name map and scaled capacitance unit.
$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_OUT)/rag_guard_$$(corner).spef): \
        $$(HANDOFF_$(1)_OUT)/rag_guard_%.spef: $$(HANDOFF_$(1)_RC)/%.spef
	mkdir -p $$(@D)
	grep -q '^\*DESIGN "rag_guard"' $$<
	grep -q '^\*NAME_MAP' $$<
	cp $$< $$@

# constraints of each mode, read back in a fresh session
$$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_$(1)_OUT)/rag_guard_$$(mode).sdc): \
        $$(HANDOFF_$(1)_OUT)/rag_guard_%.sdc: constraints/%.sdc constraints/rag_guard.sdc /opt/signoff/sdc.tcl \
        $$(HANDOFF_$(1)_DB)/6_final.odb $$(HANDOFF_$(1)_SPEFS) flow/handoff/constraints.tcl \
        flow/handoff/check_sdc.tcl flow/handoff/sdc_figures.tcl $$(HANDOFF_SCRIPTS)
	mkdir -p $$(HANDOFF_$(1)_WORK)
	$$(HANDOFF_$(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/constraints.tcl RUN_LOG_NAME_STEM=constraints_$$* \
	    HANDOFF_MODE=$$* HANDOFF_SPEF_DIR=$(CURDIR)/$$(HANDOFF_$(1)_RC) \
	    HANDOFF_SDC=$(CURDIR)/$$(HANDOFF_$(1)_WORK)/rag_guard_$$*.sdc
	$$(HANDOFF_$(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_$$* \
	    HANDOFF_MODE=$$* HANDOFF_SPEF_DIR=$(CURDIR)/$$(HANDOFF_$(1)_RC) \
	    HANDOFF_SDC=$(CURDIR)/$$(HANDOFF_$(1)_WORK)/rag_guard_$$*.sdc
	cp $$(HANDOFF_$(1)_WORK)/rag_guard_$$*.sdc $$@

# timing model of each corner, in a session with that corner alone
$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_OUT)/rag_guard_$$(corner).lib): \
        $$(HANDOFF_$(1)_OUT)/rag_guard_%.lib: $$(HANDOFF_$(1)_OUT)/rag_guard_func.sdc $$(HANDOFF_$(1)_RC)/%.spef \
        $$(HANDOFF_$(1)_DB)/6_final.odb flow/handoff/model.tcl flow/handoff/check_model.tcl $$(HANDOFF_SCRIPTS)
	$$(HANDOFF_$(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/model.tcl RUN_LOG_NAME_STEM=model_$$* \
	    HANDOFF_CORNER=$$* HANDOFF_SPEF=$(CURDIR)/$$(HANDOFF_$(1)_RC)/$$*.spef \
	    HANDOFF_SDC=$(CURDIR)/$$(HANDOFF_$(1)_OUT)/rag_guard_func.sdc \
	    HANDOFF_MODEL=$(CURDIR)/$$(HANDOFF_$(1)_WORK)/rag_guard_$$*.lib
	$$(HANDOFF_$(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/check_model.tcl RUN_LOG_NAME_STEM=check_model_$$* \
	    HANDOFF_CORNER=$$* HANDOFF_MODEL=$(CURDIR)/$$(HANDOFF_$(1)_WORK)/rag_guard_$$*.lib
	cp $$(HANDOFF_$(1)_WORK)/rag_guard_$$*.lib $$@

# a corner's model in a wrapper against the flat block
handoff-compare-$(1): $$(HANDOFF_$(1)_OUT)/rag_guard_$$(HANDOFF_COMPARE_CORNER).lib $$(HANDOFF_$(1)_OUT)/rag_guard.lef \
        $$(HANDOFF_$(1)_OUT)/rag_guard.v flow/handoff/compare.tcl
	mkdir -p $$(HANDOFF_$(1)_OUT)/compare/$$(HANDOFF_COMPARE_CORNER)
	$$(HANDOFF_$(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/compare.tcl RUN_LOG_NAME_STEM=compare_flat \
	    HANDOFF_SIDE=flat HANDOFF_CORNER=$$(HANDOFF_COMPARE_CORNER) \
	    HANDOFF_COMPARE=$(CURDIR)/$$(HANDOFF_$(1)_OUT)/compare/$$(HANDOFF_COMPARE_CORNER) \
	    HANDOFF_SPEF=$(CURDIR)/$$(HANDOFF_$(1)_RC)/$$(HANDOFF_COMPARE_CORNER).spef \
	    HANDOFF_MODEL_SDC=$(CURDIR)/$$(HANDOFF_$(1)_WORK)/rag_guard_$$(HANDOFF_COMPARE_CORNER)_model.sdc
	$$(HANDOFF_$(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/compare.tcl RUN_LOG_NAME_STEM=compare_model \
	    HANDOFF_SIDE=model HANDOFF_CORNER=$$(HANDOFF_COMPARE_CORNER) \
	    HANDOFF_COMPARE=$(CURDIR)/$$(HANDOFF_$(1)_OUT)/compare/$$(HANDOFF_COMPARE_CORNER) \
	    HANDOFF_LEF=$(CURDIR)/$$(HANDOFF_$(1)_OUT)/rag_guard.lef \
	    HANDOFF_NETLIST=$(CURDIR)/$$(HANDOFF_$(1)_OUT)/rag_guard.v \
	    HANDOFF_MODEL=$(CURDIR)/$$(HANDOFF_$(1)_OUT)/rag_guard_$$(HANDOFF_COMPARE_CORNER).lib
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(eval $(call handoff_variant,$(variant))))

# The checks must fail on known faults: an abstract with another size, a pin
# on Metal6 and a blockage on TopMetal1, constraints that source /opt/signoff and
# lose one line, constraints without the bound on the reset ports, which
# leaves the reset synchronizers' first stages untimed, a model that lacks a
# pin and the verdict's arcs, a technology LEF other than the extraction's,
# and the installed kit's technology LEF and rules, which the head's database
# was not built on.
HANDOFF_BAD = $(HANDOFF)/bad
HANDOFF_INSTALLED_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_INSTALLED_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
handoff-bad: $(HANDOFF_hold_OUT)/rag_guard.lef $(HANDOFF_hold_OUT)/rag_guard_func.sdc \
        $(HANDOFF_hold_OUT)/rag_guard_slow_1p08V_125C.lib tests/cases/bad_handoff_sdc.sed
	mkdir -p $(HANDOFF_BAD)
	sed -e 's/^  SIZE .*/  SIZE 1851.84 BY 2400.00 ;/' -e '0,/LAYER Metal2 ;/s//LAYER Metal6 ;/' \
	    -e 's/^    LAYER Metal5 ;/    LAYER TopMetal1 ;/' $(HANDOFF_hold_OUT)/rag_guard.lef > $(HANDOFF_BAD)/rag_guard.lef
	! tclsh flow/handoff/check_lef.tcl $(HANDOFF_BAD)/rag_guard.lef $(HANDOFF_hold_DB)/6_final.def $(HANDOFF_DIE) \
	    > $(HANDOFF_BAD)/check_lef.log
	grep -q "^FAIL  SIZE" $(HANDOFF_BAD)/check_lef.log
	grep -q "^FAIL  .* has a shape on Metal6" $(HANDOFF_BAD)/check_lef.log
	grep -q "^FAIL  obstructions on" $(HANDOFF_BAD)/check_lef.log
	cp $(HANDOFF_hold_WORK)/rag_guard_func.figures $(HANDOFF_hold_WORK)/rag_guard_func.written.sdc $(HANDOFF_BAD)/
	sed -e '/^set_clock_uncertainty -setup 0.600000 pclk/d' -e '$$a source /opt/signoff/sdc.tcl' \
	    $(HANDOFF_hold_OUT)/rag_guard_func.sdc > $(HANDOFF_BAD)/rag_guard_func.sdc
	! $(HANDOFF_hold_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_bad \
	    HANDOFF_MODE=func HANDOFF_SPEF_DIR=$(CURDIR)/$(HANDOFF_hold_RC) HANDOFF_WORK=$(CURDIR)/$(HANDOFF_BAD) \
	    HANDOFF_SDC=$(CURDIR)/$(HANDOFF_BAD)/rag_guard_func.sdc > $(HANDOFF_BAD)/check_sdc.log 2>&1
	grep -q "^FAIL  .*source /opt/signoff/sdc.tcl" $(HANDOFF_BAD)/check_sdc.log
	grep -q "^FAIL  first session only: command set_clock_uncertainty" $(HANDOFF_BAD)/check_sdc.log
	mkdir -p $(HANDOFF_BAD)/unbounded
	cp $(HANDOFF_hold_WORK)/rag_guard_func.figures $(HANDOFF_hold_WORK)/rag_guard_func.written.sdc $(HANDOFF_BAD)/unbounded/
	sed -f tests/cases/bad_handoff_sdc.sed $(HANDOFF_hold_OUT)/rag_guard_func.sdc > $(HANDOFF_BAD)/unbounded/rag_guard_func.sdc
	! cmp -s $(HANDOFF_hold_OUT)/rag_guard_func.sdc $(HANDOFF_BAD)/unbounded/rag_guard_func.sdc
	! $(HANDOFF_hold_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_unbounded \
	    HANDOFF_MODE=func HANDOFF_SPEF_DIR=$(CURDIR)/$(HANDOFF_hold_RC) HANDOFF_WORK=$(CURDIR)/$(HANDOFF_BAD)/unbounded \
	    HANDOFF_SDC=$(CURDIR)/$(HANDOFF_BAD)/unbounded/rag_guard_func.sdc > $(HANDOFF_BAD)/check_sdc_unbounded.log 2>&1
	grep -q "^FAIL  unconstrained endpoint u_core_reset.sync_first" $(HANDOFF_BAD)/check_sdc_unbounded.log
	sed -e 's/pin("hdr_data\[0\]")/pin("hdr_data_0")/' -e 's/timing_type : rising_edge/timing_type : falling_edge/' \
	    $(HANDOFF_hold_OUT)/rag_guard_slow_1p08V_125C.lib > $(HANDOFF_BAD)/rag_guard_slow_1p08V_125C.lib
	cp $(HANDOFF_hold_WORK)/rag_guard_slow_1p08V_125C_model.sdc $(HANDOFF_BAD)/
	! $(HANDOFF_hold_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/check_model.tcl RUN_LOG_NAME_STEM=check_model_bad \
	    HANDOFF_CORNER=slow_1p08V_125C HANDOFF_WORK=$(CURDIR)/$(HANDOFF_BAD) \
	    HANDOFF_MODEL=$(CURDIR)/$(HANDOFF_BAD)/rag_guard_slow_1p08V_125C.lib > $(HANDOFF_BAD)/check_model.log 2>&1
	grep -q "^FAIL  no pin hdr_data\[0\]" $(HANDOFF_BAD)/check_model.log
	grep -q "^FAIL  vd_valid has no rising_edge arc" $(HANDOFF_BAD)/check_model.log
	sed '0,/CPERSQDIST [^ ]*/s//CPERSQDIST 1.0E-04/' $(HANDOFF_hold_TECH_LEF) > $(HANDOFF_BAD)/sg13g2_tech.lef
	! tclsh flow/handoff/check_kit.tcl $(HANDOFF)/rc_hold $(HANDOFF_hold_DB)/6_final.def \
	    $(HANDOFF_BAD)/sg13g2_tech.lef $(HANDOFF_hold_RULES) > $(HANDOFF_BAD)/check_kit.log
	grep -q "^FAIL  the extraction read the technology LEF" $(HANDOFF_BAD)/check_kit.log
	! tclsh flow/handoff/check_kit.tcl $(HANDOFF)/rc_hold $(HANDOFF_hold_DB)/6_final.def \
	    $(HANDOFF_INSTALLED_TECH_LEF) $(HANDOFF_INSTALLED_RULES) > $(HANDOFF_BAD)/check_installed_kit.log
	grep -q "^FAIL  the extraction read the technology LEF" $(HANDOFF_BAD)/check_installed_kit.log
	grep -q "^FAIL  .* extracted with .*, not with rules equal to" $(HANDOFF_BAD)/check_installed_kit.log
	@echo "the hand-off checks fail on the views with known faults, as they must"

# pin map of the head's layout, whose pins are release 1.1's
PIN_MAP_DEF = $(HANDOFF_RESULTS)/hold/6_final.def
pin-map: doc/pin_map.rst

doc/pin_map.rst: $(PIN_MAP_DEF) flow/pin_map.tcl flow/handoff/def_pins.tcl
	tclsh flow/pin_map.tcl $(PIN_MAP_DEF) $@
