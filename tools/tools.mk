# Tool commands of the flow. Only this folder names the tools.

# synthesis: SYNTH_CMD NETLIST REPORTS SDC RTL...
SYNTH_CMD = gatesyn tools/synth.tcl

# place and route, with OpenROAD's commands and the flow's scripts
OPENROAD_EXE = /usr/local/bin/laypnr

include tools/equiv.mk
