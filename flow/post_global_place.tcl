# capture flops to the SRAM pins first, so that the chains follow them
source $::env(FLOW_SCRIPTS)/capture_flops.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
