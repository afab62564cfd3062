export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rag_guard
export NUM_CORES = 8

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/rag_guard.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/rag_guard.sdc
export DESIGN_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 6450

# SRAM views from the kit, since the flow platform's copies of the single-port
# Liberty files give DOUT a capacitance limit of "6.4e-14", read as pF
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TABLE_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
export COUNTER_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
export PENDING_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_KIT)/lef/$(TABLE_MACRO).lef \
                         $(SRAM_KIT)/lef/$(PENDING_MACRO).lef \
                         $(SRAM_KIT)/lef/$(COUNTER_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(TABLE_MACRO).gds \
                        $(SRAM_KIT)/gds/$(PENDING_MACRO).gds \
                        $(SRAM_KIT)/gds/$(COUNTER_MACRO).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_KIT)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib \
                        $(SRAM_KIT)/lib/$(PENDING_MACRO)_slow_1p08V_125C.lib \
                        $(SRAM_KIT)/lib/$(COUNTER_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_KIT)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib \
                        $(SRAM_KIT)/lib/$(PENDING_MACRO)_fast_1p32V_m55C.lib \
                        $(SRAM_KIT)/lib/$(COUNTER_MACRO)_fast_1p32V_m55C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(SRAM_KIT)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib \
                   $(SRAM_KIT)/lib/$(PENDING_MACRO)_typ_1p20V_25C.lib \
                   $(SRAM_KIT)/lib/$(COUNTER_MACRO)_typ_1p20V_25C.lib

# floorplan
export TARGET_UTILIZATION = 62
export DIE_ASPECT = 1.3
export DIE_AREA_LIMIT = 7.0
export FLOORPLAN_MARGIN = 10.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/routing.tcl
# Synthesis leaves fan-out buffer trees for placement to build again.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# macros and pins
export MACRO_PAIRS = 1
export MACRO_CHANNEL = 60
export MACRO_BACK_GAP = 10
export MACRO_HALO = 5
export CHANNEL_STRIP = 12
# The SRAM keep-outs are the blockages of macros.tcl. The macro placer's own
# halos would fill most of each pin channel.
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# clock tree
# The cells' fanout limit of 8 binds the leaves. No buffer distance is set:
# with 100 um the router's tree on clk grew from 17 to 40 levels and from 1.95
# to 2.94 ns of latency, with a quarter more hold buffers.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# hold into the SRAMs at the fast corner
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# no decap cells in the fill: they break rule M1.b beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
