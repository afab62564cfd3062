set mode shift

# scan shift: every chain shifts, the resets come from the ports and every
# SRAM is disabled
set_case_analysis 1 [get_ports scan_en]
# scan shift (see above)
set_case_analysis 1 [get_ports test_mode]

source constraints/rag_guard.sdc
