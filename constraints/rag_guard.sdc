if {![info exists mode]} {
    set mode func
}
set core_period [dict get {func 5.714 shift 40.0} $mode]
set apb_period [dict get {func 20.0 shift 40.0} $mode]

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.040 [get_ports vd_*]
set_load 0.020 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_load 0.020 [get_ports scan_out[*]]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# window
set_input_delay {*}$core -max 2.6 [get_ports hdr_*]
set_input_delay {*}$core -min 0.0 [get_ports hdr_*]

# verdict
set_output_delay {*}$core -max 2.9 [get_ports vd_*]
set_output_delay {*}$core -min 0.0 [get_ports vd_*]

# apb
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan and test
# The tester takes a quarter of the period at each end, on the clock of the
# chain: chains 0 to 15 on clk, chain 16 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max [expr {0.25 * $apb_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max [expr {0.25 * $apb_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[16]}]

# scan_en and test_mode hold still in operation, and in shift mode they settle
# well ahead of the slow shift clock. A tenth of the period keeps the paths
# from them short where the flow leaves them free.
set_input_delay {*}$core -max [expr {0.1 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# resets
# rst_n is asynchronous to clk. It reaches the reset synchronizers, and in
# test mode every register of the core, so only its delay is bounded, to one
# core period, and its hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, which is asynchronous (see above)
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous to both clocks and is synchronized in each domain.
# Its delay is bounded to the core period, since it also reaches core
# registers, and its hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# no hold check on presetn, which is asynchronous (see above)
set_false_path -hold -from [get_ports presetn]

# clock crossings
# clk and pclk are asynchronous. Every crossing is a request/acknowledge
# handshake through a two-flop synchronizer, so its delay is bounded to one
# core period and its hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check from clk to pclk (asynchronous, see above)
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk: the address and write data are held while the request passes
# its synchronizer, so they too are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check from pclk to clk (asynchronous, see above)
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
