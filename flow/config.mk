export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rag_guard
export NUM_CORES = 8

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# The updated kit: its technology LEF (wire capacitance raised), its cell LEF
# (the wider drive-2 scan flops) and its banned cells, out of use from
# synthesis on. Its extraction rules are given to the flow's final report.
KIT_DIR = $(PROJECT_DIR)/build/kit
export TECH_LEF = $(KIT_DIR)/sg13g2_tech.lef
export SC_LEF = $(KIT_DIR)/sg13g2_stdcell.lef
export DONT_USE_CELLS = $(shell cat $(KIT_DIR)/banned.txt)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/rag_guard.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export DESIGN_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 5714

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

# corners; sign-off's extraction on the updated kit is the same at each
export CORNERS = slow fast
export CORNER_CAPACITANCE = slow 1.0 fast 1.0
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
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
# release 1.1's outline, which the drop-in keeps
export DIE_SIZE = 1851.84 2407.86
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
export MACRO_CHANNEL = 80
# The back end's face-to-face pairs each hold a two-port SRAM, with about
# twice the pins of a table SRAM. The first, the pending buffer and the
# counters, also passes the held entry in and the pending entry out through
# its mouth: at 120 um its global routes detoured round the pending buffer
# through the die's margins. The column keeps its height of 240 um of
# channel, so the verdict pins keep their side of it.
export MACRO_CHANNEL_BACK_END = 140 100
export MOUTH_DEPTH = 40
export CHANNEL_BUFFER = sg13g2_buf_8
export CHANNEL_BUFFER_SETBACK = 60
export CHANNEL_EVICT_SETBACK = 10
export MOUTH_DENSITY = 50
export MACRO_BACK_GAP = 10
export MACRO_HALO = 5
export CHANNEL_STRIP = 12
# The SRAM keep-outs are the blockages of macros.tcl. The macro placer's own
# halos would fill most of each pin channel.
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PIN_LIST = $(FLOW_SCRIPTS)/pins.txt

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# capture flops and scan chains after global placement, then buffer trees for
# the scan enable and the resets
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/buffer_trees.tcl
# the clock buffer beside each small spare group's flip-flop, and when it
# moves up the tree: its flip-flop later than this after the mean register
# arrival on the tree's estimates. The routes across the channel add about
# 0.3 ns to those estimates, so the figure is below 0.
export STRIP_CLOCK_CELL = sg13g2_buf_4
export SPARE_CLOCK_LATE = -0.10

# clock tree
# The cells' fanout limit of 8 binds the leaves. No buffer distance is set:
# with 100 um the router's tree on clk grew from 17 to 40 levels and from 1.95
# to 2.94 ns of latency, with a quarter more hold buffers. The tree builder's
# own options, which replace these, are in the tool settings.
export CTS_CLUSTER_SIZE = 8
# The SRAM clock pins arrive ahead of the earliest register that captures
# their read data at the slow corner, on a branch of their own from the clock
# port (the specification's SRAM clock advance gives the least figure of each
# macro type). The branch is aimed on the tree's placement estimates, and
# the routed capture registers of the prefix banks come 0.39 to 0.46 ns
# earlier than those estimates, the others 0.15 to 0.25 ns (run 23d), so the
# aim is that much above the 1.15 to 1.25 ns wanted.
export SRAM_CLOCK_ADVANCE = 1.60
export SRAM_CLOCK_ROOT_CELL = sg13g2_buf_16
export SRAM_CLOCK_TRUNK_CELL = sg13g2_buf_16
export SRAM_CLOCK_TRUNK_STEP = 400
export SRAM_CLOCK_PAD_CELL = sg13g2_buf_2
export SRAM_CLOCK_PAD_DELAY = 0.12
# The window's first stages are clocked ahead of the mean register arrival,
# in ns at the slow corner. The header inputs' hold budget counts from the
# mean with no common clock path to share: with S0 near the mean (run 13j)
# its 1,024 data inputs took 4,013 hold buffers. Each copy stage keeps its
# hold against the one before it.
export WINDOW_CLOCK_ADVANCE = u_ingress.u_s0_gate.u_cell 0.36 u_ingress.u_s1_gate.u_cell 0.25 \
    u_ingress.u_s2_gate.u_cell 0.10
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Hold margin of the tree and global route stages. The routed layout gets its
# last hold repair from the sign-off extraction (HOLD_MARGIN in the
# Makefile). The SRAM inputs get more, in the flow's own constraints
# (post_cts.tcl).
export HOLD_SLACK_MARGIN = 0.03
export SRAM_HOLD_UNCERTAINTY = 0.1

# Repairs keep room for what detailed routing adds to the estimates, and for
# the kit-update ECO. With a setup margin of 0.05 ns the routed prefix compare
# of the slots missed by up to 0.5 ns at the slow corner. Slews are held to
# 40% of the cells' limit (2.5 ns at the slow corner), since weak drivers with
# 1.5 ns edges on long wires read up to 0.5 ns slower at sign-off than here.
export SLEW_MARGIN = 60
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.15

# routing; the repairs on the global routes are the hook's own
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# no decap cells in the fill: they break rule M1.b beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
