set mode func

# functional mode: no shift, and the reset synchronizers and SRAMs in use
set_case_analysis 0 [get_ports scan_en]
# functional mode (see above)
set_case_analysis 0 [get_ports test_mode]

source constraints/rag_guard.sdc
