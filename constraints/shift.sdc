set mode shift

# scan shift: the resets come from the ports and every SRAM is disabled
set_case_analysis 1 [get_ports test_mode]

source constraints/rag_guard.sdc

# scan enable
# The tester moves scan_en only between 10 and 30 ns after a rising edge at
# the clk and pclk pins, which run in phase, so its delays count from the
# pins and not from the mean register arrival. They replace the functional
# budget set above, and pclk's registers get the same protocol.
set_input_delay -clock clk -min 10.0 [get_ports scan_en]
set_input_delay -clock clk -max 30.0 [get_ports scan_en]
set_input_delay -clock pclk -min 10.0 -add_delay [get_ports scan_en]
set_input_delay -clock pclk -max 30.0 -add_delay [get_ports scan_en]
