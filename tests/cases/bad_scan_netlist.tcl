# Writes a copy of a layout netlist with four scan faults, picked by position
# from the chain members that checks/scan_chains.tcl lists:
#   chain 3   broken: the SCD of its 501st flop is tied low
#   chain 5   out of order: its 401st flop takes SCD from the 399th, skipping one
#   chains 7, 8  crossed: their first flops swap scan inputs
#   chain 9   mixed clocks: its 601st flop is clocked like the first pclk flop
#   chain 11  one flop off: its 301st flop has SCD tied low, and the 302nd
#             takes SCD from the 300th, so the chain stays whole without it
#   tclsh tests/cases/bad_scan_netlist.tcl NETLIST MEMBERS BAD_NETLIST

lassign $argv netlist_file members_file bad_file

set handle [open $members_file]
set members [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $netlist_file]
set text [read $handle]
close $handle

proc flop {chain position} {
    lindex $::members $chain $position
}

# the net on one pin of an instance
proc pin_net {inst pin} {
    set start [string first "$inst " $::text]
    set end [string first ";" $::text $start]
    regexp "\\.$pin\\((\[^()\]*)\\)" [string range $::text $start $end] -> net
    string trim $net
}

proc connect {inst pin net} {
    set start [string first "$inst " $::text]
    set end [string first ";" $::text $start]
    regexp -indices "\\.$pin\\((\[^()\]*)\\)" [string range $::text $start $end] -> place
    lassign $place first last
    set ::text [string replace $::text [expr {$start + $first}] [expr {$start + $last}] "$net "]
    puts "$inst: $pin on $net"
}

connect [flop 3 500] SCD 1'b0

connect [flop 5 400] SCD [pin_net [flop 5 398] Q]

set first_seven [pin_net [flop 7 0] SCD]
connect [flop 7 0] SCD [pin_net [flop 8 0] SCD]
connect [flop 8 0] SCD $first_seven

connect [flop 9 600] CLK [pin_net [flop 16 0] CLK]

connect [flop 11 301] SCD [pin_net [flop 11 299] Q]
connect [flop 11 300] SCD 1'b0
puts "off chain: [flop 11 300]"

set handle [open $bad_file w]
puts -nonewline $handle $text
close $handle
