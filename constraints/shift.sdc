set mode shift

# scan shift: the resets come from the ports and every SRAM is disabled
set_case_analysis 1 [get_ports test_mode]

source constraints/rag_guard.sdc

# scan enable
# The tester moves scan_en only between 10 and 30 ns after a rising edge at
# the clk and pclk pins, which run in phase. The delays count from the mean
# register arrival like every other port's, so the minimum is 7.5 ns, which
# stays below 10 ns at the pins for up to 2.5 ns of insertion delay (2.07 ns
# at the slow corner). They replace the functional budget set above, and
# pclk's registers get the same protocol.
set_input_delay {*}$core -min 7.5 [get_ports scan_en]
set_input_delay {*}$core -max 30.0 [get_ports scan_en]
set_input_delay {*}$apb -min 7.5 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -max 30.0 -add_delay [get_ports scan_en]
