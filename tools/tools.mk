# Tool commands of the flow. Only this folder names the tools.

# synthesis: SYNTH_CMD NETLIST REPORTS SDC RTL...
SYNTH_CMD = gatesyn tools/synth.tcl

# place and route, with OpenROAD's commands and the flow's scripts
OPENROAD_EXE = /usr/local/bin/laypnr

# clock tree: skew bounded, and the latency that the flow sets on the first
# window stages built as skew
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -latency_as_skew -buf_list "$(TREE_CELLS)"

# Timing repair pads only the ends that miss the hold margin. By default it
# padded ends that met it too: 2,433 hold buffers on the global routes of one
# layout, against 301 with this option.
export REPAIR_TIMING_ARGS = -hold_missed_only

# Setup repair of release 2.1's database at the head's period: area priced
# at 20% for 1% of period (the default is 1.2), and the ends within reach
# closed where others cannot meet. At 1.2, 20 and 100 alike the repair kept
# no step on the 168 failing ends, all but one of them SRAM reads.
export SETUP_OPT_CONFIG = -area_per_period 20 -close_reachable 1

# timing repair on the extracted routes, after detailed routing
export POST_DETAIL_ROUTE_TCL = $(CURDIR)/tools/post_route.tcl

include tools/equiv.mk
include tools/bench_sim.mk
