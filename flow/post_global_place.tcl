# capture flops to the SRAM pins first, so that the chains follow them, a
# buffer at each channel mouth for nets to several channels, and the spare
# cells ahead of the chains, which take in their flip-flops
source $::env(FLOW_SCRIPTS)/capture_flops.tcl
source $::env(FLOW_SCRIPTS)/channel_buffers.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
